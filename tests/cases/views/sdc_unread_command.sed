# Bad input for the views check: a command that the timing session cannot run
# target: nootka_gtc.func.sdc
# expect: Error: SDC
/^current_design/a set_clock_skew_budget 0.1 [get_clocks clk]
