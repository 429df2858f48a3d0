# expect: flops take no clock
# A register of the judge with its clock pin taken off the tree
set block [ord::get_db_block]
set victim ""
foreach inst [$block getInsts] {
    if {[string match u_judge.* [$inst getName]] && [[$inst getMaster] findMTerm SCD] ne "NULL"} {
        set victim $inst
        break
    }
}
[$victim findITerm CLK] disconnect
puts "case: [$victim getName] has no clock"
