/^ *- cfg_addr\[0\] + NET/,/PLACED/ s/PLACED ( [0-9]* [0-9]* ) [NSEW]/PLACED ( 700320 0 ) N/
