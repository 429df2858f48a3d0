Release 2.3: bench of the two repairs
=====================================

Release 2.3 repairs two faults of 2.2's RTL. Line control started a frame's
last 16 judged lines on its 528-cycle timer even while the frame's last
image line was still arriving, so a slow or paused camera had those lines
judged with stale shifts or stale image words. A ring node released from
``ring_rst_n`` in the middle of a message stream took the next byte as a
header, whatever it was. This record covers the bench of 2.3, the checks of
the repairs, their results on 2.2's RTL and on 2.3's, the sign-off subset
and what is still open.

Bench and model
---------------

2.3's testbench and case writer are 2.2's with ``release/2.3/bench.patch``
and ``release/2.3/model.patch`` applied (``make release-bench-2.3``, in
``build/release-2.3/bench``). The model's self-check passed (59 tests). The
model itself is unchanged, since it computes every record from the frame's
own pixels and knows nothing of timing.

A frame case can now carry a camera pace in word 15 of its parameters:
cycles per pixel, and a pause of ``img_tvalid`` before one pixel of the
frame's last line. Cases without the word run at one pixel a cycle as before.

Runs
----

``release/2.3/design.json`` lists eleven runs, 2.2's ten and paced, within
the sign-off's twelve. Every case but those of ring_reset and frames comes
out byte for byte as 2.2's. ring_reset's adds the streams' committed set in
words 33 to 39 and 2,000 us to its watchdog. frames adds the statistics hold
below in words 58 and 59.

.. list-table::
   :header-rows: 1

   * - Run
     - Drives
     - Checks
   * - paced
     - Eleven frames of 16 lines with TILE_EN 1, bounds of 20 and a smooth
       displacement of up to 1.6 pixels. Frames 0 to 4 come from a slow
       camera: frame 0 at one pixel a cycle, then one pixel every 7, 7, 4
       and 7 cycles (``img_tvalid`` high one cycle in the pace). Frames 5 to
       10 run at full rate, and frames 6 to 10 pause before pixel 256 of
       their last line for 1,000, 2,400, 3,600, 9,000 and 12,000 cycles. The
       last line has runs past the pause at new places in every frame. 15
       shifts, as the design is built.
     - Each frame's records as a whole against the model, and that every
       record of the frame's last 16 judged lines leaves after the frame's
       last image pixel was taken
   * - ring_reset
     - 1.2's sequence, a ring reset inside a message while frames run. Then
       the run commits a set with no reset value in it and drives ten
       streams: W = ``01 06 00`` and C = ``01 08 01`` back to back with
       ``ring_rst_n`` low for two ``ring_clk`` cycles and released on each of
       the six bytes of the pair, two random streams of messages for other
       nodes (one idle cycle after about one message in five), and a write
       of MARGIN after an idle ring with its header in the first and then in
       the second ``ring_clk`` cycle after the release
     - 1.2's checks. In the streams, every byte passed on after the reset
       belongs to a whole message that started after an idle cycle at or
       after the last cycle before the synchronizer lets go, changed as a
       node changes it, and every such message is passed on. Then the
       shadows read their reset values (or MARGIN 0x5A where the write must
       be taken), BUSY reads 0 and 0x19 to 0x1F read the committed set.
   * - frames
     - 2.2's frames run, with statistics row 1 of frame 13 held back
     - 2.2's checks, and that image line 15 of frame 13 waits for the row

The paced run joins the slow-camera and last-line-pause cases as 2.2's
frames run joins its four (runs/bench_2.2.rst, Runs). Both parts commit the
same settings, so the pause part's commit on line 1 of frame 4 changes
nothing. The case writer checks that each slow frame at 7 cycles a pixel
would give other runs on judged lines 4 to 7 if tile row 1 still held the
previous frame's shifts. It also checks that every paused frame differs from
the one before in its last tile row and in the runs after the pause. The
deadline check of the defect latency is off in the paced run, because its
bound counts the lines after the image in 528-cycle periods.

The frames run holds statistics row 1 of frame 13 (the numerics part's
frame 1) back in the reference stream until 700 cycles after image line 14
starts. Image line 15 needs that row, so line control must hold the line
until the row is in, and the bench fails if the line starts earlier. On
2.3's RTL it started 726 cycles after the release. This is the test of
survivor 19 below, which 2.0's ``tests/stats_hold`` bench copy made, now in
the bench itself.

