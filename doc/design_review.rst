Nootka-GTC channel: design review
=================================

The plan was reviewed before design work by working concrete cases through it.
A second set of cases (R1 to R6) came later from a reading of the plan and the
requirements, and a few more (S1 to S6) turned up while the specification was
written. The change of release 1.1 was reviewed on its own (E1 to E12), and
for release 1.2 the judge's whole record path was reviewed (R-1 to R-38, last
section). Each row gives the failing case, its severity, what was changed, and
the test or run that shows it. Severity is high where a requirement could not
have been met and medium where rework was likely. Bench runs are named by their
plusargs (``test=NAME``) in design.json.

Ordinary operation
------------------

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - O1
     - With each template line in one macro, the writer had one access in
       eight cycles and the content of one line period needed about 840 cycles
       against 528.
     - high
     - Template lines are striped over the three strip macros (word w of line
       L in macro (L + w) mod 3) and the writer takes slots 4 to 7. A line
       period's content now takes 458 cycles.
     - test=workload: image_stall_cycles = 0 with whole packets at full rate
   * - O2
     - An 8-bit template mean moved every score by up to 4096 on a mid-grey
       tile and picked the wrong peak on most textured tiles.
     - high
     - A 12-bit mean with four fraction bits and an 8-bit float reciprocal
       norm, 20 bits a shift. See also R6.
     - model/o2_study.py (agreement with exact normalized correlation);
       test=numerics (mid-grey and grey-240 tiles)
   * - O3
     - Writing tile row R+1's statistics during row R replaced words that the
       normalizer still had to read on row R's line 7.
     - medium
     - The statistics room rule admits row R only after the normalizer has
       read row R-1, and line 7 of a row waits for its statistics.
     - test=numerics: distinct statistics in consecutive tile rows
   * - O4
     - Signed 8-bit bounds could not pass a pixel with d = -210.
     - medium
     - Two unsigned bounds, below and above zero, plus MARGIN with saturation.
     - test=numerics: d = -255 and +255 against bounds 255 and 254
   * - O5
     - Accumulator rows timed in pixel cycles were read before the tile's sums
       reached the drain register.
     - low
     - Rows are timed from the cycle the drain register is loaded.
     - test=edges: tiles in columns 0, 1 and 63 with distinct shifts

Limits, errors and mode changes
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - With judging driven only by arriving pixels, the last 16 lines of a
       frame were never judged when the camera stopped, and frame-relative
       buffer slots let the next frame overwrite lines still in use.
     - high
     - A frame-height register, the last 16 judged lines on a 528-cycle
       timer, and free-running line counts for every circular buffer.
     - test=frame_end: stream stopped at a frame end, frames of 3 and 5 tile
       rows back to back
   * - L2
     - A setting changed between frames reached the judge while it still
       judged the old frame, and a 16-bit field written as two bytes could
       straddle a frame start.
     - high
     - Shadow registers with a commit write, and one committed set per frame
       (see R1).
     - test=settings
   * - L3
     - Shifting a zero through the last stage of a reset synchronizer reset
       the chains in mid-shift.
     - high
     - In test_mode the reset wrapper passes the reset ports straight to the
       flops.
     - Scan shift simulation through every chain on the stitched netlist
   * - L4
     - Shifts and the warp at the swath edges and the frame's first lines read
       pixels of other lines.
     - high
     - The correlator and the warp clamp their coordinates to the swath and
       the frame.
     - test=edges: edge content and outward displacement at x = 0 and 511 and
       in the first and last tile rows

Budgets
-------

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B1
     - At the steepest displacement gradient the warp could need four reads a
       slot on one strip macro.
     - medium
     - The warp keeps a three-word window on each of its six lines, so it
       always needs exactly one word a line every eight pixels, two reads on
       each macro. The writer keeps four slots.
     - test=edges: neighbouring tiles displaced by -2 and +2 at full rate,
       stall-free
   * - B2
     - The locked size setting of 66,000 cells lets synthesis reach 99,000.
     - medium
     - None: the setting is twice the planned size because synthesis settings
       move the count. The count is reported against the planned 33,000 at
       every synthesis and sets SHIFTS.
     - First synthesis count in runs/
   * - B3
     - Sign-off requires only 5% derates and checks clock slew only at the
       typical corner, so an SDC without the long-life rules would pass.
     - medium
     - set_max_transition 0.4 -clock_path in the SDC, and a project script
       that checks the derates of every mode and corner.
     - scripts/check_derates in CI, seen to fail on an SDC without them
   * - B4
     - About 680 macro input pins start near -0.65 ns of hold slack at the
       slow corner.
     - medium
     - Macros clocked 0.3 to 0.5 ns ahead of their flops, hold repaired at
       both corners, rows at each pin edge kept for capture flops and delay
       cells.
     - Slow and fast hold reports after the clock tree, in runs/
   * - B5
     - Two-port clock-to-DOUT leaves about 0.55 ns for skew and wire.
     - low
     - The read data goes straight into the wrapper's capture flops at the
       pin edge, and the macro is clocked early (B4).
     - Slow-corner setup report of the DOUT paths after the clock tree
   * - B6
     - Abutted macros break Metal3 spacing, since both layouts run Metal3 to
       their side edges.
     - low
     - 10 to 20 um between macros in a row.
     - DRC of the first GDS

