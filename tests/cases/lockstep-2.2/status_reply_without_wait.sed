# A STATUS read returns bit 5 clear, as 2.0 does, while FRAMES counts the
# waiting record
# target: ring.v
# test: frames_status
# expect: LOCKSTEP MISMATCH ring_out_data
s/8'h10:   read_value = {2'd0, status_wait_copy, status_copy\[4:0\]};/8'h10:   read_value = {3'd0, status_copy[4:0]};/
