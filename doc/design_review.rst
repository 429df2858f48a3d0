Nootka-GTC channel: design review
=================================

The plan was reviewed before design work by working concrete cases through it.
A second set of cases (R1 to R6) came later from a reading of the plan and the
requirements, and a few more (S1 to S6) turned up while the specification was
written. The change of release 1.1 was reviewed on its own (E1 to E12, last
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
     - Open, listed under Known weaknesses (README, integration notes). A
       fix would count the overwrite as a loss or hold a second record.
     - Listed miss F3 of the side-by-side bench (36 of its scenarios)
   * - E12
     - Older defect, kept in 1.1: a tile record that enters the queue in the
       cycle its row is cut is also counted as cut, so LOST is one too high,
       and bit 29 is set when it was the row's last record.
     - low
     - Open, listed under Known weaknesses. A fix would leave the entering
       record out of the cut count.
     - Listed miss F4 of the side-by-side bench (19 of its scenarios)

The review also found that the change came without a regression test and that
the interface and specification still described the 1.0 rule. test=end_order,
the record-order check in every run of the ECO's testbench and the
side-by-side bench were added, and the interface (Records, Order of events)
and the specification (Judge) now give the rule with both outcomes.
