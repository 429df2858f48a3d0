# Release 2.0's routed macro clock lead ECO: route.odb in, route.odb out
#
# The tree stage sets each macro's clock lead with trim buffers on placement
# estimates. Routing then moves a lead by up to 0.09 ns, and one trim buffer
# moves it by about 0.11 ns, so no aim at the tree stage keeps every routed
# lead inside the plan's range. This stage measures the leads on extracted
# wires, as the clock report does. Where a lead is below the range it takes
# the macro's last trim buffer out, and where it is above the range it puts
# one more in. The changed nets are then routed again, with every other cell
# held in place. The router's own result is kept as route_unled.odb.

source [file join $::env(FLOW_DIR) lib common.tcl]

load_libraries
read_stage route
set ::clock_tree_built 1
read_mode_sdc $::env(SDC_FUNC)
load_parasitics_model
source [file join $::block_dir clock.tcl]
set_routing_layers -signal $::blk(min_layer)-$::blk(max_layer) -clock $::blk(trunk_layers)
hook_before_route
save_stage route_unled

# A lead this close to an end of the range is moved too
set ::lead_guard 0.01
set ::lead_rules [file join $::platform IHP_rcx_patterns.rules]
set ::lead_spef [file join $::build_dir lead.spef]
set congestion_report [file join $::build_dir lead_congestion.rpt]
set drc_report [file join $::build_dir lead_drc.rpt]
set antenna_report [file join $::build_dir lead_antenna.rpt]

# Slow-corner leads on extracted wires, by macro instance name
proc routed_leads {} {
    extract_parasitics -ext_model_file $::lead_rules
    write_spef $::lead_spef
    read_spef $::lead_spef
    set leads [dict create]
    foreach item [macro_clock_leads] {
        lassign $item name slow fast captures
        if {$slow eq ""} {
            error "$name has no clock or no capture flops"
        }
        dict set leads $name $slow
    }
    return $leads
}

proc macro_role {name} {
    regsub {[./]u_macro$} $name {} role
    return $role
}

# Trim buffers in front of a macro. Each name is the role, _macro_trim_, the
# stage and a number that the buffer insertion appends.
proc trim_buffers {role} {
    set found {}
    set prefix ${role}_macro_trim_
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string first $prefix [$inst getName]] == 0} {
            lappend found $inst
        }
    }
    return $found
}

# The trim buffer that drives the macro's clock pins, or NULL
proc last_trim {inst role} {
    set trims [trim_buffers $role]
    foreach pin $::blk(macro_clock_pins) {
        set net [net_of $inst $pin]
        if {$net eq "NULL"} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getInst] in $trims} {
                return [$iterm getInst]
            }
        }
    }
    return NULL
}

proc net_of {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        return NULL
    }
    return [$iterm getNet]
}

