# target: line_control.v
# gaps: keep
# check: timer
# expect: TAIL START FAIL cycle [0-9]+: the first tail line started on its timer before the frame's last pixel
# The timer lines no longer wait for the frame's last pixel (releases 1.0 to 2.2)
s/wire        image_done = judged_cont ? (pending || image_complete) : (pending \&\& image_complete);/wire        image_done = judged_cont ? (pending || !img_cont) : (pending \&\& !img_cont);/
