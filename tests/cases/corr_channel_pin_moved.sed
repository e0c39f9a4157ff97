/^ *- cfg_addr\[0\] + NET/,/\(PLACED\|FIXED\)/ s/\(PLACED\|FIXED\) ( [0-9]* [0-9]* ) [NSEW]/FIXED ( 700320 0 ) N/
