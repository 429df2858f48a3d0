Release 2.2: FRAMES and STATUS run, and lockstep with 2.0
=========================================================

Release 2.2 counts a frame-end record in FRAMES (0x11) from the cycle it is
made and sets STATUS (0x10) bit 5 from the next cycle until the record enters
the queue or is dropped (interface specification, Registers). The releases
before it count the record only as it enters or is dropped, so FRAMES reads
one low while it waits. Nothing else at a port changes. This record covers
the bench and model of 2.2 with its ten runs, the directed run that tells the
two apart, and a lockstep of 2.0's RTL and 2.2's.

Bench and model
---------------

2.2's testbench and model are 1.2's with ``release/2.2/bench.patch`` and
``release/2.2/model.patch`` applied, so the locked files stay as they are.
``make release-bench-2.2`` writes them to ``build/release-2.2/bench``, runs
the patched model's self-check (59 tests, three of them new) and writes the
case of every run to ``build/release-2.2/cases``. The bench's file list
names 2.2's RTL in ``build/release-2.2/src/rtl``.

The model's output queue now also answers reads. Each read gives FRAMES and
bit 5 as 2.2 counts them, and FRAMES as the releases before count it. A read
returns a copy at most 16 ``ring_clk`` cycles (74 clock cycles) old, and the
two reads take about 56 cycles, so the model refuses any read that comes
within 32 cycles more of a cycle where FRAMES or bit 5 may change. A
frame-end record that waits only for its last tile row after a stall enters
once the row's records have entered, one at least every 7 cycles. That is the
judge's request loop through the smoother: request, grant, two read stages,
the answer and the record offered to the queue.

Runs
----

``release/2.2/design.json`` lists ten runs, within the sign-off's twelve.
Eight are 1.2's runs, whose cases come out byte for byte as 1.2's.

.. list-table::
   :header-rows: 1

   * - Run
     - Drives and checks
   * - workload, backpressure, ring, core_reset, ring_reset, reset_sweep,
       saturation, end_order
     - As in 1.2
   * - frames
     - 1.2's frame_end, settings, edges and numerics cases one after another
       from one power-on reset, as frames 0 to 3, 4 to 8, 9 to 11 and 12 to
       14, with the same images, reference sets and expected records
   * - frames_status
     - FRAMES and STATUS while frame-end records wait, below

The four cases of the frames run used the same procedure, frames in order
with the case's ring program, so the case writer joins them
(``joined()`` in ``model/gen_cases.py``). A later part's ring program runs
on line 1 of the last frame before it, and writes back first any register
that the part before left away from the reset value that its own program
took for granted. The settings part's first commit is therefore made while
frame 3 arrives, rather than into an idle core. The checks of the parts
are kept. frame_end's check that frame 2 starts with frame 1's tolerance
lines and its first statistics row taken still looks at frame 2, since that
part comes first. The numerics part's held tolerance line is named by its
frame in the run (word 60, now 14). The edges part's check of no image stall
covers its own frames (words 56 and 57), because the held tolerance line of
the numerics part stalls the image for 788 cycles by design. With the words
pointed at the numerics frames instead, the run failed with ``BENCH FAIL 788
image stall cycles``. A run named after one of the four old cases fails,
since its case folder no longer exists:

.. code-block:: text

   BENCH FAIL cannot read build/release-2.2/cases/frame_end/params.hex

The frames_status run
---------------------

Four frames of 16 lines are judged with the warp off, so the spots are the
only runs. Frame 0 fills the queue in a stall and its frame-end record waits
for room. Frame 1's record drops it and waits in turn until the stall ends.
Frame 3 is the last frame, so its judged lines run on line control's own
528-cycle timer after the last image line. A second stall fills the queue
before its last tile row starts, and the stall ends after its frame-end
record is made. The record then waits for the 64 records of that row alone.
Edges and reads after the image are placed in line periods after the last
image line starts.

