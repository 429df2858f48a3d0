# Bad input for the derate check: OCV alone, no end-of-life derate
# expect: end of life
create_clock -name clk -period 8.695 [get_ports clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
set_timing_derate -early 0.95
set_timing_derate -late 1.05
if {$::env(SIGNOFF_ROLE) eq "fast"} {
    set_timing_derate -late -clock -cell_delay 1.092
    set_timing_derate -late -clock -net_delay 1.092
}
set_max_transition 0.8 [current_design]
set_max_transition -clock_path 0.4 [all_clocks]
