# Floorplan and scan check of the placed design against the block's settings

foreach name {BLOCK FLOW_DIR STAGE_DB} {
    if {![info exists ::env($name)]} {
        error "environment variable $name is not set"
    }
}
set ::env(BUILD_DIR) [file dirname $::env(STAGE_DB)]
source [file join $::env(FLOW_DIR) lib common.tcl]
source [file join $::block_dir scan.tcl]
source [file join $::env(FLOW_DIR) lib setup_checks.tcl]

load_libraries
if {[string match *.def $::env(STAGE_DB)]} {
    read_def $::env(STAGE_DB)
} else {
    read_stage [file rootname [file tail $::env(STAGE_DB)]]
}

# A known bad case may alter the design before the checks
if {[info exists ::env(FLOORPLAN_CASE)] && $::env(FLOORPLAN_CASE) ne ""} {
    puts "case: $::env(FLOORPLAN_CASE)"
    source $::env(FLOORPLAN_CASE)
}

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set ::misses 0
set ::items 0

proc item {ok text} {
    incr ::items
    if {$ok} {
        puts "pass  $text"
    } else {
        puts "FAIL  $text"
        incr ::misses
    }
}

proc um {value} {
    return [expr {$value / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
}

# Outline and utilization
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set macro_area 0.0
foreach inst [macro_insts] {
    set macro_area [expr {$macro_area + [um [[$inst getMaster] getWidth]] * [um [[$inst getMaster] getHeight]]}]
}
set ratio [expr {$die_width / $die_height}]
item [expr {abs($ratio - $::blk(aspect)) <= 0.1}] [format "outline %.2f x %.2f um, ratio %.2f, target %.1f" $die_width $die_height $ratio $::blk(aspect)]
set util [expr {($::blk(cell_area_um2) + $macro_area) / $core_area}]
item [expr {abs($util - $::blk(target_util)) <= 0.005}] [format "utilization (cells at synthesis + macros) / core %.1f%%, target %.1f%%" [expr {100 * $util}] [expr {100 * $::blk(target_util)}]]

# Macros: rows, order, orientation, spacing
set macros [dict create]
foreach inst [macro_insts] {
    regsub {\\?[./]u_macro$} [$inst getName] {} role
    dict set macros $role $inst
}
set planned [expr {[llength [concat $::blk(north_row) $::blk(south_row)]] - 2}]
item [expr {[dict size $macros] == $planned}] "[dict size $macros] macros, $planned planned"
foreach fault [check_macros] {
    item 0 $fault
}
set port_gaps [dict create]
foreach edge {north south} {
    set previous ""
    set previous_gap 0
    foreach role $::blk(${edge}_row) {
        if {$role eq "GAP"} {
            set previous_gap 1
            continue
        }
        if {![dict exists $macros $role]} {
            item 0 "$role has no macro"
            continue
        }
        set inst [dict get $macros $role]
        set box [$inst getBBox]
        if {$edge eq "north"} {
            set orient_ok [expr {[$inst getOrient] eq "R0"}]
            set edge_ok [expr {[$box yMax] == [$core yMax]}]
        } else {
            set orient_ok [expr {[$inst getOrient] eq "MX"}]
            set edge_ok [expr {[$box yMin] == [$core yMin]}]
        }
        item $orient_ok "$role orientation [$inst getOrient] in the $edge row"
        item $edge_ok "$role against the $edge core edge"
        if {$previous ne ""} {
            set space [um [expr {[$box xMin] - [[$previous getBBox] xMax]}]]
            if {$previous_gap} {
                item [expr {abs($space - $::blk(port_gap)) <= 10.0}] [format "$edge port gap %.2f um before $role" $space]
                dict set port_gaps $edge [list [um [[$previous getBBox] xMax]] [um [$box xMin]]]
            } else {
                item [expr {$space >= 10.0 && $space <= 20.0}] [format "$role %.2f um east of [$previous getName]" $space]
            }
        }
        set previous $inst
        set previous_gap 0
    }
}

# Keep-outs: no row and no cell within the halo of a macro
set row_faults 0
set cell_faults 0
foreach inst [macro_insts] {
    set box [$inst getBBox]
    set x1 [expr {[$box xMin] - round($::blk(halo_side) * $dbu)}]
    set x2 [expr {[$box xMax] + round($::blk(halo_side) * $dbu)}]
    set y1 [expr {[$box yMin] - round($::blk(halo_pin_edge) * $dbu)}]
    set y2 [expr {[$box yMax] + round($::blk(halo_pin_edge) * $dbu)}]
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box xMin] < $x2 && $x1 < [$row_box xMax] && [$row_box yMin] < $y2 && $y1 < [$row_box yMax]} {
            incr row_faults
        }
    }
    foreach cell [$block getInsts] {
        if {[[$cell getMaster] isBlock] || ![$cell isPlaced]} {
            continue
        }
        set cell_box [$cell getBBox]
        if {[$cell_box xMin] < $x2 && $x1 < [$cell_box xMax] && [$cell_box yMin] < $y2 && $y1 < [$cell_box yMax]} {
            incr cell_faults
        }
    }
}
item [expr {$row_faults == 0}] "rows inside macro halos: $row_faults"
item [expr {$cell_faults == 0}] "cells inside macro halos: $cell_faults"

