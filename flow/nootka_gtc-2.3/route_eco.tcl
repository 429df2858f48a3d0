# Release 2.3's routed ECOs: route.odb in, route.odb out

# 2.0's macro clock lead ECO first, which saves route.odb
source [file join $::env(FLOW_DIR) nootka_gtc-2.0 lead.tcl]

# Cells moved along their rows, with every net on them routed again
# The router counts its Metal1 patches at the Q pin of this flop as clean,
# but the sign-off's routing check finds a Metal1 spacing fault there (at
# 3590.505, 322.260 um), and routing the net again gives the same patches.
# One site to the east, where the row is free before the fill, the pin is
# reached another way.
set moves {
    {u_warp.strip_start[0].value[5]$_DFFE_PP0P_ 1}
}
set block [ord::get_db_block]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set touched {}
global_route -start_incremental
foreach move $moves {
    lassign $move name sites
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "cell $name to move is missing"
    }
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + $sites * $site_width}] $y
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
            lappend touched [$net getName]
        }
    }
    stage_log "moved $name by $sites sites"
}
check_placement -verbose
foreach name [lsort -unique $touched] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    stage_log "routed again: $name"
}
set reroute_drc [file join $::build_dir reroute_drc.rpt]
global_route -end_incremental -congestion_report_file [file join $::build_dir reroute_congestion.rpt] -allow_congestion
detailed_route -output_drc $reroute_drc -droute_end_iter 64 -verbose 1
set violations [expr {[file exists $reroute_drc] ? [report_markers $reroute_drc] : 0}]
set antenna_count [check_antennas -report_file [file join $::build_dir reroute_antenna.rpt]]
report_slow_timing "moved and routed again"
report_worst_slack -min
save_stage route
if {$violations > 0 || $antenna_count > 0} {
    error "routing the moved cells' nets again leaves $violations violations and $antenna_count antenna nets"
}
