# nootka_gtc functional ECO on a routed database
#
# START_DB is the finish stage of the release that the ECO starts from, which
# make rebuilds from committed files, fill included. Fill is taken out only
# under and round the cells that the ECO adds, and after routing the gaps are
# filled again with cells named after ECO_FILL_PREFIX, so the rest of the fill
# stays. An ECO on an earlier ECO's layout keeps that ECO's fill where it is
# and takes a prefix of its own.

source [file join $::env(FLOW_DIR) lib common.tcl]

foreach name {START_DB ECO_EDITS ECO_FILL_PREFIX} {
    if {![info exists ::env($name)]} {
        error "environment variable $name is not set"
    }
}

# Settings
# Hold is repaired where it misses only. The 1.0 layout reads 0.013 ns at
# its worst in this timer, and any margin would add buffers far from the
# patch. Sign-off read that layout at +0.089 ns.
set ::eco(hold_margin) 0.0
# Fill taken out round each new cell before it is legalized (um)
set ::eco(room_x) 6.0
set ::eco(room_y) 4.0
# A new flop joins an ungated leaf of clk within this distance
set ::eco(leaf_reach) 60.0
set ::eco(leaf_limit) 8
set ::eco(fill_prefix) $::env(ECO_FILL_PREFIX)
# A start net that feeds more than this many pins is used only where no
# other carries the value
set ::eco(reuse_fanout) 5

load_libraries
read_db $::env(START_DB)
set ::clock_tree_built 1
read_mode_sdc $::env(SDC_FUNC)
load_parasitics_model
source [file join $::block_dir clock.tcl]
set_routing_layers -signal $::blk(min_layer)-$::blk(max_layer) -clock $::blk(trunk_layers)
hook_before_route
foreach {layer adjustment} $::blk(route_adjustments) {
    set_global_routing_layer_adjustment $layer $adjustment
}

set top_block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# An earlier ECO leaves its start cells marked dont-touch in the database.
# The marks are cleared here and set again once this ECO's edits are in.
foreach inst [$top_block getInsts] {
    if {[$inst isDoNotTouch]} {
        $inst setDoNotTouch 0
    }
}
source $::env(ECO_EDITS)

# The router follows every edit from here
global_route -start_incremental

# Start state, to count what the ECO touches
set start_insts [dict create]
foreach inst [$top_block getInsts] {
    dict set start_insts [$inst getName] [list [$inst getPlacementStatus] [$inst getLocation] [[$inst getMaster] getName]]
}

proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

proc signal_nets {} {
    set result [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        dict set result [$net getName] [net_pins $net]
    }
    return $result
}
set start_nets [signal_nets]

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc sinks_of {net} {
    set result {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend result $iterm
        }
    }
    return $result
}

# Anchor at the queue control, the registers whose inputs change
set anchor_x 0.0
set anchor_y 0.0
foreach item $::eco(rewire) {
    set inst [$top_block findInst [lindex $item 0]]
    if {$inst eq "NULL"} {
        error "changed register [lindex $item 0] is not in the start database"
    }
    lassign [center $inst] x y
    set anchor_x [expr {$anchor_x + $x / [llength $::eco(rewire)]}]
    set anchor_y [expr {$anchor_y + $y / [llength $::eco(rewire)]}]
}
set anchor [list $anchor_x $anchor_y]
stage_log [format "ECO anchor at (%.1f, %.1f) um" $anchor_x $anchor_y]

# A cone input that the start database already carries is taken from the
# candidate net whose driver lies nearest the anchor
set ::picked [dict create]
proc pick_net {reference} {
    lassign $reference kind names
    if {$kind eq "new"} {
        set net [[ord::get_db_block] findNet $names]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create [ord::get_db_block] $names]
        }
        return $net
    }
    if {[dict exists $::picked $names]} {
        return [dict get $::picked $names]
    }
    set best ""
    set best_distance 1e12
    foreach name $names {
        set net [[ord::get_db_block] findNet $name]
        if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
            continue
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            continue
        }
        # A net near its fanout limit would need a buffer for the new loads
        set d [distance [center [$driver getInst]] $::anchor]
        if {[llength [sinks_of $net]] > $::eco(reuse_fanout)} {
            set d [expr {$d + 1e6}]
        }
        if {$d < $best_distance} {
            set best $net
            set best_distance $d
        }
    }
    if {$best eq ""} {
        error "no start net carries [lindex $names 0]"
    }
    dict set ::picked $names $best
    return $best
}

