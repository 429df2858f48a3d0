# Floorplan stage: netlist in, floorplan.odb out

source [file join [file dirname [info script]] common.tcl]

foreach name {NETLIST SDC_FUNC} {
    if {![info exists ::env($name)]} {
        error "environment variable $name is not set"
    }
}

load_libraries
if {![file exists $::env(NETLIST)]} {
    error "netlist $::env(NETLIST) is missing"
}
read_verilog $::env(NETLIST)
link_design $::block
read_mode_sdc $::env(SDC_FUNC)
load_parasitics_model
hook_after_load

source [file join $::block_dir floorplan.tcl]

# Scan flops replace the plain ones before placement
source [file join $::block_dir scan.tcl]
scan_swap_flops
scan_gate_test_enables
global_connect

if {[llength $::sdc_misses] > 0} {
    foreach miss $::sdc_misses {
        puts "Error: constraint matches nothing: $miss"
    }
    error "[llength $::sdc_misses] constraint queries match nothing"
}

save_stage floorplan