Second set of cases
-------------------

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A commit while line 5 of frame B arrives reached the judged side when
       B's line 16 arrived, so B was correlated with one height and judged
       with another.
     - high
     - The committed set is copied once when the image side starts a frame,
       and that copy travels with the frame to the judged side.
     - test=settings: commit during a frame's first 16 lines
   * - R2
     - With the three kinds in one fixed order, a camera pause at a frame end
       left the last tolerance lines behind statistics of the next frame,
       which the one-row statistics memory could not yet take.
     - high
     - ref_room gives one bit a kind, and each kind is a queue of its own, so
       tolerances never wait for statistics.
     - test=frame_end: pause at a frame end with the next frame's statistics
       pending
   * - R3
     - After a core reset alone the controller resumes mid-packet, and nothing
       on the reference stream marks a frame start, so template and image
       stay misaligned.
     - high
     - ref_tuser[2] marks each kind's first packet of a frame. After reset
       the channel drops beats to the next tlast, then each kind's packets
       until its mark.
     - test=core_reset: reset while a reference packet is mid-transfer
   * - R4
     - A frame starting 20 cycles after the previous frame's last line put the
       judged side four cycles out of step with the image side, and a fixed
       slot plan made both sides read one macro in the same cycle.
     - high
     - One free-running slot counter times every shared port, both sides
       request ahead into buffers and may run at any phase, and the last 16
       judged lines run on their own timer.
     - test=frame_end: next frame after a 20-cycle gap during the run-out
   * - R5
     - A height of 12 lines left tile row 1 without a peak or full
       statistics, and its judged lines used a stale displacement.
     - high
     - HEIGHT counts tile rows, so every frame is a multiple of eight lines.
     - test=frame_end: frames of 3 and 5 tile rows; model and RTL share the
       rule
   * - R6
     - A mean rounded to four fraction bits moved a bright tile's numerator by
       up to 400 and could pick a neighbour one pixel away.
     - high
     - The mean is stored truncated and the correlator sums each shift's
       template pixels modulo 4 in the two spare bits of the cross-sum field,
       which makes the mean exact.
     - test=numerics: bright tiles; model/o2_study.py

Cases found while writing the specification
-------------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A frame of one tile row would put three frames in flight (the judged
       side 16 lines behind), beyond a two-deep settings copy.
     - medium
     - HEIGHT below 2 is taken as 2, so at most two frames are in flight.
     - test=frame_end
   * - S2
     - A ring reset while the core captures a commit could give the core a
       mix of old values and reset values.
     - medium
     - The core takes the captured set only after the synchronized request
       has stayed high for three more cycles.
     - test=reset_sweep: a reset of minimum length in every cycle of a commit
   * - S3
     - With defect_tready held low the judged side would have to stall, and
       with it the image side, so back-pressure could stop the camera.
     - medium
     - The judged side never stalls. A 16-entry queue absorbs short pauses,
       defect records that find it full are lost and counted, and the
       frame-end record carries a lost flag.
     - test=backpressure
   * - S4
     - A judged line that starts on its first pixel fetched its template
       words up to 18 cycles late, which left four cycles of the 32-cycle
       record deadline.
     - medium
     - The judged side fetches the words its next line starts with during the
       line gap, and line control waits for that prefetch.
     - test=workload: defect_latency_margin_cycles
   * - S5
     - A commit could not be observed from the ring, so a reset in the middle
       of one could not be tested.
     - low
     - Registers 0x19 to 0x1F return the committed set as the core holds it.
     - test=reset_sweep
   * - S6
     - With defect_tready held low for longer than a whole frame, the next
       frame's frame-end record replaced the one still waiting, so a
       frame-end record could vanish with no count and no flag.
     - low
     - The older waiting frame-end record is dropped and counted in LOST and
       in the new END_LOST register (0x14), and the newer one leaves with
       bit 29 set.
     - test=backpressure: a defect_tready schedule from the model, with one
       stretch from frame 2 to frame 4 that drops frame 2's frame-end record
       and shorter ones that lose defect and tile records. Every record that
       leaves, LOST, END_LOST, FRAMES and STATUS must match the model. The
       frozen RTL fails it (FRAMES 4 against 5, LOST one short, END_LOST 0).
       test=saturation: defect_tready low while 259 frames of 16 lines pass,
       which drops 257 frame-end records. END_LOST must climb to 255 and
       stay there, and LOST (280), FRAMES, STATUS and the records that leave
       must match the model. With the saturation taken out of a copy of
       judge.v, END_LOST read 0 after 255 and the run failed.

Review of the release 1.1 change
--------------------------------

