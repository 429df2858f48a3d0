# Placement stage: floorplan.odb in, place.odb and place.def out

source [file join [file dirname [info script]] common.tcl]
source [file join $::block_dir scan.tcl]
source [file join [file dirname [info script]] setup_checks.tcl]

load_libraries
read_stage floorplan
read_mode_sdc $::env(SDC_FUNC)
load_parasitics_model
set_routing_layers -signal $::blk(min_layer)-$::blk(max_layer) -clock $::blk(min_layer)-$::blk(max_layer)
hook_before_place

# First placement, for the scan order
global_placement -density $::blk(place_density) -skip_io
scan_stitch
global_connect

# The test controls are constants under case analysis, and port buffering
# and repair leave a constant net alone, yet test_mode and scan_en reach
# every clock gate and scan flop across the die and their slew is held to
# the limit. They are timed as plain inputs until repair is done.
unset_case_analysis [get_ports {test_mode scan_en}]

# A buffer on every port, so that the port's load and drive are its own.
# The short nets from the ports to their buffers are then held, because
# timing repair would otherwise hang logic straight on a port again.
buffer_ports -inputs -outputs
foreach name $::blk(held_port_nets) {
    foreach net [get_nets -quiet $name] {
        set_dont_touch $net
    }
}

# Placement with the chains in place
global_placement -density $::blk(place_density) -timing_driven -routability_driven
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports {test_mode scan_en}]
detailed_placement
optimize_mirroring
check_placement -verbose
hook_after_place

estimate_parasitics -placement
report_slow_timing "placement"
report_design_area

# Failures that stop the flow here, after the database is saved for a look
set failures {}
if {[llength $::sdc_misses] > 0} {
    foreach miss $::sdc_misses {
        puts "Error: constraint matches nothing: $miss"
    }
    lappend failures "[llength $::sdc_misses] constraint queries match nothing"
}
set setup_report [file join $::build_dir place_check_setup.rpt]
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks > $setup_report
set channel [open $setup_report]
set setup_text [string trim [read $channel]]
close $channel
lassign [setup_report_without_spares $setup_text] setup_text spare_pins
if {$spare_pins > 0} {
    stage_log "constraint checks: $spare_pins pins of spare cells set apart"
}
if {$setup_text ne ""} {
    puts $setup_text
    lappend failures "constraint checks report gaps (see $setup_report)"
}

set macro_faults [check_macros]
if {[llength $macro_faults] > 0} {
    foreach fault $macro_faults {
        puts "Error: $fault"
    }
    lappend failures "[llength $macro_faults] macro placement faults"
}

foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message] || $message == 0} {
        lappend failures "supply $net fails its connectivity check: $message"
    }
}

save_stage place
if {[llength $failures] > 0} {
    foreach failure $failures {
        puts "Error: $failure"
    }
    error "placement checks failed"
}