# Cone cells
set added {}
foreach item $::eco(cells) {
    lassign $item name master_name pins
    set master [[ord::get_db] findMaster $master_name]
    set inst [odb::dbInst_create $top_block $master $name]
    foreach pin $pins {
        [$inst findITerm [lindex $pin 0]] connect [pick_net [lindex $pin 1]]
    }
    $inst setLocation [expr {round($anchor_x * $dbu)}] [expr {round($anchor_y * $dbu)}]
    $inst setPlacementStatus PLACED
    lappend added $inst
}

# New registers as scan flops
set new_flops {}
foreach item $::eco(registers) {
    lassign $item name master_name pins
    if {![regexp {^sg13g2_df(.*)$} $master_name -> suffix]} {
        error "register $name of $master_name has no scan twin"
    }
    set inst [odb::dbInst_create $top_block [[ord::get_db] findMaster sg13g2_sdf$suffix] $name]
    foreach pin $pins {
        if {[lindex $pin 0] eq "CLK"} {
            continue
        }
        [$inst findITerm [lindex $pin 0]] connect [pick_net [lindex $pin 1]]
    }
    $inst setLocation [expr {round($anchor_x * $dbu)}] [expr {round($anchor_y * $dbu)}]
    $inst setPlacementStatus PLACED
    lappend added $inst
    lappend new_flops $inst
}

# Changed register inputs onto the new cones
set old_nets {}
foreach item $::eco(rewire) {
    lassign $item name pin reference
    set iterm [[$top_block findInst $name] findITerm $pin]
    lappend old_nets [$iterm getNet]
    $iterm disconnect
    $iterm connect [pick_net $reference]
}

# Dead gates: nothing reads their outputs any more
proc sweepable {inst} {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [$inst findITerm CLK] ne "NULL" || [$inst findITerm GCLK] ne "NULL"} {
        return 0
    }
    return 1
}

set removed {}
set pending $old_nets
while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    if {[catch {$net getName}] || [llength [$net getBTerms]] > 0} {
        continue
    }
    set readers 0
    foreach iterm [sinks_of $net] {
        if {[[[$iterm getInst] getMaster] getName] ne $::blk(antenna_diode)} {
            incr readers
        }
    }
    if {$readers > 0} {
        continue
    }
    set driver [driver_of $net]
    if {$driver ne "" && ![sweepable [$driver getInst]]} {
        continue
    }
    foreach iterm [sinks_of $net] {
        lappend removed [[$iterm getInst] getName]
        odb::dbInst_destroy [$iterm getInst]
    }
    if {$driver ne ""} {
        set inst [$driver getInst]
        set dead 1
        foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL" && [$out getNet] ne $net && [llength [sinks_of [$out getNet]]] > 0} {
                set dead 0
            }
        }
        if {!$dead} {
            continue
        }
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs [$iterm getNet]
            }
        }
        lappend removed [$inst getName]
        odb::dbInst_destroy $inst
        lappend pending {*}$inputs
    }
    odb::dbNet_destroy $net
}
stage_log "ECO: [llength $added] cells added from the cones, [llength $removed] dead cells swept"

# Positions: each new cell at the mean of the pins on its nets, repeated
# so that cells fed only by new cells settle between their neighbours
for {set round 0} {$round < 20} {incr round} {
    foreach inst $added {
        set sum_x 0.0
        set sum_y 0.0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
                continue
            }
            foreach other [$net getITerms] {
                if {[$other getInst] ne $inst} {
                    lassign [center [$other getInst]] x y
                    set sum_x [expr {$sum_x + $x}]
                    set sum_y [expr {$sum_y + $y}]
                    incr count
                }
            }
        }
        if {$count > 0} {
            $inst setLocation [expr {round($sum_x / $count * $dbu)}] [expr {round($sum_y / $count * $dbu)}]
        }
    }
}

# Clock port of a clock pin, through repeaters and clock gates
proc clock_port_of {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        if {[llength [$net getBTerms]] > 0} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        if {[clock_gate_cell $inst]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[clock_repeater $inst]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# Clock: an ungated leaf of clk with room, else a new leaf buffer
proc ungated_leaves {port} {
    set block [ord::get_db_block]
    set pending [list [[$block findBTerm $port] getNet]]
    set leaves {}
    set seen [dict create]
    while {[llength $pending] > 0} {
        set pending [lassign $pending net]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        set leaf 0
        foreach iterm [sinks_of $net] {
            set inst [$iterm getInst]
            if {[clock_repeater $inst]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend pending [$out getNet]
                    }
                }
            } elseif {[[$iterm getMTerm] getName] eq "CLK" && [$inst findITerm GCLK] eq "NULL"} {
                set leaf 1
            }
        }
        if {$leaf} {
            lappend leaves $net
        }
    }
    return $leaves
}