Release 1.1 changes the judge so that a frame-end record waits for its
frame's last defect record when an older frame-end record held that record
back (eco/judge.patch). The change was reviewed by working the cases below
through the patched RTL and the interface, with a testbench that runs the 1.0
and 1.1 judges side by side (tests/unit/judge_eco_tb.sv). The review was held
on the first form of the patch, which gated the queue's precedence; the
committed form raises the frame-end record a cycle late instead, with the
same cycles at the outputs and three register inputs changed instead of 577.
Every test below was run on the committed form. T is the cycle in which the
last pixel of a frame's last judged line closes a run, and "room R" is the
side-by-side bench's scenario in which bit k of R says that defect_tready is
high in cycle T-1+k. ``make eco-judge-unit`` runs all 467 scenarios of
tests/unit/judge_eco_runs.txt.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - TILE_EN 0, an older frame-end record waiting, room at T+1 and T+2:
       the older record takes the free entry at T+1, and 1.0 put the new
       frame-end record in at T+2, ahead of its frame's last defect record.
     - high
     - The new frame-end record is raised at T+2 instead of T+1, so the
       defect record enters at T+2 and the frame-end record after it.
     - test=end_order (frames 3 and 10, fails on 1.0 through ``make
       eco-bench-1.0``); rooms 6 and 14 of the side-by-side bench at close
       0 to 2 and MIN_RUN 1 to 4, which fail on 1.0
   * - E2
     - Room at T+1 only: the defect record is lost at T+2, and 1.0 set bit 29
       of the next frame's frame-end record instead of its own.
     - high
     - A record lost while the frame-end record waits for it sets that
       record's own bit 29 and counts in LOST, and leaves the next frame's
       flag clear.
     - test=end_order (frame 2: its own record has bit 29, LOST checked);
       rooms 2 and 10 of the side-by-side bench, which fail on 1.0
   * - E3
     - Room at neither cycle, or at T+2 only (the queue full at T+1).
     - low
     - None needed: the older record is dropped and the defect record lost
       at T+1, both counted, as in 1.0.
     - test=end_order (frames 5 and 9, at TILE_EN 0 and 1); rooms 0, 4, 8
       and 12 of the side-by-side bench; T+2 only at TILE_EN 0 also in the
       model's self-test
   * - E4
     - Room already at T, or no older frame-end record waiting.
     - low
     - None needed: the defect record enters or is lost at T+1, within the
       frame-end record's own arming cycle, as in 1.0.
     - test=end_order (frames 4 and 6); the eleven 1.0 runs, which pass
       unchanged; the side-by-side bench's random scenarios (200 seeds)
   * - E5
     - TILE_EN 1. An older frame-end record that waits for room blocks tile
       records too, so the new frame's last tile row is still pending at T+1
       and already held its frame-end record back. Only the bit-29 fault of
       E2 existed there.
     - medium
     - Covered by the fix of E2.
     - test=end_order (frames 1 and 6 to 9); rooms 2 and 10 at tile 1, which
       fail on 1.0, and 6 and 14, which pass on both
   * - E6
     - An older frame-end record that waits for tiles at T+1, and is dropped
       then. It cannot happen: the tile wait ends when the new frame's first
       line starts, long before T.
     - low
     - None needed.
     - Reasoning; no scenario of the side-by-side bench reached it
   * - E7
     - The run closed at pixel 511 by a defect there, or by a clean pixel
       511, and MIN_RUN filtering out the last run.
     - low
     - None needed: both closings report at T; a filtered run makes no
       record, and the frame-end record is raised at T+1 as before.
     - Side-by-side bench at close 0, 1 and 2 and MIN_RUN 1 to 4; test=end_order
       uses runs that reach pixel 511
   * - E8
     - The next frame starting as early as it can, or a core reset at T+1 to
       T+3. Line 0 of the next frame starts at T+5 at the earliest, so it
       never meets the one-cycle wait; the new register has the block's
       asynchronous reset.
     - low
     - None needed.
     - Side-by-side bench, reset scenarios (reset at T to T+3, rooms 2, 6 and
       14, tile 0 and 1)
   * - E9
     - The wait register could stay set and block the frame-end record for
       ever.
     - medium
     - It is set only for the one record held back at T+1 and cleared in the
       next cycle, in which that record enters or is lost because the
       frame-end record is not yet raised.
     - Reasoning; every scenario of the side-by-side bench ends with all
       frame-end records out
   * - E10
     - FRAMES and the frame-done strobe move one cycle later in the E1 and E2
       cases, and the scan chains, the clock tree and the equivalence of the
       rest of the design must not change.
     - low
     - The strobe is unconnected at the top, and the status copies read from
       the ring are older than a cycle. The new flop is on an ungated clk
       leaf and in a scan chain.
     - Side-by-side bench (counts compared); ``make eco-scan-sim``; sign-off
       equiv, rtl, frozen and goals on the ECO layout
   * - E11
     - Older defect, kept in 1.1: a run closed by pixel 510 and a one-pixel
       run at 511 while an older frame-end record enters at T. The first
       record is overwritten in the held register, and neither LOST nor bit
       29 counts it.
     - medium
     - Fixed in release 1.2: the held record is lost and counted in LOST and
       its own frame's bit 29, and the next record is offered as usual.
       Still open in 1.0 and 1.1.
     - Listed miss F3 of the 1.0-against-1.1 bench (36 of its scenarios);
       116 F3 scenarios of ``make eco-judge-unit-1.2``, which 1.1 fails and
       1.2 passes; ``test=end_order`` frames 13 to 15 of 1.2's bench
   * - E12
     - Older defect, kept in 1.1: a tile record that enters the queue in the
       cycle its row is cut is also counted as cut, so LOST is one too high,
       and bit 29 is set when it was the row's last record.
     - low
     - Fixed in release 1.2: the entering record is left out of the cut
       count. Still open in 1.0 and 1.1.
     - Listed miss F4 of the 1.0-against-1.1 bench (19 of its scenarios);
       25 F4 scenarios of ``make eco-judge-unit-1.2``; ``test=end_order``
       frames 16 to 18 of 1.2's bench

The review also found that the change came without a regression test and that
the interface and specification still described the 1.0 rule. test=end_order,
the record-order check in every run of the ECO's testbench and the
side-by-side bench were added, and the interface (Records, Order of events)
and the specification (Judge) now give the rule with both outcomes.

Review of the judge's record path (release 1.2)
------------------------------------------------
We went through the whole record path of the release 1.2 judge, which is the
1.1 judge with the release 1.2 judge patch applied. Every pair of events that
can fall in one cycle was taken in turn: run reports, the defect record in its
holding register, tile records, row starts, the frame-end record from the cycle
it is made to the cycle it enters or is dropped, and the core reset, at queue
counts 0, 15 and 16. Each case is judged against the rule of the interface
specification (Records and Order of events). Every record made is either
received or counted exactly once in LOST and in bit 29 of its own frame's
frame-end record, a tile record that enters the queue is never counted as cut,
a dropped frame-end record is counted in END_LOST, and records leave in order.
T, the queue count and the runs named in the table are explained in the
section after it.