Each paced frame gives at most two ``BENCH FAIL`` lines, one for its timing
and one for its records. The paced run therefore stops after 10 errors plus
two a frame (32) instead of 10, so that every frame shows. Each ring stream
gives at most one line, and ring_reset stops at ten errors as before.

Results on 2.2's RTL
--------------------

``make repairs-2.2`` runs paced and ring_reset on 2.2's RTL. Each must fail
with the lines of its faults and with no other line, and both did, in about
20 s together. paced fails with 14 errors, the same lines as the two cases gave
as runs of their own. Slow frames fail on every frame, through timing alone
on frames 1 and 3:

.. code-block:: text

   BENCH FAIL slow camera, one pixel every 7 cycles: frame 1: judged line 0 ran before the frame's last image pixel was taken (not taken yet): its tile record 80000000 left in cycle 66775
   BENCH FAIL slow camera, one pixel every 7 cycles: frame 2: 123 defect and 0 tile records differ from those of the frame's own pixels, shifts and template, 259 and 128 arrived, 265 and 128 expected (first: defect record 40138c00, expected 40137c00; frame-end record c0020103, expected c0020109)
   BENCH FAIL slow camera, one pixel every 4 cycles: frame 3: judged line 0 ran before the frame's last image pixel was taken (not taken yet): its tile record 80000238 left in cycle 158788

Paused frames fail on the timing of every pause, and on the records from
3,600 cycles on. Tile records differ only at 9,000 and 12,000 cycles:

.. code-block:: text

   BENCH FAIL pause of 1000 cycles in the last image line: frame 6: judged line 0 ran before the frame's last image pixel was taken (not taken yet): its tile record 80000200 left in cycle 234721
   BENCH FAIL pause of 3600 cycles in the last image line: frame 8: 194 defect and 0 tile records differ from those of the frame's own pixels, shifts and template, 298 and 128 arrived, 309 and 128 expected (first: defect record 4013d400, expected 40136600; frame-end record c008012a, expected c0080135)
   BENCH FAIL pause of 12000 cycles in the last image line: frame 10: 456 defect and 33 tile records differ from those of the frame's own pixels, shifts and template, 545 and 128 arrived, 212 and 128 expected (first: defect record 4012a001, expected 4012a200; frame-end record c00a0221, expected c00a00d4)

With the 9,000 and 12,000-cycle pauses, 2.2's frame-end record left before
the frame's last pixel was taken. ring_reset passes its own sequence on 2.2
and fails in 9 of its ten streams: all six bytes of the pair, random stream
0 and the message in the first cycle after the release. Released in the
cycle of C's header, the node leaves its synchronizer with C's data byte on
the ring, takes it as a header and writes its own CTRL to 0x00:

.. code-block:: text

   BENCH FAIL ring reset released on byte 3 of the W/C stream: passed on 00 01 06 80 01 00 for stream bytes 19 to 24 (01 01 06 00 01 08), with no idle ring cycle after the release; register 01 reads 00, expected 03
   BENCH FAIL ring reset released with a message in the next ring_clk cycle: passed on 05 5a -- -- -- -- for stream bytes 6 to 11 (06 5a -- -- -- --), with no idle ring cycle after the release

The target's test for other lines now allows the slow-camera and the pause
lines in one run. It was seen to catch a paced log with one more line
added, ``camera at one pixel a cycle: frame 5: ...``, which it printed as a
failure for another reason.

Results on 2.3's RTL
--------------------

``make bench-2.3`` checks that its run list is the design file's and runs
the eleven runs on 2.3's RTL, here one at a time with one simulator thread.
All eleven passed in 220.5 s. ring_reset passes on the corrected ring
node, its streams included. The write of MARGIN whose header comes two
``ring_clk`` cycles after the release is taken and passed on as ``80 06
5a``.

.. list-table::
   :header-rows: 1

   * - Run
     - 2.2's RTL
     - 2.3's RTL
     - Seconds on 2.3
   * - paced
     - fail, 14 errors
     - pass
     - 12.0
   * - ring_reset
     - fail, 9 errors in the streams
     - pass
     - 4.5
   * - saturation
     - pass
     - pass
     - 139.9
   * - frames
     - not run
     - pass
     - 18.0
   * - the other seven
     - pass
     - pass
     - 2.8 to 11.4
   * - all eleven
     -
     -
     - 220.5

For saturation and the other seven runs the 2.2 column gives 2.2's own
bench, whose cases and checks they share. The frames run with the statistics
hold was not run on 2.2's RTL.

