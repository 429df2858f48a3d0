Release 2.0: power recovery
===========================

Release 2.0 is the channel of release 1.2 rebuilt from RTL with its power
recovered, on 1.2's outline, pins, floorplan, power grid and clock plan
(release/2.0/README.rst). It draws 43.3 mW on the sustained workload against
1.2's 63.4 mW, 31.7% less, with the function cycle for cycle the same at every
port. The goal of 57.0 mW in signoff/nootka_gtc-2.0.toml is met with 13.7 mW
in hand. Every figure below is the sign-off's power check (``workload =
"test=workload"``, typical corner, activity simulated on the layout's own
netlist) on a routed layout, unless the table says otherwise.

.. image:: layout_2.0.png
   :width: 100%

The picture is the routed 2.0 layout of the recorded run, drawn by ``make
picture-2.0`` as the README's picture of 1.0 is. The units sit where 1.0 put
them, since the macros, rows and pins are 1.2's and the placer started from
the same floorplan.

Where 1.2's power went
----------------------

Before choosing anything we checked that the flow's own power report can be
read against the sign-off's. On 1.2's routed layout it gives 54.55 mW against
63.40 mW, with every pin and every clock pin annotated by the workload's
activity, and the whole difference lies in the scan flop's clock-pin internal
power, which the sign-off counts about 1.6 times as high
(runs/power_correlation_1.2.rst). So the plan took the sign-off's per-instance
power of 1.2's recorded run as its base, and every trial was judged by the
sign-off's power check on a routed trial, never at placement.

1.2 split as follows: 27.3 mW in registers, 16.7 mW in the macros, 10.9 mW in
the clock network and 8.5 mW in logic. The 4,427 flops on the free clock drew
24.2 mW, about 5.5 uW each, while the 7,278 behind a gate drew 3.2 mW. The
accumulator macros read and wrote in 59% of cycles, and the tolerance macro
read in 77%, once a judged pixel although a word holds two pixels. At 15
shifts the accumulator row holds 17 fields, so two of its seven rows, and
row 4's words in two of the three macros, carried nothing.

Plan
----

Each measure is listed with the estimate that chose it, from the bank's power
in 1.2 times the share of cycles its gate now stays closed, or from the
macro's access energy. The load and hold cycles of every gate and enable, and
the run that covers each, are in the design review (Gates and enables of
release 2.0).

.. list-table::
   :header-rows: 1
   :widths: 8 34 12 22 24

   * - Measure
     - What
     - Estimate (mW)
     - Cost
     - Risk to the function
   * - N1
     - Normalizer score stages behind six gates on each stage's valid
       (838 flops)
     - 3.8
     - 6 gates
     - Low: readers take a stage only on its valid
   * - N2
     - Accumulator update data behind four gates, closed on rows 5 and 6
       (436 flops)
     - 1.2
     - 4 gates
     - Low
   * - N3
     - No accumulator access of words that carry no field (rows 5 and 6,
       and row 4 of macros 1 and 2)
     - 3.7
     - 4 flops, per-macro enables
     - Medium: the macros' content changes, so the unwritten words must reach
       no output
   * - J1
     - One tolerance read a word pair
     - 1.0
     - none
     - Medium: the judge relies on the read register holding its word
   * - R1 to R3, J2 to J10, S1 to S4, W1 to W5
     - Ring status and shadow, judge record and count registers, smoother and
       warp banks, on their own load conditions or valids (753 flops)
     - 2.2
     - 21 gates
     - Low: most enables are exact
   * - C1
     - Correlator windows rebuilt as five taps a line fed from two strip
       words that load once a segment
     - 1.9
     - cells net 5 fewer
     - Highest of the set: the datapath is rewritten
   * - C2 to C6
     - Correlator taps, lane, product, sum, fetch and delay stages on the
       valid entering each
     - 2.2
     - 30 gates
     - Low
   * - I1, I2, L1
     - Input assembly a byte at a time, writer state under the write gate,
       line-control counts
     - 0.6
     - 8 gates
     - Medium for L1: a pulse missing from its enable would freeze a count

