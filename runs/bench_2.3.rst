Release 2.3: bench of the two repairs
=====================================

Release 2.3 repairs two faults of 2.2's RTL. Line control started a frame's
last 16 judged lines on its 528-cycle timer even while the frame's last
image line was still arriving, so a slow or paused camera had those lines
judged with stale shifts or stale image words. A ring node released from
``ring_rst_n`` in the middle of a message stream took the next byte as a
header, whatever it was. This record covers the bench of 2.3, its three new
runs, their results on 2.2's RTL and on 2.3's, and what is still open.

Bench and model
---------------

2.3's testbench and case writer are 2.2's with ``release/2.3/bench.patch``
and ``release/2.3/model.patch`` applied (``make release-bench-2.3``, in
``build/release-2.3/bench``). The model's self-check passed (59 tests), and
the cases of the thirteen earlier runs come out byte for byte as 2.2's. The
model itself is unchanged, since it computes every record from the frame's
own pixels and knows nothing of timing.

A frame case can now carry a camera pace in word 15 of its parameters:
cycles per pixel, and a pause of ``img_tvalid`` before one pixel of the
frame's last line. Cases without the word run at one pixel a cycle as before.

The new runs
------------

.. list-table::
   :header-rows: 1

   * - Run
     - Drives
     - Checks
   * - slow_camera
     - Five frames of 16 lines with TILE_EN 1, bounds of 20 and a smooth
       displacement of up to 1.6 pixels. Frame 0 at one pixel a cycle,
       then frames at one pixel every 7, 7, 4 and 7 cycles (``img_tvalid``
       high one cycle in the pace). 15 shifts, as the design is built.
     - Each frame's records as a whole against the model, and that every
       record of the frame's last 16 judged lines leaves after the frame's
       last image pixel was taken
   * - line_pause
     - Six frames of 16 lines at full rate. Frames 1 to 5 pause before
       pixel 256 of their last line for 1,000, 2,400, 3,600, 9,000 and
       12,000 cycles. The last line has runs past the pause at new places in
       every frame.
     - As slow_camera
   * - ring_reset_stream
     - No frames. After the case commits a set with no reset value in it,
       ten streams: W = ``01 06 00`` and C = ``01 08 01`` back to back with
       ``ring_rst_n`` low for two ``ring_clk`` cycles and released on each of
       the six bytes of the pair, two random streams of messages for other
       nodes (one idle cycle after about one message in five), and a write
       of MARGIN after an idle ring with its header in the first and then in
       the second ``ring_clk`` cycle after the release
     - Every byte passed on after the reset belongs to a whole message that
       started after an idle cycle at or after the last cycle before the
       synchronizer lets go, changed as a node changes it, and every such
       message is passed on. Then the shadows read their reset values (or
       MARGIN 0x5A where the write must be taken), BUSY reads 0 and 0x19 to
       0x1F read the committed set.

The case writer checks that each slow frame at 7 cycles a pixel would give
other runs on judged lines 4 to 7 if tile row 1 still held the previous
frame's shifts. It also checks that every paused frame differs from the one
before in its last tile row and in the runs after the pause. The deadline
check of the defect latency is off in the paced runs, because its bound
counts the lines after the image in 528-cycle periods.

Each paced frame gives at most two ``BENCH FAIL`` lines, one for its timing
and one for its records. Each ring stream gives at most one, so no run
reaches the bench's stop at ten errors.

Results on 2.2's RTL
--------------------

``make repairs-2.2`` runs the three new runs on 2.2's RTL. Each must fail
with the lines of its fault and with no other line. All three did, in 14 s
together. slow_camera fails on every slow frame, through timing alone on
frames 1 and 3:

.. code-block:: text

   BENCH FAIL slow camera, one pixel every 7 cycles: frame 1: judged line 0 ran before the frame's last image pixel was taken (not taken yet): its tile record 80000000 left in cycle 66775
   BENCH FAIL slow camera, one pixel every 7 cycles: frame 2: 123 defect and 0 tile records differ from those of the frame's own pixels, shifts and template, 259 and 128 arrived, 265 and 128 expected (first: defect record 40138c00, expected 40137c00; frame-end record c0020103, expected c0020109)
   BENCH FAIL slow camera, one pixel every 4 cycles: frame 3: judged line 0 ran before the frame's last image pixel was taken (not taken yet): its tile record 80000238 left in cycle 158788

line_pause fails on the timing of every paused frame, and on the records
from 3,600 cycles on. Tile records differ only at 9,000 and 12,000 cycles:

.. code-block:: text

   BENCH FAIL pause of 1000 cycles in the last image line: frame 1: judged line 0 ran before the frame's last image pixel was taken (not taken yet): its tile record 80000200 left in cycle 20785
   BENCH FAIL pause of 3600 cycles in the last image line: frame 3: 194 defect and 0 tile records differ from those of the frame's own pixels, shifts and template, 298 and 128 arrived, 309 and 128 expected (first: defect record 4013d400, expected 40136600; frame-end record c003012a, expected c0030135)
   BENCH FAIL pause of 12000 cycles in the last image line: frame 5: 456 defect and 33 tile records differ from those of the frame's own pixels, shifts and template, 545 and 128 arrived, 212 and 128 expected (first: defect record 4012a001, expected 4012a200; frame-end record c0050221, expected c00500d4)

With the 9,000 and 12,000-cycle pauses, 2.2's frame-end record left before
the frame's last pixel was taken. ring_reset_stream fails on all six bytes
of the pair, both random streams and the message in the first cycle after
the release. Released in the cycle of C's header, the node leaves its
synchronizer with C's data byte on the ring, takes it as a header and writes
its own CTRL to 0x00:

