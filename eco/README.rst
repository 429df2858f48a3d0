Release 1.1: frame-end order ECO
================================

Release 1.1 changes one rule of the judge's output queue. Let T be the cycle in
which pixel 511 of a frame's last judged line closes a run. The run's record is
offered to the queue in T+1, the cycle in which the frame's frame-end record is
made. In 1.0, an older frame-end record still waiting takes the first free
entry in T+1, and in T+2 the new frame-end record goes ahead of the run's
record when nothing else holds it (TILE_EN at 0, or the last tile row already
sent). The frame-end record then leaves before a record of its own frame,
which the interface specification (Records) forbids. If the queue is full in
T+2 the record is lost instead, but the loss sets bit 29 of the next frame's
frame-end record, while its own frame-end record counts the run without bit 29.

With the ECO the frame-end record also waits until the defect record that was
waiting when it was made has entered the queue or been lost. A loss in that
cycle sets bit 29 of its own frame-end record and adds one to LOST, and the
next frame's bit 29 stays clear.

Patches
-------

The 1.0 sources stay locked, so the ECO is kept as two patches for
``patch -p1`` on copies of them:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Patch
     - Contents
   * - ``judge.patch``
     - ``rtl/judge.v``: the frame-end record waits one cycle more for the
       defect record, and a loss in that cycle is its own frame's
   * - ``bench.patch``
     - ``model/``: the model follows each edge near a frame's end cycle by
       cycle (an end window) and predicts both outcomes. The case generator
       writes to the folder given with ``--out`` and has the new run
       ``end_order``, and the self-test covers the new rule.
       ``tb/``: the testbench reads its cases from ``build/eco/cases/``, adds
       the ``end_order`` run, and checks in every run that no record follows
       the frame-end record of its frame and that a frame-end record with more
       runs than defect records received has bit 29 set. Its file list names
       the patched copies.

``make eco-sources`` copies ``rtl/``, ``tb/`` and ``model/`` to
``build/eco/src/``, applies both patches, runs the patched model's self-test
and writes every case of the ECO's bench, the eleven of 1.0 and ``end_order``,
to ``build/eco/cases/``. It runs again only when the content of the sources or
the patches changes. The cases of 1.0 come out byte for byte as in
``tests/cases/``. ``eco/design.json`` describes the patched design and its
bench of twelve runs.

``make eco-bench-1.0`` builds the ECO's testbench on the 1.0 RTL with the
simulator and passes only when ``end_order`` fails there with the order or the
bit-29 message.

Layout
------

The ECO is placed and routed on the 1.0 layout, not from scratch. ``make eco``
synthesizes the patched copies, compares the result with 1.0's final netlist
register by register (``scripts/eco_cones.py``) and runs
``flow/nootka_gtc/eco.tcl`` on 1.0's finished database
(``build/nootka_gtc/finish.odb``), which make rebuilds from the committed 1.0
files. Only three registers take a new next-state function (``end_pending``,
``end_lost`` and ``frame_lost`` of the judge) and one is new
(``end_wait_record``). The script copies the patched synthesis's cones of
those four into the database, cut wherever a net of the database already
carries the same function, and removes the old gates that nothing reads any
more. The new cells are placed next to the pins they connect with every start
cell locked, the new flop joins an ungated clk leaf of seven sinks and the
scan chain ahead of its nearest scan flop, and only the changed nets are
routed again. Repairs may only insert cells. Fill is taken out under and round
the new cells and put back after routing as ``ECO_FILL_*`` cells.

signoff/nootka_gtc_eco.toml signs the result off with the locked limits, a
``[frozen]`` table that holds the 1.0 layout's ports, pins, outline, placement,
clock tree and TopMetal1, and goals on the cells added, removed and moved and
the nets rerouted. ``make eco-signoff`` runs it and our own checks on the ECO
layout, and ``make eco-views`` writes the 1.1 views (LEF and Liberty committed
under ``views/1.1/``).

Side-by-side bench of the judge
-------------------------------

