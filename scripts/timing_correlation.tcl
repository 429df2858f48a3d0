# Routed timing of one mode and corner, read three ways for comparison with sign-off

foreach name {BLOCK FLOW_DIR STAGE_DB MODE_SDC SIGNOFF_MODE SIGNOFF_CORNER SIGNOFF_ROLE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "environment variable $name is not set"
    }
}
set ::env(BUILD_DIR) [file dirname $::env(STAGE_DB)]
source [file join $::env(FLOW_DIR) lib common.tcl]
set mode $::env(SIGNOFF_MODE)
set corner $::env(SIGNOFF_CORNER)

# One corner in the session, as sign-off times it. The SRAMs' fast view is
# characterized at -55 C, so their files are found by process and voltage.
read_lef [file join $::platform lef sg13g2_tech.lef]
read_lef [file join $::kit sg13g2_stdcell lef sg13g2_stdcell.lef]
foreach master $::blk(macro_masters) {
    read_lef [file join $::kit sg13g2_sram lef $master.lef]
}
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
if {![file exists $::env(STAGE_DB)]} {
    error "layout $::env(STAGE_DB) is missing"
}
read_db $::env(STAGE_DB)
set ::clock_tree_built 1
read_mode_sdc $::env(MODE_SDC)
load_parasitics_model

# Extraction as the finishing stage does it
set spef [file join $::build_dir correlation_$corner.spef]
extract_parasitics -ext_model_file [file join $::platform IHP_rcx_patterns.rules]
write_spef $spef
read_spef $spef

proc worst_paths {side count} {
    set ends [find_timing_paths -path_delay $side -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
    foreach path [lrange $ends 0 [expr {$count - 1}]] {
        puts [format "  %-5s %9.4f  %s -> %s" $side [get_property $path slack] \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
}

proc report_reading {title} {
    set setup [expr {[sta::worst_slack_cmd max] * 1e9}]
    set hold [expr {[sta::worst_slack_cmd min] * 1e9}]
    puts [format "reading %s %s %s %s: setup %.4f ns, hold %.4f ns" \
        $title $::env(SIGNOFF_MODE) $::env(SIGNOFF_CORNER) $::env(SIGNOFF_ROLE) $setup $hold]
    worst_paths max 5
    worst_paths min 5
    foreach {side pin} $::watched {
        set found [get_pins -quiet $pin]
        if {[llength $found] == 0} {
            set found [get_ports -quiet $pin]
        }
        if {[llength $found] == 0} {
            error "watched endpoint $pin is not in the design"
        }
        puts [format "  watch %-3s %9.4f  %s" $side [get_property $found slack_$side] $pin]
    }
}

# Endpoints to watch, a side (max or min) and a pin a line, such as sign-off's worst
set ::watched {}
if {[info exists ::env(WATCH_ENDPOINTS)] && $::env(WATCH_ENDPOINTS) ne ""} {
    set channel [open $::env(WATCH_ENDPOINTS)]
    foreach line [split [read $channel] "\n"] {
        if {[llength $line] == 2} {
            lappend ::watched {*}$line
        }
    }
    close $channel
}

# The flow's reading, with the timer settings kept in the database
report_reading flow

# Liberty tables and derates alone
if {[info commands hook_report_timing] eq ""} {
    error "no hook_report_timing: the tool hooks are not loaded"
}
hook_report_timing
report_reading plain

# Plain again, on sign-off's parasitics of the same layout where given
if {[info exists ::env(SIGNOFF_SPEF)] && $::env(SIGNOFF_SPEF) ne ""} {
    if {![file exists $::env(SIGNOFF_SPEF)]} {
        error "sign-off parasitics $::env(SIGNOFF_SPEF) are missing"
    }
    read_spef $::env(SIGNOFF_SPEF)
    report_reading signoff_rc
}
file delete $spef
