# nootka_gtc clock trees: settings, trunk rule and the macro clock lead

# Tree
set ::blk(clock_ports) {clk ring_clk}
set ::blk(clock_buffers) {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
# Liberty's fanout limit of 8 holds on the clock nets too
set ::blk(clock_cluster) 8
set ::blk(clock_fanout) 8
set ::blk(clock_max_skew) 0.1
set ::blk(trunk_layers) Metal4-Metal5
set ::blk(trunk_rule) trunk_2w2s

# Macro clock lead, ns at the slow corner
set ::blk(macro_clock) clk
set ::blk(macro_clock_pins) {A_CLK B_CLK}
set ::blk(macro_clock_buffer) sg13g2_buf_8
set ::blk(macro_feed_buffer) sg13g2_buf_16
set ::blk(macro_clock_span) 400.0
set ::blk(macro_lead_min) 0.3
set ::blk(macro_lead_max) 0.5
set ::blk(macro_lead_aim) 0.4
set ::blk(macro_clock_tries) 8
# Slew kept in hand on a tree net that takes a macro buffer
set ::blk(macro_clock_slew) 0.36

# Trunk rule, from the long-life setup once the constraints are read
proc clock_trunk_rule {} {
    set block [ord::get_db_block]
    if {[$block findNonDefaultRule $::blk(trunk_rule)] eq "NULL"} {
        longlife_trunk_ndr $::blk(trunk_rule) {Metal4 Metal5}
    }
    return $::blk(trunk_rule)
}

proc clock_assign_trunk_rule {} {
    set rule [clock_trunk_rule]
    set nets [clock_trunk_nets $::blk(clock_ports)]
    foreach name $nets {
        assign_ndr -ndr $rule -net $name
    }
    stage_log "trunk rule $rule on [llength $nets] clock nets"
}

proc sta_pin {inst pin} {
    return [sta::find_pin [$inst getName]/$pin]
}

proc arrival_late {pin} {
    return [get_property $pin arrival_max_rise]
}

proc arrival_early {pin} {
    return [get_property $pin arrival_min_rise]
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Clock pins of the flops that take the macro's outputs and feed its inputs
proc macro_capture_clock_pins {inst} {
    set outputs {}
    set inputs {}
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$iterm getNet] eq "NULL" || [$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$mterm getName] in $::blk(macro_clock_pins)} {
            continue
        }
        set pin [sta_pin $inst [$mterm getName]]
        if {$pin eq "NULL" || $pin eq ""} {
            continue
        }
        if {[$mterm getIoType] eq "OUTPUT"} {
            lappend outputs $pin
        } else {
            lappend inputs $pin
        }
    }
    set clock_pins [dict create]
    if {[llength $outputs] > 0} {
        foreach pin [get_fanout -from $outputs -endpoints_only] {
            set name [get_full_name $pin]
            if {[regsub {/[^/]+$} $name {} cell] && [set clock_pin [sta::find_pin $cell/CLK]] ne "NULL" && $clock_pin ne ""} {
                dict set clock_pins [get_full_name $clock_pin] $clock_pin
            }
        }
    }
    if {[llength $inputs] > 0} {
        foreach pin [get_fanin -to $inputs -startpoints_only] {
            if {[catch {get_property $pin lib_pin_name} lib_pin] || $lib_pin ne "CLK"} {
                continue
            }
            dict set clock_pins [get_full_name $pin] $pin
        }
    }
    return [dict values $clock_pins]
}

# Nets of the ungated tree below a root net, through buffers only
proc clock_buffer_nets {root} {
    set block [ord::get_db_block]
    set result {}
    set pending [list [$block findNet $root]]
    while {[llength $pending] > 0} {
        set pending [lassign $pending net]
        set loads 0
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
                continue
            }
            incr loads
            set inst [$iterm getInst]
            if {[regexp {^sg13g2_buf_[0-9]+$} [[$inst getMaster] getName]] && ![string match *_macro_* [$inst getName]]} {
                set out [$inst findITerm X]
                if {$out ne "NULL" && [$out getNet] ne "NULL"} {
                    lappend pending [$out getNet]
                }
            }
        }
        lappend result [list $net $loads]
    }
    return $result
}

proc net_driver_arrival {net} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
            return [arrival_late [sta_pin [$iterm getInst] [[$iterm getMTerm] getName]]]
        }
    }
    foreach bterm [$net getBTerms] {
        return [arrival_late [sta::find_pin [$bterm getName]]]
    }
    return ""
}

proc net_worst_slew {net} {
    set worst 0.0
    foreach iterm [$net getITerms] {
        set pin [sta_pin [$iterm getInst] [[$iterm getMTerm] getName]]
        foreach property {slew_max_rise slew_max_fall} {
            set worst [expr {max($worst, [get_property $pin $property])}]
        }
    }
    return $worst
}

