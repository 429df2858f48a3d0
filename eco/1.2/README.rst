Release 1.2: lost-record count ECO
==================================

Release 1.2 closes the two faults of the judge's record count that 1.1 left
open (design review, cases E11 and E12). After it, every record that the
judge makes is either received or counted exactly once, in LOST and in bit 29
of its own frame's frame-end record.

* F3 (E11). A run closed by pixel 510 and a one-pixel run at pixel 511 are
  reported in consecutive cycles, T-1 and T. If an older frame-end record
  enters the queue at T, the first record cannot enter and waits, and in 1.1
  the second one overwrote it, counted nowhere. In 1.2 the waiting record is
  lost in that cycle and counted: LOST rises by one and its own frame's bit
  29 is set. The record of pixel 511 is then offered as usual. It needs
  MIN_RUN at 0 or 1 and an older frame-end record that waited for room, so
  the queue holds 15 records at T.
* F4 (E12). A tile record that enters the queue in the cycle its row is cut
  was also counted among the cut records. In 1.2 the cut count leaves it out,
  so LOST is right and a row whose last record entered in the cut cycle sets
  no bit 29.

Why the record is counted rather than kept
------------------------------------------

Keeping the first record would need a second record register of 33 bits
beside ``record_valid`` and ``record_data``, a multiplexer into the queue, a
new register bank on a clock branch and in a scan chain, and a frame-end
record that waits for every record of its frame still held. Counting the loss
changes only the ``record_lost`` term and the cut count, which on the 1.1
layout is a cone of 57 gates and no register. What the chip loses is one
defect record in a state where the queue has been full for more than a line
and defect records are already being lost, and the loss is now reported where
software looks for it. The interface specification (Records, Order of events)
gives the rule with both outcomes.

Patches
-------

The sources of 1.1 stay locked with 1.1's patches, so 1.2's patches are
applied on top of 1.1's patched copies, in this order:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Patch
     - Contents
   * - ``judge.patch``
     - ``rtl/judge.v``: a held record is lost when the next is made in the
       same cycle, and the cut count leaves out a tile record that enters
   * - ``bench.patch``
     - ``model/``: the model follows the end of any judged line cycle by
       cycle when ``defect_tready`` changes near it, not only a frame's last
       line, and predicts both 1.2 rules. A pulse of up to 12 cycles of
       ``defect_tready`` during a full stall lets exactly that many records
       leave; pulses whose refill could meet another edge, a run or the end
       of the line are refused, since the model is exact only in a window.
       The self-test covers both rules. ``end_order`` gains frames 12 to 20.
       ``tb/``: in every run that ends without a reset and with the stream
       drained, the testbench counts the records made since the last core
       reset from the case itself (each frame's runs, 64 per tile row with
       TILE_EN at 1, one frame-end record a frame) and checks LOST and
       END_LOST against the records not received, and that bit 29 of each
       frame-end record is set exactly when its frame lost a record or an
       older frame-end record was dropped. A run where this cannot be
       counted prints why. The testbench reads ``build/eco-1.2/cases/``.
   * - ``tolerance.patch``
     - The test of the fourth mutant survivor (mutant record, A fourth
       survivor). ``numerics`` gains a frame whose line 4 has tolerance
       bounds unlike line 2's, and the reference stream holds line 4's
       tolerance packet back until a line period after judged line 4 would
       have started. The testbench checks that judged line 4 and image line
       20 wait and start 6 cycles after the packet's last beat, and the
       records, which differ when a line is judged against the stale buffer.

``make eco-sources-1.2`` builds 1.1's sources first, copies them to
``build/eco-1.2/src/``, applies the three patches, runs the model's self-test
and writes every case of 1.2's bench to ``build/eco-1.2/cases/``. Only
``end_order`` and ``numerics`` differ from 1.1's cases.

