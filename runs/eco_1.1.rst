Release 1.1: frame-end order ECO
================================

This run is the functional ECO of release 1.1 on the routed 1.0 layout, and
the whole sign-off of its result with ``--record``
(signoff/nootka_gtc_eco.toml). The change itself, the patched model and bench
and the side-by-side judge bench are described in eco/README.rst, and the
review cases in the design review (E1 to E12).

.. image:: layout_eco.png
   :width: 100%

.. image:: layout_eco_detail.png
   :width: 100%

The pictures are drawn from the ECO layout by ``make eco-picture``. The cells
that the ECO added are red, inside the red frame. The second picture is the
window round them, 30 um on each side.

Patch
-----

We wrote the RTL change so that it touches as few registers as it can. The
first form of the patch held the frame-end record back by gating the queue's
precedence (``end_go``), which changed the next-state function of 577 register
inputs: every queue entry, its clock gate and the counters behind them. The
committed form raises the frame-end record a cycle late instead, with the same
cycles at the outputs, and changes only the frame-end bookkeeping.

``scripts/eco_cones.py`` compares 1.0's final netlist with the patched
synthesis register by register, on 8,192 random patterns in blocks of
different bias, so that wide compares against zero are met too. A first
version with even patterns matched a gate of the new ``end_lost`` cone to a
start net that differs only when the judged line is 0, and sign-off's equiv
check failed on ``u_judge.end_lost``. The biased patterns cut that, and the
proofs below pass.

.. code-block:: text

   eco: changed u_judge.end_pending$_DFFE_PP0P_/D
   eco: changed u_judge.end_lost$_DFFE_PP0P_/D
   eco: changed u_judge.frame_lost$_DFFE_PP0P_/D
   eco: 3 register pins changed, 1 registers added
   eco: added u_judge.end_wait_record$_DFFE_PP0P_ (sg13g2_dfrbpq_1)
   eco: cone of 15 cells, 16 start nets reused

The cone is 15 gates, cut at 16 nets of the start layout that already carry
the needed functions. Seven gates of the old cones lost their last reader and
were swept.

Layout
------

``flow/nootka_gtc/eco.tcl`` ran on 1.0's finished database in about a minute
at eight threads.

.. code-block:: text

   == ECO: 16 cells added from the cones, 7 dead cells swept
   == ECO: u_judge.end_wait_record$_DFFE_PP0P_ joins leaf clknet_leaf_798_clk (7 sinks, 18.5 um away)
   == ECO: u_judge.end_wait_record$_DFFE_PP0P_ enters the scan chain ahead of u_judge.tile_row\[0\]$_DFFE_PP0P_ (4.7 um away)
   == ECO: 16 new cells legalized, no start cell moved
   == ECO: wires of 36 changed nets cleared
   == ECO: 16 cells and 201 fill added, 7 cells and 190 fill removed, 36 nets rerouted

Repair found nothing to do: no slew, load or fanout violation, and no hold
miss in the flow's timer. A first try had taken a start net of ``end_arm``
that fed seven pins already, and repair buffered it. The script now prefers a
start net with five loads or fewer, which left no repair. The new paths read
0.09 to 0.13 ns of hold and over 4 ns of setup in the flow's timer.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off's frozen check and goals)
     - Value
     - Goal
   * - cells_added
     - 16 (15 gates and the new flop)
     - 20 at most
   * - cells_removed
     - 7
     - 7 at most
   * - cells_resized
     - 0
     -
   * - cells_moved
     - 0
     - 0
   * - nets_rerouted
     - 66 (36 with changed pins, 30 neighbours the router touched)
     - 80 at most
   * - Fill
     - 190 taken out, 201 put back (not counted by the frozen check)
     -

Sign-off
--------

The whole sign-off of the ECO configuration with ``--record`` ran at commit
d8c2f7a in 147 minutes, most of it the kit's extra DRC rules, while other runs
shared the machine. It passed 31 checks, frozen and goals among them, with
levels and faults not applicable and the record check writing the 15 figures
of ``nootka_gtc-eco`` into runs/signoff.csv instead of comparing them.

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed, 2 s
   PASS  slack        39 of 39 items passed, 400 s
   PASS  equiv        6 of 6 items passed, 603 s
   PASS  frozen       9 of 9 items passed, 1043 s
   PASS  gatesim      24 of 24 items passed, 1720 s
   PASS  rtl          7 of 7 items passed, 1833 s
   PASS  lvs          11 of 11 items passed, 2403 s
   PASS  drc          3 of 3 items passed, 8779 s
   PASS  goals        8 of 8 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS nootka_gtc-eco: 31 passed; not applicable: levels, faults, record

The mutant check passed its bars with four survivors, the three of
runs/mutants.rst and a fourth that the 1.0 bench leaves too (runs/mutants.rst,
A fourth survivor).

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 (release run)
     - 1.1 (this run)
   * - Setup, worst over both modes and all corners
     - +0.869 ns
     - +0.869 ns
   * - Hold, worst
     - +0.089 ns
     - +0.089 ns
   * - Power of the workload
     - 63.4 mW
     - 63.5 mW
   * - Static IR drop, worst rail
     - 0.08% (0.96 mV)
     - 0.08% (0.96 mV)
   * - Timed endpoints
     - 67,376
     - 67,382
   * - Scan flops on a chain
     - 11,704
     - 11,705 (chain 4: 1,651)

The worst paths did not move (``scripts/signoff_paths.py``):

