# nootka_gtc, scan shift mode

# Clocks
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Test controls
# Shift holds both test controls high: resets bypass their synchronizers,
# clock gates are open and every scan flop takes its scan input
set_case_analysis 1 [get_ports test_mode]
# Scan enable high for the whole shift
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.005 [get_ports img_tready]
set_load 0.010 [get_ports {ref_tready ref_room[*]}]
set_load 0.020 [get_ports {defect_tdata[*] defect_tvalid defect_tlast}]
set_load 0.010 [get_ports {ring_out_valid ring_out_data[*]}]
set_load 0.010 [get_ports {scan_out[*]}]

# Long-life grade
source [file join [file dirname [info script]] longlife.tcl]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]
set core_share [expr {0.4 * [get_property [get_clocks clk] period]}]
set ring_share [expr {0.4 * [get_property [get_clocks ring_clk] period]}]

# Image stream
set_input_delay {*}$core -min 0.0 [get_ports {img_tdata[*] img_tvalid img_tlast img_tuser}]
set_input_delay {*}$core -max 3.5 [get_ports {img_tdata[*] img_tvalid img_tlast img_tuser}]
set_output_delay {*}$core -min 0.0 [get_ports img_tready]
set_output_delay {*}$core -max 3.5 [get_ports img_tready]

# Reference stream
set_input_delay {*}$core -min 0.0 [get_ports {ref_tdata[*] ref_tvalid ref_tlast ref_tuser[*]}]
set_input_delay {*}$core -max 3.9 [get_ports {ref_tdata[*] ref_tvalid ref_tlast ref_tuser[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {ref_tready ref_room[*]}]
set_output_delay {*}$core -max 3.9 [get_ports {ref_tready ref_room[*]}]

# Defect stream
set_input_delay {*}$core -min 0.0 [get_ports defect_tready]
set_input_delay {*}$core -max 4.35 [get_ports defect_tready]
set_output_delay {*}$core -min 0.0 [get_ports {defect_tdata[*] defect_tvalid defect_tlast}]
set_output_delay {*}$core -max 4.35 [get_ports {defect_tdata[*] defect_tvalid defect_tlast}]

# Register ring
set_input_delay {*}$ring -min 0.0 [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay {*}$ring -max 16.0 [get_ports {ring_in_valid ring_in_data[*]}]
set_output_delay {*}$ring -min 0.0 [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring -max 16.0 [get_ports {ring_out_valid ring_out_data[*]}]

# Scan and test ports, chains 0 to 6 on clk and chain 7 on ring_clk
set_input_delay {*}$core -min 0.0 [get_ports {test_mode scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core -max $core_share [get_ports {test_mode scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$ring -min 0.0 [get_ports {scan_in[7]}]
set_input_delay {*}$ring -max $ring_share [get_ports {scan_in[7]}]
set_output_delay {*}$core -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core -max $core_share [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$ring -min 0.0 [get_ports {scan_out[7]}]
set_output_delay {*}$ring -max $ring_share [get_ports {scan_out[7]}]

# Resets
# In test mode the reset ports reach the flops directly. The tester holds
# them inactive while the chains shift, so their release is bounded like an
# asynchronous input and gets no removal check.
# Reset release bounded from the port, without an input delay, since 40% of
# the 40 ns shift period would leave nothing of the bound
set_max_delay 8.695 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
# No removal check on a reset that the tester holds during shift
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# Crossings between clk and ring_clk
# The clocks are asynchronous and every crossing goes through a synchronizer
# or the commit and status handshakes, so only the path delay is bounded
set_max_delay 8.695 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# Ring to core, bounded like core to ring
set_max_delay 8.695 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# No hold check from core to ring, as the clocks are asynchronous
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# No hold check from ring to core
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
