# 2.0's RTL, which counts a frame-end record as it enters the queue or is
# dropped and has no bit 5, so the check takes bit 5 as 0 and leaves the ring out
# rtl: older
# define: STATUS_WAIT=0
# define: NO_RING_WAIT
# test: end_order
# expect: JUDGE STATUS FAIL .*FRAMES reads
