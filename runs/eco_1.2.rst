Release 1.2: lost-record count ECO
==================================

This run is the functional ECO of release 1.2 on the routed 1.1 layout, and
the whole sign-off of its result with ``--record``
(signoff/nootka_gtc_eco-1.2.toml). The change, the patched model and benches
are described in the release's ECO notes (eco/1.2/README.rst), and the review
of the judge's record path in the design review (R-1 to R-38).

.. image:: layout_eco_1.2.png
   :width: 100%

.. image:: layout_eco_1.2_detail.png
   :width: 100%

The pictures are drawn from the 1.2 layout by ``make eco-picture-1.2``. The
cells that the ECO added are red, inside the red frame, and the second picture
is the window round them, 30 um on each side.

Patch and cone
--------------

The judge patch changes two expressions, ``record_lost`` and ``tile_unsent``.
``scripts/eco_cones.py`` compares 1.1's final netlist with the synthesis of
1.2's RTL register by register:

.. code-block:: text

   eco: changed u_judge.lost_pending[0]$_DFF_PP0_/D   (and bits 1 to 6)
   eco: changed u_judge.end_pending$_DFFE_PP0P_/D
   eco: changed u_judge.end_lost$_DFFE_PP0P_/D
   eco: changed u_judge.end_wait_record$_DFFE_PP0P_/D
   eco: changed u_judge.frame_lost$_DFFE_PP0P_/D
   eco: 11 register pins changed, 0 registers added
   eco: cone of 57 cells, 32 start nets reused
   eco: reuse of start nets by every input combination: 72 proved, 1 refuted, 31 over 24 inputs

The first 1.2 layout took the cones as 1.1's did, cut wherever a start net
agreed with the needed value on 8,192 random patterns. That gave a cone of 43
gates, and sign-off's equiv and rtl checks then found six registers whose
next state differed from the RTL (``end_lost``, ``frame_lost`` and
``lost_pending[3]`` to ``[6]``). A reused net had agreed on every pattern but
not on every input combination; we did not trace which combination. The
patterns of independent register bits rarely meet a conjunction of many
conditions, such as a tile record entering at a row start. The script now proves each
reuse over every combination of the two nets' inputs, up to 24 of them, and
copies the gate where it cannot. One candidate was refuted, 31 were too wide
to prove, and the cone grew to 57 gates. 1.1's cones come out unchanged under
the same proof (1,809 reuses proved, none refuted). ``end_pending`` and
``end_wait_record`` change only in a cycle that no run report can meet, which
the review settles (R-11, R-12).

Layout
------

``flow/nootka_gtc/eco.tcl`` ran on 1.1's finished database in about a minute
at eight threads.

.. code-block:: text

   == ECO: 57 cells added from the cones, 42 dead cells swept
   == ECO: 57 new cells legalized, no start cell moved
   == ECO: wires of 98 changed nets cleared
   == ECO: 0 new cells legalized, no start cell moved
   == ECO: 57 cells and 491 fill added, 42 cells and 458 fill removed, 98 nets rerouted

