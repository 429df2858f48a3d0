# Release 2.1 settings: 2.0's, then the spare cells

source [file join [file dirname [info script]] .. nootka_gtc-2.0 setup.tcl]

# Floorplan
# 2.1 takes 2.0's place in the chip, so its pins are those of 2.0's final DEF
set ::blk(pin_def) build/nootka_gtc-2.0/final/nootka_gtc.def

# Placement and clock tree
source [file join [file dirname [info script]] spares.tcl]
