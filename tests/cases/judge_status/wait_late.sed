# Bit 5 a cycle late, from a flop on the judge's wait
# target: judge.v
# test: end_order
# expect: JUDGE STATUS FAIL .*bit 5 is 0 with 1 frame-end records
/^    assign st_end_wait = end_pending || end_wait_record;/c\
    reg end_wait_late;\
\
    always @(posedge clk or negedge rst_n)\
        if (!rst_n)\
            end_wait_late <= 1'b0;\
        else\
            end_wait_late <= end_pending || end_wait_record;\
\
    assign st_end_wait = end_wait_late;
