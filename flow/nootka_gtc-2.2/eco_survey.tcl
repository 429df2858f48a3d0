# Release 2.2: slew and load of every net of 2.1's layout, for the ECO's choice of nets and repeaters

source [file join $::env(FLOW_DIR) lib common.tcl]

load_libraries
read_def $::env(START_DEF)
set ::clock_tree_built 1
read_mode_sdc $::env(SDC_FUNC)
load_parasitics_model
set spef [file join $::build_dir eco_start.spef]
extract_parasitics -ext_model_file [file join $::platform IHP_rcx_patterns.rules]
write_spef $spef
read_spef $spef
hook_report_timing

# Each driven net: its driver's slew at the slow corner (ns) and its load (pF)
set channel [open [file join $::build_dir eco_start_nets.txt] w]
set count 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
            break
        }
    }
    if {$driver eq ""} {
        continue
    }
    set pin [get_pins -quiet "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
    if {$pin eq ""} {
        continue
    }
    puts $channel "[$net getName] [get_property $pin slew_max] [get_property [get_nets [$net getName]] capacitance]"
    incr count
}
close $channel
stage_log "ECO survey: slew and load of $count nets of the start"
