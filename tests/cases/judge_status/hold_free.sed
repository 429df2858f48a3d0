# Bit 5's hold flop on the ungated clock, loading every cycle while the
# request is high, so the snapshot is not held still
# target: ring.v
# test: end_order
# expect: RING STATUS FAIL .*hold has FRAMES
/^    \/\/ STATUS bit 5 is a register of its own/,/^    end$/{
s/posedge hold_clk/posedge clk/
s/if (status_load)/if (status_request_core)/
}
