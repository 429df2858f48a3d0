# SRAM read and write slack of a stage database, and the macro clock lead it allows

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
set ::clock_tree_built 1
read_mode_sdc $::env(SDC_FUNC)
load_parasitics_model
extract_parasitics -ext_model_file [file join $::platform IHP_rcx_patterns.rules]
write_spef [file join $::build_dir macro_paths.spef]
read_spef [file join $::build_dir macro_paths.spef]
hook_report_timing

proc worst_slack {corner kind args} {
    set paths [find_timing_paths -corner $corner -path_delay $kind -group_path_count 1 {*}$args]
    if {[llength $paths] == 0} {
        return ""
    }
    return [get_property [lindex $paths 0] slack]
}

proc macro_pins {inst direction} {
    set pins {}
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$iterm getNet] eq "NULL" || [$mterm getSigType] in {POWER GROUND CLOCK}} {
            continue
        }
        if {[$mterm getName] in $::blk(macro_clock_pins)} {
            continue
        }
        if {[$mterm getIoType] eq $direction} {
            lappend pins [sta_pin $inst [$mterm getName]]
        }
    }
    return $pins
}

# A lead L moves read slack up by L and write slack down by L at the slow
# corner; at the fast corner the lead is the fast share of it
set leads [dict create]
foreach item [macro_clock_leads] {
    lassign $item name slow fast
    dict set leads $name [list $slow $fast]
}

puts [format "%-24s %7s %7s %9s %9s %9s %9s %7s %7s" macro "lead" "fast" "read set" "write set" "read hold" "write hold" "low" "high"]
set low_bound 0.0
set high_bound 1e9
set faults 0
foreach inst [macro_insts] {
    set name [$inst getName]
    set outputs [macro_pins $inst OUTPUT]
    set inputs [macro_pins $inst INPUT]
    set read_setup [worst_slack slow max -from $outputs]
    set write_setup [worst_slack slow max -to $inputs]
    set read_hold [worst_slack fast min -from $outputs]
    set write_hold [worst_slack fast min -to $inputs]
    if {"" in [list $read_setup $write_setup $read_hold $write_hold]} {
        puts "Error: $name has an untimed read or write side"
        incr faults
        continue
    }
    lassign [dict get $leads $name] lead fast
    set ratio [expr {$lead > 0.0 ? $fast / $lead : 1.0}]
    set low [expr {$lead - $read_setup}]
    set high [expr {min($lead + $write_setup, $lead + $read_hold / $ratio)}]
    set low_bound [expr {max($low_bound, $low)}]
    set high_bound [expr {min($high_bound, $high)}]
    puts [format "%-24s %7.3f %7.3f %9.3f %9.3f %9.3f %9.3f %7.3f %7.3f" $name $lead $fast \
        $read_setup $write_setup $read_hold $write_hold $low $high]
}
puts [format "lead that timing allows at the slow corner: %.3f to %.3f ns" $low_bound $high_bound]
if {$faults > 0} {
    error "macro paths: $faults macros not timed"
}
