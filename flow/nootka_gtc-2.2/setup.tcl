# Release 2.2 settings: 2.1's, then the metal-only ECO's

source [file join [file dirname [info script]] .. nootka_gtc-2.1 setup.tcl]

# Metal-only ECO
# New wires go on the three lowest metals, so that the masks above them and
# their vias stay as 2.1 drew them. The route session holds every other net
# as special wiring, since the detailed router moves its neighbours otherwise.
set ::eco22(route_layers) Metal1-Metal3
set ::eco22(layers) {Metal1 Metal2 Metal3}
set ::eco22(vias) {Via1 Via2}
# Passes of the detailed router in each round. The violations it cannot
# mend are against held wires, which later rounds release.
set ::eco22(route_iterations) 12
# A held net with a wire this close to a violation (um) is released
set ::eco22(release_reach) 1.0
set ::eco22(release_rounds) 3
# Transition limit of the data nets (ns), the specification's, and the
# margin (%) that the routed nets keep to it in the layout session's timing
set ::eco22(slew_limit) 0.8
set ::eco22(slew_margin) 10
