# gaps: keep
# check: shared
# expect: TAIL START FAIL no frame started in the cycle after the previous pixel
# The paced case as the bench runs it, with 16 idle cycles before each frame,
# held to the check of the case without gaps: no frame starts in the cycle
# after the last pixel, so that check would prove nothing on it
