# Spare cell islands of release 2.1, made in the place stage and kept off the clock tree

# Islands
# The mix, the grid and the reach are derived in the floorplan document
# (Spare cells). Each entry is a type, its master and its count.
set ::spare(pitch_x) 180.0
set ::spare(pitch_y) 150.0
set ::spare(min_cells) 60
set ::spare(ring_reach) 150.0
set ::spare(clock_reach) 120.0
set ::spare(clock_buffer) sg13g2_buf_2
set ::spare(tie_fanout) 8
set ::spare(gates) {
    inv1 sg13g2_inv_1 2
    inv4 sg13g2_inv_4 1
    buf2 sg13g2_buf_2 1
    buf8 sg13g2_buf_8 1
    nand2 sg13g2_nand2_1 3
    nor2 sg13g2_nor2_1 3
    aoi21 sg13g2_a21oi_1 2
    oai21 sg13g2_o21ai_1 2
    mux2 sg13g2_mux2_1 1
    xor2 sg13g2_xor2_1 1
}
set ::spare(flop) sg13g2_sdfrbpq_1
set ::spare(flops) 2
set ::spare(tie_low) sg13g2_tielo
set ::spare(tie_high) sg13g2_tiehi
# Inputs tied high: the flops' reset and the NAND inputs, so that a NAND can
# serve as an inverter with one input moved
set ::spare(high_pins) {RESET_B}
set ::spare(high_masters) {sg13g2_nand2_1}

proc spare_cells {} {
    set result {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match spare_* [$inst getName]]} {
            lappend result $inst
        }
    }
    return $result
}

proc spare_is_flop {inst} {
    return [expr {[[$inst getMaster] getName] eq $::spare(flop)}]
}

# Grid cells that hold enough logic get an island at the centre of their cells
proc spare_sites {} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    lassign [core_box] x0 y0 x1 y1
    set counts [dict create]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE"} {
            continue
        }
        lassign [$inst getLocation] x y
        set x [expr {$x / double($dbu)}]
        set y [expr {$y / double($dbu)}]
        set key [list [expr {int(($x - $x0) / $::spare(pitch_x))}] [expr {int(($y - $y0) / $::spare(pitch_y))}]]
        if {[dict exists $counts $key]} {
            lassign [dict get $counts $key] n sx sy
        } else {
            lassign {0 0.0 0.0} n sx sy
        }
        dict set counts $key [list [expr {$n + 1}] [expr {$sx + $x}] [expr {$sy + $y}]]
    }
    set sites {}
    foreach key [lsort [dict keys $counts]] {
        lassign [dict get $counts $key] n sx sy
        if {$n >= $::spare(min_cells)} {
            lappend sites [list [format "x%02dy%d" {*}$key] [expr {$sx / $n}] [expr {$sy / $n}]]
        }
    }
    return $sites
}

# Distance from a point to the nearest register on ring_clk (um)
proc spare_ring_distance {x y} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set net [[$block findBTerm ring_clk] getNet]
    set best 1e9
    foreach {name info} [clock_network ring_clk] {
        set tree_net [$block findNet $name]
        foreach iterm [$tree_net getITerms] {
            if {[[$iterm getMTerm] getName] ne "CLK" || [clock_repeater [$iterm getInst]]} {
                continue
            }
            lassign [[$iterm getInst] getLocation] px py
            set best [expr {min($best, hypot($px / double($dbu) - $x, $py / double($dbu) - $y))}]
        }
    }
    return $best
}

proc spare_place {inst x y} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
}

