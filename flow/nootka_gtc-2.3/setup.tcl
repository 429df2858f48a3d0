# Release 2.3 settings: 2.1's, spare cells included, on 2.3's own netlist

source [file join [file dirname [info script]] .. nootka_gtc-2.1 setup.tcl]

# Floorplan
# 2.3 takes 2.1's place in the chip with 2.0's pins. make writes them from the
# committed table (pins.txt here) as a pins-only DEF, so no earlier layout
# has to be built first.
set ::blk(pin_def) $::env(BUILD_DIR)/pins.def

# Clock tree
source [file join [file dirname [info script]] lead_guard.tcl]
