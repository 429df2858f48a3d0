# laypnr's own commands, called from the stage scripts by neutral names

# Steps and reports aim at the sign-off timer once the constraints are read
proc hook_after_load {args} {
    set_signoff_aim
}

proc hook_before_place {args} {
    set_signoff_aim
}

# Timing by Liberty's tables and the constraints' derates alone, which is how
# the sign-off timer reads a layout
proc hook_plain_timing {args} {
    set_signoff_aim -off
}