Weighed and dropped: the judge, smoother and warp line counts, which never idle
because a line period (about 667 cycles) is shorter than their count; gated
rings for the correlator's delay line (about 1 mW more for 723 more cells,
mostly hold and read multiplexers); merging the correlator's 150 per-lane
pixel copies (0.75 mW, on its critical path); the accumulator's tag registers
(five gates for 0.15 mW); gates for banks of under 0.05 mW. No reference,
image-delay or statistics read was found unused: an idle macro clock edge
draws nothing in the kit's model, the correlator already skips clamped lines
and every word it fetches is used. The clock tree's own structure was left as
1.0 builds it, since the gates took most of its free leaves with them.

Trials
------

Each trial is a whole layout from synthesis to routing in
``build/nootka_gtc-2.0``, copied aside and measured with ``signoff run
--only power`` in a folder of its own. T0 is 1.2's RTL laid out afresh by the
2.0 flow, with no patch.

.. list-table:: Power by group (mW), sign-off's power check
   :header-rows: 1

   * - Group
     - 1.2 recorded
     - T0: 1.2's RTL
     - T1: N, J, R, S, W
     - T2: all measures
     - 2.0 recorded
   * - Clock network
     - 10.93
     - 10.48
     - 9.81
     - 8.79
     - 8.67
   * - Registers
     - 27.32
     - 27.26
     - 20.43
     - 16.91
     - 16.89
   * - Logic
     - 8.47
     - 8.28
     - 8.40
     - 8.40
     - 8.64
   * - Macros
     - 16.67
     - 16.70
     - 9.09
     - 9.08
     - 9.08
   * - Leakage
     - 0.02
     - 0.02
     - 0.02
     - 0.02
     - 0.02
   * - Total
     - 63.40
     - 62.72
     - 47.73
     - 43.17
     - 43.28

The fresh layout of 1.2's RTL reads 0.7 mW below 1.2's ECO layout, so the
savings below are taken from T0. The recorded layout has the same RTL as T2
but for the shadow gate's reset term, and a placement repair with a slew
margin (Fixes after the first full check); it reads 0.1 mW above T2.

.. list-table:: Measured saving by measure (mW), from the trials' per-instance power
   :header-rows: 1

   * - Measure
     - Where it was read
     - Saving
   * - N3
     - The three accumulator macros, 9.69 to 3.92
     - 5.77
   * - N1
     - u_normalizer, 6.29 to 1.75
     - 4.55
   * - J1
     - The tolerance macro, 3.23 to 1.39
     - 1.83
   * - N2
     - u_accumulator, 4.98 to 3.94
     - 1.04
   * - J2 to J10
     - u_judge, 2.32 to 1.30
     - 1.02
   * - R1 to R3
     - u_ring, 0.83 to 0.25
     - 0.58
   * - S1 to S4, W1 to W5
     - u_smoother and u_warp, 6.13 to 5.63
     - 0.50
   * - C1 to C6
     - u_correlator, 19.73 to 16.19 (T1 to T2)
     - 3.53
   * - I1, I2
     - u_stream_in, 3.09 to 2.72 (T1 to T2)
     - 0.37
   * - L1
     - u_line_control, 0.63 to 0.36 (T1 to T2)
     - 0.28

A unit's figure includes the clock buffers that scripts/unit_cells.py gives
it, so the clock tree's share of a gate lands in its unit. Between T1 and T2
the smoother fell by 0.54 mW and the judge rose by 0.26 mW with no change to
their RTL, which shows how far the attribution of clock and repair buffers
moves between layouts. The savings of the measures in one trial were not
separated further. Every measure was kept: none cost timing that the layout
could not recover, and each saved more than its gates draw (about 2 uW a
gate).

Flops behind a gate
-------------------

From the clock report of the finished layouts (``make eco-clock-report-1.2``
and ``make clock-report-2.0``):