New frames of the end-order run
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Frame
     - Purpose
   * - 12
     - Fills the queue again while frame 11's frame-end record waits
   * - 13
     - F3 in the middle of the frame: the first record of the 510/511 pair
       is lost and counted in frame 13
   * - 14
     - Control: the queue is already full when the pair closes, so the first
       record is lost through a full queue, counted once in 1.1 and 1.2
   * - 15
     - F3 on the frame's last line, with TILE_EN at 0
   * - 16 to 18
     - Each tile row is cut as its column 61, 62 or 63 enters, inside the
       frame and at the next frame's first line (F4)
   * - 19, 20
     - The queue drains, and a last frame follows

``make eco-bench-previous-1.2`` runs 1.2's testbench on 1.1's RTL. It passes
only when ``end_order`` fails there with both bit-29 messages: bit 29 clear
with a record missing (F3, frames 13 and 15) and bit 29 set with every record
received (F4, frame 16). The other eleven runs pass on 1.1.

``make eco-tolerance-mutant-1.2`` runs ``numerics`` on 1.2's sources and on a
copy with the survivor (``tol_ahead >= 2'sb11`` in ``rtl/line_control.v``),
and passes only when the run passes on the sources and fails on a record
mismatch with the mutant.

Side-by-side bench of 1.1 and 1.2
---------------------------------

``make eco-judge-unit-1.2`` runs the judges of 1.1 and 1.2 in the bench of
``make eco-judge-unit``, built with ``JUDGE_PAIR_1_2``, on the scenarios of
``tests/unit/judge_eco12_runs.txt``: the 467 of the 1.0 bench and the new
ones. For F3, a 510/511 pair ends frame 1's last line or its line 5 while
frame 0's frame-end record waits, at MIN_RUN 0 and 1 and every
``defect_tready`` pattern from T-1 to T+2. With 15 records at T the older
record takes the free entry, and with 16 (the control) the first record is
lost through a full queue. For F4, a tile row is cut as its 62nd, 63rd or
64th record enters, at the next frame's first line and inside its own frame.
The pair at MIN_RUN 2 holds the record of the run closed by pixel 510 for a
cycle alone (review case R-7), and core resets at T+4 and T+5 with TILE_EN
at 1 meet a tile request in flight, which the bench's tile source drops as the
smoother does (R-35). Every F3, control and F4 scenario names its
trigger, and fails if the trigger does not occur at its planned cycle. The
target passes when 1.2 fails nothing, with no listed misses, and 1.1 fails
each of the 141 F3 and F4 scenarios with that kind.

Layout
------

``make eco-1.2`` synthesizes 1.2's RTL and runs ``flow/nootka_gtc/eco.tcl``
on 1.1's finished database (``build/nootka_gtc_eco/finish.odb``, which make
rebuilds from the committed files through 1.0's flow and 1.1's ECO), with the
same rules as 1.1. What differs is only the input: the start database and its
final netlist, the cell prefix ``eco12_`` and the fill prefix
``ECO12_FILL_``. 1.1's ``ECO_FILL_*`` cells stay where they are, except where
the new cells need room. Eleven register inputs take a new next state, and no
register is added:

* ``lost_pending[0]`` to ``lost_pending[6]``, the count of records lost in a
  cycle
* ``frame_lost`` and ``end_lost``, bit 29 of the current and the waiting
  frame
* ``end_pending`` and ``end_wait_record``, whose next state reads
  ``record_lost`` in the cycle a frame-end record is made (no run can be
  reported in that cycle, so their behaviour does not change)

The cone comparison now reuses a start net only where every combination of
the two nets' inputs, up to 24 inputs, gives both the same value. A reuse that
8,192 random patterns let through made the first 1.2 layout differ from the
RTL in six registers, which sign-off's equivalence found. With the proof the
cone is 57 gates, 32 start nets are reused and 1.1's cones come out as before.

``signoff/nootka_gtc_eco-1.2.toml`` signs the result off with the locked
limits, a ``[frozen]`` table that holds the 1.1 layout's ports, pins,
outline, placement, clock tree and TopMetal1, and goals on the cells added,
removed and moved and the nets rerouted. ``make eco-signoff-1.2`` runs it and
our own checks, and ``make eco-views-1.2`` writes 1.2's views (LEF and
Liberty committed under ``views/1.2/``). The record of the ECO's runs is in
the 1.2 ECO run record under runs/.