# Ties of an island, filled a tie at a time up to the fanout limit
proc spare_tie {island kind iterm} {
    upvar #0 ::spare_ties ties
    set block [ord::get_db_block]
    set key "$island,$kind"
    if {![info exists ties($key)] || [lindex $ties($key) 1] >= $::spare(tie_fanout)} {
        set index [expr {[info exists ties($key,count)] ? $ties($key,count) : 0}]
        set ties($key,count) [expr {$index + 1}]
        set master [expr {$kind eq "high" ? $::spare(tie_high) : $::spare(tie_low)}]
        set name spare_${island}_tie${kind}$index
        set tie [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
        set net [odb::dbNet_create $block spare_${island}_${kind}$index]
        [$tie findITerm [expr {$kind eq "high" ? "L_HI" : "L_LO"}]] connect $net
        set ties($key) [list $net 0 $tie]
    }
    lassign $ties($key) net loads tie
    $iterm connect $net
    set ties($key) [list $net [expr {$loads + 1}] $tie]
    return $tie
}

proc spare_insert {} {
    global spare_ties
    array unset spare_ties
    set block [ord::get_db_block]
    set db [ord::get_db]
    set sites [spare_sites]
    set row_height 3.78
    set counts [dict create]
    foreach site $sites {
        lassign $site island x y
        set cells {}
        foreach {kind master count} $::spare(gates) {
            for {set index 0} {$index < $count} {incr index} {
                lappend cells [list spare_${island}_${kind}_$index $master]
            }
        }
        set ring [expr {[spare_ring_distance $x $y] <= $::spare(ring_reach)}]
        for {set index 0} {$index < $::spare(flops)} {incr index} {
            set clock [expr {$ring && $index == $::spare(flops) - 1 ? "ring" : "clk"}]
            lappend cells [list spare_${island}_flop_${clock}_$index $::spare(flop)]
        }

        # Cells in two rows from the island's centre, ties beside their loads
        set offset 0.0
        set row 0
        foreach cell $cells {
            lassign $cell name master_name
            set master [$db findMaster $master_name]
            set inst [odb::dbInst_create $block $master $name]
            spare_place $inst [expr {$x + $offset}] [expr {$y + $row * $row_height}]
            foreach iterm [$inst getITerms] {
                set mterm [$iterm getMTerm]
                if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} {
                    continue
                }
                set kind low
                if {[$mterm getName] in $::spare(high_pins) || $master_name in $::spare(high_masters)} {
                    set kind high
                }
                set tie [spare_tie $island $kind $iterm]
                if {[$tie getPlacementStatus] eq "NONE"} {
                    spare_place $tie [expr {$x + $offset}] [expr {$y + (1 - $row) * $row_height}]
                }
            }
            set row [expr {1 - $row}]
            if {$row == 0} {
                set offset [expr {$offset + [$master getWidth] / double([[ord::get_db_tech] getDbUnitsPerMicron]) + 0.96}]
            }
            dict incr counts $master_name
        }
    }
    global_connect

    # Gates and ties stay as they are; the flops are left to the tree builder
    foreach inst [spare_cells] {
        if {![spare_is_flop $inst]} {
            set_dont_touch [sta::find_instance [$inst getName]]
        }
    }
    foreach net [$block getNets] {
        if {[string match spare_* [$net getName]]} {
            set_dont_touch [get_nets [$net getName]]
        }
    }
    set total 0
    dict for {master count} $counts {
        incr total $count
    }
    stage_log "spares: [llength $sites] islands, $total cells and [array size spare_ties] tie groups"
    dict for {master count} $counts {
        stage_log [format "spares: %-18s %5d" $master $count]
    }
}

# Clock room for the spare flops, within 120 um so that legalization keeps
# every connection inside the spare map's 150 um. Each spare flop's clock pin stays tied, but
# an ECO must be able to clock it in metal alone. Leaves are clustered at
# eight under the fanout limit, so once the tree is built every spare flop is
# given a free sink on an ungated leaf within reach, or, where none is left,
# a leaf buffer of its own island with its output open, hung on the nearest
# ungated tree net with room. The buffer's input is then part of the trunk
# that 2.1's base layers carry.
proc spare_tree_nets {port} {
    set block [ord::get_db_block]
    set result {}
    foreach item [clock_buffer_nets [[[$block findBTerm $port] getNet] getName]] {
        lassign $item net loads
        set registers 0
        set macro 0
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
                continue
            }
            set inst [$iterm getInst]
            if {[[$inst getMaster] isBlock] || [string match *_macro_* [$inst getName]]} {
                set macro 1
            } elseif {![clock_repeater $inst] && ![clock_gate_cell $inst]} {
                incr registers
            }
        }
        if {!$macro && $loads < $::blk(clock_fanout)} {
            lappend result [list $net $loads $registers]
        }
    }
    return $result
}

