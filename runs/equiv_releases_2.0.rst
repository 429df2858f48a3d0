Equivalence of release 2.0's RTL with release 1.2's
===================================================

Release 2.0 is meant to be cycle for cycle the same as 1.2 at every port
after reset, while its gated banks hold where 1.2's registers reload. A
register-paired proof therefore cannot pass, and we asked the equivalence
checker for output equivalence from reset instead, with registers free. 1.2's
patched RTL is synthesized by the project's synthesis script and proved
against a reference of 2.0's RTL, for the whole block and for each unit.
``make equiv-releases`` runs it and writes ``build/equiv_releases/results.txt``
(tools/README.rst, Equivalence of two releases, names the tools and the job).

Setup
-----

Each unit is compared inside a small top with the unit's own ports, which
passes the block's RX = 2 and RY = 1. 2.0's accumulator has three bits each
for ``acc_a_en`` and ``acc_b_en`` and a ``test_mode`` input, so 1.2's one-bit
enables are copied to all three bits, as 1.2's top connects them to the three
macros. Line control's ``frame_take`` is driven as ``frame_take &
line_take`` on both sides, because the input unit raises it only together
with ``line_take`` (``frame_take = line_take && !img_cont``). With the two
free, 1.2's ``pending`` is set by a frame start alone, while 2.0 moved it
behind the count gate, whose enable holds ``line_take`` and not
``frame_take``. ``test_mode`` and ``scan_en`` are held at 0, both clocks are listed,
and the resets are asserted at the start. A module without a reset
(``clock_gate``, ``prefix_adder``) is compared once its registers have
settled. The whole block is compared with ``scan_out`` taken off both sides.
Every job has a wall budget of 300 s for a unit and 1,200 s for the block,
at four threads, and runs one at a time.

The check must fail on a bad input: a copy of 2.0's ring whose status
snapshot gate opens a cycle late (the lockstep's case
``ring_hold_gate_late``) runs as a further row and must come out not
equivalent against 1.2's ring.

Results
-------

The checker stops at the first difference, so each row names one output.
"By design" means the first difference lies on a port that a measure of the
design review (section Gates and enables of release 2.0) changes. It is not a
proof of anything else in that unit. The target fails on every other row
that is not equivalent, on no answer, and on a run that could not be made,
so it ends with 12 rows passed and 6 failed.

.. list-table::
   :header-rows: 1
   :widths: 16 14 18 8 44

   * - Unit
     - Outcome
     - First difference
     - Seconds
     - Reading
   * - line_control
     - equivalent
     -
     - 10
     - With ``frame_take`` driven as the block drives it. With it free, the
       first run differed at ``jdg_next_valid`` in frame 44, through
       ``pending`` as described above, which the block never shows.
   * - stream_in
     - no answer
     -
     - 271
     - No relation between the registers found within the budget.
   * - correlator
     - not equivalent
     - ``drain_data[102]``, frame 125
     - 32
     - Suspect is the delay line (C6). Data behind ``drain_valid``, which C2
       to C6 let hold where no valid is set. Not checked against the valid
       in the trace.
   * - accumulator
     - not equivalent
     - ``acc_a_en[1]``, frame 18
     - 2
     - By design (N3): macro 1 no longer reads row 4, nor any macro rows 5
       and 6.
   * - accumulator without ``acc_a_en``, ``acc_b_en``
     - not equivalent
     - ``acc_b_din[10]``, frame 28
     - 2
     - Suspect is ``wait_data`` (N2): the update data hold on rows 5 and 6,
       so the macro write data differ in cycles where nothing is written.
       Not checked against the write enable in the trace.
   * - normalizer
     - no answer
     -
     - 287
     - No relation between the registers found within the budget.
   * - smoother
     - not equivalent
     - ``disp_dx[0]``, frame 30
     - 9
     - ``disp_dx`` is behind a new gate. Data behind ``disp_valid`` (S1, S2).
       Not checked against the valid in the trace.
   * - warp
     - not equivalent
     - ``warp_data[4]``, frame 34
     - 8
     - Data behind ``warp_valid`` (W1, stages that hold in the line gap).
       Not checked against the valid in the trace.
   * - judge
     - not equivalent
     - ``tol_a_addr[2]``, frame 10
     - 3
     - By design (J1): one tolerance read a word pair, so the port A address
       and enable no longer follow pixel 2k+1.
   * - ring
     - equivalent
     -
     - 2
     - R1 to R3 are exact, and the proof covers every output.
   * - clock_gate, prefix_adder, reset_sync, sync_cell, sram_sp_512x64,
       sram_tp_512x32
     - equivalent
     -
     - 0 to 1
     - Unchanged modules.
   * - ring with the snapshot gate a cycle late
     - not equivalent
     - ``ring_out_data[2]``, frame 39
     - 11
     - Bad case, rejected as it must be.
   * - nootka_gtc (whole block)
     - not equivalent
     - pin ``A_ADDR[7]`` of a 2P macro, frame 12
     - 27
     - By design (N3). The macros are black boxes compared at their pins,
       and the checker names the accumulator's ``acc_a_en`` as the suspect.

What it cannot show
-------------------

Only line control, the ring and the unchanged modules are proved, and line
control only with its frame start tied to a line start. No row proves that
2.0 is the same as 1.2 at the block's ports.

* The whole block cannot pass here. The macros are compared at their pins,
  and 2.0 changes the accumulator and tolerance macro accesses by design (N3,
  J1). Their read data are free inputs to the checker, so a proof at the
  block's ports alone would also have to know what the unwritten words hold.
* At a unit's ports the checker compares data in every cycle, with or
  without its valid. C2 to C6, N2, S1, S2 and W1 hold data where no valid is
  set, so those units differ on data ports whatever their reader does.
  Their equivalence under a valid is shown only by the lockstep simulation
  of the twelve runs, not by this check.
* A unit's inputs are free, so a sequence that the block's other units never
  produce can still give a difference, as line control's did. Any further
  such relation must be added by hand, on both sides, and is then assumed,
  not proved.
* The input unit and the normalizer gave no answer in 300 s, so nothing is
  known of them from this check.
* Under asynchronous resets the checker applies the reset at once and counts
  no tick in it, so a bank that needs clock edges in reset would go unseen.

Commands
--------

.. code-block:: sh

   make equiv-releases                               # every row, one job at a time
   make equiv-releases EQUIV_RELEASES_UNITS=ring EQUIV_RELEASES_FLAGS=--skip-whole
   make equiv-releases EQUIV_RELEASES_UNIT_BUDGET=900   # a longer budget per unit
