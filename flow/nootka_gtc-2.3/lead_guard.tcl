# Macro clock lead guard of 2.3

# Each macro is hung on the tree at the first net whose estimated lead reaches
# the plan's minimum. Legalization and the repairs after it move that lead by
# up to 15 ps (u_stats_sram 0.313 to 0.298 ns), so the attach aims 30 ps above
# the minimum and the stage check still holds the plan's range.
set ::blk(macro_lead_guard) 0.03

rename clock_tree_synthesis guard_clock_tree_synthesis
proc clock_tree_synthesis {args} {
    guard_clock_tree_synthesis {*}$args
    if {[info procs guard_macro_clock_attach] eq ""} {
        rename macro_clock_attach guard_macro_clock_attach
        proc ::macro_clock_attach {args} {
            set floor $::blk(macro_lead_min)
            set ::blk(macro_lead_min) [expr {$floor + $::blk(macro_lead_guard)}]
            set result [guard_macro_clock_attach {*}$args]
            set ::blk(macro_lead_min) $floor
            return $result
        }
    }
}