.. list-table::
   :header-rows: 1

   * - Unit
     - Flops (2.0)
     - 1.2
     - 2.0
   * - u_correlator
     - 2,794
     - 35.2%
     - 98.0%
   * - u_smoother
     - 2,861
     - 92.3%
     - 98.7%
   * - u_normalizer
     - 1,470
     - 39.0%
     - 96.0%
   * - u_warp
     - 1,410
     - 86.4%
     - 97.6%
   * - u_judge
     - 994
     - 71.6%
     - 92.9%
   * - u_accumulator
     - 547
     - 0.0%
     - 79.7%
   * - u_stream_in
     - 433
     - 64.9%
     - 87.1%
   * - u_line_control
     - 347
     - 77.8%
     - 92.2%
   * - u_ring
     - 327
     - 26.3%
     - 88.4%
   * - SRAM wrappers (ten)
     - 522
     - 98.1%
     - 98.1%
   * - Reset synchronizers
     - 4
     - 0.0%
     - 0.0%
   * - Total
     - 11,709
     - 62.2%
     - 95.7%

The 505 flops left on the free clock are the delay line's valid bits, the
counters that count in most cycles, the pulse and valid flags that the gates'
enables come from, and the synchronizers.

Timing, stalls and deadline
---------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.2
     - 2.0
   * - Setup, worst of both modes and all corners
     - +0.870 ns
     - +0.821 ns
   * - Hold, worst
     - +0.089 ns
     - +0.083 ns
   * - Image stall cycles, workload
     - 0
     - 0
   * - Defect record deadline margin
     - 15 cycles
     - 15 cycles
   * - Synthesis cells
     - 63,744
     - 63,997
   * - Flops
     - 11,705
     - 11,709
   * - Clock gates
     - 275
     - 345

The five worst paths of each mode (``scripts/signoff_paths.py``):

.. code-block:: text

   2.0 func setup at slow_1p08V_125C
        0.821  u_acc_sram1.u_macro -> u_acc_sram1.a_q[9]
        0.826  u_acc_sram1.u_macro -> u_acc_sram1.a_q[28]
        0.828  u_acc_sram1.u_macro -> u_acc_sram1.a_q[2]
        0.839  u_acc_sram1.u_macro -> u_acc_sram1.a_q[1]
        0.840  u_acc_sram1.u_macro -> u_acc_sram1.a_q[24]
   2.0 func and shift hold at fast_1p32V_m40C
        0.083  u_warp.line[0].position[0].word[45] -> u_warp.line[5].position[0].word[45]
        0.084  u_warp.line[1].position[0].word[50] -> u_warp.line[5].position[0].word[50]
        0.090  u_warp.line[0].position[0].word[18] -> u_warp.line[5].position[0].word[18]
        0.090  u_warp.line[0].position[0].word[63] -> u_warp.line[5].position[0].word[31]
        0.093  u_warp.line[5].position[1].word[30] -> u_warp.line[5].position[2].word[7]
   2.0 shift setup at slow_1p08V_125C
        1.301  rst_n -> u_ref_sram2.q[59]          (path delay)
        1.601  rst_n -> u_acc_sram2.a_q[31]        (path delay)
        1.602  rst_n -> u_acc_sram2.a_q[25]        (path delay)
        1.687  rst_n -> u_ref_sram2.q[57]          (path delay)
        1.703  rst_n -> u_ref_sram2.q[51]          (path delay)

   1.2 func setup at slow_1p08V_125C
        0.870  u_imgd_sram0.u_macro -> u_imgd_sram0.q[40]
        0.879  u_imgd_sram0.u_macro -> u_imgd_sram0.q[43]
        0.882  u_imgd_sram0.u_macro -> u_imgd_sram0.q[44]
        0.897  u_acc_sram1.u_macro -> u_acc_sram1.a_q[15]
        0.903  u_acc_sram1.u_macro -> u_acc_sram1.a_q[8]
   1.2 func and shift hold at fast_1p32V_m40C
        0.089  u_correlator.window[2].pixels[135] -> u_correlator.capture[1].entry2[54]
        0.089  u_correlator.window[0].pixels[47] -> u_correlator.capture[1].entry2[53]
        0.092  u_correlator.window[1].pixels[77] -> u_correlator.capture[1].entry1[17]
        0.093  u_correlator.window[0].pixels[103] -> u_correlator.capture[0].entry1[31]
        0.094  u_correlator.window[0].pixels[95] -> u_correlator.capture[0].entry1[39]
   1.2 shift setup at slow_1p08V_125C
        2.959  rst_n -> u_smoother.column[1].row[1].value[9]     (path delay)
        2.959  rst_n -> u_smoother.column[1].row[1].value[12]    (path delay)
        2.960  rst_n -> u_smoother.column[1].row[1].value[3]     (path delay)
        2.960  rst_n -> u_smoother.column[1].row[1].value[4]     (path delay)
        2.960  rst_n -> u_smoother.column[0].row[1].value[3]     (path delay)

