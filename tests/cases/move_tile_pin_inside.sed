/- win_valid + NET win_valid/,/;/ s/\(FIXED\|PLACED\) ( -\?[0-9]* /\1 ( 20000 /
