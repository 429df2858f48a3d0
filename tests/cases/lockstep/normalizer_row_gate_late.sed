# The total row's gate opens a cycle after tot_valid, so the row registers
# miss the first row of every burst
# target: normalizer.v
# test: workload
# expect: LOCKSTEP MISMATCH defect_t
/^    clock_gate u_row_gate (/i\
    reg tot_valid_late;\
\
    always @(posedge clk or negedge rst_n)\
        if (!rst_n)\
            tot_valid_late <= 1'b0;\
        else\
            tot_valid_late <= tot_valid;\

/^    clock_gate u_row_gate (/,/);/s/\.enable      (tot_valid)/.enable      (tot_valid_late)/
