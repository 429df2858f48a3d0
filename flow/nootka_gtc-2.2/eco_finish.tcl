# Release 2.2: the spliced layout checked against 2.1 and written out as the finished block

source [file join $::env(FLOW_DIR) lib common.tcl]

foreach name {BASE_LISTING PYTHON_EXE} {
    if {![info exists ::env($name)]} {
        error "environment variable $name is not set"
    }
}

load_libraries
read_def [file join $::build_dir eco_spliced.def]
set ::clock_tree_built 1
read_mode_sdc $::env(SDC_FUNC)
load_parasitics_model
set top_block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set failures {}

set channel [open [file join $::build_dir eco_routed_nets.txt]]
set changed [split [string trim [read $channel]] "\n"]
close $channel
set channel [open [file join $::build_dir eco_branch_nets.txt]]
foreach line [split [string trim [read $channel]] "\n"] {
    if {$line ne ""} {
        lappend changed [lindex $line 0]
    }
}
close $channel
source $::env(ECO_EDITS)

# Box round the routed nets, for the rule check below
set shape [odb::dbShape]
set walker [odb::dbWireShapeItr]
set box {}
foreach name $changed {
    set net [$top_block findNet $name]
    if {$net eq "NULL"} {
        set net [$top_block findNet [string map {[ \\[ ] \\]} $name]]
    }
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
        continue
    }
    $walker begin [$net getWire]
    while {[$walker next $shape]} {
        lassign [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] x0 y0 x1 y1
        if {$box eq ""} {
            set box [list $x0 $y0 $x1 $y1]
        } else {
            set box [list [expr {min([lindex $box 0], $x0)}] [expr {min([lindex $box 1], $y0)}] \
                [expr {max([lindex $box 2], $x1)}] [expr {max([lindex $box 3], $y1)}]]
        }
    }
}

# Design rules where the new wires run, and antennas
set drc_report [file join $::build_dir eco_check_drc.rpt]
set margin [expr {round(20 * $dbu)}]
lassign $box x0 y0 x1 y1
drt::check_drc -output_file $drc_report \
    -box [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
set violations [report_markers $drc_report]
stage_log "ECO check: $violations design rule violations round the new wires"
if {$violations > 0} {
    lappend failures "$violations design rule violations round the new wires (see $drc_report)"
}
set antenna_count [check_antennas -report_file [file join $::build_dir eco_antenna.rpt]]
if {$antenna_count > 0} {
    lappend failures "$antenna_count nets break the antenna rules"
}

# Hand-off files, written before extraction as in the finishing stage
set final_dir [file join $::build_dir final]
file mkdir $final_dir
save_stage finish
write_def [file join $final_dir $::block.def]
write_verilog -remove_cells $::blk(fill_cells) [file join $final_dir $::block.v]
write_sdc [file join $final_dir $::block.sdc]

# Wires of the held layers as 2.1 drew them
set compare [file join $::env(FLOW_DIR) .. scripts layer_compare.py]
set allowed [concat $::eco22(layers) $::eco22(vias)]
if {[catch {exec $::env(PYTHON_EXE) $compare --start $::env(START_DEF) --final [file join $final_dir $::block.def] \
        --allowed {*}$allowed} message]} {
    lappend failures "wires changed on held layers"
}
puts $message

# Same cells in the same places as 2.1: the listing of the final DEF
set listing [file join $::env(FLOW_DIR) .. scripts base_listing.py]
if {[catch {exec $::env(PYTHON_EXE) $listing --def [file join $final_dir $::block.def] --compare $::env(BASE_LISTING)} message]} {
    puts $message
    lappend failures "the final layout's cells differ from 2.1's base layers"
} else {
    puts $message
}

set gds [file join $final_dir $::block.gds]
set merge_log [file join $::build_dir eco_gds.log]
if {[catch {exec klayout -zz -rd in_def=[file join $final_dir $::block.def] -rd top=$::block -rd out=$gds \
        -r [file join $::env(FLOW_DIR) .. scripts merge_gds.py] > $merge_log 2>@1} message]} {
    lappend failures "GDS merge failed: $message"
} elseif {[catch {exec klayout -zz -rd gds=$gds -rd top=$::block \
        -r [file join $::env(FLOW_DIR) lib gds_pins.py] >> $merge_log 2>@1} message]} {
    lappend failures "GDS pin check failed: $message"
}

# Change list: spares used and nets routed again
set used {}
foreach item $::eco_connections {
    set name [lindex $item 0]
    if {[string match spare_* $name] && $name ni $used} {
        lappend used $name
    }
}
set report [open [file join $::build_dir eco_changes.txt] w]
puts $report "cells added 0"
puts $report "cells removed 0"
puts $report "spares used [llength $used]"
puts $report "nets rerouted [llength $changed]"
foreach name [lsort $used] {
    puts $report "used $name [[[$top_block findInst $name] getMaster] getName]"
}
foreach name [lsort $changed] {
    puts $report "rerouted $name"
}
close $report

# Endpoints that the ECO changed: every register, clock gate or macro pin
# that a used spare or a moved pin reaches through logic
proc sinks_of {net} {
    set result {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend result $iterm
        }
    }
    return $result
}
proc endpoint_pin {iterm} {
    set inst [$iterm getInst]
    return [expr {[$inst findITerm CLK] ne "NULL" || [[$inst getMaster] isBlock] || [clock_gate_cell $inst]}]
}
# A flop's clock is no endpoint, and its scan enable is held constant in
# both modes, so neither has a slack to list
proc timed_pin {iterm} {
    return [expr {[[$iterm getMTerm] getName] ni {CLK SCE}}]
}
set endpoints [dict create]
set pending {}
foreach item $::eco_connections {
    lassign $item name pin
    set inst [$top_block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$top_block findInst [string map {[ \\[ ] \\]} $name]]
    }
    set iterm [$inst findITerm $pin]
    if {[$iterm isInputSignal] && [endpoint_pin $iterm]} {
        if {[timed_pin $iterm]} {
            dict set endpoints "[$inst getName]/$pin" 1
        }
    } elseif {![endpoint_pin $iterm]} {
        lappend pending $inst
    }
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
            if {[endpoint_pin $sink]} {
                if {[timed_pin $sink]} {
                    dict set endpoints "[[$sink getInst] getName]/[[$sink getMTerm] getName]" 1
                }
            } else {
                lappend pending [$sink getInst]
            }
        }
    }
}
set channel [open [file join $::build_dir eco_endpoints.txt] w]
puts $channel [join [lsort [dict keys $endpoints]] "\n"]
close $channel
stage_log "ECO: [llength $used] spares used, [llength $changed] nets routed again, [dict size $endpoints] endpoints changed"