# Only cells that the ECO adds may move at legalisation
proc hold_placement {} {
    set held {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    return $held
}

proc release_placement {held} {
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
}

set leads [routed_leads]
foreach name [dict keys $leads] {
    stage_log [format "routed lead %-24s %.3f ns" $name [dict get $leads $name]]
}

for {set round 1} {$round <= 2} {incr round} {
    set touched {}
    set changes 0
    global_route -start_incremental
    foreach name [dict keys $leads] {
        set lead [dict get $leads $name]
        set inst [[ord::get_db_block] findInst $name]
        set role [macro_role $name]
        set trims [trim_buffers $role]
        if {$lead < $::blk(macro_lead_min) + $::lead_guard} {
            set last [last_trim $inst $role]
            if {$last eq "NULL"} {
                error [format "%s leads by %.3f ns and has no trim buffer on its clock pins to take out" $name $lead]
            }
            set last_name [$last getName]
            foreach pin {A X} {
                set net [net_of $last $pin]
                if {$net ne "NULL"} {
                    lappend touched [$net getName]
                }
            }
            stage_log [format "%-14s lead %.3f ns: takes out %s" $role $lead $last_name]
            set sta_inst [sta::find_instance $last_name]
            if {$sta_inst eq "" || $sta_inst eq "NULL"} {
                error "the timer does not find $last_name"
            }
            unset_dont_touch $sta_inst
            # Named, since remove_buffers without a name strips every buffer
            remove_buffers $last_name
            if {[[ord::get_db_block] findInst $last_name] ne "NULL"} {
                error "$last_name was not taken out"
            }
            incr changes
        } elseif {$lead > $::blk(macro_lead_max) - $::lead_guard} {
            set macro_pins {}
            foreach pin $::blk(macro_clock_pins) {
                set net [net_of $inst $pin]
                if {$net ne "NULL"} {
                    lappend macro_pins [sta_pin $inst $pin]
                    lappend touched [$net getName]
                }
            }
            set stage [expr {[llength $trims] + 1}]
            stage_log [format "%-14s lead %.3f ns: puts in %s_macro_trim_%d" $role $lead $role $stage]
            set added [insert_buffer -buffer_cell $::blk(macro_clock_buffer) -load_pins $macro_pins \
                -buffer_name ${role}_macro_trim_$stage -net_name ${role}_macro_trim_$stage]
            set_dont_touch $added
            lappend touched ${role}_macro_trim_$stage
            incr changes
        }
    }
    if {$changes == 0} {
        global_route -end_incremental -congestion_report_file $congestion_report -allow_congestion
        break
    }

    # New buffers are legalised with every other cell held, and each net
    # whose pins changed is routed from scratch
    set held [hold_placement]
    detailed_placement
    release_placement $held
    global_connect
    set rerouted 0
    foreach name [lsort -unique $touched] {
        set net [[ord::get_db_block] findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr rerouted
        }
    }
    stage_log "round $round: $changes trim changes on [llength [lsort -unique $touched]] nets, $rerouted of them cleared here"
    global_route -end_incremental -congestion_report_file $congestion_report -allow_congestion
    set overflow [report_markers $congestion_report]
    if {$overflow > $::blk(route_overflow_allowed)} {
        error "global route overflows in $overflow places after the lead ECO (see $congestion_report)"
    }
    detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
    set leads [routed_leads]
    foreach name [dict keys $leads] {
        stage_log [format "round %d lead %-24s %.3f ns" $round $name [dict get $leads $name]]
    }
}

# Antennas on the new wires, as the route stage repairs them
set antenna_count [check_antennas -report_file $antenna_report]
for {set round 1} {$antenna_count > 0 && $round <= 3} {incr round} {
    stage_log "antenna round $round: $antenna_count nets"
    global_route -start_incremental
    repair_antennas $::blk(antenna_diode) -ratio_margin $::blk(antenna_margin)
    set held [hold_placement]
    detailed_placement
    release_placement $held
    global_connect
    global_route -end_incremental -congestion_report_file $congestion_report -allow_congestion
    detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
    set antenna_count [check_antennas -report_file $antenna_report]
}

# Timing on the extracted wires after the change
set leads [routed_leads]
report_slow_timing "lead ECO"
report_worst_slack -min
report_tns -min
report_check_types -max_slew -max_capacitance -violators

save_stage route
set failures {}
set violations [expr {[file exists $drc_report] ? [report_markers $drc_report] : 0}]
if {$violations > 0 || $antenna_count > 0} {
    lappend failures "the lead ECO leaves $violations routing violations and $antenna_count antenna nets"
}
foreach name [dict keys $leads] {
    set lead [dict get $leads $name]
    stage_log [format "macro clock lead %-24s %.3f ns" $name $lead]
    if {$lead < $::blk(macro_lead_min) || $lead > $::blk(macro_lead_max)} {
        lappend failures [format "%s leads its flops by %.3f ns" $name $lead]
    }
}
if {[llength $failures] > 0} {
    foreach failure $failures {
        puts "Error: $failure"
    }
    error "lead ECO checks failed"
}