.. list-table::
   :header-rows: 1

   * - Read
     - When
     - Window
     - FRAMES 2.2
     - Bit 5
     - FRAMES 2.0
   * - 0
     - frame 2, line 4, +200
     - frame 0's record waits for room
     - 1
     - 1
     - 0
   * - 1
     - frame 3, line 4, +200
     - frame 0's record dropped, frame 1's waits
     - 2
     - 1
     - 1
   * - 2
     - frame 3, line 12, +200
     - frame 1's record entered
     - 2
     - 0
     - 2
   * - 3
     - after the image, period 1, +200
     - frame 2's record entered
     - 3
     - 0
     - 3
   * - 4
     - after the image, period 17, +200
     - frame 3's record waits for room and its last tile row
     - 4
     - 1
     - 3
   * - 5
     - after the image, period 18, +250
     - frame 3's record waits for its last tile row
     - 4
     - 1
     - 3
   * - 6
     - after the image, period 21, +200
     - frame 3's record entered
     - 4
     - 0
     - 4

The bench checks FRAMES and bits 7, 6, 5 and 2 of STATUS at each read, and
every other status register once the stream has drained. After the run it
checks each window at the ports: a record read as waiting left after the
read (17 cycles after it where ``defect_tready`` stays high), one read as
entered left before the copy could be taken, and a dropped one never left.
Read 5 ended in cycle 47,514, 193 cycles after the stall ended, and frame 3's
frame-end record left in cycle 47,766, 445 cycles after the stall ended. So
the tile row entered at 7 cycles a record, the model's bound.

Results
-------

``make frames-status-2.1`` runs frames_status on 2.0's RTL, which 2.1
keeps. It must fail on FRAMES and STATUS while a record waits and on FRAMES
after a drop, and on nothing else. It did, with these lines among its eight:

.. code-block:: text

   BENCH FAIL FRAMES reads 0 while the frame-end record of frame 0 waits for room in the queue, expected 1
   BENCH FAIL STATUS reads 17 while the frame-end record of frame 0 waits for room in the queue, expected bit 5 set (24 in bits 7, 6, 5 and 2)
   BENCH FAIL FRAMES reads 1 after the frame-end record of frame 0 was dropped, expected 2
   BENCH FAIL FRAMES reads 3 while the frame-end record of frame 3 waits for room and for its last tile row, expected 4
   BENCH FAIL FRAMES reads 3 while the frame-end record of frame 3 waits for its last tile row, expected 4

``make frames-status-2.2`` checks that its run list is the design file's and
runs the ten runs on 2.2's RTL, two at a time with one simulator thread
each. The first run builds the simulator's cache alone, so a short run comes
first and saturation next. All ten passed in 2 min 47 s. With ring left out
of the target's list, the list check stopped with ``BENCH_22_TESTS are not
the runs of release/2.2/design.json``.

.. list-table::
   :header-rows: 1

   * - Run
     - Seconds on 2.2's RTL
   * - saturation
     - 160.0
   * - end_order
     - 17.9
   * - frames
     - 13.4
   * - reset_sweep
     - 11.2
   * - backpressure
     - 6.5
   * - frames_status
     - 5.4
   * - workload, core_reset, ring_reset, ring
     - 3.6 to 4.9
   * - all ten, one after another
     - 231.8

``make release-status-check-2.2`` passed on end_order and backpressure and
rejected its five bad cases.

frames_status fails on 2.0's RTL with 8 errors on FRAMES and STATUS, and
the other nine runs pass there. They read FRAMES only in their closing
status check, after the stream has drained, when no record waits and both
counts agree. The same check reads STATUS whole and expects bit 5 clear, as
it is then. Elsewhere the ring run checks only bits 2 to 0 of STATUS, the
register sweeps leave 0x10 to 0x13 out, and the reads of the case's ring
program are not checked.

Lockstep of 2.0 and 2.2
-----------------------

``make lockstep-2.2`` runs both RTLs behind the block's ports under 2.2's
bench, for all ten runs (``tests/lockstep/nootka_gtc_lockstep_2.2.sv``,
``scripts/lockstep.py --prefixes r20_,r22_``). Bit 5 is taken from 2.0's
judge as ``end_pending | end_wait_record``. In every clock cycle the wrapper
holds 2.2's ``st_end_wait`` to it and 2.2's ``st_frames`` to 2.0's plus the
bit (mod 256). The status snapshot and copy are held to the same rule with
the bit loaded as they load, and so is every reply to a read of 0x10 or 0x11,
with the copy it was read from. The ports, the shadow set, BUSY and the rest
of the snapshot and copy are compared exactly.