set clock_changes {}
set leaves [ungated_leaves $::blk(macro_clock)]
foreach flop $new_flops {
    set place [center $flop]
    set best ""
    set best_distance 1e12
    set nearest ""
    set nearest_distance 1e12
    foreach net $leaves {
        set sinks [sinks_of $net]
        set sum_x 0.0
        set sum_y 0.0
        foreach iterm $sinks {
            lassign [center [$iterm getInst]] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        set d [distance [list [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]] $place]
        if {$d < $nearest_distance} {
            set nearest $net
            set nearest_distance $d
        }
        if {[llength $sinks] < $::eco(leaf_limit) && $d < $best_distance} {
            set best $net
            set best_distance $d
        }
    }
    if {$best ne "" && $best_distance <= $::eco(leaf_reach)} {
        stage_log [format "ECO: %s joins leaf %s (%d sinks, %.1f um away)" [$flop getName] [$best getName] \
            [llength [sinks_of $best]] $best_distance]
        [$flop findITerm CLK] connect $best
        lappend clock_changes [$best getName]
    } else {
        set driver [driver_of $nearest]
        set parent [[[$driver getInst] findITerm A] getNet]
        set buffer [odb::dbInst_create $top_block [[$driver getInst] getMaster] "eco_clock_leaf_[$flop getName]"]
        set leaf [odb::dbNet_create $top_block "eco_clock_leaf_net_[$flop getName]"]
        [$buffer findITerm A] connect $parent
        [$buffer findITerm X] connect $leaf
        [$flop findITerm CLK] connect $leaf
        $buffer setLocation {*}[$flop getLocation]
        $buffer setPlacementStatus PLACED
        lappend added $buffer
        lappend clock_changes [$parent getName] [$leaf getName]
        stage_log [format "ECO: %s gets a new leaf buffer on %s" [$flop getName] [$parent getName]]
    }
}

# Scan: each new flop goes into the chain ahead of the nearest clk flop
foreach flop $new_flops {
    set place [center $flop]
    set best ""
    set best_distance 1e12
    foreach inst [$top_block getInsts] {
        if {$inst eq $flop || [$inst findITerm SCD] eq "NULL" || [[$inst findITerm SCD] getNet] eq "NULL"} {
            continue
        }
        if {![string match $::blk(macro_clock) [clock_port_of [$inst findITerm CLK]]]} {
            continue
        }
        set d [distance [center $inst] $place]
        if {$d < $best_distance} {
            set best $inst
            set best_distance $d
        }
    }
    if {$best eq ""} {
        error "no scan flop of $::blk(macro_clock) for [$flop getName]"
    }
    set scan_in [[$best findITerm SCD] getNet]
    [$best findITerm SCD] disconnect
    [$flop findITerm SCD] connect $scan_in
    [$best findITerm SCD] connect [[$flop findITerm Q] getNet]
    [$flop findITerm SCE] connect [[$best findITerm SCE] getNet]
    stage_log [format "ECO: %s enters the scan chain ahead of %s (%.1f um away)" [$flop getName] [$best getName] $best_distance]
}
global_connect

# Room for new cells: fill under and around each one goes
set ::removed_fill {}
proc make_room {insts} {
    set block [ord::get_db_block]
    set dx [expr {round($::eco(room_x) * $::dbu)}]
    set dy [expr {round($::eco(room_y) * $::dbu)}]
    set boxes {}
    foreach inst $insts {
        set box [$inst getBBox]
        lappend boxes [list [expr {[$box xMin] - $dx}] [expr {[$box yMin] - $dy}] [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}]]
    }
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ni $::blk(fill_cells)} {
            continue
        }
        set box [$inst getBBox]
        foreach room $boxes {
            lassign $room x0 y0 x1 y1
            if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
                lappend ::removed_fill [$inst getName]
                odb::dbInst_destroy $inst
                break
            }
        }
    }
}

