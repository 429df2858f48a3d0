# Bad input for the derate check: no capture-clock derate for hold at the fast corner
# expect: hold capture
create_clock -name clk -period 8.695 [get_ports clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
set_timing_derate -early 0.95
set_timing_derate -late 1.05
if {$::env(SIGNOFF_ROLE) eq "slow"} {
    set_timing_derate -late -cell_delay 1.1235
}
set_max_transition 0.8 [current_design]
set_max_transition -clock_path 0.4 [all_clocks]
