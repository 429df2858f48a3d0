Sign-off of the closing layout
==============================

This run is the whole sign-off of the closing layout with ``--record``, at
commit 651167e, in 78 minutes on 15 cores. It passed 30 checks, DRC (3 of 3,
the kit's deck with its extra rules) and LVS (11 of 11) among them. The record
check failed only because the pending row for the record was still listed
while nothing failed under it, so the row was removed and the figures it wrote
were committed as runs/signoff.csv (commit 53eb6e8).

.. code-block:: text

   PASS  slack        39 of 39 items passed, 208 s
   PASS  electrical   19 of 19 items passed, 187 s
   PASS  gatesim      22 of 22 items passed, 732 s
   PASS  mutants      2 of 2 items passed, 853 s
   PASS  lvs          11 of 11 items passed, 1104 s
   PASS  drc          3 of 3 items passed, 4675 s
           note: density was not checked
   FAIL  record       0 of 1 items passed, 0 s
           fail pending/*: nothing fails under the pending row nootka_gtc:record: remove the row
   SIGNOFF FAIL nootka_gtc (not signed off): 30 passed; failed: record

What changed since the freeze layout
------------------------------------

* RTL: the reads that could pass the end of a vector are bounded
  (runs/rtl_fixes.rst), the judge drops an older waiting frame-end record and
  counts it in LOST and END_LOST (design review, case S6), and clock gates
  cover three more units (runs/clock_gating.rst).
* Scan: a clock gate that synthesis adds gets test_mode on its test enable.
* Routing: every trunk net keeps to Metal4 and Metal5 (runs/trunk_layers.rst),
  and a routed ECO step repairs slew and load on extracted wires with a 15%
  margin, because sign-off's slow corner takes 1.12 times the nominal
  capacitance. Without it a hold delay cell drove tol_sram's B_MEN and B_WEN
  at 0.688 ns against the macro's 0.595 ns, and a later layout had one net at
  0.806 ns against 0.8.
* Reports: the clock report now times the clock tree with its extracted wires,
  and the views' timing models are written without the flow's sign-off aim
  (runs/timing_correlation.rst).

.. list-table::
   :header-rows: 1

   * - Figure
     - Freeze (runs/signoff_freeze.rst)
     - Closing
   * - Setup, worst over both modes and all corners
     - +0.887 ns
     - +0.869 ns
   * - Hold, worst
     - +0.095 ns
     - +0.089 ns
   * - Electrical
     - 19 of 19
     - 19 of 19
   * - Power of the workload
     - 67.7 mW
     - 63.4 mW (clock 10.9, macros 16.7)
   * - Static IR drop, worst rail
     - 0.06%
     - 0.08% (0.96 mV)
   * - Cells at synthesis (sign-off's count)
     - 63,455
     - 63,699
   * - Trunk nets off Metal4/Metal5 (our report)
     - 250 of 970
     - 0 of 1,257
   * - Macro clock lead at the slow corner (our report)
     - 0.23 to 0.29 ns, read without wires
     - 0.339 to 0.458 ns
   * - Flops behind a clock gate (our report)
     - 52.7%
     - 62.2% (7,278 of 11,704)
   * - Record check
     - failed (partial record)
     - written whole

Worst paths
-----------

Five worst setup paths at the slow corner and hold paths at the fast corner in
each mode, from the sign-off timing reports of this run
(``scripts/signoff_paths.py``). The reports list the worst paths of each path
group, so these are the five worst among those.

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

The SRAM read paths are the worst setup paths, with the macros clocked 0.34 to
0.46 ns ahead. The worst hold paths are short correlator register-to-register
paths at the fast corner, 0.089 ns over the 4% capture derate.

Our own checks on this layout
-----------------------------

Run on the same layout with ``make``: equivalence of the placed and the
finished netlists with the RTL (no unknowns taken as don't-care), scan shift
of all eight chains with its three bad cases, the four-state reset check, the
trunk report, the clock report, the macro path report (the SRAM paths allow a
lead of 0 to 3.745 ns) and the views check with its seven bad cases. All
passed.

Not checked
-----------

DRC density was not checked, since the block is delivered unfilled and the
chip's fill covers it. The SRAM macros are black boxes to DRC and LVS. Glitch
power is left out of the power figure, because the activity comes from a
simulation without cell delays. The mutant check passes with the three
survivors of runs/mutants.rst.

Release run
-----------

At commit 53eb6e8, with runs/signoff.csv committed and signoff/pending
empty, ``make signoff SIGNOFF_FLAGS=--release`` ran once from a clean
checkout at eight threads: synthesis and every layout stage, the views, the
whole sign-off with its release bars, then our own checks. It took 22
minutes.

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed, 1 s
   PASS  drc          3 of 3 items passed, 957 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS nootka_gtc: 31 passed; not applicable: frozen, levels, faults
   signoff: 10 passed, 0 failed

The clean build rebuilt the committed views byte for byte, and every figure
equals that of the recorded run. The release run's DRC left out the kit's
extra rules, which the recorded run had passed on the same layout (4,675 s of
its 78 minutes).