.. code-block:: text

   func setup at slow_1p08V_125C
        0.870  u_imgd_sram0.u_macro -> u_imgd_sram0.q[40]$_DFF_PP0_  (clk)
        0.879  u_imgd_sram0.u_macro -> u_imgd_sram0.q[43]$_DFF_PP0_  (clk)
        0.882  u_imgd_sram0.u_macro -> u_imgd_sram0.q[44]$_DFF_PP0_  (clk)
        0.897  u_acc_sram1.u_macro -> u_acc_sram1.a_q[15]$_DFF_PP0_  (clk)
        0.903  u_acc_sram1.u_macro -> u_acc_sram1.a_q[8]$_DFF_PP0_  (clk)
   func hold at fast_1p32V_m40C
        0.089  u_correlator.window[2].pixels[135]$_DFFE_PP_ -> u_correlator.capture[1].entry2[54]$_DFFE_PP_  (clk)
        0.089  u_correlator.window[0].pixels[47]$_DFFE_PP_ -> u_correlator.capture[1].entry2[53]$_DFFE_PP_  (clk)
        0.092  u_correlator.window[1].pixels[77]$_DFFE_PP_ -> u_correlator.capture[1].entry1[17]$_DFFE_PP_  (clk)
        0.093  u_correlator.window[0].pixels[103]$_DFFE_PP_ -> u_correlator.capture[0].entry1[31]$_DFFE_PP_  (clk)
        0.094  u_correlator.window[0].pixels[95]$_DFFE_PP_ -> u_correlator.capture[0].entry1[39]$_DFFE_PP_  (clk)
   shift setup at slow_1p08V_125C
        2.959  rst_n -> u_smoother.column[1].row[1].value[9]$_DFFE_PP0P_  (path delay)
        2.959  rst_n -> u_smoother.column[1].row[1].value[12]$_DFFE_PP0P_  (path delay)
        2.960  rst_n -> u_smoother.column[1].row[1].value[3]$_DFFE_PP0P_  (path delay)
        2.960  rst_n -> u_smoother.column[1].row[1].value[4]$_DFFE_PP0P_  (path delay)
        2.960  rst_n -> u_smoother.column[0].row[1].value[3]$_DFFE_PP0P_  (path delay)
   shift hold at fast_1p32V_m40C
        0.089  u_correlator.window[2].pixels[135]$_DFFE_PP_ -> u_correlator.capture[1].entry2[54]$_DFFE_PP_  (clk)
        0.089  u_correlator.window[0].pixels[47]$_DFFE_PP_ -> u_correlator.capture[1].entry2[53]$_DFFE_PP_  (clk)
        0.092  u_correlator.window[1].pixels[77]$_DFFE_PP_ -> u_correlator.capture[1].entry1[17]$_DFFE_PP_  (clk)
        0.093  u_correlator.window[0].pixels[103]$_DFFE_PP_ -> u_correlator.capture[0].entry1[31]$_DFFE_PP_  (clk)
        0.094  u_correlator.window[0].pixels[95]$_DFFE_PP_ -> u_correlator.capture[0].entry1[39]$_DFFE_PP_  (clk)

Our own checks
--------------

``make eco-signoff SIGNOFF_FLAGS=--release`` ran from a clean checkout at
commit 51747f5, with runs/signoff.csv holding this run's figures. It rebuilt
1.0 to its finished database and the ECO on it, wrote the 1.1 views and gave
SIGNOFF PASS with the release bars: 32 checks, record 17 of 17 within 2% of
this run, rebuilt 4 of 4 (the committed views/1.1 came out byte for byte, so
the ECO repeats exactly), frozen 9 of 9 and goals 8 of 8. Its DRC left out the
kit's extra rules, as the command does for releases of over 10,000 cells. Our
own checks on the same layout all passed:

.. code-block:: text

   eco-signoff: PASS eco-signoff-run
   eco-signoff: PASS eco-equiv          (the equivalence checker proved the two equal)
   eco-signoff: PASS eco-xcheck
   eco-signoff: PASS eco-scan-sim       chain 4: 1651 flops, clk, PASS; flops: 11705 of 11705 in chains
   eco-signoff: PASS eco-trunk-report   1257 trunk nets, 0 with faults
   eco-signoff: PASS eco-clock-report   total 11705 flops, 7278 gated (62.2%); SRAM lead 0.339 to 0.458 ns
   eco-signoff: PASS eco-macro-paths    lead that timing allows at the slow corner: 0.000 to 3.745 ns
   eco-signoff: PASS eco-check-views
   eco-signoff: 8 passed, 0 failed

In a second clean checkout of the same commit, ``make signoff
SIGNOFF_FLAGS=--release`` for 1.0 gave SIGNOFF PASS (31 checks) and all ten of
our checks, so 1.0 still builds from the committed files.

The tests of the change ran on their own: the ECO's bench as the sign-off
command runs it (twelve runs, 150 s), ``make eco-bench-1.0`` (end_order fails
on the 1.0 RTL with the order and bit-29 messages), and ``make
eco-judge-unit`` (467 scenarios: 412 pass on 1.1, 55 are the listed misses F3
and F4, none fails otherwise; 1.0 fails all 72 fault scenarios).

Not checked
-----------

DRC density was not checked, since the block is delivered unfilled. The SRAM
macros are black boxes to DRC and LVS. Glitch power is left out of the power
figure. The ECO's own paths are not among the worst paths that the sign-off
reports list, so their sign-off slack is known only to be above the worst.