.. list-table::
   :header-rows: 1
   :widths: 6 30 36 28

   * - Case
     - Events and queue count
     - Outcome in 1.2
     - Covered by
   * - R-1
     - Run reported with the holding register empty, any count.
     - The record is taken into the holding register and decided from the
       next cycle on (R-2 to R-10).
     - Every run of both benches.
   * - R-2
     - Record waiting, count 0 to 15, no frame-end record entering.
     - It enters. Defect records enter in report order because the one
       holding register feeds the queue.
     - Every run of both benches, review runs.
   * - R-3
     - Record waiting, count 16, with or without a record leaving the output
       register.
     - It is lost. LOST counts it a cycle later and ``frame_lost`` of the
       current frame is set. In T+1 of a last line the loss goes straight to
       ``end_lost`` instead, because ``end_arm`` clears ``frame_lost`` in that
       cycle.
     - ``test=backpressure``. Directed room 0 and random seeds (review runs).
       LOST and bit-29 check of 1.2's testbench.
   * - R-4
     - Record waiting and a run reported in the same cycle, count 0 to 15, no
       frame-end record entering. Reports fall in consecutive cycles only for
       a run closed by pixel 510 followed by a one-pixel run at 511, so this
       is T-1 and T.
     - The waiting record enters at T and the new one waits until T+1.
     - Random seeds with ``+double`` (review runs). ``make eco-judge-unit-1.2``,
       the 510/511 pair at 15 records.
   * - R-5
     - As R-4 at count 16.
     - The waiting record is lost and counted in LOST and its own frame's
       bit 29. The record of pixel 511 waits and is decided at T+1 (R-8 to
       R-10 on a last line).
     - Directed closes 3 and 4 with even rooms at lines 0, 7 and 15 (review
       runs). The 16-record controls of ``make eco-judge-unit-1.2``
       (``+trigger=full``) and ``test=end_order`` frame 14.
   * - R-6
     - The E11 case. Record of a run closed by pixel 510 waiting, one-pixel
       run at 511 reported at T, and the older frame-end record entering at
       T (count 15 or less). Mid-frame line or last line, MIN_RUN 0 or 1.
     - The waiting record is lost through the new term of ``record_lost``.
       LOST counts it and ``frame_lost`` of the line's frame is set, which
       ``end_arm`` carries into the frame's bit 29 on a last line. The record
       of pixel 511 waits until T+1. It enters if the queue then has room
       (at 15 records, if a record left the output register at T), and is
       otherwise lost and counted in its own frame.
       The frame-end record of a last line is raised in T+2 behind it.
     - Simulated in 128 review runs (closes 3 and 4, odd rooms, lines 0, 7
       and 15, TILE_EN 0 and 1, MIN_RUN 0 and 1), in which 1.1 overwrites
       the record. ``make eco-judge-unit-1.2``, F3 scenarios (lines 5 and 15),
       and ``test=end_order`` frames 13 and 15.
   * - R-7
     - Record waiting while the older frame-end record enters, no run
       reported. In the middle of a line, or a run reported at T-1 alone
       whose record is held at T and decided in T+1 of a last line.
     - It waits one cycle and then enters, or is lost at count 16 and
       counted in its own frame (through ``end_lost`` when the cycle is
       ``end_arm``). The frame-end record of a last line is raised in T+2
       behind it.
     - Simulated in review runs (close 5 at lines 0, 7 and 15, and closes 3
       and 4 at MIN_RUN 2, all rooms). ``make eco-judge-unit-1.2`` runs closes
       3 and 4 at MIN_RUN 2 on lines 5 and 15. The mid-line form (close 5) is
       in no committed test.
   * - R-8
     - The E4 case. Record offered in T+1 of a last line with no older
       frame-end record waiting, any count.
     - It enters, or is lost at count 16 with its own frame's bit 29 set
       through ``end_lost``. The frame-end record is raised in T+2.
     - ``test=end_order`` frame 6. Random seeds.
   * - R-9
     - The E1 and E2 cases. Record offered in T+1 of a last line while the
       older frame-end record enters (count 15 or less).
     - The record is held and ``end_wait_record`` is set. In T+2 it enters
       if there is room, or is lost at count 16 and counted in LOST and in
       its own frame's bit 29, with the next frame's ``frame_lost`` left
       clear. The frame-end record is raised in T+3.
     - ``test=end_order`` frames 2, 3 and 10. Rooms 2, 6, 10 and 14 at
       closes 0 to 4 (existing list, review runs on 1.2).
   * - R-10
     - The E3 case. Record offered in T+1 of a last line while the older
       frame-end record waits at count 16.
     - The record is lost and the older frame-end record is dropped in the
       same cycle. LOST rises by 2 in one step, END_LOST and FRAMES by 1, and
       the new frame-end record has bit 29 set.
     - ``test=end_order`` frames 5 and 9. Rooms 0, 4, 8 and 12 (existing
       list, review runs on 1.2).
   * - R-11
     - Held record in T+2 (``end_wait_record``) meeting a run report, a row
       start, ``end_arm`` or a frame-end record entering.
     - Cannot occur. The next line starts at T+5 at the earliest and
       ``end_pending`` is low in T+2.
     - Reasoning. The side-by-side bench flags a frame-end record that enters
       while ``end_wait_record`` is set.
   * - R-12
     - A run report or a record waiting, entering or lost, meeting a row
       start, ``end_arm`` or ``end_drop``.
     - Cannot occur. A record is held only in a cycle in which a frame-end
       record enters, which cannot happen in two consecutive cycles while a
       record waits, so the holding register is empty from T+3 until the
       next line reports. A row start comes at T+5 at the earliest and
       ``end_arm`` in T+1, when no report can fall.
     - Reasoning.
   * - R-13
     - Tile record valid and defect record valid.
     - The defect record goes first and the tile record waits.
     - Every TILE_EN run of both benches.
   * - R-14
     - Tile record valid, count 16.
     - It waits and is not counted unless its row is cut.
     - Cut scenarios, ``test=backpressure``.
   * - R-15
     - Tile record of the new frame valid while the previous frame's
       frame-end record waits for room.
     - It waits until the frame-end record has entered, so the new frame's
       tile records follow it.
     - Directed TILE_EN 1 (frame 1's rows wait behind frame 0's frame-end
       record). ``test=end_order`` frames 6 to 9.
   * - R-16
     - Tile record of the last row valid while its own frame's frame-end
       record waits for tiles, including T+1 and T+3.
     - It enters ahead of the frame-end record.
     - ``test=end_order`` frames 7 and 8. Rooms 2 and 10 at TILE_EN 1 (E5).
   * - R-17
     - The row's last tile record enters in the ``end_arm`` cycle.
     - ``end_wait_tile`` is cleared in the same cycle, since the assignment
       for ``tile_last`` follows the one for ``end_arm``, and the frame-end
       record is raised in T+2 without waiting.
     - Reasoning. Random seeds may reach it, but no run reports that one
       did.
   * - R-18
     - Row start inside a frame (line 8r, r at least 1) with the row busy and
       no tile record entering.
     - The 64 - ``tile_col`` records not sent are counted in LOST and set
       ``frame_lost`` of the frame the row belongs to.
     - ``test=backpressure``. Directed TILE_EN 1 (frame 1's row 0 cut at line
       8). Cut scenario with a 16-line frame, stall ending 380, 390, 400 and
       410 cycles before the cut (review runs). LOST and bit-29 check of
       1.2's testbench.
   * - R-19
     - The E12 case inside a frame. Row start while column 61, 62 or 63
       enters.
     - The entering record is sent and not counted, and 63 - ``tile_col``
       records are counted. For column 63 nothing is counted and bit 29 is
       not set by the cut.
     - Simulated in review runs (16-line frame, stall ending 396, 406 and 414
       cycles before the cut). LOST reads 2, 1 and 0 there, against 3, 2
       and 1 in 1.1. ``make eco-judge-unit-1.2`` (``cut_in_frame`` at columns
       61 to 63), ``test=end_order`` frames 16 to 18.
   * - R-20
     - Row start on line 0 (``cut_old_frame``) with the old frame's last row
       busy and no tile record entering.
     - The records not sent are counted in LOST and set ``end_lost`` of the
       old frame's frame-end record, which always still waits here because
       its ``end_wait_tile`` was set from the same ``tile_busy``.
       ``end_wait_tile`` is cleared, and the new frame's ``frame_lost`` is
       left clear.
     - Cut scenarios at stall ends 380 to 420 (existing list, review runs).
       ``test=end_order`` frame 1.
   * - R-21
     - The E12 case on line 0. Row start while column 61, 62 or 63 of the old
       frame's last row enters.
     - As R-19, with the count going to the old frame's frame-end record. For
       column 63 LOST is not raised and bit 29 stays clear, and the tile
       record enters ahead of its frame-end record.
     - Cut scenarios at stall ends 396, 406 and 414 (existing list, a listed
       F4 miss on 1.1 and passing on 1.2 in the review runs).
       ``make eco-judge-unit-1.2`` (``cut`` at columns 61 to 63),
       ``test=end_order`` frames 16 to 18.
   * - R-22
     - Tile answer in the row start cycle, or a request still outstanding
       at the row start.
     - The answer is discarded, or marked stale and discarded when it
       arrives, so a record of the old row never enters as one of the new
       row.
     - Reasoning. Cut scenarios and random seeds.
   * - R-23
     - Row start meeting a frame-end record that enters.
     - On line 0 this cannot occur with a busy row, because the frame-end
       record still waits for its tiles. Inside a frame the previous frame's
       frame-end record enters and the new frame's cut row is counted in the
       new frame.
     - Reasoning.
   * - R-24
     - ``end_arm`` with no older frame-end record waiting and no tile row
       busy, any count.
     - The record is raised in T+2 and enters at the first room, ahead of
       every later record. FRAMES counts it when it enters.
     - Every run of both benches.
   * - R-25
     - ``end_arm`` with the last tile row busy.
     - The record waits for ``tile_last`` or the cut on the next frame's line
       0. No defect record of the next frame exists before that line starts,
       so none can overtake it.
     - Directed TILE_EN 1, ``test=end_order`` frames 7 and 8.
   * - R-26
     - ``end_arm`` while the older frame-end record enters, with no record
       held (none offered, or the last run filtered by MIN_RUN).
     - The new record is raised in T+2 as in 1.0.
     - Directed close 2 at MIN_RUN 2 to 4 (E7, existing list, review runs).
   * - R-27
     - ``end_arm`` while the older frame-end record still waits, count 16.
     - The older record is dropped. LOST, END_LOST (saturating at 255) and
       FRAMES rise by 1 and the newer record has bit 29 set.
     - ``test=backpressure``, ``test=saturation``. Rooms 0, 4, 8 and 12.
       LOST and bit-29 check of 1.2's testbench.
   * - R-28
     - ``end_arm`` while the older frame-end record waits for tiles.
     - Cannot occur (E6). The wait for tiles ends on the newer frame's line
       0, at least 15 lines before its ``end_arm``.
     - Reasoning.
   * - R-29
     - ``end_drop`` together with a held record or with ``end_wait_record``.
     - Cannot occur. A record is held only when the older frame-end record
       enters in that cycle, and then it is not dropped.
     - Reasoning.
   * - R-30
     - Frame-end record entering at count 15 with a record waiting or offered.
     - The frame-end record takes the last entry and the record is held
       (R-7, R-9) or lost (R-6). If a record leaves the output register in
       that cycle the count stays at 15 and the held record enters next.
     - Odd rooms and rooms 2, 6, 10 and 14 (existing list, review runs).
   * - R-31
     - Frame-end record waiting at count 16 while defect records of the next
       frame are made.
     - They are lost and counted in the next frame. When room comes the
       frame-end record enters first.
     - Directed with ``+early_loss``, ``test=backpressure``.
   * - R-32
     - Core reset at count 0, output register empty, nothing waiting.
     - Every register returns to its reset value and nothing is lost.
     - Simulated in review runs (reset 2000 cycles after T, 24 runs).
   * - R-33
     - Core reset at count 14 to 16 with the output register full, with or
       without a frame-end record waiting.
     - The queue, the output register and the holding registers are emptied
       without a count. LOST, END_LOST, FRAMES and STATUS bit 4 are cleared,
       ``defect_tvalid`` falls during the reset as the interface allows, and
       frames are numbered from 0 again.
     - Reset scenarios at T to T+3 (existing list). Review runs at counts 14
       to 16, 600 cycles and 1 cycle before T and 4 and 5 after it.
   * - R-34
     - Core reset with a record held and ``end_wait_record`` set, count 15 or
       16.
     - Cleared with the rest, so no frame-end record is left waiting for a
       record that no longer exists (E8).
     - Reset scenarios at T to T+3, rooms 2, 6 and 14 (existing list,
       review runs on 1.2, six of which reset with the record held).
   * - R-35
     - Core reset with a tile request outstanding.
     - The judge and the smoother share the core reset, so no answer arrives
       after it.
     - Reasoning. ``make eco-judge-unit-1.2`` resets at T+4 and T+5 with
       TILE_EN 1, after the bench's tile source was made to drop its answer
       in a core reset (Findings).
   * - R-36
     - A loss in the cycle before a core reset, still in ``lost_pending``.
     - Discarded with LOST, which the reset clears anyway.
     - Reasoning.
   * - R-37
     - Several losses in one cycle.
     - A cut never meets a record loss or a drop (R-12), so one cycle adds at
       most 64 (a cut) or 2 (a record lost and a frame-end record dropped in
       T+1). LOST saturates at 65535.
     - Reasoning. LOST saturation not covered.
   * - R-38
     - FRAMES read while a frame-end record waits in its holding register.
     - FRAMES is one lower than the frame-end records made (Findings).
     - Simulated once in the review runs. Not covered by a check; listed
       under Known weaknesses.

