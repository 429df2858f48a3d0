# FRAMES steps a cycle after the frame-end record is made
# target: judge.v
# test: frames_status
# expect: LOCKSTEP MISMATCH judge st_frames
/^    clock_gate u_frame_count_gate (/i\
    reg end_arm_late;\
\
    always @(posedge clk or negedge rst_n)\
        if (!rst_n)\
            end_arm_late <= 1'b0;\
        else\
            end_arm_late <= end_arm;\

/^    clock_gate u_frame_count_gate (/,/);/s/\.enable     (end_arm)/.enable     (end_arm || end_arm_late)/
/^            if (end_arm)$/{
N
s/if (end_arm)\n\( *st_frames <= \)/if (end_arm_late)\n\1/
}
