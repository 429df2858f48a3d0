# The copy of bit 5 takes the judge's bit itself instead of the snapshot's,
# so it crosses without the handshake
# target: ring.v
# test: frames_status
# expect: LOCKSTEP MISMATCH ring status_wait_copy
s/status_wait_copy <= status_wait_hold;/status_wait_copy <= st_end_wait;/