# Nearest pin of a net to a point: distance in um and the pin's x and y
proc net_nearest {net x y} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set best [list 1e9 $x $y]
    set points {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found px py
        if {$found} {
            lappend points [list $px $py]
        }
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    foreach point $points {
        lassign $point px py
        set distance [expr {(abs($px - $x) + abs($py - $y)) / double($dbu)}]
        if {$distance < [lindex $best 0]} {
            set best [list $distance $px $py]
        }
    }
    return $best
}

# A tree net left without loads goes, with its driver, up to the first net
# that still has loads; returns the net that takes a returning buffer
proc prune_clock_net {net} {
    set block [ord::get_db_block]
    set pruned $net
    while {$net ne "NULL"} {
        set loads 0
        set driver ""
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
                set driver [$iterm getInst]
            } else {
                incr loads
            }
        }
        if {$loads > 0 || $driver eq "" || ![clock_repeater $driver] || [llength [$net getBTerms]] > 0} {
            return $net
        }
        set above [[$driver findITerm A] getNet]
        stage_log "removed [$driver getName], which drove nothing"
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net $above
    }
    return $net
}

proc macro_clock_lead {captures macro_pin} {
    return [expr {[mean [lmap pin $captures {arrival_late $pin}]] - [arrival_late $macro_pin]}]
}

# The tree is built with the macros as sinks, so each macro ends up with a
# leaf buffer of its own, balanced with the registers. That buffer is then
# moved up to the nearest tree net that is early enough; buffers along a
# long way keep the slew, and further buffers in front of the macro take up
# a lead beyond the range.
proc macro_clock_attach {} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    foreach inst [macro_insts] {
        set name [$inst getName]
        regsub {[./]u_macro$} $name {} role
        set macro_pins {}
        foreach pin $::blk(macro_clock_pins) {
            set iterm [$inst findITerm $pin]
            if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
                lappend macro_pins [sta_pin $inst $pin]
            }
        }
        if {[llength $macro_pins] == 0} {
            error "$name has no clock"
        }
        set macro_pin [lindex $macro_pins 0]

        # Leaf buffer of the macro alone
        set leaf [[$inst findITerm [get_property $macro_pin lib_pin_name]] getNet]
        set buffer ""
        foreach iterm [$leaf getITerms] {
            if {[[$iterm getMTerm] getIoType] eq "OUTPUT" && [clock_repeater [$iterm getInst]]} {
                set buffer [$iterm getInst]
            }
        }
        set loads 0
        foreach iterm [$leaf getITerms] {
            if {[$iterm getInst] ne $inst && [[$iterm getMTerm] getIoType] ne "OUTPUT"} {
                incr loads
            }
        }
        if {$buffer eq "" || $loads > 0 || ![regexp {^sg13g2_buf_} [[$buffer getMaster] getName]]} {
            insert_buffer -buffer_cell $::blk(macro_clock_buffer) -load_pins $macro_pins \
                -buffer_name ${role}_macro_clock -net_name ${role}_macro_clock
            set leaf [[$inst findITerm [get_property $macro_pin lib_pin_name]] getNet]
            foreach iterm [$leaf getITerms] {
                if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
                    set buffer [$iterm getInst]
                }
            }
        }
        set input [$buffer findITerm A]
        set input_pin [sta_pin $buffer A]
        set parent [$input getNet]
        lassign [$buffer getLocation] x y

        set captures [macro_capture_clock_pins $inst]
        if {[llength $captures] == 0} {
            error "$name has no capture flops on its pins"
        }
        estimate_parasitics -placement
        set lead [macro_clock_lead $captures $macro_pin]
        set parent_arrival [net_driver_arrival $parent]

        # Tree nets with room for one more load, nearest first, each
        # predicted lead beyond the range costing as much as 1 mm of wire
        set candidates {}
        foreach item [clock_buffer_nets $::blk(macro_clock)] {
            lassign $item net loads
            if {$net eq $leaf || $loads >= $::blk(clock_fanout)} {
                continue
            }
            set arrival [net_driver_arrival $net]
            if {$arrival eq ""} {
                continue
            }
            set predicted [expr {$lead + $parent_arrival - $arrival}]
            if {$predicted < $::blk(macro_lead_min) - 0.05} {
                continue
            }
            lassign [net_nearest $net $x $y] distance near_x near_y
            set cost [expr {$distance + 10000.0 * max(0.0, $predicted - $::blk(macro_lead_max))}]
            lappend candidates [list $net $distance $cost $near_x $near_y]
        }
        set feeders {}
        set lead ""
        foreach candidate [lrange [lsort -real -index 2 $candidates] 0 [expr {$::blk(macro_clock_tries) - 1}]] {
            lassign $candidate net distance cost near_x near_y
            if {[llength $feeders] > 0} {
                remove_buffers {*}[lmap feeder $feeders {get_full_name $feeder}]
            }
            set feeders {}
            $input disconnect
            $input connect $net

            # Long ways get buffers along them, the first next to the tree net
            set count [expr {int(ceil($distance / $::blk(macro_clock_span))) - 1}]
            for {set index 0} {$index < $count} {incr index} {
                set share [expr {double($index) / ($count + 1)}]
                set feeder_x [expr {($near_x + $share * ($x - $near_x)) / double($dbu)}]
                set feeder_y [expr {($near_y + $share * ($y - $near_y)) / double($dbu)}]
                lappend feeders [insert_buffer -buffer_cell $::blk(macro_feed_buffer) -load_pins [list $input_pin] \
                    -location [list $feeder_x $feeder_y] -buffer_name ${role}_macro_feed_$index -net_name ${role}_macro_feed_$index]
            }
            estimate_parasitics -placement
            set lead [macro_clock_lead $captures $macro_pin]
            stage_log [format "%-14s on %-24s %6.1f um away: lead %.3f ns" $role [$net getName] $distance $lead]
            set slew [net_worst_slew $net]
            if {$slew > $::blk(macro_clock_slew)} {
                stage_log [format "%-14s off %s again, slew %.3f ns" $role [$net getName] $slew]
                set lead ""
                continue
            }
            if {$lead >= $::blk(macro_lead_min)} {
                break
            }
        }
        if {$lead eq "" || $lead < $::blk(macro_lead_min)} {
            error "no tree net is early enough for $name"
        }
        prune_clock_net $parent

        macro_clock_trim $inst
        set_dont_touch [sta::find_instance [$buffer getName]]
        foreach feeder $feeders {
            set_dont_touch $feeder
        }
    }
    estimate_parasitics -placement
}

