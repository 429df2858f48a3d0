# The commit gate opens a cycle after commit_load, so the capture and the
# committed set load on the wrong count and a committed-set read differs
# target: ring.v
# test: settings
# expect: LOCKSTEP MISMATCH ring status_copy
/^    clock_gate u_commit_gate (/i\
    reg commit_load_late;\
\
    always @(posedge clk or negedge rst_n)\
        if (!rst_n)\
            commit_load_late <= 1'b0;\
        else\
            commit_load_late <= commit_load;\

/^    clock_gate u_commit_gate (/,/);/s/\.enable     (commit_load)/.enable     (commit_load_late)/