# Legalize with every start cell locked, and every cell of an earlier round,
# so that only new cells move
set ::placed [dict create]
proc place_new_cells {} {
    set block [ord::get_db_block]
    set fresh {}
    foreach inst [$block getInsts] {
        if {![dict exists $::start_insts [$inst getName]] && ![dict exists $::placed [$inst getName]] &&
            [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend fresh $inst
        }
    }
    make_room $fresh
    set held {}
    foreach inst [$block getInsts] {
        if {[dict exists $::start_insts [$inst getName]] || [dict exists $::placed [$inst getName]]} {
            lappend held [list $inst [$inst getPlacementStatus]]
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    foreach item $held {
        lassign $item inst status
        $inst setPlacementStatus $status
    }
    set moved 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $::start_insts $name] && [$inst getLocation] ne [lindex [dict get $::start_insts $name] 1]} {
            incr moved
        }
    }
    if {$moved > 0} {
        error "legalization moved $moved start cells"
    }
    check_placement -verbose
    foreach inst $fresh {
        dict set ::placed [$inst getName] 1
    }
    stage_log "ECO: [llength $fresh] new cells legalized, no start cell moved"
}

# Nets whose pins differ from the start get their wires rebuilt
set ::rerouted [dict create]
proc clear_changed_wires {} {
    set now [signal_nets]
    set cleared 0
    dict for {name pins} $now {
        if {[dict exists $::start_nets $name] && [dict get $::start_nets $name] eq $pins} {
            continue
        }
        if {[dict exists $::rerouted $name] && [dict get $::rerouted $name] eq $pins} {
            continue
        }
        set net [[ord::get_db_block] findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        dict set ::rerouted $name $pins
        incr cleared
    }
    stage_log "ECO: wires of $cleared changed nets cleared"
}

# Edits placed and routed
place_new_cells
set congestion_report [file join $::build_dir eco_congestion.rpt]
set drc_report [file join $::build_dir eco_drc.rpt]
proc route_changes {} {
    clear_changed_wires
    global_route -end_incremental -congestion_report_file $::congestion_report -allow_congestion
    detailed_route -output_drc $::drc_report -droute_end_iter 64 -verbose 1
}
route_changes

# Repair on extracted wires, by inserted cells alone: start cells keep
# their sizes
foreach inst [$top_block getInsts] {
    if {[dict exists $start_insts [$inst getName]] && [[$inst getMaster] getName] ni $::blk(fill_cells)} {
        $inst setDoNotTouch 1
    }
}

proc report_new_cells {title} {
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[dict exists $::start_insts $name] || [dict exists $::placed $name]} {
            continue
        }
        set nets {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
                lappend nets "[[$iterm getMTerm] getName]=[[$iterm getNet] getName]"
            }
        }
        stage_log "ECO $title: $name [[$inst getMaster] getName] $nets"
    }
}

# Hold at the ends that the edits reach
proc report_edit_ends {} {
    foreach item $::eco(rewire) {
        report_checks -path_delay min -to [get_pins -quiet "[lindex $item 0]/[lindex $item 1]"] -format end
    }
    foreach flop $::new_flops {
        report_checks -path_delay min -to [get_pins -quiet "[$flop getName]/*"] -format end
        report_checks -path_delay min -from [get_pins -quiet "[$flop getName]/CLK"] -format end
        report_checks -path_delay max -from [get_pins -quiet "[$flop getName]/CLK"] -format end
        report_checks -path_delay max -to [get_pins -quiet "[$flop getName]/*"] -format end
    }
}
set rules [file join $::platform IHP_rcx_patterns.rules]
set eco_spef [file join $::build_dir eco.spef]
proc extract {} {
    extract_parasitics -ext_model_file $::rules
    write_spef $::eco_spef
    read_spef $::eco_spef
}
extract
report_check_types -max_slew -max_capacitance -violators
report_worst_slack -min
report_edit_ends
global_route -start_incremental
repair_design -slew_margin $::blk(eco_slew_margin) -cap_margin $::blk(eco_cap_margin)
report_new_cells "repair_design"
repair_timing -hold -hold_margin $::eco(hold_margin)
report_new_cells "hold repair"
place_new_cells
route_changes

# Antennas on the new wires
for {set round 0} {$round < 3} {incr round} {
    set antenna_count [check_antennas -report_file [file join $::build_dir eco_antenna.rpt]]
    if {$antenna_count == 0} {
        break
    }
    global_route -start_incremental
    repair_antennas $::blk(antenna_diode) -ratio_margin $::blk(antenna_margin)
    place_new_cells
    route_changes
}

# Fill and hand-off files
filler_placement -prefix $::eco(fill_prefix) $::blk(fill_cells)
global_connect
extract
report_slow_timing "ECO"
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators

