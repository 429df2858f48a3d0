# Bad input for the port timing comparison: a recovery check, which is not read
# target: nootka_gtc.fast_1p32V_m40C.lib
# expect: timing type recovery_rising, which is not read
0,/timing_type : hold_rising;/s//timing_type : recovery_rising;/
