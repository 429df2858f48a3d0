# expect: FAIL  u_ref_sram0 orientation R0 in the south row
# A south-row macro turned with its pins away from the channel
set inst [[ord::get_db_block] findInst {u_ref_sram0.u_macro}]
if {$inst eq "NULL"} {
    set inst [[ord::get_db_block] findInst {u_ref_sram0\.u_macro}]
}
$inst setPlacementStatus PLACED
$inst setOrient R0
$inst setPlacementStatus FIRM