set failures {}
if {[catch {check_placement -verbose} message]} {
    lappend failures "placement: $message"
}
set antenna_count [check_antennas -report_file [file join $::build_dir eco_antenna.rpt]]
if {$antenna_count > 0} {
    lappend failures "$antenna_count nets break the antenna rules"
}
set violations [report_markers $drc_report]
if {$violations > 0} {
    lappend failures "detailed route leaves $violations violations"
}

# What changed against the start
set now_insts [dict create]
foreach inst [$top_block getInsts] {
    dict set now_insts [$inst getName] 1
}
set added_cells {}
set added_fill 0
foreach name [dict keys $now_insts] {
    if {![dict exists $start_insts $name]} {
        if {[string match "$::eco(fill_prefix)*" $name]} {
            incr added_fill
        } else {
            lappend added_cells $name
        }
    }
}
set gone_cells {}
set gone_fill 0
foreach name [dict keys $start_insts] {
    if {![dict exists $now_insts $name]} {
        if {[lindex [dict get $start_insts $name] 2] in $::blk(fill_cells)} {
            incr gone_fill
        } else {
            lappend gone_cells $name
        }
    }
}
set report [open [file join $::build_dir eco_changes.txt] w]
puts $report "cells added [llength $added_cells]"
puts $report "fill added $added_fill"
puts $report "cells removed [llength $gone_cells]"
puts $report "fill removed $gone_fill"
puts $report "nets rerouted [dict size $::rerouted]"
foreach name [lsort $added_cells] {
    puts $report "added $name [[[$top_block findInst $name] getMaster] getName]"
}
foreach name [lsort $gone_cells] {
    puts $report "removed $name [lindex [dict get $start_insts $name] 2]"
}
foreach name [lsort [dict keys $::rerouted]] {
    puts $report "rerouted $name"
}
close $report

# Endpoints that the ECO changed or added: the rewired register pins, and
# every register, clock gate or macro pin that a new cell reaches through
# logic, for the record's slack table
set endpoints [dict create]
foreach item $::eco(rewire) {
    dict set endpoints "[lindex $item 0]/[lindex $item 1]" 1
}
set pending {}
foreach name $added_cells {
    lappend pending [$top_block findInst $name]
}
set visited [dict create]
while {[llength $pending] > 0} {
    set pending [lassign $pending inst]
    if {[dict exists $visited [$inst getName]]} {
        continue
    }
    dict set visited [$inst getName] 1
    foreach out [$inst getITerms] {
        if {![$out isOutputSignal] || [$out getNet] eq "NULL"} {
            continue
        }
        foreach sink [sinks_of [$out getNet]] {
            set load [$sink getInst]
            if {[$load findITerm CLK] ne "NULL" || [[$load getMaster] getType] eq "BLOCK"} {
                dict set endpoints "[$load getName]/[[$sink getMTerm] getName]" 1
            } else {
                lappend pending $load
            }
        }
    }
}
set channel [open [file join $::build_dir eco_endpoints.txt] w]
puts $channel [join [lsort [dict keys $endpoints]] "\n"]
close $channel

stage_log "ECO: [llength $added_cells] cells and $added_fill fill added, [llength $gone_cells] cells and $gone_fill fill removed, [dict size $::rerouted] nets rerouted"

set final_dir [file join $::build_dir final]
file mkdir $final_dir
save_stage finish
write_def [file join $final_dir $::block.def]
write_verilog -remove_cells $::blk(fill_cells) [file join $final_dir $::block.v]
write_sdc [file join $final_dir $::block.sdc]
write_spef [file join $final_dir $::block.spef]
set gds [file join $final_dir $::block.gds]
set merge_log [file join $::build_dir eco_gds.log]
if {[catch {exec klayout -zz -rd in_def=[file join $final_dir $::block.def] -rd top=$::block -rd out=$gds \
        -r [file join $::env(FLOW_DIR) .. scripts merge_gds.py] > $merge_log 2>@1} message]} {
    lappend failures "GDS merge failed: $message"
} elseif {[catch {exec klayout -zz -rd gds=$gds -rd top=$::block \
        -r [file join $::env(FLOW_DIR) lib gds_pins.py] >> $merge_log 2>@1} message]} {
    lappend failures "GDS pin check failed: $message"
}

if {[llength $failures] > 0} {
    foreach failure $failures {
        puts "Error: $failure"
    }
    error "ECO checks failed"
}