Timing and runs
~~~~~~~~~~~~~~~

T is the cycle in which pixel 511 of a judged line is judged (``line_end``).
The run reports of a line fall between 13 cycles after its start and T, which
is 523 cycles after its start. Judged lines start at least 528 cycles apart,
so the next line starts at T+5 at the earliest. The frame-end record of a
frame is made (``end_arm``) in T+1 of its last line.

The count is ``queue_count`` in the cycle named, before its clock edge.
Whenever the queue holds a record the output register is full as well, so a
count of 16 means 17 records held. A record that leaves the output register
in a cycle at count 16 frees its entry only from the next cycle, so a record
offered in that cycle is still lost.

"Room R" is a directed scenario of the side-by-side judge bench in which bit
k of R gives ``defect_tready`` in cycle T-1+k of frame 1, while frame 0's
frame-end record waits in a stall. With an odd R the older frame-end record
enters at T. With bit 1 set and bit 0 clear it enters at T+1. "Close" selects
the defect pixels at the end of the line (3 and 4 give the pair of reports at
T-1 and T, see R-4).

The side-by-side judge bench was run with the 1.1 judge in the place of 1.0
and the 1.2 judge in the place of 1.1. We call these the review runs. They
cover the 467 scenarios of the bench's list and 653 more. The additions are:

* the line-end pattern and the room window moved to line 0 or line 7 of
  frame 1, so that the older frame-end record enters in the middle of a frame
* a run at pixels 508 and 509 only (close 5), which reports at T-1 alone,
  and closes 3 and 4 at MIN_RUN 2, where the run at 511 is filtered out
* a cut scenario whose frame 0 has 16 lines, so that line 8 cuts tile row 0
  inside the frame, with the stall ending 380 to 420 cycles before the cut
* core resets 600 cycles and 1 cycle before T, and 4, 5 and 2000 cycles
  after it, at TILE_EN 0 and 1

Two changes to the bench were needed. The lockstep check compares
``end_wait_record`` of the two judges instead of requiring it low, and the
tile source drops its pending answer in a core reset (see Findings). All 1120
review runs pass on 1.2 with no failure of any kind. The 1.1 judge shows its
overwrite (F3) in 150 of them and its double count at a cut (F4) in 29, so
the cases of the 1.2 change are reached. The review runs were made on a local
copy of the bench and are not committed, so the cases they show are kept in
the regression only where a committed test is named as well.

The ECO testbench (runs named ``test=NAME``) was not run on 1.2 in this
review. Where the table names it for a case with the same outcome in 1.1 and
1.2, the run exercised it on 1.1. After the review, 1.2's testbench, with its
LOST and bit-29 check in every drained run, passed all twelve runs on 1.2
(``make eco-ci-signoff-1.2``).

Findings
~~~~~~~~

No fault of the record rule was found in 1.2 in the cases examined. The two
changes of 1.2 behave as intended. The overwritten record of E11 is now lost
and counted in its own frame, also in the middle of a frame, and a tile record
that enters as its row is cut is no longer counted, on line 0 and inside a
frame alike.

Two other points came up.

FRAMES counts a frame-end record when it enters the queue or is dropped, not
when it is made. The interface specification (Registers) describes FRAMES as
the frame-end records made. The failing case is any frame whose frame-end
record cannot enter at once, either at count 16 or with its last tile row
still busy. From T+2 of its last line until the cycle in which the record
enters or is dropped, FRAMES reads one lower than the interface says. In the
side-by-side bench's directed scenario (room 6, close 0) frame 0's frame-end
record is made in cycle 8464 and waits in the stall, and FRAMES of the 1.2
judge reads 0 at cycles 12000 and 16000 and 2 at cycle 20000. To reproduce
it, read ``st_frames`` in any cycle of that stall. The behaviour dates from
1.0 and every check reads FRAMES only after the queue has drained, which is
why none has failed. Either the interface text or the count should change.
We rate it low, since the count is right once the record has gone.

The side-by-side bench's tile source keeps a pending answer through a core
reset, while the chip's smoother clears its answer pipeline on the same reset.
The failing case is a reset with a tile request outstanding, for example the
reset scenario at T+5 with TILE_EN 1 and room 15 (closes 0 and 3). After the
reset the source answers, the judge takes the answer as a new tile record,
and both judges send a tile record of row 0 and column 0 with S_x and S_y of
1 that no frame expects, so the bench reports a failure of kind other on both.
The resets of the 1.0-against-1.1 list (T to T+3) do not reach it. The
review runs cleared the source's pending answer when ``rst_n`` is low, and the
committed bench now does the same. With that change the 1.0-against-1.1
bench keeps its verdicts, and the 1.1-against-1.2 list adds resets at T+4 and
T+5 with TILE_EN 1, which pass on both judges. The reset at T+5 with room 15
and close 0 fails on both judges with the bench as it was.

Not examined
~~~~~~~~~~~~

* The netlist and layout of 1.2. No synthesis, equivalence or scan
  simulation was part of this review.
* The ECO testbench on the 1.2 RTL, and the whole chip around the judge. The
  timing of ``jdg_start``, ``jdg_y`` and ``jdg_frame`` from line control is
  taken as the design specification gives it.
* Frame heights other than 8, 16 and 24 lines, so partial last tile rows and
  the tallest frame, and tile answers later than 6 cycles.
* LOST saturating at 65535, and FRAMES, LOST and END_LOST read in the middle
  of a run beyond the one probe of R-38.