On 2.3 every paced frame's first record of its last 16 judged lines left 12
cycles after the frame's last pixel (27 cycles at full rate), and workload
still shows ``FIGURE image_stall_cycles 0``.

Sign-off subset
---------------

``signoff run signoff/nootka_gtc-2.3.toml --only
lock,design,bench,coverage,mutants -j 4 --out build/signoff/ci-2.3`` ran
after ``make release-sources-2.3 release-bench-2.3 release-bench-2.2`` and
took 1,255 s. Every group passed:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 1 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        15 of 15 items passed, 157 s
           note: the runs took 99 s in all; over 40 s makes gatesim and mutants slow
   PASS  coverage     3 of 3 items passed, 170 s
   PASS  mutants      2 of 2 items passed, 1253 s
   SIGNOFF PARTIAL nootka_gtc-2.3 (not signed off): 5 passed

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Lines and branches reached
     - 99.8 % and 98.8 %
   * - Mutants over all modules
     - 29 of 30 (23 failed a run, 6 hung it), 3 proved equivalent and
       redrawn
   * - Mutants in control logic
     - 17 of 20 (15 failed a run, 2 hung it), 2 proved equivalent and 1 set
       aside by the RAM rule
   * - Image stall cycles and latency margin (workload)
     - 0 and 15 cycles

The draw is 2.2's, and survivor 19 (line_control.v ``stats_ahead[1]``
inverted) is now caught by the frames run's statistics hold:

.. code-block:: text

   BENCH FAIL frame 13: image line 15 started in cycle 170210, before statistics row 1 was released in cycle 170382
   BENCH FAIL frame 13: defect record 40130634, expected 40130635

The same run on a hand-made copy of 2.3's line control with that bit
inverted failed with the same two lines first. The other four survivors are
those of 2.0, for which the record "Mutant survivors" (sections on the three
older survivors and on release 2.0) gives why no input at 15 shifts shows
them: warp.v ``clamp_x`` (0), smoother.v ``job_tail`` (103), normalizer.v
``row_best_last`` (106) and accumulator.v ``half_valid`` (108). No test was
added for them.

The eight mutants that hung a run all stall the frames of ring_reset, whose
watchdog is 4,145 us with the streams' 2,000 us, beyond the sign-off's time
limit for that run. An earlier sign-off run of this bench, before the
statistics hold and with six jobs, counted five of them as caught by the
ring run, whose watchdog is 2,145 us.

Left open
---------

* The interface specification (Line timing) holds the first tail line to 2
  cycles after the frame's last image pixel, or starts it together with the
  next frame's line 0 if that comes first. The paced run checks only that the
  line's records leave after that pixel, and presents each next frame after a
  gap of 16 cycles. ``make tail-start-2.3`` (in CI) binds a checker into the
  block and runs the paced case twice. As it is, 9 first tail lines start on
  their timer, the earliest exactly 2 cycles after the frame's last pixel and
  none earlier. With no gap before any frame after the first, eight frames
  start in the cycle after the previous frame's last pixel, each with the
  ending frame's first tail line in the same cycle and before its timer. The
  bench passes both. Its four bad cases are rejected: the case with its gaps
  held to the second check, line control with the shared start taken out,
  timer lines that do not wait for the last pixel (as in 2.2), and timer lines
  one cycle late. Each timer start is not checked against the later of its two
  bounds, only the least distance from the last pixel over the run.
* On 2.2's RTL frame 1 of the paced run came out with the right records and
  failed on timing only. The case writer's check assumes that stale tile row
  1 holds the previous frame's shifts, and that was not so for frame 1.
* The pause part pauses only before pixel 256 of the last line. At 3,600
  cycles 2.2 got defect records wrong but not the last tile row's records.
* The paced run does not check the latency bound, and it counts each
  frame's records as the model makes them for the LOST check. LOST itself
  is read as 0.
* The ring streams release ``ring_rst_n`` 3.3 ns after a falling
  ``ring_clk`` edge only. The random streams come from the bench's own
  generator with a fixed seed and hold no request for this node.
* The runs take 99 s together in the sign-off's bench, over the 40 s it asks
  for. Saturation alone takes 140 to 190 s here and was left as it is.
* ring_reset's watchdog of 4,145 us lets a mutant that stalls the frames
  hang the run instead of failing it. A shorter allowance for the streams
  would serve, and was not tried.
* The statistics hold covers one row of one frame. Survivors 0, 103, 106 and
  108 stay survivors of the sign-off's draw.
