# The score stages' first gate, new in 2.0, opens a cycle after a lane is
# scored, so the part registers load the wrong row of every tile
# target: normalizer.v
# test: workload
# expect: LOCKSTEP MISMATCH defect_t
/^    clock_gate u_part_gate (/i\
    reg lane_scored_late;\
\
    always @(posedge clk or negedge rst_n)\
        if (!rst_n)\
            lane_scored_late <= 1'b0;\
        else\
            lane_scored_late <= lane_scored;\

/^    clock_gate u_part_gate (/,/);/s/\.enable      (lane_scored)/.enable      (lane_scored_late)/
