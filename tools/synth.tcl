# gatesyn script for nootka_gtc at the slow corner

set top $::env(BLOCK)
set out $::env(SYNTH_DIR)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macros {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist}
set_thread_count $::env(THREADS)

# Libraries, cells first since the first file sets the units
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
    read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro $macros {
    read_lef $kit/sg13g2_sram/lef/$macro.lef
}

# Cells kept for layout: antenna and supply cells, fill, delay cells for
# hold repair, and the clock gate without a test enable
set barred {sg13g2_IOPad* sg13g2_antennanp sg13g2_sighold sg13g2_fill_* sg13g2_decap_* sg13g2_dlygate4sd* sg13g2_lgcp_1 sg13g2_dfrbp_2}

# SYNTH_GATES, where set, is the only logic that synthesis may use besides
# registers, clock gates and ties. A metal-only ECO maps its cones onto
# spare cells, so its cones are synthesized from the spares' own types.
set gates {}
if {[info exists ::env(SYNTH_GATES)]} { set gates $::env(SYNTH_GATES) }
if {[llength $gates] > 0} {
    lappend barred sg13g2_a2* sg13g2_and* sg13g2_buf_* sg13g2_ebufn_* sg13g2_einvn_* sg13g2_inv_* sg13g2_mux* \
        sg13g2_nand* sg13g2_nor* sg13g2_o21ai_* sg13g2_or* sg13g2_xnor* sg13g2_xor*
}
set_dont_use $barred
if {[llength $gates] > 0} {
    unset_dont_use $gates
}

# Registers keep their names and polarity, so that sign-off's RTL check and
# the equivalence job can pair them one to one
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# The kit's gate with a test enable, which its Liberty marks dont_use, stays
# free for the RTL's clock_gate instances. Nothing is inferred: under the
# register policy at most a few dozen bits qualify, and inferred gates get
# their test enable tied low, which leaves their flops out of scan shift.
unset_dont_use sg13g2_slgcp_1

# Design
set include_dirs {}
if {[info exists ::env(RTL_INCLUDE)]} { set include_dirs $::env(RTL_INCLUDE) }
set options [list -top $top]
foreach dir $include_dirs { lappend options -include $dir }
read_rtl {*}$options {*}$::env(RTL_FILES)

# Functional constraints, read as sign-off reads them at the slow corner
set ::env(SIGNOFF_MODE) func
set ::env(SIGNOFF_CORNER) slow_1p08V_125C
set ::env(SIGNOFF_ROLE) slow
read_sdc -read_dir /opt/signoff -read_dir $kit $::env(SDC_FUNC)

# Build
synthesize -stages $out/stages
write_hints $out/hints
write_netlist $out/$top.v

# Reports
report_results > $out/results.rpt
report_cell_usage > $out/cells.rpt
report_design_area > $out/area.rpt
report_checks -path_count 5 > $out/paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/checks.rpt
report_self_check > $out/self_check.rpt
report_results
