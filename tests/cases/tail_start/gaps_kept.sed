# gaps: keep
# expect: TAIL START FAIL no frame started in the cycle after the previous pixel
# The paced case as the bench runs it, with 16 idle cycles before each frame:
# no frame starts in the cycle after the last pixel, so the run proves nothing