* The status copies on the ring side.

Review of the release 2.0 change
--------------------------------

Release 2.0 is the 1.2 channel rebuilt from RTL with its power recovered
(release/2.0/README.rst). A reading of the plan for it gave five cases, Q1 to
Q5. Each is listed with the run that shows it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - Q1
     - A pending row for ``power_mw`` or for a bench item turns 2.0's
       release run into a failure, since a release run allows nothing open.
     - high
     - 2.0 is released only with nothing open. Had three attempts missed
       57.0 mW, the best layout would have been recorded with the goal
       pending and 1.2 kept as the current release.
     - The verdict of 2.0's release run (runs/power_2.0.rst, Runs)
   * - Q2
     - Power read at placement, or on another netlist's activity, shows no
       saving: there is no clock tree before clock tree synthesis, and 1.2's
       activity cannot annotate 2.0's new gates.
     - high
     - The flow's power report was first set against the sign-off's 63.4 mW
       on 1.2's layout, with the annotated share of pins. Every trial was
       measured on its own netlist's activity, by the sign-off's power check
       on the routed trial.
     - runs/power_correlation_1.2.rst, and the trials of
       runs/power_2.0.rst
   * - Q3
     - Editing the shared flow re-lays 1.0, so 1.0, 1.1 and 1.2 no longer
       rebuild, since 1.0's stages are stamped on flow/, constraints/ and the
       synthesis script, and both ECOs start from 1.0's database.
     - high
     - 2.0's settings are in flow/nootka_gtc-2.0, which only 2.0's targets
       read. The three shared files that changed (common.tcl, route.tcl and
       the block's floorplan.tcl) leave 1.0's results byte for byte the same.
     - 1.0, 1.1 and 1.2 rebuilt with every database, DEF, netlist, SPEF and
       view compared, and their release runs with views rebuilt
   * - Q4
     - Comparing scan out in the RTL lockstep cannot fail, because the RTL
       ties scan_out off and no run raises scan_en.
     - medium
     - The lockstep leaves scan_out out. The scan shift simulation of 2.0's
       netlist has a bad case with a new gate's test enable tied low.
     - tests/cases/scan/2.0, rejected on 2.0's netlist
   * - Q5
     - A script of our own for pins and outline would duplicate a sign-off
       check.
     - medium
     - signoff/nootka_gtc-2.0.toml holds ports, pins, pin order and outline
       with ``[frozen]`` from 1.2's final DEF, and nothing else.
     - The frozen items of 2.0's sign-off run

Gates and enables of release 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every new gate is the ``clock_gate`` cell with its test enable on
``test_mode``, so it is open in scan shift, and every gated register keeps its
asynchronous reset where 1.2 gave it one. A gate never stands between a flop
and its reset. The table gives, for each measure, the bank and its enable and
when the bank must load or may hold. "Exact" means the enable is the set of
cycles in which 1.2's register could change, so the bank holds 1.2's value in
every cycle and no reader can tell. Where the enable is narrower, every reader
of the bank is qualified by a valid that is low in the cycles the bank now
holds.

.. list-table::
   :header-rows: 1
   :widths: 6 28 26 40

   * - Measure
     - Bank
     - Enable
     - Load and hold
   * - N1
     - Normalizer score stages: part, norm, scale, pair, row best and peak
       (838 flops, six gates)
     - A stage's own valid (``lane_scored``, ``part_scored`` and so on)
     - Loads on each scored row of a tile on line 7, one stage a cycle. Holds
       in the line gap and on lines 0 to 6, where no stage output is read.
       Four banks that 1.2 cleared with the first clock edge now reset
       asynchronously, so they never hold X behind a closed gate.
   * - N2
     - Accumulator update data: wait, add, half and sum registers (436
       flops, four gates)
     - The stage's valid on a row below 5
     - Loads on rows 0 to 4 of every drain. Holds on rows 5 and 6, which
       carry no field at 15 shifts, and between drains.
   * - N3
     - Accumulator macro accesses
     - Per macro, the words of a row that carry a field
     - Rows 5 and 6 are never read or written, nor row 4 in macros 1 and 2
       (fields 17 to 19). The normalizer reads those fields only into lanes
       of shifts 15 and above, which are never valid, so the unwritten words
       reach no output. ``tot_valid``, ``tot_row`` and ``norm_row_done`` keep
       1.2's timing.
   * - J1
     - Tolerance macro port A
     - Pixel 2k only
     - One read a word pair. The read of pixel 2k+1 in 1.2 fell one cycle
       after the read of the same word, with the buffer half fixed at the
       line start and no write into the judged half, so the wrapper's read
       register already holds the word.
   * - R1 to R3
     - Ring ``status_hold`` (clk), ``status_copy`` and ``shadow`` (ring_clk)
     - ``status_load``, ``status_take``, ``write_accept``
     - Exact. The crossing structure of the status copy and the commit
       capture is unchanged.
   * - J2 to J9
     - Judge record data, output register, LOST and FRAMES counts, frame
       runs, tile position, run start and length, fetch state
     - The bank's own load condition
     - Exact. Back-pressure acts only through the queue pop, the queue full
       flag and the record and tile go pulses, which are these enables.
   * - J10, W1
     - Judge first stage and warp data stages
     - Any valid of the stages
     - Holds in the line gap. Every reader is qualified by the valid behind
       it.
   * - S1 to S4
     - Smoother row-store read, blend sums and steps, job registers, tile
       request tags
     - A read this cycle, ``blend_active``, ``peak_valid`` or a store write,
       ``tile_req``
     - Exact, but for S1 and S2. S1 holds between reads, and the entries load
       only in the cycle after a read. S2 holds outside a blend, and each
       blend reloads its sums and steps at ``start_x``.
   * - W2 to W5
     - Warp reference addresses, issue registers, fetch state, line limits
     - The bank's own load condition
     - Exact.
   * - C1
     - Correlator windows, rebuilt as five taps a line fed from two strip
       words
     - Words on a segment's word load, taps on the pixel gate
     - Words load once a segment and at the window's start in the gap before
       a line. Column 63 keeps word 63 with copies of pixel 511.
   * - C2 to C4
     - Correlator taps, lane, product and sum stages
     - The valid entering each stage
     - Holds in pixel bubbles, the line gap and frame gaps, where no reader
       takes the stage.
   * - C5
     - Correlator fetch state and reference addresses
     - Line start, fetch start, issue and request
     - Exact.
   * - C6
     - Correlator delay line, pixel and start bits (26 gates)
     - The valid entering each stage
     - The valid bits stay on the free clock, and a stage's data is read only
       where its valid is set.
   * - I1, I2
     - Input unit image-delay assembly (a byte at a time) and writer state
     - A valid pixel at byte k, the existing write gate
     - Pixels arrive in x order without gaps within a line. Every writer load
       was already under the write gate's conditions.
   * - L1
     - Line control counts of reference lines taken and room
     - Any of the ten pulses that move them
     - Exact. A pulse missing from the list would freeze a count, and every
       run exercises each of them.

The cases of the plan were run as follows. Reset, frame start and the line
gap occur in every run of the bench. A commit is test=settings and test=ring,
a core reset inside a frame is test=core_reset and test=reset_sweep,
back-pressure is test=backpressure, test=saturation and test=end_order, and
scan shift is the scan shift simulation of the netlist. The last frame of
test=reset_sweep runs with test_mode high, so every gate is open in it. Each
unit's patch was first run in a lockstep of its own against 1.2's unit in the
full bench, and then the whole of 2.0's RTL against 1.2's (make lockstep,
runs/power_2.0.rst), with the bad cases of tests/cases/lockstep.

Review of the release 2.1 and 2.2 plan
--------------------------------------

Release 2.1 lays out 2.0's netlist again with spare cells in its base layers,
and release 2.2 is to be a metal-only change of 2.1 made with them (FRAMES
counted when a frame-end record is made, and STATUS bit 5 while it waits).
Two readings of the plan gave six cases, K1 to K6. A row whose test has not
run says so.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - K1
     - A used spare flop finds no clock sink to join in metal. Leaves are
       clustered at eight under the fanout limit, and a spare buffer made
       into a new leaf adds a cell and puts its input on a trunk net.
     - high
     - Once the tree is built, every spare flop gets a free sink on an
       ungated leaf within 120 um, or a leaf buffer of its island with its
       output open, on ring_clk for the flops near the ring (floorplan
       document, Spare cells).
     - ``make spare-map-2.1``: every spare flop of 2.1 has a free sink within
       150 um (139 on leaves, 91 open leaf buffers), and a layout without
       spares is rejected. In 2.2 the clk flop takes an open leaf buffer and
       the ring_clk flop a free sink on a leaf, with no cell added; the
       sign-off's electrical check, the trunk report and the clock report
       (11,711 of 11,711 flops clocked) pass on 2.2's layout
       (runs/eco_2.2.rst).
   * - K2
     - The lockstep of 2.0 and 2.2 cannot pass on a correct 2.2, since a
       read of FRAMES differs by design, and a bit 5 set a cycle late is seen
       only by chance.
     - high
     - FRAMES and bit 5 of both copies are compared in every clk cycle under
       FRAMES of 2.2 = FRAMES of 2.0 + bit 5, the status copies and replies
       at their snapshot, everything else exactly.
     - ``make lockstep-2.2``: every run of 2.2's bench (ten) passes with
       the rule, and ``make lockstep-cases-2.2`` rejects its four bad cases,
       bit 5 set a cycle late among them.
   * - K3
     - Nothing ties 2.2's base layers to the 2.1 that was released, since
       the LEF and Liberty cannot show a moved cell.
     - high
     - 2.1 commits a listing of its base layers (views/2.1), written by make
       and held by a rebuilt item of 2.1's sign-off. 2.2's change must stop
       on a start that gives another listing.
     - The rebuilt items of 2.1's release run from a clean checkout (5 of
       5, the listing included), and ``make eco-start-case-2.2``, which stops
       2.2's ECO on a start with ``u_judge.end_arm`` moved one site. The
       frozen check of 2.2's sign-off finds 0 changes to the base layers.
   * - K4
     - A used spare flop left off the chains relaxes full scan, and the chip
       needs the new chain lengths.
     - high
     - Both new flops are to be stitched in metal into chains of their own
       clocks, with shift hold at the fast corner, and every chain length
       goes into 2.2's integration notes.
     - ``make eco-scan-sim-2.2``: chain 3 of 1,652 flops and chain 7 of 153,
       11,711 of 11,711 flops in chains; shift hold at the fast corner in the
       sign-off's timing group (+0.097 ns at the worst of the four scan inputs
       that the stitching changed).
   * - K5
     - The crossings check fails on the new status bit, whose two flops keep
       their spare names.
     - medium
     - 2.2's configuration adds both flops to the status snapshot's
       qualified entry, and the copy flop loads only under the status copy's
       own condition.
     - The crossings check of 2.2's sign-off (81 crossings on the snapshot's
       qualified entry, both spare flops named in it).
   * - K6
     - 2.1's placement checks stop on the spare flops, whose clock pins are
       tied, and the floorplan and scan check fails on flops off the chains.
     - medium
     - Spares are made in the place stage, and the place stage's constraint
       checks, the floorplan and scan check, the scan shift check and the
       clock report set ``spare_`` instances apart by name.
     - Bad cases with a non-spare flop unclocked or off a chain:
       tests/cases/floorplan/flop_unclocked.tcl and 2.1/spare_renamed.tcl,
       tests/cases/scan/2.1/spare_renamed.sed and
       tests/cases/clock/flop_unclocked.tcl, each rejected on 2.1's layout

Release 2.3 lays its own netlist out again with 2.1's spare plan, so cases
K1, K3 and K6 hold for it as well. ``make spare-map-2.3`` gives every spare
flop a connection within 150 um (118 free leaf sinks and 102 open leaf
buffers), views/2.3 commits 2.3's base-layer listing under a rebuilt item of
its sign-off, and the same bad cases are rejected on 2.3's layout
(runs/repairs_2.3.rst).
