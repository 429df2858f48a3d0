# Finishing stage: route.odb in, finish.odb and the final DEF, netlist, GDS and SPEF out

source [file join [file dirname [info script]] common.tcl]

load_libraries
read_stage route
set ::clock_tree_built 1
read_mode_sdc $::env(SDC_FUNC)
load_parasitics_model
hook_before_finish

# Fill, without decap cells, which break rule M1.b next to the rails
filler_placement $::blk(fill_cells)
global_connect

set failures {}
if {[catch {check_placement -verbose} message]} {
    lappend failures "placement: $message"
}
set antenna_count [check_antennas -report_file [file join $::build_dir finish_antenna.rpt]]
if {$antenna_count > 0} {
    lappend failures "$antenna_count nets break the antenna rules"
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message] || $message == 0} {
        lappend failures "supply $net fails its connectivity check: $message"
    }
}

# Hand-off files, written before extraction, which drops the router's patches
set final_dir [file join $::build_dir final]
file mkdir $final_dir
save_stage finish
write_def [file join $final_dir $::block.def]
write_verilog -remove_cells $::blk(fill_cells) [file join $final_dir $::block.v]
write_sdc [file join $final_dir $::block.sdc]

# Layout with the kit's cell and SRAM layouts, pins checked for the decks
set gds [file join $final_dir $::block.gds]
set merge_log [file join $::build_dir finish_gds.log]
if {[catch {exec klayout -zz -rd in_def=[file join $final_dir $::block.def] -rd top=$::block -rd out=$gds \
        -r [file join $::env(FLOW_DIR) .. scripts merge_gds.py] > $merge_log 2>@1} message]} {
    lappend failures "GDS merge failed: $message"
} elseif {[catch {exec klayout -zz -rd gds=$gds -rd top=$::block \
        -r [file join $::env(FLOW_DIR) lib gds_pins.py] >> $merge_log 2>@1} message]} {
    lappend failures "GDS pin check failed: $message"
}

# Extracted timing at both corners
set rules [file join $::platform IHP_rcx_patterns.rules]
extract_parasitics -ext_model_file $rules
write_spef [file join $final_dir $::block.spef]
read_spef [file join $final_dir $::block.spef]
report_slow_timing "final"
report_worst_slack -min
report_tns -min
report_clock_skew
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

if {[llength $failures] > 0} {
    foreach failure $failures {
        puts "Error: $failure"
    }
    error "finishing checks failed"
}