# Extracted timing of the changed endpoints at both corners, read by the
# tables and derates alone as the sign-off timer reads them
set rules [file join $::platform IHP_rcx_patterns.rules]
extract_parasitics -ext_model_file $rules
write_spef [file join $final_dir $::block.spef]
read_spef [file join $final_dir $::block.spef]
hook_report_timing
foreach pin [lsort [dict keys $endpoints]] {
    set pins [get_pins -quiet $pin]
    if {[llength $pins] == 0} {
        continue
    }
    foreach corner {slow fast} {
        foreach side {max min} {
            report_checks -path_delay $side -corner $corner -to $pins -format end
        }
    }
}
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
set slew_violations [sta::max_slew_violation_count]
set cap_violations [sta::max_capacitance_violation_count]
stage_log "ECO timing: $slew_violations slew and $cap_violations load violations"
if {$slew_violations > 0 || $cap_violations > 0} {
    lappend failures "$slew_violations slew and $cap_violations load violations at the slow corner"
}

# Sign-off's slow corner takes 1.12 times this extraction's capacitance and
# read 6% more slew on the same net, so the pins of the routed nets are held
# to the limit less a margin
set pins [dict create]
foreach name $changed {
    set net [$top_block findNet $name]
    if {$net eq "NULL"} {
        set net [$top_block findNet [string map {[ \\[ ] \\]} $name]]
    }
    foreach iterm [$net getITerms] {
        dict set pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" 1
    }
}
set limit [expr {$::eco22(slew_limit) * (1.0 - $::eco22(slew_margin) / 100.0)}]
set_max_transition $limit [current_design]
sta::redirect_string_begin
report_check_types -max_slew -violators
set text [sta::redirect_string_end]
set tight 0
foreach {line pin slew} [regexp -all -inline -line {^(\S+)\s+[0-9.]+\s+([0-9.]+)\s+-[0-9.]+ \(VIOLATED\)$} $text] {
    if {[dict exists $pins $pin] || [dict exists $pins [string map {\\ ""} $pin]]} {
        puts "ECO timing: $pin $slew ns against $limit ns"
        incr tight
    }
}
stage_log [format "ECO timing: %d pins of the routed nets over %.2f ns" $tight $limit]
if {$tight > 0} {
    lappend failures "$tight pins of the routed nets over the slew limit less its margin"
}

if {[llength $failures] > 0} {
    foreach failure $failures {
        puts "Error: $failure"
    }
    error "ECO checks failed"
}