# Pins by edge, north and south sets inside their port gaps
proc pin_edge {bterm} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set box [$bterm getBBox]
    if {[$box yMax] == [$die yMax]} { return north }
    if {[$box yMin] == [$die yMin]} { return south }
    if {[$box xMax] == [$die xMax]} { return east }
    if {[$box xMin] == [$die xMin]} { return west }
    return none
}
foreach edge {north south east west} {
    set wrong {}
    set outside {}
    set count 0
    foreach pattern $::blk(pins_$edge) {
        foreach bterm [$block getBTerms] {
            if {![string match $pattern [$bterm getName]]} {
                continue
            }
            incr count
            if {[pin_edge $bterm] ne $edge} {
                lappend wrong [$bterm getName]
            } elseif {[dict exists $port_gaps $edge]} {
                lassign [dict get $port_gaps $edge] gap_x1 gap_x2
                set box [$bterm getBBox]
                if {[um [$box xMin]] < $gap_x1 || [um [$box xMax]] > $gap_x2} {
                    lappend outside [$bterm getName]
                }
            }
        }
    }
    item [expr {$count > 0 && [llength $wrong] == 0}] "$count pins on the $edge edge, misplaced: [lrange $wrong 0 5]"
    if {[dict exists $port_gaps $edge]} {
        item [expr {[llength $outside] == 0}] "$edge pins outside the port gap: [lrange $outside 0 5]"
    }
}
set unplanned {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set found 0
    foreach edge {north south east west} {
        foreach pattern $::blk(pins_$edge) {
            if {[string match $pattern [$bterm getName]]} {
                set found 1
            }
        }
    }
    if {!$found} {
        lappend unplanned [$bterm getName]
    }
}
item [expr {[llength $unplanned] == 0}] "ports without a planned edge: [lrange $unplanned 0 5]"

# Routing layers
set tech [ord::get_db_tech]
set max_level [[$tech findLayer $::blk(max_layer)] getRoutingLevel]
item [expr {$::blk(min_layer) eq "Metal1" && $::blk(max_layer) eq "Metal5"}] "signal layers $::blk(min_layer) to $::blk(max_layer)"
set high_pins {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach shape [$bpin getBoxes] {
            if {[[$shape getTechLayer] getRoutingLevel] > $max_level} {
                lappend high_pins [$bterm getName]
            }
        }
    }
}
set high_wires 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
        continue
    }
    foreach shape [[$net getWire] getShapes] {
        if {[$shape isVia]} {
            continue
        }
        if {[[$shape getTechLayer] getRoutingLevel] > $max_level} {
            incr high_wires
        }
    }
}
item [expr {[llength $high_pins] == 0 && $high_wires == 0}] "signal pins or wires above $::blk(max_layer): [llength $high_pins] pins, $high_wires wire shapes"

# Scan chains, traced from each scan_in through buffers to its scan_out
proc net_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend sinks $iterm
        }
    }
    return $sinks
}
proc is_repeater {inst} {
    set inputs 0
    set outputs 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { incr inputs }
        if {[$iterm isOutputSignal]} { incr outputs }
    }
    return [expr {$inputs == 1 && $outputs == 1 && [regexp {_(buf|inv)_} [[$inst getMaster] getName]]}]
}
# Next scan flop or port from a net; inverters along the way are counted
proc next_in_chain {net} {
    set pending [list $net]
    set seen [dict create]
    while {[llength $pending] > 0} {
        set pending [lassign $pending net]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach iterm [net_sinks $net] {
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                return [list flop [$iterm getInst]]
            }
        }
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                return [list port [$bterm getName]]
            }
        }
        foreach iterm [net_sinks $net] {
            set inst [$iterm getInst]
            if {[is_repeater $inst]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend pending [$out getNet]
                    }
                }
            }
        }
    }
    return {none {}}
}

