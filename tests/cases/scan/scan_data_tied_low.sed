# The first scan data pin in the netlist that is not a spare flop's is tied
# low, which cuts its chain
# expect: FAIL .*tied to constant 0
0,/\.SCD([^s]/{/\.SCD(spare_/!s/\.SCD([^)]*)/.SCD(1'b0)/}
