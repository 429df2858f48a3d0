# Where each unit's cells sit, and the buses between units, of a routed stage database

foreach name {BLOCK FLOW_DIR STAGE_DB SDC_FUNC PNR_HOOKS UNIT_BUSES} {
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

# A known bad case may alter the layout before the report
if {[info exists ::env(BUS_CASE)] && $::env(BUS_CASE) ne ""} {
    puts "case: $::env(BUS_CASE)"
    source $::env(BUS_CASE)
}

set block [ord::get_db_block]
set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]

# Units by the rule of unit_cells.py: registers, gates and macros by the
# first level of their name, other cells by the nearest of these in their
# fan-out, or in their fan-in where there is none. Clock tree cells are
# kept apart, since their place follows the clock and not the unit.
proc unit_of_name {name} {
    set head [lindex [split $name .] 0]
    if {![string match u_* $head] || $head eq $name} {
        return ""
    }
    if {[string match *sram* $head]} {
        return "SRAM wrappers"
    }
    return $head
}

proc sequential_master {master} {
    return [expr {[$master isBlock] || [regexp {^sg13g2_(s?dfr|dll|s?lgcp)} [$master getName]]}]
}

set clock_nets [clock_network $::blk(clock_ports)]
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set inputs {}
    set outputs {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$iterm isOutputSignal]} {
            lappend outputs $net
        } elseif {[$iterm isInputSignal]} {
            lappend inputs $net
        }
    }
    if {[llength $outputs] == 0 && ![$master isBlock]} {
        continue
    }
    set name [$inst getName]
    lappend cells $name
    set cell_inst($name) $inst
    set cell_inputs($name) $inputs
    set cell_outputs($name) $outputs
    foreach net $outputs {
        set driver_of([$net getName]) $name
        if {[dict exists $clock_nets [$net getName]]} {
            set unit($name) "clock tree"
        }
    }
}

set frontier {}
foreach name $cells {
    if {[info exists unit($name)]} {
        continue
    }
    set head [unit_of_name $name]
    set master [$cell_inst($name) getMaster]
    if {$head ne "" || [sequential_master $master]} {
        set unit($name) [expr {$head eq "" ? "top" : $head}]
        if {[sequential_master $master]} {
            lappend frontier $name
        }
    }
}

# Backward from register and macro inputs, off the clock nets
while {[llength $frontier] > 0} {
    set following {}
    foreach name $frontier {
        foreach net $cell_inputs($name) {
            set key [$net getName]
            if {[dict exists $clock_nets $key] || ![info exists driver_of($key)]} {
                continue
            }
            set source $driver_of($key)
            if {![info exists unit($source)]} {
                set unit($source) $unit($name)
                lappend following $source
            }
        }
    }
    set frontier $following
}

# Forward for cells that reach only ports
set frontier [array names unit]
while {[llength $frontier] > 0} {
    set following {}
    foreach name $frontier {
        foreach net $cell_outputs($name) {
            if {[dict exists $clock_nets [$net getName]]} {
                continue
            }
            foreach iterm [$net getITerms] {
                set load [[$iterm getInst] getName]
                if {[info exists cell_inst($load)] && ![info exists unit($load)]} {
                    set unit($load) $unit($name)
                    lappend following $load
                }
            }
        }
    }
    set frontier $following
}
foreach name $cells {
    if {![info exists unit($name)]} {
        set unit($name) top
    }
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] \
                 [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc percentile {sorted share} {
    set index [expr {int(round($share * ([llength $sorted] - 1)))}]
    return [lindex $sorted $index]
}

# Units, west to east by centroid
set xs [dict create]
set ys [dict create]
foreach name $cells {
    if {[[$cell_inst($name) getMaster] isBlock]} {
        continue
    }
    lassign [centre $cell_inst($name)] x y
    dict lappend xs $unit($name) $x
    dict lappend ys $unit($name) $y
}
set rows {}
foreach group [dict keys $xs] {
    set x_values [lsort -real [dict get $xs $group]]
    set y_values [lsort -real [dict get $ys $group]]
    set count [llength $x_values]
    lappend rows [list $group $count [expr {[tcl::mathop::+ {*}$x_values] / $count}] \
        [expr {[tcl::mathop::+ {*}$y_values] / $count}] \
        [percentile $x_values 0.05] [percentile $x_values 0.95] \
        [percentile $y_values 0.05] [percentile $y_values 0.95] \
        [lindex $x_values 0] [lindex $x_values end]]
}
puts "Units, cell centres in um (5% and 95% are the percentiles on each axis)"
puts [format "%-16s %7s %8s %7s %8s %8s %7s %7s %8s %8s" unit cells "x mean" "y mean" "x 5%" "x 95%" "y 5%" "y 95%" "x min" "x max"]
foreach row [lsort -real -index 2 $rows] {
    puts [format "%-16s %7d %8.0f %7.0f %8.0f %8.0f %7.0f %7.0f %8.0f %8.0f" {*}$row]
}
puts ""

# Buses: each bit from its named net through buffers, inverters and delay
# cells to the first other cell, leaving out branches that reach only scan
# inputs. Synthesis names its cells _N_ or by hierarchy, so only repeaters
# named otherwise count as the layout's own.
proc repeater_master {master} {
    return [regexp {^sg13g2_(buf|inv|dlygate)} [$master getName]]
}

proc added_by_layout {inst} {
    set name [$inst getName]
    return [expr {![regexp {^_[0-9]+_$} $name] && [string first . $name] < 0}]
}

proc net_wire {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        error "unit buses: net [$net getName] is not routed"
    }
    return [expr {[$wire getLength] / $::dbu}]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Returns {nets repeaters sinks} of the tree below a net
proc follow_bit {net} {
    set nets [list $net]
    set repeaters {}
    set sinks {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] in {SCD SCE}
            || ![info exists ::cell_inst([$inst getName])]} {
            continue
        }
        if {![repeater_master [$inst getMaster]]} {
            lappend sinks $inst
            continue
        }
        foreach out [$inst getITerms] {
            if {![$out isOutputSignal] || [$out getNet] eq "NULL"} {
                continue
            }
            lassign [follow_bit [$out getNet]] more_nets more_repeaters more_sinks
            if {[llength $more_sinks] == 0} {
                continue
            }
            if {[added_by_layout $inst]} {
                lappend repeaters $inst
            }
            lappend nets {*}$more_nets
            lappend repeaters {*}$more_repeaters
            lappend sinks {*}$more_sinks
        }
    }
    return [list $nets $repeaters $sinks]
}

