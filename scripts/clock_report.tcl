# Clock skew, insertion delay and the macro clock lead of a stage database

foreach name {BLOCK FLOW_DIR STAGE_DB SDC_FUNC} {
    if {![info exists ::env($name)]} {
        error "environment variable $name is not set"
    }
}
set ::env(BUILD_DIR) [file dirname $::env(STAGE_DB)]
source [file join $::env(FLOW_DIR) lib common.tcl]
source [file join $::block_dir clock.tcl]

load_libraries
if {![file exists $::env(STAGE_DB)]} {
    error "stage database $::env(STAGE_DB) is missing"
}
read_db $::env(STAGE_DB)

# A known bad case may alter the design before the report
if {[info exists ::env(CLOCK_CASE)] && $::env(CLOCK_CASE) ne ""} {
    puts "case: $::env(CLOCK_CASE)"
    source $::env(CLOCK_CASE)
}

# Flops behind a clock gate, by unit (the first level of the instance name).
# A clock net is followed back through buffers and inverters to a gate, a port
# or another driver.
proc clock_gate_master {master} {
    return [string match sg13g2_*lgcp_* [$master getName]]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc behind_gate {net} {
    set key [$net getName]
    if {[info exists ::gated_net($key)]} {
        return $::gated_net($key)
    }
    set result 0
    set driver [net_driver $net]
    if {$driver ne "NULL"} {
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {[clock_gate_master $master]} {
            set result 1
        } elseif {![$master isSequential]} {
            set inputs {}
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                    lappend inputs [$iterm getNet]
                }
            }
            if {[llength $inputs] == 1} {
                set result [behind_gate [lindex $inputs 0]]
            }
        }
    }
    set ::gated_net($key) $result
    return $result
}

# Spare flops, whose clock pins are tied until an ECO takes them, are set
# apart by name; one that an ECO has clocked counts as a flop
proc tied_clock {clock_pin} {
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
        return 1
    }
    foreach iterm [[$clock_pin getNet] getITerms] {
        if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

set units {}
set spare_flops {}
set flop_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential] || [clock_gate_master $master]} {
        continue
    }
    set clock_pin NULL
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "CLK"} {
            set clock_pin $iterm
            break
        }
    }
    set name [$inst getName]
    set is_spare [string match spare_* $name]
    if {$is_spare && [tied_clock $clock_pin]} {
        lappend spare_flops $name
        continue
    }
    set unit [expr {$is_spare ? "spares in use" : [string first . $name] > 0 ? [lindex [split $name .] 0] : "top"}]
    if {![dict exists $units $unit]} {
        dict set units $unit {0 0}
    }
    lassign [dict get $units $unit] flops gated
    incr flops
    lappend flop_clock_pins [list $inst $clock_pin]
    if {$clock_pin ne "NULL" && [$clock_pin getNet] ne "NULL" && [behind_gate [$clock_pin getNet]]} {
        incr gated
    }
    dict set units $unit [list $flops $gated]
}
if {[dict size $units] == 0} {
    error "clock report: no flops in $::env(STAGE_DB)"
}

puts [format "%-20s %8s %8s %7s" unit flops gated share]
set total_flops 0
set total_gated 0
foreach unit [lsort [dict keys $units]] {
    lassign [dict get $units $unit] flops gated
    puts [format "%-20s %8d %8d %6.1f%%" $unit $flops $gated [expr {100.0 * $gated / $flops}]]
    incr total_flops $flops
    incr total_gated $gated
}
puts [format "%-20s %8d %8d %6.1f%%" total $total_flops $total_gated [expr {100.0 * $total_gated / $total_flops}]]
puts ""
set ::clock_tree_built 1
read_mode_sdc $::env(SDC_FUNC)
load_parasitics_model

# Every other flop takes one of the block's clocks
set clocked [dict create]
foreach clock $::blk(clock_ports) {
    foreach pin [all_registers -clock $clock -clock_pins] {
        dict set clocked [get_full_name $pin] 1
    }
}
set unclocked {}
foreach item $flop_clock_pins {
    lassign $item inst clock_pin
    if {$clock_pin eq "NULL"} {
        lappend unclocked "[$inst getName] (no clock pin)"
        continue
    }
    set pin [get_full_name [sta_pin $inst [[$clock_pin getMTerm] getName]]]
    if {![dict exists $clocked $pin]} {
        lappend unclocked $pin
    }
}
puts "flops on the block's clocks: [expr {[llength $flop_clock_pins] - [llength $unclocked]}] of [llength $flop_clock_pins], with [llength $spare_flops] spare flops set apart"
if {[llength $unclocked] > 0} {
    error "clock report: [llength $unclocked] flops take no clock, such as [lrange $unclocked 0 4]"
}
puts ""

# Extracted wires once routed, estimates before
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    extract_parasitics -ext_model_file [file join $::platform IHP_rcx_patterns.rules]
    write_spef [file join $::build_dir clock_report.spef]
    read_spef [file join $::build_dir clock_report.spef]
} else {
    estimate_parasitics -placement
}

# Latency at the register clock pins, late at the slow corner and early at
# the fast one; macros and clock gates are no sinks here
proc register_clock_pins {clock} {
    set pins {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_macro]} {
            continue
        }
        lappend pins $pin
    }
    return $pins
}

set faults 0
puts [format "%-10s %8s %10s %10s %10s %10s" clock sinks "slow min" "slow max" "fast min" "fast max"]
foreach clock $::blk(clock_ports) {
    set pins [register_clock_pins $clock]
    if {[llength $pins] == 0} {
        puts "Error: clock $clock reaches no registers"
        incr faults
        continue
    }
    set late [lmap pin $pins {arrival_late $pin}]
    set early [lmap pin $pins {arrival_early $pin}]
    puts [format "%-10s %8d %10.3f %10.3f %10.3f %10.3f" $clock [llength $pins] \
        [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late] \
        [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$early]]
}
puts ""
report_clock_skew
report_clock_skew -hold

puts [format "%-24s %10s %10s %8s" macro "lead slow" "lead fast" flops]
foreach item [macro_clock_leads] {
    lassign $item name slow fast captures
    if {$slow eq ""} {
        puts [format "%-24s %10s %10s %8d  FAIL no clock or no capture flops" $name - - $captures]
        incr faults
        continue
    }
    set verdict ok
    if {$slow < $::blk(macro_lead_min) || $slow > $::blk(macro_lead_max)} {
        set verdict [format "FAIL outside %.1f to %.1f ns" $::blk(macro_lead_min) $::blk(macro_lead_max)]
        incr faults
    }
    puts [format "%-24s %10.3f %10.3f %8d  %s" $name $slow $fast $captures $verdict]
}
if {$faults > 0} {
    error "clock report: $faults faults"
}
