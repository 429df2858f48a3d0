# Workload power of a layout database at the typical corner, on simulated activity

foreach name {BLOCK FLOW_DIR STAGE_DB SDC_FUNC POWER_ACTIVITY POWER_SCOPE POWER_OUT SIGNOFF_CORNER} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "environment variable $name is not set"
    }
}
set ::env(BUILD_DIR) [file dirname $::env(STAGE_DB)]
source [file join $::env(FLOW_DIR) lib common.tcl]
source [file join $::block_dir clock.tcl]
set out $::env(POWER_OUT)
set corner $::env(SIGNOFF_CORNER)
file mkdir $out

# Names as the netlist writes them, without the database's escapes
proc plain_name {name} {
    return [string map {\\ ""} $name]
}

proc write_lines {path lines} {
    set channel [open $path w]
    puts $channel [join $lines "\n"]
    close $channel
}

proc read_file {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

proc tie_net {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

# Clock network from the ports: each net with whether a gate lies above it
proc clock_gated_nets {} {
    set block [ord::get_db_block]
    set gated [dict create]
    set pending {}
    foreach port $::blk(clock_ports) {
        set bterm [$block findBTerm $port]
        if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
            lappend pending [list [$bterm getNet] 0]
        }
    }
    while {[llength $pending] > 0} {
        set pending [lassign $pending item]
        lassign $item net behind
        if {[dict exists $gated [$net getName]]} {
            continue
        }
        dict set gated [$net getName] $behind
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
                continue
            }
            set inst [$iterm getInst]
            set gate [expr {[clock_gate_cell $inst] && [[$iterm getMTerm] getName] eq "CLK"}]
            if {[clock_repeater $inst] || $gate} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [list [$output getNet] [expr {$behind || $gate}]]
                    }
                }
            }
        }
    }
    return $gated
}

proc drives_clock_net {inst clock_nets} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [dict exists $clock_nets [[$iterm getNet] getName]]} {
            return 1
        }
    }
    return 0
}

# Liberty of the one corner
lassign [split $corner _] process voltage
set libraries [list [file join $::kit sg13g2_stdcell lib sg13g2_stdcell_$corner.lib]]
foreach master $::blk(macro_masters) {
    lappend libraries {*}[glob -nocomplain [file join $::kit sg13g2_sram lib ${master}_${process}_${voltage}_*.lib]]
}
if {[llength $libraries] != 1 + [llength $::blk(macro_masters)]} {
    error "expected one Liberty file for the cells and each SRAM at $corner, found: $libraries"
}
foreach path $libraries {
    if {![file exists $path]} {
        error "Liberty file $path is missing"
    }
    read_liberty $path
}

foreach path [list $::env(STAGE_DB) $::env(POWER_ACTIVITY)] {
    if {![file exists $path]} {
        error "$path is missing"
    }
}
read_db $::env(STAGE_DB)
set block [ord::get_db_block]

# Constraints, with propagated clocks once a tree is in the database
set clock_nets [clock_gated_nets]
set tree 0
foreach inst [$block getInsts] {
    if {[clock_repeater $inst] && [drives_clock_net $inst $clock_nets]} {
        set tree 1
        break
    }
}
set ::clock_tree_built $tree
read_mode_sdc $::env(SDC_FUNC)
load_parasitics_model

# Parasitics: a given SPEF, else the flow's extraction once routed and
# estimates from placement before
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne ""} {
    if {![file exists $::env(POWER_SPEF)]} {
        error "parasitics $::env(POWER_SPEF) are missing"
    }
    read_spef $::env(POWER_SPEF)
    set parasitics "SPEF $::env(POWER_SPEF)"
} elseif {$routed} {
    set spef [file join $out extracted.spef]
    extract_parasitics -ext_model_file [file join $::platform IHP_rcx_patterns.rules]
    write_spef $spef
    read_spef $spef
    file delete $spef
    set parasitics "extracted from the routed wires"
} else {
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}
hook_report_timing

# Activity of the workload
read_saif -scope $::env(POWER_SCOPE) $::env(POWER_ACTIVITY)

set clock_nets [clock_gated_nets]

