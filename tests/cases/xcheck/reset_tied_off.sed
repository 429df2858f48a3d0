# Every pin on the rst_n port is tied high, so the core is never reset
# expect: FAIL .*unknown
s/\(\.[A-Za-z0-9_]*\)(rst_n)/\1(1'b1)/g
