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