# Instances: power, kind and output nets
set scene [sta::cmd_scene]
set period [expr {[get_property [get_clocks clk] period] * 1e-9}]
set rows [list [join {instance master kind clock q_toggles internal_w switching_w leakage_w total_w outputs} "\t"]]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [plain_name [$inst getName]]
    set cell [sta::db_to_sta_inst $inst]
    lassign [sta::instance_power $cell $scene] internal switching leakage total
    if {[$master isBlock]} {
        set kind macro
    } elseif {[clock_gate_cell $inst]} {
        set kind clock_gate
    } elseif {[$master isSequential]} {
        set kind register
    } elseif {[clock_repeater $inst] && [drives_clock_net $inst $clock_nets]} {
        set kind clock_buffer
    } else {
        set kind combinational
    }
    set clock -
    set toggles -
    set outputs {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        if {[$iterm isOutputSignal]} {
            lappend outputs [plain_name [$net getName]]
            if {$kind eq "register" && [[$iterm getMTerm] getName] eq "Q"} {
                set found [sta::db_to_sta_pin $iterm]
                set toggles [format %.4f [expr {[lindex [get_property $found activity] 0] * $period}]]
            }
        } elseif {$kind eq "register" && [[$iterm getMTerm] getName] eq "CLK"} {
            set clock [expr {[dict exists $clock_nets [$net getName]] ?
                ([dict get $clock_nets [$net getName]] ? "gated" : "free") : "none"}]
        }
    }
    lappend rows [join [list $name [$master getName] $kind $clock $toggles $internal $switching $leakage $total [join $outputs ,]] "\t"]
}
write_lines [file join $out instances.tsv] $rows

# Clock nets: kind, driver and wire length (routed, else half the
# perimeter of the pins' box)
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set rows [list [join {net behind_gate driver driver_master sinks wire_um wire_source} "\t"]]
dict for {name behind} $clock_nets {
    set net [$block findNet $name]
    set driver -
    set driver_master -
    set sinks 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [plain_name [[$iterm getInst] getName]]
            set driver_master [[[$iterm getInst] getMaster] getName]
        } else {
            incr sinks
        }
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set length [expr {[$wire getLength] / double($dbu)}]
        set source routed
    } else {
        set box [$net getTermBBox]
        set length [expr {([$box dx] + [$box dy]) / double($dbu)}]
        set source hpwl
    }
    lappend rows [join [list [plain_name $name] $behind $driver $driver_master $sinks [format %.1f $length] $source] "\t"]
}
write_lines [file join $out clock_nets.tsv] $rows

# Macro enables and clocks: duty and transitions per clock cycle
set rows [list [join {instance pin net duty toggles_per_cycle} "\t"]]
foreach inst [macro_insts] {
    foreach pin {A_CLK B_CLK A_MEN A_REN A_WEN B_MEN B_REN B_WEN} {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            continue
        }
        set found [sta::db_to_sta_pin $iterm]
        lassign [get_property $found activity] density duty
        lappend rows [join [list [plain_name [$inst getName]] $pin [plain_name [[$iterm getNet] getName]] \
            [format %.5f $duty] [format %.5f [expr {$density * $period}]]] "\t"]
    }
}
write_lines [file join $out macros.tsv] $rows

# Pins that the activity annotates, by the tool's own count of pins with
# no activity of their own. Every pin on a net is expected to have it, but
# for pins on the nets of tie cells, which a simulation may leave out.
set listing [file join $out annotation.txt]
sta::redirect_file_begin $listing
report_activity_annotation -report_unannotated
sta::redirect_file_end
set unannotated [dict create]
set listed 0
foreach line [split [read_file $listing] "\n"] {
    set line [string trim $line]
    if {$line eq "Unannotated pins:"} {
        set listed 1
    } elseif {$listed && $line ne ""} {
        dict set unannotated [plain_name $line] 1
    }
}

