# Shared set-up for the stage scripts

foreach name {BLOCK BUILD_DIR FLOW_DIR} {
    if {![info exists ::env($name)]} {
        error "environment variable $name is not set"
    }
}
set ::block $::env(BLOCK)
set ::build_dir $::env(BUILD_DIR)
set ::block_dir [file join $::env(FLOW_DIR) $::block]
set ::threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
set ::kit [file join $::env(PDK_ROOT) ihp-sg13g2 libs.ref]
set ::platform [file join $::env(FLOW_HOME) platforms ihp-sg13g2]
set_thread_count $::threads

source [file join $::block_dir setup.tcl]

# A later release's settings over the block's own, so that its changes leave
# the stamps and results of the releases before it alone
if {[info exists ::env(RELEASE_SETTINGS)] && $::env(RELEASE_SETTINGS) ne ""} {
    source $::env(RELEASE_SETTINGS)
}

# Tool hooks, no-ops unless the hook file defines them
foreach hook {hook_after_load hook_before_place hook_after_place hook_before_cts hook_after_cts hook_before_route hook_after_route hook_before_finish hook_report_timing} {
    proc $hook {args} {}
}
if {[info exists ::env(PNR_HOOKS)] && $::env(PNR_HOOKS) ne ""} {
    source $::env(PNR_HOOKS)
}

proc stage_log {message} {
    puts "== $message"
}

# Libraries, slow corner first
# The technology LEF is the flow platform's copy, which names its via rules
# as the sign-off reader expects; the kit's copy names the TopMetal1 rule
# viaTop1Array, which that reader rejects in a DEF.
proc load_libraries {} {
    read_lef [file join $::env(FLOW_HOME) platforms ihp-sg13g2 lef sg13g2_tech.lef]
    read_lef [file join $::kit sg13g2_stdcell lef sg13g2_stdcell.lef]
    foreach master $::blk(macro_masters) {
        read_lef [file join $::kit sg13g2_sram lef $master.lef]
    }
    define_corners slow fast
    read_liberty -corner slow [file join $::kit sg13g2_stdcell lib sg13g2_stdcell_slow_1p08V_125C.lib]
    read_liberty -corner fast [file join $::kit sg13g2_stdcell lib sg13g2_stdcell_fast_1p32V_m40C.lib]
    foreach master $::blk(macro_masters) {
        read_liberty -corner slow [file join $::kit sg13g2_sram lib ${master}_slow_1p08V_125C.lib]
        read_liberty -corner fast [file join $::kit sg13g2_sram lib ${master}_fast_1p32V_m55C.lib]
    }
}

proc load_parasitics_model {} {
    source [file join $::platform setRC.tcl]
    set_dont_use $::blk(dont_use)
}

# Constraints of the functional mode; an object that an SDC line names
# but that matches nothing is counted, and the stage fails on it.
set ::sdc_misses {}
proc read_mode_sdc {path} {
    if {![file exists $path]} {
        error "constraints file $path is missing"
    }
    foreach query {get_ports get_pins get_cells get_nets get_clocks} {
        rename ::$query ::_raw_$query
        proc ::$query {args} [string map [list QUERY $query] {
            set result [::_raw_QUERY {*}$args]
            if {[llength $result] == 0 && [lsearch -exact $args -quiet] < 0} {
                lappend ::sdc_misses "QUERY $args"
            }
            return $result
        }]
    }
    set failed [catch {read_sdc $path} message]
    foreach query {get_ports get_pins get_cells get_nets get_clocks} {
        rename ::$query {}
        rename ::_raw_$query ::$query
    }
    if {$failed} {
        error "reading $path: $message"
    }
}

proc stage_path {stage extension} {
    return [file join $::build_dir $stage.$extension]
}

proc read_stage {stage} {
    set path [stage_path $stage odb]
    if {![file exists $path]} {
        error "stage database $path is missing"
    }
    read_db $path
}

proc save_stage {stage} {
    file mkdir $::build_dir
    write_db [stage_path $stage odb]
    write_def [stage_path $stage def]
    stage_log "saved $stage"
}

proc core_box {} {
    set core [[ord::get_db_block] getCoreArea]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    return [list [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}] \
                 [expr {[$core xMax] / double($dbu)}] [expr {[$core yMax] / double($dbu)}]]
}

proc macro_insts {} {
    set result {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend result $inst
        }
    }
    return $result
}

proc report_slow_timing {title} {
    stage_log "$title: slow corner"
    report_checks -path_delay max -corner slow -group_path_count 3 -format full_clock_expanded
    report_wns -max
    report_tns -max
    report_worst_slack -max
}

# Macros placed, fixed, on the grid, inside the core and apart
proc check_macros {} {
    set faults {}
    set tech [ord::get_db_tech]
    set grid [$tech getManufacturingGrid]
    set core [[ord::get_db_block] getCoreArea]
    set macros [macro_insts]
    foreach inst $macros {
        set name [$inst getName]
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend faults "$name is [$inst getPlacementStatus], not fixed"
        }
        lassign [$inst getLocation] x y
        if {$x % $grid != 0 || $y % $grid != 0} {
            lappend faults "$name at ($x, $y) is off the manufacturing grid"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "$name lies outside the core"
        }
        foreach other $macros {
            if {$other eq $inst || [$other getName] < $name} {
                continue
            }
            set other_box [$other getBBox]
            if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
                [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                lappend faults "$name overlaps [$other getName]"
            }
        }
    }
    return $faults
}

# Clock network by connectivity, from each clock port through buffers,
# inverters and clock gates. Returns a dict of net name to {kind level}:
# a leaf net reaches a register or macro clock pin, a trunk net does not.
proc clock_repeater {inst} {
    return [regexp {^sg13g2_(buf|inv)_[0-9]+$} [[$inst getMaster] getName]]
}

proc clock_gate_cell {inst} {
    return [regexp {^sg13g2_s?lgcp_[0-9]+$} [[$inst getMaster] getName]]
}

proc clock_network {ports} {
    set block [ord::get_db_block]
    set result [dict create]
    set pending {}
    foreach port $ports {
        set bterm [$block findBTerm $port]
        if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
            lappend pending [list [$bterm getNet] 0]
        }
    }
    while {[llength $pending] > 0} {
        set pending [lassign $pending item]
        lassign $item net level
        if {[dict exists $result [$net getName]]} {
            continue
        }
        set kind trunk
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
                continue
            }
            set inst [$iterm getInst]
            if {[clock_repeater $inst] || ([clock_gate_cell $inst] && [[$iterm getMTerm] getName] eq "CLK")} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend pending [list [$out getNet] [expr {$level + 1}]]
                    }
                }
            } elseif {[clock_gate_cell $inst]} {
                continue
            } else {
                set kind leaf
            }
        }
        dict set result [$net getName] [list $kind $level]
    }
    return $result
}

proc clock_trunk_nets {ports} {
    set nets {}
    dict for {name info} [clock_network $ports] {
        if {[lindex $info 0] eq "trunk"} {
            lappend nets $name
        }
    }
    return $nets
}

# Markers in a congestion or violation report of the routers; a missing
# report counts as none, since the routers write none when clean
proc report_markers {path} {
    if {![file exists $path]} {
        return 0
    }
    set channel [open $path]
    set count [regexp -all -line {^\s*violation type} [read $channel]]
    close $channel
    return $count
}
