# expect: bus smoother-warp has no nets matching u_smoother.disp_*
# The smoother's displacement nets under other names, as after a netlist
# writer that drops the hierarchy from wire names
set renamed 0
foreach net [[ord::get_db_block] getNets] {
    if {[string match u_smoother.disp_* [$net getName]]} {
        $net rename "disp_bit_[incr renamed]"
    }
}
if {$renamed == 0} {
    error "case: no u_smoother.disp_* nets"
}
