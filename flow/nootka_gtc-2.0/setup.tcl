# Release 2.0 settings over flow/nootka_gtc/setup.tcl, by stage

# Floorplan
# The chip takes 2.0 in place of 1.2, so every pin goes where 1.2's final
# DEF has it rather than where the pin placer would put it for the new
# netlist. The outline follows from the frozen cell area as in 1.0, and the
# macro rows from the settings of flow/nootka_gtc/setup.tcl.
set ::blk(pin_def) build/nootka_gtc_eco-1.2/final/nootka_gtc.def

# Placement
# test_mode reaches every clock gate, about 70 more than in 1.2, and its
# buffer tree is repaired only at placement, before case analysis holds it
# constant. Routed without a margin it came out 5 ps over the slew limit at
# three gates, so placement's repair keeps a 20% slew margin in this release.
rename repair_design release_repair_design
proc repair_design {args} {
    if {[llength $args] == 0 && [file tail [info script]] eq "place.tcl"} {
        set args {-slew_margin 20}
    }
    release_repair_design {*}$args
}

# Clock tree
# The routed lead of u_acc_sram2 came out at 0.516 ns with 1.0's aim of
# 0.4 ns, because routing moves the tree step's estimate by up to 0.09 ns.
# Aiming at 0.35 ns brings every lead but one well inside the 0.3 to 0.5 ns
# range. A trim buffer moves a lead by about 0.11 ns, so no single aim keeps
# every routed lead inside it: the routed lead ECO of lead.tcl, which follows
# the router, takes a trim buffer out or puts one in where a routed lead is
# outside the range.
# The tree and route stages read the block's clock settings after this file,
# so a write trace puts the release's aim back whenever they set theirs.
set ::blk(macro_lead_aim) 0.35
trace add variable ::blk(macro_lead_aim) write {apply {{args} {set ::blk(macro_lead_aim) 0.35}}}
