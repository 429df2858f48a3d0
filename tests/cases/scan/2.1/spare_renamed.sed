# A spare flop that has lost its prefix is a register in no chain
# expect: FAIL .*1 flops in no chain
0,/^ *sg13g2_sdfrbpq_1 \\\?spare_[^ ]*_flop_/s/^\( *sg13g2_sdfrbpq_1 \\\?\)spare_/\1extra_/
