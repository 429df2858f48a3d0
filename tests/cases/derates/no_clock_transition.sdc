# Bad input for the derate check: no 0.4 ns limit on clock paths
# expect: clock path max transition
create_clock -name clk -period 8.695 [get_ports clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
set_timing_derate -early 0.95
set_timing_derate -late 1.05
if {$::env(SIGNOFF_ROLE) eq "slow"} {
    set_timing_derate -late -cell_delay 1.1235
}
if {$::env(SIGNOFF_ROLE) eq "fast"} {
    set_timing_derate -late -clock -cell_delay 1.092
    set_timing_derate -late -clock -net_delay 1.092
}
set_max_transition 0.8 [current_design]
