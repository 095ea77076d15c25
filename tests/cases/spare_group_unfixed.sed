s/^\(    - spare_0_[a-z]*[0-9]* [A-Za-z0-9_]* + \)FIXED/\1PLACED/
