# The status snapshot's gate, new in 2.0, opens a cycle after status_load,
# so the snapshot never loads and every status read returns a stale copy
# target: ring.v
# test: ring
# expect: LOCKSTEP MISMATCH ring status_copy
/^    clock_gate u_hold_gate (/i\
    reg status_load_late;\
\
    always @(posedge clk or negedge rst_n)\
        if (!rst_n)\
            status_load_late <= 1'b0;\
        else\
            status_load_late <= status_load;\

/^    clock_gate u_hold_gate (/,/);/s/\.enable     (status_load)/.enable     (status_load_late)/