``tests/unit/judge_eco_tb.sv`` runs the judges of 1.0 and 1.1 on the same
inputs. ``make eco-judge-unit`` writes the two copies to ``build/eco/unit/``
as ``judge_release_1_0`` and ``judge_release_1_1`` and runs every scenario of
``tests/unit/judge_eco_runs.txt``. The bench checks each output stream against
the interface (record order, bit 29, run counts, LOST, END_LOST, FRAMES) and
compares the two judges cycle by cycle while their states agree. The states
may part only after the fault's trigger.

Every failure gets a kind. ``order`` and ``bit29`` are the fault that 1.1
fixes, and count only for a frame whose last defect record was held back at
its end. ``F3`` and ``F4`` are the two older defects below, and count only
when the events of that defect inside the judge account for the mismatch
exactly. Anything else is ``other``. The target passes when 1.1 fails nothing
but the listed misses, and 1.0 fails each fault scenario of the list with
``order`` or ``bit29``.

The list holds 467 runs: directed ones, in which frame 1 ends while frame 0's
frame-end record waits, with every defect_tready pattern from T-1 to T+2 at
five line ends, TILE_EN 0 and 1, MIN_RUN 1 to 4, a later hold or an earlier
loss; a single tile row cut as its 62nd, 63rd or 64th record enters; core
resets from T to T+3; and 100 random seeds with and without two runs at the
line end. They take about three and a half minutes with ``ECO_THREADS`` at 4.
1.0 fails all 72 fault scenarios, 16 of them with a record after its
frame-end record. The summary of a run is in ``build/eco/unit/summary.txt``.

Known misses
~~~~~~~~~~~~

Two older defects of the judge stay open in 1.1, and the bench lists them as
known misses. Release 1.2 closes both (its ECO notes, eco/1.2/README.rst):

* F3. A run closed by pixel 510 and a one-pixel run at 511 report in
  consecutive cycles. If an older frame-end record enters the queue in the
  second of them (T), the first record cannot enter and the second overwrites
  it. The lost record is counted nowhere: LOST is one short and its frame's
  bit 29 stays clear. It shows in the 32 directed runs with such a line end
  and defect_tready high at T-1, and in 4 random runs.
* F4. A tile record that enters the queue in the cycle its row is cut is also
  counted among the cut records, so LOST is one too high. When it is the
  row's last record (column 63), bit 29 of its frame is set although nothing
  was lost. It shows in 3 of the cut runs and in 16 random runs.

The end-order run
-----------------

All frames are 16 lines with the warp off, so the spots in the image are the
only runs. Frame 0 fills the queue in a stall and its frame-end record waits.
Each of frames 1 to 10 has one run, closed by its last judged pixel, and
``defect_tready`` pulses around T. Every pulse lets as many records leave the
output register as it is cycles long. Frame 11 only follows.

.. list-table::
   :header-rows: 1
   :widths: 8 10 16 66

   * - Frame
     - TILE_EN
     - High (cycles)
     - Outcome with the ECO
   * - 1
     - 1
     - T+1
     - No room in T+1, so frame 0's frame-end record is dropped and the run
       is lost
   * - 2
     - 0
     - T
     - Room in T+1 only, which frame 1's frame-end record takes. The run is
       lost and sets frame 2's bit 29
   * - 3
     - 0
     - T, T+1
     - Room in T+1 and T+2, so the run enters in T+2, ahead of its frame-end
       record, and bit 29 stays clear
   * - 4
     - 0
     - T-1, T
     - The older frame-end record enters in T, the run in T+1
   * - 5
     - 0
     - T+2
     - Room in neither cycle, so frame 4's frame-end record is dropped
   * - 6
     - 1
     - T, T+1
     - No frame-end record waits, so the run enters in T+1 and a tile record
       in T+2
   * - 7, 8
     - 1
     - T, T+1 and T
     - Frame-end records wait for the last tile row anyway, so the run enters
       in T+2 (frame 7) or is lost (frame 8)
   * - 9
     - 1
     - T+2
     - Room in neither cycle, so frame 8's frame-end record is dropped
   * - 10
     - 0
     - T on
     - The run enters in T+2 and the queue drains

A run closed by pixel 511 of frame 0's first judged line, on an idle stream,
checks the model's cycle count: its record must leave 527 cycles after the
start of the image line that runs in step.
