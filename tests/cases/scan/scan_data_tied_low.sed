# The first scan data pin in the netlist is tied low, which cuts its chain
# expect: FAIL .*tied to constant 0
0,/\.SCD(/s/\.SCD([^)]*)/.SCD(1'b0)/