set expected 0
set annotated 0
set clock_expected 0
set clock_annotated 0
set missing {}
set excepted 0
set origins [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set macro [$master isBlock]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        set pin_name [[$iterm getMTerm] getName]
        set clock_pin [expr {$pin_name eq "CLK" && ([$master isSequential] || [clock_gate_cell $inst])
            || $macro && $pin_name in {A_CLK B_CLK}}]
        set pin [sta::db_to_sta_pin $iterm]
        incr expected
        incr clock_expected $clock_pin
        dict incr origins [lindex [get_property $pin activity] 2]
        if {![dict exists $unannotated [plain_name [get_full_name $pin]]]} {
            incr annotated
            incr clock_annotated $clock_pin
        } elseif {[tie_net $net]} {
            incr excepted
        } else {
            lappend missing "[plain_name [$inst getName]]/$pin_name"
        }
    }
}
write_lines [file join $out unannotated.txt] $missing

# On the clock network above the gates the power takes each clock's own
# activity from the constraints, in place of the file's. That holds only
# while the simulated clock runs at the constraint's period.
set activity_text [read_file $::env(POWER_ACTIVITY)]
if {![regexp {\(DURATION\s+([0-9.eE+]+)\)} $activity_text -> duration] ||
    ![regexp {\(TIMESCALE\s+([0-9]+)\s*(fs|ps|ns|us)\)} $activity_text -> scale unit]} {
    error "no DURATION or TIMESCALE in $::env(POWER_ACTIVITY)"
}
set duration_s [expr {$duration * $scale * [dict get {fs 1e-15 ps 1e-12 ns 1e-9 us 1e-6} $unit]}]
set clock_lines {}
foreach clock $::blk(clock_ports) {
    if {![regexp -line "^\\($clock \\(T0 (\[0-9\]+)\\) \\(T1 (\[0-9\]+)\\) \\(TX \[0-9\]+\\) \\(TC (\[0-9\]+)\\)" $activity_text -> low high toggles]} {
        error "clock $clock has no activity in $::env(POWER_ACTIVITY)"
    }
    set clock_period [expr {[get_property [get_clocks $clock] period] * 1e-9}]
    set simulated [expr {$toggles * $clock_period / $duration_s}]
    lappend clock_lines [format "clock %s: %.4f transitions a period and duty %.3f in the simulation, 2 and 0.5 from the constraints" \
        $clock $simulated [expr {double($high) / ($low + $high)}]]
    if {abs($simulated - 2.0) > 0.01} {
        error "clock $clock toggles [format %.4f $simulated] times a period in the simulation, not 2"
    }
}

# Report
set lines {}
lappend lines "power: layout $::env(STAGE_DB)"
lappend lines "power: corner $corner, parasitics $parasitics, clock tree [expr {$tree ? {built} : {none}}]"
lappend lines "power: activity $::env(POWER_ACTIVITY) (scope $::env(POWER_SCOPE))"
lassign [sta::design_power $scene] internal switching leakage total
lappend lines [format "power: total %.3f mW (internal %.3f, switching %.3f, leakage %.3f)" \
    [expr {$total * 1e3}] [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}]]
lappend lines [format "annotation: pins %d of %d (%.2f%%), clock pins %d of %d (%.2f%%), on tie nets %d, missing %d" \
    $annotated $expected [expr {100.0 * $annotated / max(1, $expected)}] \
    $clock_annotated $clock_expected [expr {100.0 * $clock_annotated / max(1, $clock_expected)}] \
    $excepted [llength $missing]]
lappend lines "annotation: activity in use by source [join [lmap {origin count} $origins {list $origin $count}] {, }]"
lappend lines {*}$clock_lines
puts [join $lines "\n"]
write_lines [file join $out summary.txt] $lines
report_power > [file join $out power.rpt]
puts [read_file [file join $out power.rpt]]

if {[llength $missing] > 0} {
    puts "unannotated pins, the first of [llength $missing]:"
    puts [join [lrange $missing 0 19] "\n"]
    set by_unit [dict create]
    foreach pin $missing {
        dict incr by_unit [expr {[regexp {^(u_[^./]+)\.} $pin -> unit] ? $unit : "top"}]
    }
    set counts [join [lmap {unit count} $by_unit {list $unit $count}] ", "]
    error "power: [llength $missing] pins without activity ($counts), listed in [file join $out unannotated.txt]"
}