.. code-block:: text

   BENCH FAIL ring reset released on byte 3 of the W/C stream: passed on 00 01 06 80 01 00 for stream bytes 19 to 24 (01 01 06 00 01 08), with no idle ring cycle after the release; register 01 reads 00, expected 03
   BENCH FAIL ring reset released with a message in the next ring_clk cycle: passed on 05 5a -- -- -- -- for stream bytes 6 to 11 (06 5a -- -- -- --), with no idle ring cycle after the release

The target was seen to fail twice on purpose: once with a fault pattern that
does not occur ("slow_camera failed on 2.2's RTL without ..."), and once with
an allowed pattern narrowed to 7 cycles a pixel, which the 4-cycle frame's
line broke ("failed on 2.2's RTL for another reason as well").

Results on 2.3's RTL
--------------------

``make bench-2.3`` runs the sixteen runs of ``release/2.3/design.json`` on
2.3's RTL, two at a time with one simulator thread each. 14 of 16 passed in
3 min 13 s. Saturation took 149 s, and the other runs 0.5 to 13 s.

.. list-table::
   :header-rows: 1

   * - Run
     - 2.2's RTL
     - 2.3's RTL
     - Seconds on 2.3
   * - slow_camera
     - fail, 6 errors
     - pass
     - 9.3
   * - line_pause
     - fail, 8 errors
     - pass
     - 5.3
   * - ring_reset_stream
     - fail, 9 errors
     - fail, 1 error
     - 0.5
   * - ring_reset
     - pass
     - fail, 2 errors
     - 3.5
   * - the other twelve
     - pass
     - pass
     - 2.8 to 149

On 2.3 every paced frame's first record of its last 16 judged lines left 12
cycles after the frame's last pixel (27 cycles at full rate), and workload
still shows ``FIGURE image_stall_cycles 0``.

The two ring runs fail on 2.3 for one cause in ``release/2.3/ring.patch``. A
message whose header arrives in the first ``ring_clk`` cycle after the node
leaves its synchronizer, after an idle ring, loses its address and data
bytes. The node takes the header because ``ring_idle`` saw the idle cycle,
but ``ring_framed`` is set only by an idle cycle seen out of reset. One
cycle later ``ring_idle`` is low and ``ring_framed`` is still low, so the
rest of the message is not taken. The node passes on a one-byte fragment
and the access is lost:

.. code-block:: text

   ring_reset: BENCH FAIL ring message 40 00 00 came out as 1c0 000 000 000
   ring_reset: BENCH FAIL register 00 reads 00, expected 4e
   ring_reset_stream: BENCH FAIL ring reset released with a message two ring_clk cycles later: passed on 80 -- -- -- -- -- for stream bytes 6 to 11 (00 06 5a -- -- --), which is no whole message of the stream; register 06 reads 00, expected 5a

ring_reset is 1.2's unchanged run and passes on 2.2. The repaired node would
need ``ring_framed`` set also when it takes a header on ``ring_idle``. The
bench stays as it is and both runs are listed as misses until the RTL
changes.

Sign-off subset
---------------

``signoff run signoff/nootka_gtc-2.3.toml --only
lock,design,bench,coverage,mutants -j 3 --out build/signoff/ci-2.3`` ran
once, after ``make release-sources-2.3 release-bench-2.3``, and took 618 s.
It did not sign off:

.. code-block:: text

   N/A   lock         there is no ../shared/lock, so nothing was compared
   FAIL  design       13 of 14 items passed, 2 s
           fail bench/runs: 16 runs (at most 12)
   ERROR coverage     1 of 2 items passed, 187 s
   FAIL  bench        18 of 20 items passed, 194 s
           fail run/test=ring_reset: BENCH FAIL ring message 40 00 00 came out as 1c0 000 000 000 (at 135853.1 ns)
   ERROR mutants      0 of 1 items passed, 617 s
   SIGNOFF FAIL nootka_gtc-2.3 (not signed off): 0 passed; failed: design, bench, coverage, mutants

The sign-off's bench builds the testbench with another simulator. There the
same 14 runs pass, slow_camera and line_pause among them, and the same two
ring runs fail. The runs took 95 s together, over the 40 s that the sign-off
asks for. Coverage and mutants need every run to pass first, and ring_reset
does not, so neither gave a figure. No mutant was drawn, and no test was
added for one.

Left open
---------

* 2.3's RTL fails ring_reset and ring_reset_stream, as above.
* ``release/2.3/design.json`` names sixteen runs. The sign-off's design
  check allows twelve at most, and it failed on that.
* No coverage or mutant figure for 2.3 exists until the ring runs pass.
* The interface specification (Line timing) still starts the first timer
  line 528 cycles after the frame's last image line started, with no wait
  for that line's last pixel. The bench checks the repaired rule.
* On 2.2's RTL frame 1 of slow_camera came out with the right records and
  failed on timing only. The case writer's check assumes that stale tile row
  1 holds the previous frame's shifts, and that was not so for frame 1.
* line_pause pauses only before pixel 256 of the last line. At 3,600 cycles
  2.2 got defect records wrong but not the last tile row's records.
* The paced runs do not check the latency bound, and they count each frame's
  records as the model makes them for the LOST check. LOST itself is read
  as 0.
* The ring runs release ``ring_rst_n`` 3.3 ns after a falling ``ring_clk``
  edge only. The random streams come from the bench's own generator with a
  fixed seed and hold no request for this node.
