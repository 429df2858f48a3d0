# expect: FAIL  constraint checks
# A register of the judge with its clock pin taken off the clock net
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[string match u_judge.* [$inst getName]] && [[$inst getMaster] findMTerm SCD] ne "NULL"} {
        [$inst findITerm CLK] disconnect
        puts "case: [$inst getName] has no clock"
        break
    }
}
