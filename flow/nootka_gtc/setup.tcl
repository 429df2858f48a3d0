# Block settings for nootka_gtc, by stage

# Libraries
set ::blk(macro_masters) {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist}
set ::blk(dont_use) {sg13g2_lgcp_1 sg13g2_sighold}

# Floorplan
# Standard-cell area at synthesis, frozen with the outline. The floorplan
# stage prints the netlist's own area next to it.
set ::blk(cell_area_um2) 1050534
set ::blk(target_util) 0.52
set ::blk(aspect) 4.0
set ::blk(core_margin_x) 10.08
set ::blk(core_margin_y) 9.45
set ::blk(macro_spacing) 15.0
set ::blk(port_gap) 100.0

# Macro rows, west to east, by the wrapper instance that holds each macro
set ::blk(north_row) {u_acc_sram0 u_acc_sram1 u_acc_sram2 GAP u_imgd_sram0 u_imgd_sram1}
set ::blk(south_row) {u_stats_sram u_ref_sram0 u_ref_sram1 GAP u_ref_sram2 u_tol_sram}

# Keep-out around each macro: sides, pin edge and back edge (um)
set ::blk(halo_side) 10.0
set ::blk(halo_pin_edge) 4.0
set ::blk(halo_back) 0.0

# Pins by edge (glob patterns on port names)
set ::blk(pins_north) {img_* clk ring_clk rst_n ring_rst_n ring_in_*}
set ::blk(pins_south) {ref_* ring_out_*}
set ::blk(pins_east) {defect_*}
set ::blk(pins_west) {test_mode scan_*}
set ::blk(pin_layers_hor) {Metal3}
set ::blk(pin_layers_ver) {Metal2 Metal4}

# Routing
set ::blk(min_layer) Metal1
set ::blk(max_layer) Metal5
set ::blk(track_pitch_x) 0.48
set ::blk(track_pitch_y) 0.42

# Power grid (um)
set ::blk(rail_width) 0.44
set ::blk(m5_macro_width) 2.2
set ::blk(m5_macro_pitch) 20.16
set ::blk(tm1_width) 4.0
set ::blk(tm1_pitch) 100.0

# Scan
set ::blk(scan_chains_clk) 7
set ::blk(scan_clock_main) clk
set ::blk(scan_clock_ring) ring_clk
set ::blk(scan_lane_height) 27.0
set ::blk(scan_pairs) {stage1 stage2}

# Placement
set ::blk(place_density) 0.60
set ::blk(pad_left) 0
set ::blk(pad_right) 0

# Repair after the clock tree (ns). Hold into the SRAMs needs about 0.1 ns
# over the sign-off result, so the margin is taken at every input.
set ::blk(setup_margin) 0.05
set ::blk(hold_margin) 0.1

# Routing. Global-route capacity is cut hardest on Metal2 and Metal3, where
# pin access crowds the detailed router.
set ::blk(route_adjustments) {Metal2 0.45 Metal3 0.35 Metal4 0.1 Metal5 0.15}
set ::blk(route_overflow_allowed) 4
# Global-route setup reads at least 0.9 ns below sign-off's at the same endpoints (run record "Timing correlation of the flow with sign-off")
set ::blk(route_setup_floor) -0.8
set ::blk(route_hold_floor) -0.05
# Routed ECO: slew and load repaired with a margin (%) on nominal extracted wires
set ::blk(eco_slew_margin) 15
set ::blk(eco_cap_margin) 15
set ::blk(antenna_diode) sg13g2_antennanp
set ::blk(antenna_margin) 10

# Finishing
set ::blk(fill_cells) {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Port nets held between a port and its buffer. Clock ports are left to the
# tree, and the test ports to repair, since their loads lie across the die.
set ::blk(held_port_nets) {img_* ref_* defect_* ring_in_* ring_out_* rst_n ring_rst_n}
