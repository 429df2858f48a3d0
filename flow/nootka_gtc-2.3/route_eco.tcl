# Release 2.3's routed ECOs: route.odb in, route.odb out

# 2.0's macro clock lead ECO first, which saves route.odb
source [file join $::env(FLOW_DIR) nootka_gtc-2.0 lead.tcl]

# Nets routed again
# The router leaves each net in ::blk(reroute_nets) clean by its own count,
# but the sign-off's routing check finds a spacing fault on it. Each is
# cleared and routed again with every other net kept.
set reroute_drc [file join $::build_dir reroute_drc.rpt]
set reroute_antennas [file join $::build_dir reroute_antenna.rpt]
global_route -start_incremental
foreach name $::blk(reroute_nets) {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
        error "net $name to route again is missing or has no wires"
    }
    odb::dbWire_destroy [$net getWire]
    stage_log "routed again: $name"
}
global_route -end_incremental -congestion_report_file [file join $::build_dir reroute_congestion.rpt] -allow_congestion
detailed_route -output_drc $reroute_drc -droute_end_iter 64 -verbose 1
set violations [expr {[file exists $reroute_drc] ? [report_markers $reroute_drc] : 0}]
set antenna_count [check_antennas -report_file $reroute_antennas]
report_slow_timing "routed again"
report_worst_slack -min
save_stage route
if {$violations > 0 || $antenna_count > 0} {
    error "routing the nets again leaves $violations violations and $antenna_count antenna nets"
}
