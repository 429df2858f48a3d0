# target: line_control.v
# gaps: keep
# check: timer
# expect: TAIL START FAIL no first tail line on its timer 2 cycles after the frame's last pixel
# The timer lines wait one cycle longer than the interface specification says
s/^    wire        image_complete = !img_cont \&\& !st_img_active;/    reg image_complete_q; always @(posedge clk) image_complete_q <= !img_cont \&\& !st_img_active; wire image_complete = image_complete_q \&\& !img_cont \&\& !st_img_active;/
