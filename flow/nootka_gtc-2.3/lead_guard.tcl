# Macro clock attach of 2.3

# Each macro is hung on the tree net that costs least, where the cost is the
# distance plus a heavy charge for any estimated lead beyond the plan's
# maximum. Two changes for 2.3, both for the attach alone:
# - The charge starts 0.3 ns above the maximum, because the trim buffers that
#   follow take up to that much lead off. Without it u_ref_sram0 passed over a
#   net 10 um away for nets 450 um and more away, whose feeder buffers left no
#   lead in range.
# - The attach aims 30 ps above the minimum, because legalization and the
#   repairs after it moved a lead by up to 15 ps (u_stats_sram 0.313 to
#   0.298 ns).
# The stage check then holds every lead to the plan's range.
set ::blk(macro_lead_guard) 0.03
set ::blk(macro_lead_trim_reach) 0.3

rename clock_tree_synthesis guard_clock_tree_synthesis
proc clock_tree_synthesis {args} {
    guard_clock_tree_synthesis {*}$args
    if {[info procs guard_macro_clock_attach] eq ""} {
        rename macro_clock_attach guard_macro_clock_attach
        proc ::macro_clock_attach {args} {
            set range [list $::blk(macro_lead_min) $::blk(macro_lead_max)]
            set ::blk(macro_lead_min) [expr {[lindex $range 0] + $::blk(macro_lead_guard)}]
            set ::blk(macro_lead_max) [expr {[lindex $range 1] + $::blk(macro_lead_trim_reach)}]
            set result [guard_macro_clock_attach {*}$args]
            lassign $range ::blk(macro_lead_min) ::blk(macro_lead_max)
            return $result
        }
    }
}
