# Bit 5's copy flop taken straight from the judge instead of from the hold
# target: ring.v
# test: end_order
# expect: RING STATUS FAIL .*copy has FRAMES
s/^            status_wait_copy <= status_wait_hold;/            status_wait_copy <= st_end_wait;/
