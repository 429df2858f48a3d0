# target: line_control.v
# gaps: zero
# check: shared
# expect: TAIL START FAIL cycle [0-9]+: line 0 started in the cycle after the last pixel, judged_take 0
# A frame's line 0 no longer starts the ending frame's first tail line with it
s/wire judged_take = timer_fire || (line_take \&\& lag == 5'd16);/wire judged_take = timer_fire || (line_take \&\& lag == 5'd16 \&\& !frame_take);/