# Buffers in front of the macro's clock pins take up a lead beyond the aim,
# and are taken out again where repairs have cut the lead below the range
proc macro_clock_trim {inst} {
    regsub {[./]u_macro$} [$inst getName] {} role
    set macro_pins {}
    foreach pin $::blk(macro_clock_pins) {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            lappend macro_pins [sta_pin $inst $pin]
        }
    }
    set macro_pin [lindex $macro_pins 0]
    set captures [macro_capture_clock_pins $inst]
    estimate_parasitics -placement
    set lead [macro_clock_lead $captures $macro_pin]
    set stage [llength [get_cells -quiet ${role}_macro_trim_*]]
    while {$lead > $::blk(macro_lead_aim) + 0.05 && $stage < $::blk(macro_clock_tries)} {
        incr stage
        set added [insert_buffer -buffer_cell $::blk(macro_clock_buffer) -load_pins $macro_pins \
            -buffer_name ${role}_macro_trim_$stage -net_name ${role}_macro_trim_$stage]
        set_dont_touch $added
        estimate_parasitics -placement
        set lead [macro_clock_lead $captures $macro_pin]
        stage_log [format "%-14s with %d trim buffers: lead %.3f ns" $role $stage $lead]
    }
    while {$lead < $::blk(macro_lead_min) && $stage > 0} {
        set last [get_cells -quiet ${role}_macro_trim_${stage}*]
        if {[llength $last] == 0} {
            break
        }
        unset_dont_touch $last
        remove_buffers {*}[lmap cell $last {get_full_name $cell}]
        incr stage -1
        estimate_parasitics -placement
        set lead [macro_clock_lead $captures $macro_pin]
        stage_log [format "%-14s with %d trim buffers: lead %.3f ns" $role $stage $lead]
    }
    return $lead
}

# Lead of each macro over its capture flops: name, slow lead (late
# arrivals), fast lead (early arrivals), capture flop count
proc macro_clock_leads {} {
    set result {}
    foreach inst [macro_insts] {
        set macro_pin ""
        foreach pin $::blk(macro_clock_pins) {
            set iterm [$inst findITerm $pin]
            if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
                set macro_pin [sta_pin $inst $pin]
                break
            }
        }
        set captures [macro_capture_clock_pins $inst]
        if {$macro_pin eq "" || [llength $captures] == 0} {
            lappend result [list [$inst getName] "" "" [llength $captures]]
            continue
        }
        set slow [expr {[mean [lmap pin $captures {arrival_late $pin}]] - [arrival_late $macro_pin]}]
        set fast [expr {[mean [lmap pin $captures {arrival_early $pin}]] - [arrival_early $macro_pin]}]
        lappend result [list [$inst getName] $slow $fast [llength $captures]]
    }
    return $result
}
