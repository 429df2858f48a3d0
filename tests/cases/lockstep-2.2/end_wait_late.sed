# Bit 5 rises a cycle late, in the second cycle a frame-end record waits,
# and still falls as the record enters or is dropped
# target: judge.v
# test: frames_status
# expect: LOCKSTEP MISMATCH judge st_end_wait
/^    assign st_end_wait = end_pending || end_wait_record;/c\
    reg end_wait_seen;\
\
    always @(posedge clk or negedge rst_n)\
        if (!rst_n)\
            end_wait_seen <= 1'b0;\
        else\
            end_wait_seen <= end_pending || end_wait_record;\
\
    assign st_end_wait = (end_pending || end_wait_record) && end_wait_seen;
