# Routing stage: cts.odb in, route.odb and route.def out

source [file join [file dirname [info script]] common.tcl]

load_libraries
read_stage cts
set ::clock_tree_built 1
read_mode_sdc $::env(SDC_FUNC)
load_parasitics_model
source [file join $::block_dir clock.tcl]
set_routing_layers -signal $::blk(min_layer)-$::blk(max_layer) -clock $::blk(trunk_layers)
hook_before_route

# Global route. Metal2 and Metal3 keep room for pin access and the
# detailed router, which is most of the run on this block.
foreach {layer adjustment} $::blk(route_adjustments) {
    set_global_routing_layer_adjustment $layer $adjustment
}
set congestion_report [file join $::build_dir route_congestion.rpt]
# The adjustments hold back tracks for the detailed router, so a few gcells
# over the adjusted capacity by one track still have real tracks free. We
# allow that many, and no more.
proc stop_on_overflow {report} {
    set overflow [report_markers $report]
    stage_log "global route overflow: $overflow congested gcells, $::blk(route_overflow_allowed) allowed"
    if {$overflow > $::blk(route_overflow_allowed)} {
        save_stage route_global
        error "global route overflows in $overflow places (see $report)"
    }
}
global_route -congestion_report_file $congestion_report -allow_congestion -congestion_iterations 100
stop_on_overflow $congestion_report

# Timing on the global routes, repaired with the same margins as the tree
estimate_parasitics -global_routing
report_slow_timing "global route, before repair"
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::blk(setup_margin)
repair_timing -hold -hold_margin $::blk(hold_margin)
detailed_placement
global_route -end_incremental -congestion_report_file $congestion_report -allow_congestion
stop_on_overflow $congestion_report

estimate_parasitics -global_routing
report_slow_timing "global route"
report_worst_slack -min
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Judged here, as detailed routing gains little and takes long
set setup_slack [expr {[sta::worst_slack_cmd max] * 1e9}]
set hold_slack [expr {[sta::worst_slack_cmd min] * 1e9}]
if {$setup_slack < $::blk(route_setup_floor) || $hold_slack < $::blk(route_hold_floor)} {
    save_stage route_global
    error [format "timing at global route too far off: setup %.3f ns, hold %.3f ns" $setup_slack $hold_slack]
}

# Antennas, then the detailed route
repair_antennas $::blk(antenna_diode) -ratio_margin $::blk(antenna_margin)
detailed_placement
global_connect
check_placement -verbose
global_route -start_incremental
global_route -end_incremental -congestion_report_file $congestion_report -allow_congestion
stop_on_overflow $congestion_report

set drc_report [file join $::build_dir route_drc.rpt]
detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
save_stage route_detailed

# Routed ECO on extracted wires. Hold repair at global route can leave a
# delay cell on a long net, which then breaks a macro pin's slew limit.
set rules [file join $::platform IHP_rcx_patterns.rules]
set eco_spef [file join $::build_dir route_eco.spef]
extract_parasitics -ext_model_file $rules
write_spef $eco_spef
read_spef $eco_spef
set slew_violations [sta::max_slew_violation_count]
set cap_violations [sta::max_capacitance_violation_count]
stage_log "routed: $slew_violations slew and $cap_violations load violations"
# The margin covers sign-off's slow corner, which takes 1.12 times the
# nominal capacitance that this extraction gives
report_check_types -max_slew -max_capacitance -violators
global_route -start_incremental
repair_design -slew_margin $::blk(eco_slew_margin) -cap_margin $::blk(eco_cap_margin)
detailed_placement
global_connect
global_route -end_incremental -congestion_report_file $congestion_report -allow_congestion
stop_on_overflow $congestion_report
detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
extract_parasitics -ext_model_file $rules
write_spef $eco_spef
read_spef $eco_spef
report_check_types -max_slew -max_capacitance -violators
report_worst_slack -max
report_worst_slack -min
stage_log [format "after the routed ECO: %d slew and %d load violations" \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
set antenna_report [file join $::build_dir route_antenna.rpt]
set antenna_count [check_antennas -report_file $antenna_report]

# Antenna rounds on the routed wires. A held port net whose buffer the placer
# pulled far from its pin keeps its violation, because the repair leaves a
# held net alone and bridges cannot cure a long one. Such a net is released
# for the repair to put a diode on it, and held again.
for {set round 1} {$antenna_count > 0 && $round <= 3} {incr round} {
    stage_log "antenna round $round: $antenna_count nets"
    set channel [open $antenna_report]
    set names [lmap {line name} [regexp -all -inline -line {^Net: (\S+)} [read $channel]] {set name}]
    close $channel
    set released {}
    foreach name $names {
        set net [[ord::get_db_block] findNet $name]
        if {$net ne "NULL" && [$net isDoNotTouch]} {
            $net setDoNotTouch 0
            lappend released $net
        }
    }
    global_route -start_incremental
    repair_antennas $::blk(antenna_diode) -ratio_margin $::blk(antenna_margin)
    foreach net $released {
        $net setDoNotTouch 1
    }
    detailed_placement
    global_connect
    global_route -end_incremental -congestion_report_file $congestion_report -allow_congestion
    stop_on_overflow $congestion_report
    detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
    set antenna_count [check_antennas -report_file $antenna_report]
}

save_stage route
set violations [report_markers $drc_report]
stage_log "detailed route: $violations violations, $antenna_count antenna nets"
if {$violations > 0 || $antenna_count > 0} {
    error "detailed route leaves $violations violations and $antenna_count antenna nets"
}
