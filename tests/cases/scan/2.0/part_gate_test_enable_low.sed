# The normalizer's score-stage gate, new in 2.0, has its test enable tied low,
# so its registers stay still in shift whatever scan_en does
# expect: FAIL .*bits wrong
/u_normalizer\.u_part_gate\.u_icg /,/;/s/\.SCE([^)]*)/.SCE(1'b0)/
