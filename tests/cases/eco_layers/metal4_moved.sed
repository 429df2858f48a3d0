# The first Metal4 segment of the final DEF moved by 5 nm, as a route that
# touched a held wire would leave it
# expect: FAIL wires changed on held layers: Metal4
0,/NEW Metal4 ( [0-9]*0 /s/\(NEW Metal4 ( [0-9]*\)0 /\15 /
