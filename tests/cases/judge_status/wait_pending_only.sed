# Bit 5 from end_pending alone, low in the cycle that a frame-end record is
# held behind its frame's last defect record
# target: judge.v
# test: end_order
# expect: JUDGE STATUS FAIL .*bit 5 is 0 with 1 frame-end records
s/^    assign st_end_wait = end_pending || end_wait_record;/    assign st_end_wait = end_pending;/