if {[llength $::env(UNIT_BUSES)] == 0} {
    error "unit buses: no bus asked for in UNIT_BUSES"
}
set buses {}
set faults 0
foreach item $::env(UNIT_BUSES) {
    lassign [split $item =] bus patterns
    set patterns [split $patterns ,]
    set nets {}
    foreach net [$block getNets] {
        foreach pattern $patterns {
            if {[string match $pattern [$net getName]]} {
                lappend nets $net
                break
            }
        }
    }
    if {[llength $nets] == 0} {
        puts "Error: bus $bus has no nets matching [join $patterns {, }]"
        incr faults
        continue
    }
    set named [lsort -dictionary -index 0 [lmap net $nets {list [$net getName] $net}]]
    dict set buses $bus [lmap pair $named {lindex $pair 1}]
}

set ::clock_tree_built 1
read_mode_sdc $::env(SDC_FUNC)
load_parasitics_model
extract_parasitics -ext_model_file [file join $::platform IHP_rcx_patterns.rules]
write_spef [file join $::build_dir unit_buses.spef]
read_spef [file join $::build_dir unit_buses.spef]
hook_report_timing

# Worst over the path groups, one path each
proc worst_slack {args} {
    set paths [find_timing_paths -corner slow -path_delay max -group_path_count 1 {*}$args]
    if {[llength $paths] == 0} {
        return ""
    }
    return [tcl::mathfunc::min {*}[lmap path $paths {get_property $path slack}]]
}

proc unit_list {counts} {
    return [join [lmap {name count} $counts {format "%s %d" $name $count}] ", "]
}

set summary {}
dict for {bus nets} $buses {
    puts "Bus $bus (x of the driver and of the farthest sink, wire and reach in um)"
    puts [format "%-32s %7s %7s %9s %8s %8s %8s  %s" net "from x" "to x" repeaters longest wire reach "sinks by unit"]
    set outputs {}
    set inputs {}
    set bus_repeaters 0
    set bus_longest 0.0
    set bus_reach 0.0
    set bus_wire 0.0
    set bus_units [dict create]
    foreach net $nets {
        set driver [net_driver $net]
        lassign [follow_bit $net] bit_nets repeaters sinks
        if {$driver eq "NULL" || [llength $sinks] == 0} {
            puts "Error: bus $bus net [$net getName] has no driver or no sink"
            incr faults
            continue
        }
        set source [$driver getInst]
        lappend outputs [sta_pin $source [[$driver getMTerm] getName]]
        if {[$source findITerm D] ne "NULL"} {
            lappend inputs [sta_pin $source D]
        }

        lassign [centre $source] source_x source_y
        set reach 0.0
        set far_x $source_x
        set units [dict create]
        foreach inst [lsort -unique $sinks] {
            lassign [centre $inst] x y
            set distance [expr {abs($x - $source_x) + abs($y - $source_y)}]
            if {$distance > $reach} {
                set reach $distance
                set far_x $x
            }
            dict incr units $unit([$inst getName])
            dict incr bus_units $unit([$inst getName])
        }
        set lengths [lmap bit_net [lsort -unique $bit_nets] {net_wire $bit_net}]
        set longest [tcl::mathfunc::max {*}$lengths]
        set wire [tcl::mathop::+ {*}$lengths]
        set count [llength [lsort -unique $repeaters]]
        puts [format "%-32s %7.0f %7.0f %9d %8.1f %8.1f %8.1f  %s" [$net getName] $source_x $far_x \
            $count $longest $wire $reach [unit_list $units]]

        incr bus_repeaters $count
        set bus_longest [expr {max($bus_longest, $longest)}]
        set bus_reach [expr {max($bus_reach, $reach)}]
        set bus_wire [expr {$bus_wire + $wire}]
    }
    puts ""

    set slack_out [worst_slack -through $outputs]
    set slack_in [expr {[llength $inputs] ? [worst_slack -to $inputs] : ""}]
    if {$slack_out eq ""} {
        puts "Error: bus $bus is not timed"
        incr faults
    }
    lappend summary [list $bus [llength $nets] $bus_repeaters $bus_longest $bus_reach $bus_wire \
        [expr {$slack_out eq "" ? "-" : [format %.3f $slack_out]}] \
        [expr {$slack_in eq "" ? "-" : [format %.3f $slack_in]}] [unit_list $bus_units]]
}

# Slack out is the worst of the paths through the bus, slack in the worst
# into the registers that drive it
puts "Buses at the slow corner on extracted wires (um, ns)"
puts [format "%-22s %5s %9s %8s %8s %9s %9s %9s  %s" bus bits repeaters longest reach wire "slack out" "slack in" "sinks by unit"]
foreach row $summary {
    puts [format "%-22s %5d %9d %8.1f %8.1f %9.1f %9s %9s  %s" {*}$row]
}
puts [format "worst slack of the block in this session: %.3f ns" [worst_slack]]
if {$faults > 0} {
    error "unit buses: $faults faults"
}
