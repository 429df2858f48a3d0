# Clock tree stage: place.odb in, cts.odb and cts.def out

source [file join [file dirname [info script]] common.tcl]

load_libraries
read_stage place
read_mode_sdc $::env(SDC_FUNC)
load_parasitics_model
source [file join $::block_dir clock.tcl]
set_routing_layers -signal $::blk(min_layer)-$::blk(max_layer) -clock $::blk(trunk_layers)
hook_before_cts

# Trees
clock_tree_synthesis -buf_list $::blk(clock_buffers) -sink_clustering_size $::blk(clock_cluster) \
    -max_skew $::blk(clock_max_skew) -apply_ndr none
clock_assign_trunk_rule
estimate_parasitics -placement

# Macros hang earlier on the tree than their capture flops
macro_clock_attach
clock_assign_trunk_rule
detailed_placement
estimate_parasitics -placement

# Port budgets count from the built tree
set ::clock_tree_built 1
read_mode_sdc $::env(SDC_FUNC)
estimate_parasitics -placement
report_clock_skew
report_slow_timing "clock tree, before repair"

# Setup at the slow corner, hold at both with margin for the SRAM inputs
repair_design
repair_timing -setup -setup_margin $::blk(setup_margin)
repair_timing -hold -hold_margin $::blk(hold_margin)
detailed_placement
optimize_mirroring
foreach inst [macro_insts] {
    macro_clock_trim $inst
}
detailed_placement
check_placement -verbose
hook_after_cts

clock_assign_trunk_rule
estimate_parasitics -placement
report_slow_timing "clock tree"
report_worst_slack -min
report_tns -min
report_clock_skew
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

# Failures that stop the flow here, after the database is saved for a look
set failures {}
if {[llength $::sdc_misses] > 0} {
    foreach miss $::sdc_misses {
        puts "Error: constraint matches nothing: $miss"
    }
    lappend failures "[llength $::sdc_misses] constraint queries match nothing"
}
foreach item [macro_clock_leads] {
    lassign $item name slow fast captures
    if {$slow eq ""} {
        lappend failures "$name has no clock or no capture flops"
        continue
    }
    stage_log [format "macro clock lead %-24s %.3f ns slow, %.3f ns fast, %d flops" $name $slow $fast $captures]
    if {$slow < $::blk(macro_lead_min) || $slow > $::blk(macro_lead_max)} {
        lappend failures [format "%s leads its flops by %.3f ns" $name $slow]
    }
}

save_stage cts
if {[llength $failures] > 0} {
    foreach failure $failures {
        puts "Error: $failure"
    }
    error "clock tree checks failed"
}