The worst setup paths are still macro reads into the wrappers' capture
registers, now behind a clock gate, and the worst hold paths are the warp's
line shifts, which 1.0 already had. The reset's path delay in shift mode lost
1.7 ns of its margin, because it now reaches the capture registers of the
macros through more logic, and keeps 1.3 ns.

Fixes after the first full check
--------------------------------

The first check of the T2 layout with most of the sign-off groups failed the
bench and the electrical check, and passed everything else it ran.

* The sign-off runs the bench in a two-state simulation that starts with
  the resets asserted, so no falling edge of ``ring_rst_n`` ever occurs.
  The ring's shadow registers, now behind a gate on ``write_accept``, saw no
  clock edge while in reset and never took their reset values: every read
  of the committed set returned zero (``BENCH FAIL register 19 reads 00,
  expected 03``) and every frame was judged with zero settings. The gate now
  also opens while the ring reset is asserted. The four-state simulation of
  the lockstep had passed, because it sees the reset fall from X to 0. In the
  two-state simulation, the twelve runs then passed with seed 1, and six of
  them with seed 7 and every register's start value random.
* ``test_mode`` reaches about 70 more gates than in 1.2, and its tree is
  repaired only at placement, before case analysis holds it constant. Three
  gates' SCE pins read 0.805 ns of slew at the slow corner against the limit
  of 0.8 ns. 2.0's placement repair now keeps a 20% slew margin
  (flow/nootka_gtc-2.0/setup.tcl), and the routed layout passes 19 of 19
  electrical items.
* The macro clock lead is trimmed at the clock tree step, one buffer of about
  0.11 ns at a time, against an estimate that routing moved by up to 0.09 ns
  either way. With 1.0's aim of 0.4 ns, u_acc_sram0 (T2) and u_acc_sram2
  (the final placement) came out at 0.505 and 0.516 ns, over the plan's
  0.5 ns. At an aim of 0.35 ns (and at 0.375 ns, which gave the same
  trims) u_ref_sram1 came out at 0.299 ns, 1 ps under the plan's 0.3 ns, and
  the other nine between 0.34 and 0.47 ns. A routed lead ECO now follows the
  router in 2.0's route stage (flow/nootka_gtc-2.0/lead.tcl). It took out
  u_ref_sram1's second trim buffer, and that lead went to 0.411 ns, so the
  ten routed leads are 0.341 to 0.463 ns. Setup and hold at sign-off were
  unchanged to the picosecond (+0.821 and +0.083 ns). The ECO was also run
  with the range's top set to 0.45 ns, where it put a trim buffer in front of
  u_ref_sram2 (0.463 to 0.313 ns), and with the bottom at 0.345 ns, where it
  stopped because u_imgd_sram0 has no trim buffer to take out.

Runs
----

The first whole sign-off of the final layout with ``--record`` (``make
signoff-run-2.0 SIGNOFF_FLAGS=--record`` at commit 83c49bc, before the lead
ECO) ended SIGNOFF PASS with 31 checks and 43.283 mW. A release run on a
checkout of cea0180, moved to the record's commit 53158e9 while it was in
DRC, also gave SIGNOFF PASS, but our clock report failed on u_ref_sram1's
lead (0.299 ns), so that layout was not released.

