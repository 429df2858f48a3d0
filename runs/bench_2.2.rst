Release 2.2: FRAMES and STATUS run, and lockstep with 2.0
=========================================================

Release 2.2 counts a frame-end record in FRAMES (0x11) from the cycle it is
made and sets STATUS (0x10) bit 5 from the next cycle until the record enters
the queue or is dropped (interface specification, Registers). The releases
before it count the record only as it enters or is dropped, so FRAMES reads
one low while it waits. Nothing else at a port changes. This record covers
the bench and model of 2.2, the new directed run that tells the two apart,
the twelve runs of the locked bench on 2.2's RTL and a lockstep of 2.0's RTL
and 2.2's.

Bench and model
---------------

2.2's testbench and model are 1.2's with ``release/2.2/bench.patch`` and
``release/2.2/model.patch`` applied, so the locked files stay as they are.
``make release-bench-2.2`` writes them to ``build/release-2.2/bench``, runs
the patched model's self-check (59 tests, three of them new) and writes every
case, the twelve runs and ``frames_status``, to ``build/release-2.2/cases``.
The cases of the twelve runs come out byte for byte as 1.2's. The bench's
file list names 2.2's RTL in ``build/release-2.2/src/rtl``.

The model's output queue now also answers reads. Each read gives FRAMES and
bit 5 as 2.2 counts them, and FRAMES as the releases before count it. A read
returns a copy at most 16 ``ring_clk`` cycles (74 clock cycles) old, and the
two reads take about 56 cycles, so the model refuses any read that comes
within 32 cycles more of a cycle where FRAMES or bit 5 may change. A
frame-end record that waits only for its last tile row after a stall enters
once the row's records have entered, one at least every 7 cycles. That is the
judge's request loop through the smoother: request, grant, two read stages,
the answer and the record offered to the queue.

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

``make frames-status-2.1`` runs the new run on 2.0's RTL, which 2.1 keeps.
It must fail on FRAMES and STATUS while a record waits and on FRAMES after a
drop, and on nothing else:

.. code-block:: text

   BENCH FAIL FRAMES reads 0 while the frame-end record of frame 0 waits for room in the queue, expected 1
   BENCH FAIL STATUS reads 17 while the frame-end record of frame 0 waits for room in the queue, expected bit 5 set (24 in bits 7, 6, 5 and 2)
   BENCH FAIL FRAMES reads 1 after the frame-end record of frame 0 was dropped, expected 2
   BENCH FAIL FRAMES reads 3 while the frame-end record of frame 3 waits for room and for its last tile row, expected 4
   BENCH FAIL FRAMES reads 3 while the frame-end record of frame 3 waits for its last tile row, expected 4

``make frames-status-2.2`` runs the new run and the twelve runs on 2.2's RTL,
two at a time with one simulator thread each. The table gives the same bench
on both RTLs.

.. list-table::
   :header-rows: 1

   * - Run
     - 2.0's RTL
     - 2.2's RTL
   * - frames_status
     - fail, 8 errors on FRAMES and STATUS
     - pass
   * - the twelve runs
     - pass
     - pass
   * - saturation, the longest
     - 277 s
     - 217 s
   * - all thirteen
     - 4 min 47 s
     - 3 min 45 s

No run of the twelve needed a patch. They read FRAMES only in their closing
status check, after the stream has drained, when no record waits and both
counts agree. The same check reads STATUS whole and expects bit 5 clear, as
it is then. Elsewhere the ring run checks only bits 2 to 0 of STATUS, the
register sweeps leave 0x10 to 0x13 out, and the reads of the case's ring
program are not checked.

Lockstep of 2.0 and 2.2
-----------------------

``make lockstep-2.2`` runs both RTLs behind the block's ports under 2.2's
bench, for all thirteen runs (``tests/lockstep/nootka_gtc_lockstep_2.2.sv``,
``scripts/lockstep.py --prefixes r20_,r22_``). Bit 5 is taken from 2.0's
judge as ``end_pending | end_wait_record``. In every clock cycle the wrapper
holds 2.2's ``st_end_wait`` to it and 2.2's ``st_frames`` to 2.0's plus the
bit (mod 256). The status snapshot and copy are held to the same rule with
the bit loaded as they load, and so is every reply to a read of 0x10 or 0x11,
with the copy it was read from. The ports, the shadow set, BUSY and the rest
of the snapshot and copy are compared exactly. ``make lockstep`` for 1.2
against 2.0 runs as before (12 of 12 runs passed after the change of
``scripts/lockstep.py``).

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
   * - the other eight
     - 38,543 to 164,882
     - 2 to 5 each
     - 1 to 3 and 1

All thirteen runs passed with no mismatch in 7 min 53 s. FRAMES passes 255 in
the saturation run, which the first version of the wrapper compared at 80
bits (2.0's 255 plus the bit against 2.2's 0). ``make lockstep-cases-2.2``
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
* The saturation run takes 217 to 325 s on 2.2's RTL and 458 s in the lockstep,
  well over a minute. The other runs take 4 to 46 s.
* 2.2's design file still names 1.2's bench and its twelve runs, so the
  sign-off's bench does not run ``frames_status``. The patched bench was only
  linted in Verilator, with warnings of the same kinds as 1.2's bench, and
  not run there.
