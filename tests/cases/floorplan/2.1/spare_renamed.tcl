# expect: FAIL  .* scan flops, 1 outside the chains
# A spare flop that has lost its prefix is a register off the chains
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[string match spare_*_flop_* [$inst getName]]} {
        puts "case: [$inst getName] renamed"
        $inst rename extra_[$inst getName]
        break
    }
}
