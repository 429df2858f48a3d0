# Release 2.0 settings over flow/nootka_gtc/setup.tcl, by stage

# Floorplan
# The chip takes 2.0 in place of 1.2, so every pin goes where 1.2's final
# DEF has it rather than where the pin placer would put it for the new
# netlist. The outline follows from the frozen cell area as in 1.0, and the
# macro rows from the settings of flow/nootka_gtc/setup.tcl.
set ::blk(pin_def) build/nootka_gtc_eco-1.2/final/nootka_gtc.def
