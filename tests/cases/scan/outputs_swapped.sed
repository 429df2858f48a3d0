# scan_out[0] and scan_out[7] trade drivers, so chain 0 ends in the ring_clk domain
# expect: chain 0: .*ring_clk, FAIL
s/(scan_out\[0\])/(scan_out[@])/
s/(scan_out\[7\])/(scan_out[0])/
s/(scan_out\[@\])/(scan_out[7])/
