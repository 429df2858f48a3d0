# Views of the finished block at one corner

foreach name {BLOCK BUILD_DIR VIEWS_DIR SDC_FUNC SIGNOFF_CORNER SIGNOFF_ROLE} {
    if {![info exists ::env($name)]} {
        error "environment variable $name is not set"
    }
}
set block $::env(BLOCK)
set corner $::env(SIGNOFF_CORNER)
set views $::env(VIEWS_DIR)
set kit [file join $::env(PDK_ROOT) ihp-sg13g2 libs.ref]
set macros {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist}

set stage_db [expr {[info exists ::env(STAGE_DB)] ? $::env(STAGE_DB) : [file join $::env(BUILD_DIR) finish.odb]}]
read_db $stage_db

# Liberty of this corner
lassign [split $corner _] process voltage
read_liberty [file join $kit sg13g2_stdcell lib sg13g2_stdcell_$corner.lib]
foreach macro $macros {
    set lib [glob [file join $kit sg13g2_sram lib ${macro}_${process}_${voltage}_*.lib]]
    read_liberty $lib
}

# Parasitics from the platform's extraction rules, nominal at every corner
set rules [file join $::env(FLOW_HOME) platforms ihp-sg13g2 IHP_rcx_patterns.rules]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
write_spef [file join $views $block.$corner.spef]
read_spef [file join $views $block.$corner.spef]

# The clock tree is built, so port budgets count from its mean arrival.
# The parent supplies the ports' drivers, so the copy of the SDC that the
# model is written from leaves set_driving_cell out.
set ::clock_tree_built 1
set source [open $::env(SDC_FUNC)]
set text [read $source]
close $source
set constraints [file normalize [file dirname $::env(SDC_FUNC)]]
set text [string map [list {[file dirname [info script]]} "{$constraints}"] $text]
set text [join [lsearch -all -inline -not -regexp [split $text "\n"] {^\s*set_driving_cell}] "\n"]
set model_sdc [file join $views $block.$corner.model.sdc]
set copy [open $model_sdc w]
puts $copy $text
close $copy
read_sdc $model_sdc

write_timing_model [file join $views $block.$corner.lib]

if {$::env(SIGNOFF_ROLE) eq "slow"} {
    write_abstract_lef [file join $views $block.lef]
    write_verilog [file join $views $block.v]
    write_sdc [file join $views $block.sdc]
}