proc spare_clock_room {} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set master [[ord::get_db] findMaster $::spare(clock_buffer)]
    set taken 0
    set added 0
    foreach port {clk ring_clk} {
        set kind [expr {$port eq "clk" ? "clk" : "ring"}]

        # Tree nets by name: the net, its loads, whether it is a leaf, and
        # whether it is the open output of a leaf buffer added here
        set tree [dict create]
        foreach item [spare_tree_nets $port] {
            lassign $item net loads registers
            dict set tree [$net getName] [list $net $loads [expr {$registers > 0}] 0]
        }
        foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [spare_cells]] {
            if {![spare_is_flop $inst] || ![string match *_flop_${kind}_* [$inst getName]]} {
                continue
            }
            lassign [$inst getLocation] x y

            # A free sink on a leaf, nearest first
            set best ""
            set best_distance $::spare(clock_reach)
            dict for {name item} $tree {
                lassign $item net loads leaf open
                if {$loads >= $::blk(clock_fanout) || !($leaf || $open)} {
                    continue
                }
                set distance [lindex [net_nearest $net $x $y] 0]
                if {$distance <= $best_distance} {
                    set best $name
                    set best_distance $distance
                }
            }
            if {$best ne ""} {
                lassign [dict get $tree $best] net loads leaf open
                dict set tree $best [list $net [expr {$loads + 1}] $leaf $open]
                incr taken
                stage_log [format "spares: %s has a free sink on %s, %.0f um away" [$inst getName] $best $best_distance]
                continue
            }

            # A leaf buffer of the island's own, on the nearest tree net with
            # room that is not itself such a buffer's output
            set hang ""
            set hang_distance 1e9
            dict for {name item} $tree {
                lassign $item net loads leaf open
                if {$loads >= $::blk(clock_fanout) || $open} {
                    continue
                }
                set distance [lindex [net_nearest $net $x $y] 0]
                if {$distance < $hang_distance} {
                    set hang $name
                    set hang_distance $distance
                }
            }
            if {$hang eq ""} {
                error "spares: no ungated $port tree net with room for [$inst getName]"
            }
            lassign [dict get $tree $hang] net loads leaf open
            dict set tree $hang [list $net [expr {$loads + 1}] $leaf $open]
            regexp {^spare_([^_]+)_} [$inst getName] -> island
            set name spare_${island}_clock_${kind}
            for {set index 1} {[$block findInst $name] ne "NULL"} {incr index} {
                set name spare_${island}_clock_${kind}_$index
            }
            set buffer [odb::dbInst_create $block $master $name]
            set output [odb::dbNet_create $block ${name}_out]
            $output setSigType CLOCK
            [$buffer findITerm A] connect $net
            [$buffer findITerm X] connect $output
            spare_place $buffer [expr {$x / double($dbu)}] [expr {$y / double($dbu) + 3.78}]
            $buffer setDoNotTouch 1
            dict set tree ${name}_out [list $output 1 0 1]
            incr added
            stage_log [format "spares: %s takes a leaf buffer of its own, %s on %s (%.0f um away)" \
                [$inst getName] $name $hang $hang_distance]
        }
    }
    global_connect
    stage_log "spares: $taken flops with a free sink on a leaf, $added leaf buffers with open outputs added"
}

rename global_placement spare_global_placement
proc global_placement {args} {
    spare_global_placement {*}$args
    if {"-timing_driven" in $args} {
        spare_insert
    }
}

# The macros take their tree nets first, so that no macro buffer takes the
# room left for a spare. The tree stage defines macro_clock_attach after the
# settings are read, so it is wrapped once the tree is built.
rename clock_tree_synthesis spare_clock_tree_synthesis
proc clock_tree_synthesis {args} {
    spare_clock_tree_synthesis {*}$args
    if {[info procs spare_macro_clock_attach] eq ""} {
        rename macro_clock_attach spare_macro_clock_attach
        proc ::macro_clock_attach {args} {
            spare_macro_clock_attach {*}$args
            spare_clock_room
        }
    }
}
