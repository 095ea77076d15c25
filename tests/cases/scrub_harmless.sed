s/^  \/\/ POINTER$/  \/\/ SCRUB POINTER/
