# laypnr's own commands, called from the stage scripts by neutral names

# Steps and reports aim at the sign-off timer once the constraints are read
proc hook_after_load {args} {
    set_signoff_aim
}

proc hook_before_place {args} {
    set_signoff_aim
}

# Trunk nets keep to the trunk layers up to the stacks into their pins. The
# layer range of set_routing_layers -clock passes by nets that lie within a
# gcell or two, such as a clock gate's output into the first buffer below it.
proc hook_before_route {args} {
    set nets [clock_trunk_nets $::blk(clock_ports)]
    set_net_routing -layers $::blk(trunk_layers) [get_nets $nets]
}

# Timing by Liberty's tables and the constraints' derates alone, which is how
# the sign-off timer reads a layout
proc hook_report_timing {args} {
    set_signoff_aim -off
}