After the lead ECO the whole sign-off with ``--record`` ran again at commit
d56cc26 and ended SIGNOFF PASS: 31 checks passed, DRC with the kit's extra
rules (3 of 3, 10,671 s) and LVS (11 of 11) among them, frozen 4 of 4 against
1.2's final DEF, goals 5 of 5 with the power goal, and rebuilt 4 of 4. It
wrote the 15 figures of ``nootka_gtc-2.0`` into runs/signoff.csv (committed
in be7085e) and took 178 minutes. Against the first record only the cell
area (one trim buffer fewer) and the power (43.283 to 43.273 mW) changed.

.. code-block:: text

   figures: bench_image_stall_cycles=0 bench_defect_latency_margin_cycles=15 synth_cells=63997
     power_mw=43.273 period_ns=8.695 setup_slack_ns=0.82135 hold_slack_ns=0.08342
   SIGNOFF PASS nootka_gtc-2.0: 31 passed; not applicable: levels, faults, record

The release runs were made from clean checkouts with their build folders
empty. ``make signoff-2.0 SIGNOFF_FLAGS=--release`` at commit be7085e, which
holds the record, built 1.0, 1.1's and 1.2's ECOs and 2.0's layout, and
passed the sign-off with the release bars and all fourteen of our own checks
in 83 minutes. Its DRC left out the kit's extra rules, as the sign-off command
does for releases of over 10,000 cells. The recorded run ran them on the same
layout. The release runs of 1.2, 1.1 and 1.0 ran one after another in one
checkout of commit c673a81, which holds the lead ECO's change to the shared
Makefile and the reports' new extraction. Later commits add only 2.0's own
targets and documents.

.. code-block:: text

   2.0 at be7085e:  PASS  rebuilt 4 of 4, record 17 of 17
                    SIGNOFF PASS nootka_gtc-2.0: 32 passed; not applicable: levels, faults
                    clock report: every lead 0.341 to 0.463 ns, ok
                    signoff: 15 passed, 0 failed
   1.2 at c673a81:  SIGNOFF PASS nootka_gtc-eco-1.2: 32 passed; not applicable: levels, faults
                    eco-signoff: 9 passed, 0 failed
   1.1 at c673a81:  SIGNOFF PASS nootka_gtc-eco: 32 passed; not applicable: levels, faults
                    eco-signoff: 9 passed, 0 failed
   1.0 at c673a81:  SIGNOFF PASS nootka_gtc: 31 passed; not applicable: frozen, levels, faults
                    signoff: 10 passed, 0 failed

Each run's rebuilt check held its committed LEF and Liberty to the views that
it wrote, and each checkout was left without a changed file.

Checks
------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Lockstep of 1.2's RTL and 2.0's, every output port and the ring's read
       registers at every edge, twelve runs (``make lockstep``)
     - 12 of 12 runs without a mismatch, saturation's 2,218,104 cycles of clk
       among them
   * - The lockstep on its bad cases (``make lockstep-cases``)
     - 4 of 4 rejected, two of them with a gate new in 2.0 opening a cycle
       late (normalizer's score stage, ring's status snapshot)
   * - Equivalence of 2.0's finished netlist with its RTL (``make
       equiv-final-2.0``)
     - equivalent
   * - Equivalence of 2.0's RTL with 1.2's (``make equiv-releases``)
     - runs/equiv_releases_2.0.rst: line control, the ring and the unchanged
       modules equivalent, the rest not shown
   * - Scan shift of all eight chains (``make scan-sim-2.0``)
     - 11,709 of 11,709 flops, and the bad case with the normalizer's new
       gate's test enable tied low rejected
   * - Four-state reset check (``make xcheck-2.0``), floorplan, derates,
       trunk, clock, macro paths, views
     - pass, with every macro clock lead 0.341 to 0.463 ns
   * - Statistics hold test of mutant survivor 19 (``make stats-mutant-2.0``)
     - passes on 2.0 and 1.2, fails on the mutant (runs/mutants.rst)
   * - Proof that mutant survivor 103 reaches no smoother port (``make
       smoother-mutant-2.0``)
     - 5 of 5 tasks as expected, two of them bad inputs (runs/mutants.rst)