.. list-table::
   :header-rows: 1

   * - Run
     - Clock cycles
     - Cycles with a record waiting
     - STATUS and FRAMES replies
   * - frames_status
     - 49,326
     - 14,379
     - 8 and 8
   * - saturation
     - 2,218,104
     - 2,175,467
     - 1 and 1
   * - end_order
     - 190,585
     - 94,760
     - 1 and 1
   * - backpressure
     - 76,514
     - 15,825
     - 1 and 1
   * - ring
     - 39,256
     - 3
     - 5 and 4
   * - frames
     - 197,674
     - 15
     - 1 and 1
   * - the other four
     - 38,543 to 164,882
     - 2 to 4 each
     - 1 to 3 and 1

All ten runs passed with no mismatch in 5 min 43 s, saturation taking 335 s. FRAMES passes 255 in
the saturation run, so the wrapper compares 2.0's count plus the bit modulo
256. ``make lockstep-cases-2.2``
runs four broken copies of 2.2's RTL under ``frames_status``, and each must
fail with its own line:

.. list-table::
   :header-rows: 1

   * - Bad case
     - First mismatch
   * - ``end_wait_late``: bit 5 rises a cycle late
     - ``judge st_end_wait`` in clock cycle 20,820
   * - ``frames_late``: FRAMES steps a cycle late
     - ``judge st_frames`` in clock cycle 20,820
   * - ``status_reply_without_wait``: STATUS read without bit 5
     - ``ring_out_data`` in ``ring_clk`` cycle 5,033 (17 against 37)
   * - ``wait_copy_from_core``: the copy takes the judge's bit
     - ``ring status_wait_copy`` in ``ring_clk`` cycle 10,386

Only the STATUS read without bit 5 also fails the bench. The other three
pass it, since no read sees a single cycle or the crossing, while the
lockstep sees each in the first cycle of the first wait.

Sign-off subset
---------------

``signoff run signoff/nootka_gtc-2.2.toml --only
lock,design,bench,coverage,mutants -j 4 --out build/signoff/ci-2.2`` ran
once, after ``make release-sources-2.3 release-bench-2.3
release-bench-2.2``, and took 1,053 s. Every group passed:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 1 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        14 of 14 items passed, 134 s
           note: the runs took 95 s in all; over 40 s makes gatesim and mutants slow
   PASS  coverage     3 of 3 items passed, 149 s
   PASS  mutants      2 of 2 items passed, 1052 s
   SIGNOFF PARTIAL nootka_gtc-2.2 (not signed off): 5 passed

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Lines and branches reached
     - 99.8 % and 98.8 %
   * - Mutants over all modules
     - 28 of 30 (27 failed a run, 1 hung it), 3 proved equivalent and
       redrawn
   * - Mutants in control logic
     - 17 of 20, 2 proved equivalent and 1 set aside by the RAM rule
   * - Image stall cycles and latency margin (workload)
     - 0 and 15 cycles

The five survivors are those of 2.0 at the same lines (record "Mutant
survivors", section Release 2.0): warp.v ``clamp_x`` (0), line_control.v
``stats_ahead[1]`` (19), smoother.v ``job_tail`` (103), normalizer.v
``row_best_last`` (106) and accumulator.v ``half_valid`` (108). 2.2's bench
was not given a test for survivor 19. 2.3's frames run holds a statistics
row back and catches it (runs/bench_2.3.rst).

Left open
---------

* The lockstep takes bit 5 from 2.0 by the same expression as 2.2's RTL, so
  it cannot find a wrong choice of that expression. The frames_status run
  checks the bit against the model, which follows the specification.
* The bench checks at the ports that a record read as waiting had not left,
  but in a stall an entered record also stays in the queue. For the reads in
  a stall (0, 1 and 4) the window rests on the model's margins alone.
* STATUS bits 0, 1, 3 and 4 are not checked at the run's own reads, only in
  the closing status check.
* Reads and edges after the image assume judged lines exactly 528 cycles
  apart on line control's timer. The ports show it only through the
  record timing above.
* The runs take 95 s together in the sign-off's bench, over the 40 s it asks
  for. Saturation alone takes 160 s here and 335 s in the lockstep, and was
  left as it is.
* The frames run's parts no longer start from a power-on reset, and the
  settings, edges and numerics parts commit their first set while the last
  frame of the part before arrives. A part whose checks stop the bench at
  ten errors hides the parts after it.
