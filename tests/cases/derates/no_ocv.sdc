# Bad input for the derate check: no derates at all
# expect: OCV
create_clock -name clk -period 8.695 [get_ports clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
set_max_transition 0.8 [current_design]
set_max_transition -clock_path 0.4 [all_clocks]