set chains [expr {$::blk(scan_chains_clk) + 1}]
set chained [dict create]
lassign $::blk(scan_pairs) first second
# A stage name ends the register's name, or is followed only by a bit index
# or the synthesis suffix
set stage_tail {((\$_|\[).*)?$}
for {set index 0} {$index < $chains} {incr index} {
    set expected_clock [expr {$index < $::blk(scan_chains_clk) ? $::blk(scan_clock_main) : $::blk(scan_clock_ring)}]
    set bterm [$block findBTerm scan_in\[$index\]]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        item 0 "chain $index has no scan_in net"
        continue
    }
    set net [$bterm getNet]
    set length 0
    set clocks {}
    set end ""
    set last ""
    set pair_fault ""
    while {1} {
        lassign [next_in_chain $net] kind object
        if {$kind ne "flop"} {
            set end $object
            break
        }
        if {[dict exists $chained [$object getName]]} {
            set end "loop at [$object getName]"
            break
        }
        if {$last ne "" && [regexp "\[./\]${first}${stage_tail}" [$last getName]]} {
            regsub "${first}${stage_tail}" [$last getName] $second expected
            if {[string first $expected [$object getName]] != 0} {
                set pair_fault "[$last getName] is followed by [$object getName]"
            }
        }
        dict set chained [$object getName] $index
        incr length
        set clock [clock_source [$object findITerm CLK]]
        if {$clock ni $clocks} {
            lappend clocks $clock
        }
        set last $object
        set net [[$object findITerm Q] getNet]
        if {$net eq "NULL"} {
            set end "open at [$object getName]"
            break
        }
    }
    item [expr {$end eq "scan_out\[$index\]"}] "chain $index: $length flops, scan_in\[$index\] to $end"
    item [expr {$clocks eq [list $expected_clock]}] "chain $index clocks: $clocks, expected $expected_clock"
    set ends_on_sync [expr {$last ne "" && [regexp "\[./\]${first}${stage_tail}" [$last getName]]}]
    item [expr {!$ends_on_sync && $pair_fault eq ""}] "chain $index keeps synchronizer stages in order and does not end on a first stage $pair_fault"
}
# Spare flops stay off the chains until an ECO takes them
set unchained 0
set scan_flops 0
set spare_flops 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
        if {[string match spare_* [$inst getName]] && ![dict exists $chained [$inst getName]]} {
            incr spare_flops
            continue
        }
        incr scan_flops
        if {![dict exists $chained [$inst getName]]} {
            incr unchained
        }
    }
}
set plain 0
foreach inst [$block getInsts] {
    if {[regexp {^sg13g2_df} [[$inst getMaster] getName]]} {
        incr plain
    }
}
item [expr {$unchained == 0 && $scan_flops > 0}] "$scan_flops scan flops, $unchained outside the chains ($spare_flops spare flops set apart)"
item [expr {$plain == 0}] "flops without scan: $plain"

# Scan enable reaches every flop through a buffer tree
set enable_net [[$block findBTerm scan_en] getNet]
set fanout [llength [net_sinks $enable_net]]
item [expr {$fanout <= 32}] "scan_en drives $fanout loads directly"

# Every register clocked, spare flops set apart
read_mode_sdc $::env(SDC_FUNC)
set setup_report [file join [file dirname $::env(STAGE_DB)] floorplan_check_setup.rpt]
check_setup -verbose -unconstrained_endpoints -no_clock > $setup_report
set channel [open $setup_report]
lassign [setup_report_without_spares [string trim [read $channel]]] setup_text spare_pins
close $channel
if {$setup_text ne ""} {
    puts $setup_text
}
item [expr {$setup_text eq ""}] "constraint checks: [llength [split $setup_text \n]] report lines, $spare_pins pins of spare cells set apart"

puts "$::items items, $::misses missed"
if {$::misses > 0} {
    error "floorplan check: $::misses of $::items items missed"
}