Repair found nothing to do: no slew, load or fanout violation and no hold miss
in the flow's timer, so no cell was inserted. The database of 1.1 keeps its
start cells marked dont-touch, which stopped the first try at the first rewire
(ODB-0370); the script now clears those marks before its edits and sets them
again for its own start cells. Thirteen of 1.1's 15 ECO gates were swept with
the old cones. Fill round the new cells was taken out, 1.1's ``ECO_FILL_*``
cells among it, and put back as ``ECO12_FILL_*``.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off's frozen check and goals)
     - Value
     - Goal
   * - cells_added
     - 57 (the cone's gates)
     - 65 at most
   * - cells_removed
     - 42
     - 42 at most
   * - cells_resized
     - 0
     -
   * - cells_moved
     - 0
     - 0
   * - nets_rerouted
     - 157 (98 with changed pins, and neighbours the router touched)
     - 190 at most
   * - Fill
     - 458 taken out, 491 put back (not counted by the frozen check)
     -

Sign-off
--------

The whole sign-off of the 1.2 configuration with ``--record`` ran at commit
5f8f315 (its sign-off inputs are those of 36c4588, which changed the README
only). A first start of it was killed by the kernel for memory in its DRC
step, while two release runs of 1.0 and 1.1 shared the machine, and was
started again with one release run beside it. The second start passed 31
checks, frozen and goals among them, with levels and faults not applicable
and the record check writing the 15 figures of ``nootka_gtc-eco-1.2`` into
runs/signoff.csv instead of comparing them. DRC with the kit's extra rules
took 9,555 s of it.

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed, 2 s
   PASS  bench        16 of 16 items passed, 192 s
   PASS  slack        39 of 39 items passed, 408 s
   PASS  equiv        6 of 6 items passed, 507 s
   PASS  frozen       9 of 9 items passed, 978 s
   PASS  gatesim      24 of 24 items passed, 1558 s
   PASS  rtl          7 of 7 items passed, 1964 s
   PASS  mutants      2 of 2 items passed, 2158 s
   PASS  lvs          11 of 11 items passed, 2964 s
   PASS  drc          3 of 3 items passed, 9555 s
   PASS  goals        8 of 8 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS nootka_gtc-eco-1.2: 31 passed; not applicable: levels, faults, record

The mutant check drew the fourth survivor of release 1.1 again (mutant 32,
``tol_ahead >= 4'sd1`` in ``rtl/line_control.v``) and 1.2's bench caught it,
in test=numerics. Three survivors remain, the three of the mutant record.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1 (recorded run)
     - 1.2 (this run)
   * - Setup, worst over both modes and all corners
     - +0.869 ns
     - +0.870 ns
   * - Hold, worst
     - +0.089 ns
     - +0.089 ns
   * - Power of the workload
     - 63.5 mW
     - 63.4 mW
   * - Static IR drop, worst rail
     - 0.08% (0.96 mV)
     - 0.08% (0.96 mV)
   * - Timed endpoints
     - 67,382
     - 67,382
   * - Wire length
     - 4,599,720 um
     - 4,603,426 um
   * - Scan flops on a chain
     - 11,705
     - 11,705 (chain lengths unchanged)

The five worst setup and hold paths of each mode are the same paths with the
same slacks as in 1.1 (``scripts/signoff_paths.py`` on both runs):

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

ECO endpoints
~~~~~~~~~~~~~

The ECO changed the next state of eleven register inputs and added no
register, so these are all of its endpoints (``make eco-endpoint-slack-1.2``,
from the list that the ECO step writes). The slacks in ns are the sign-off
command's own, read from the timing tables of this run: OpenSTA inside the
command, on the parasitics that the command extracted from the 1.2 layout, one
corner and mode at a time. In brackets are the same endpoints in 1.1's
recorded run.

.. list-table::
   :header-rows: 1

   * - Endpoint (D pin)
     - func slow setup
     - func slow hold
     - func fast setup
     - func fast hold
     - shift slow setup
     - shift slow hold
     - shift fast setup
     - shift fast hold
   * - ``end_lost``
     - 1.784 (3.577)
     - 0.942 (0.983)
     - 6.086 (6.722)
     - 0.339 (0.353)
     - 33.089 (34.882)
     - 0.942 (0.983)
     - 37.391 (38.027)
     - 0.339 (0.353)
   * - ``end_pending``
     - 2.053 (5.035)
     - 0.928 (0.878)
     - 6.149 (7.246)
     - 0.329 (0.313)
     - 33.358 (36.339)
     - 0.928 (0.878)
     - 37.454 (38.551)
     - 0.329 (0.313)
   * - ``end_wait_record``
     - 2.189 (5.181)
     - 0.850 (0.857)
     - 6.199 (7.299)
     - 0.304 (0.309)
     - 33.494 (36.486)
     - 0.850 (0.857)
     - 37.504 (38.604)
     - 0.304 (0.309)
   * - ``frame_lost``
     - 1.809 (4.797)
     - 0.811 (0.787)
     - 6.089 (7.088)
     - 0.287 (0.280)
     - 33.114 (36.102)
     - 0.811 (0.787)
     - 37.394 (38.393)
     - 0.287 (0.280)
   * - ``lost_pending[0]``
     - 2.530 (4.511)
     - 1.476 (1.114)
     - 6.346 (6.976)
     - 0.531 (0.406)
     - 33.834 (35.816)
     - 1.476 (1.114)
     - 37.651 (38.281)
     - 0.531 (0.406)
   * - ``lost_pending[1]``
     - 2.426 (4.191)
     - 1.150 (1.018)
     - 6.291 (6.858)
     - 0.430 (0.384)
     - 33.730 (35.496)
     - 1.150 (1.018)
     - 37.596 (38.163)
     - 0.430 (0.384)
   * - ``lost_pending[2]``
     - 2.329 (4.072)
     - 1.192 (1.069)
     - 6.250 (6.807)
     - 0.449 (0.412)
     - 33.634 (35.377)
     - 1.192 (1.069)
     - 37.555 (38.112)
     - 0.449 (0.411)
   * - ``lost_pending[3]``
     - 1.940 (3.922)
     - 1.149 (0.960)
     - 6.110 (6.747)
     - 0.430 (0.358)
     - 33.245 (35.227)
     - 1.149 (0.960)
     - 37.415 (38.052)
     - 0.430 (0.358)
   * - ``lost_pending[4]``
     - 1.769 (3.787)
     - 1.000 (1.058)
     - 6.049 (6.695)
     - 0.373 (0.396)
     - 33.074 (35.092)
     - 1.000 (1.058)
     - 37.354 (38.000)
     - 0.373 (0.396)
   * - ``lost_pending[5]``
     - 1.625 (3.547)
     - 1.085 (0.968)
     - 5.990 (6.601)
     - 0.406 (0.367)
     - 32.930 (34.853)
     - 1.085 (0.968)
     - 37.295 (37.906)
     - 0.406 (0.367)
   * - ``lost_pending[6]``
     - 1.513 (3.639)
     - 0.941 (1.009)
     - 5.951 (6.632)
     - 0.349 (0.382)
     - 32.818 (34.945)
     - 0.941 (1.009)
     - 37.256 (37.937)
     - 0.349 (0.382)

Setup on these endpoints fell by 1.7 to 3.0 ns at the slow corner and by 0.6
to 1.1 ns at the fast one. The new cones are deeper than 1.1's, since they
are copied back towards the registers wherever a start net could not be
proved equal. The worst, +1.513 ns on ``lost_pending[6]``, is still 0.64 ns
above the block's worst path. Hold moved by -0.07 to +0.36 ns at the slow
corner and -0.03 to +0.13 ns at the fast one, and the worst is +0.287 ns at
the fast corner. We did not trace each path's share of cell and wire delay.

The ECO's own timer (the place-and-route tool's, with its own extraction)
read hold on the same endpoints at 0.10 to 0.20 ns before repair, which found
no miss.

The new cases on 1.1's RTL
~~~~~~~~~~~~~~~~~~~~~~~~~~

``make eco-bench-previous-1.2`` ran 1.2's testbench on 1.1's RTL. Only
end_order fails, with both faults:

.. code-block:: text

   BENCH FAIL frame 13: frame-end record c00d0002 has bit 29 clear, 1 of its 2 records received
   BENCH FAIL frame 15: frame-end record c00f0002 has bit 29 clear, 1 of its 2 records received
   BENCH FAIL frame 16: frame-end record e0100000 has bit 29 set, 128 of its 128 records received

Frames 13 and 15 are F3 (the record of the run closed by pixel 510 is
overwritten uncounted) and frame 16 is F4 (the row's last tile record entered
as the row was cut and was counted lost). The LOST check fails in the same run
(LOST 4 too high: 2 short from F3, 6 too many from F4).

The side-by-side bench (``make eco-judge-unit-1.2``) ran 747 scenarios: 1.2
passed all of them with no listed miss, and 1.1 failed all 141 F3 and F4
scenarios with that kind. ``make eco-tolerance-mutant-1.2`` passed: numerics
passes on 1.2's sources and fails on a copy with the survivor, with
``BENCH FAIL frame 2: defect record 40125800, expected 40105000``.

Our own checks
--------------

The same make run then ran our own checks on the 1.2 layout, all passing:

.. code-block:: text

   eco-signoff: PASS eco-endpoint-slack worst over the ECO's endpoints: setup 1.513 ns, hold 0.287 ns
   eco-signoff: PASS eco-equiv          (the equivalence checker proved the layout's netlist equal to 1.2's RTL)
   eco-signoff: PASS eco-xcheck
   eco-signoff: PASS eco-scan-sim       chains 0 to 6: 1650, 1650, 1650, 1651, 1651, 1650, 1651 flops; chain 7: 152; 11705 of 11705 in chains
   eco-signoff: PASS eco-trunk-report   1257 trunk nets, 0 with faults
   eco-signoff: PASS eco-clock-report   total 11705 flops, 7278 gated (62.2%); SRAM lead 0.339 to 0.458 ns
   eco-signoff: PASS eco-macro-paths    lead that timing allows at the slow corner: 0.000 to 3.745 ns
   eco-signoff: PASS eco-check-views

The clock report has no new flop to show beside its neighbours, since the ECO
added none, and no clock cell changed.

Release runs
------------

``make eco-signoff-1.2 SIGNOFF_FLAGS=--release`` ran from a clean checkout at
commit 1b42ca8, with runs/signoff.csv holding this run's figures. It rebuilt
1.0 to its finished database, 1.1's ECO on it and 1.2's ECO on that, wrote
the 1.2 views and gave SIGNOFF PASS with the release bars: 32 checks, record
17 of 17 within 2% of this run, rebuilt 4 of 4 (views/1.2 came out byte for
byte, so both ECOs repeat exactly), frozen 9 of 9 and goals 8 of 8. All eight
of our own checks passed after it. Its DRC left out the kit's extra rules, as
the command does for releases of over 10,000 cells.

In a second clean checkout of the same commit, ``make signoff
SIGNOFF_FLAGS=--release`` for 1.0 gave SIGNOFF PASS (31 checks, record 17 of
17, rebuilt 4 of 4) and all ten of our checks. ``make eco-signoff
SIGNOFF_FLAGS=--release`` for 1.1 ran from a clean checkout at commit 5f8f315
and gave SIGNOFF PASS (32 checks, rebuilt 4 of 4) and all eight of our ECO
checks; the commits after it changed documents and the 1.2 record only. CI
(``.ci/run``, 19 steps, empty HOME) passed on a clean checkout at commit
36c4588 in about 45 minutes.

Not checked
-----------

DRC density was not checked, since the block is delivered unfilled. The SRAM
macros are black boxes to DRC and LVS. Glitch power is left out of the power
figure.
