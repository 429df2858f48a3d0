Release 2.2: frame-end status ECO made with 2.1's spares
=========================================================

This run is release 2.2's metal-only ECO on 2.1's routed layout
(``make eco-2.2``), with the sign-off command's logic and timing groups and
our own checks on its result. The change itself, FRAMES counted when a
frame-end record is made and STATUS bit 5 while it waits, is described in
the release notes (release/2.2/README.rst), which also give the layout steps.

Start
-----

The start is a copy of 2.1's finished database and final DEF as the release
run of 2.1 built them. Its DEF gives the committed listing of 2.1's base
layers, instance for instance, and the ECO reads nothing else. The same check
on a copy with ``u_judge.end_arm`` moved one site east stops the ECO before
it reads the layout:

.. code-block:: text

   only in views/2.1/nootka_gtc.base_layers.txt: u_judge.end_arm$_DFF_PP0_ sg13g2_sdfrbpq_1 3063360 578340 N PLACED
   only in build/nootka_gtc-2.2/start_case/cell_moved/start.def: u_judge.end_arm$_DFF_PP0_ sg13g2_sdfrbpq_1 3063840 578340 N PLACED
   bad case tests/cases/eco_start/cell_moved.sed rejected (ECO start .* is not the layout of)

The first runs started from a copy of 2.1 taken before 2.1 named its spare
tie nets and open leaf buffer nets apart from their cells
(``spare_x01y1_clock_clk`` was both). The sign-off command's Verilog reader
refuses such a netlist, so its logic group could read neither that 2.1 nor
2.2's first layout:

.. code-block:: text

   ERROR: Cannot add cell `\spare_x01y1_clock_clk' because a signal with the same name was already created

The ECO then renamed those 781 nets with the suffix ``_net``. The run
recorded here starts from 2.1 as it is now, with the nets named apart, and
the ECO found none to rename. Its final layout has the same shapes on every
layer as the run on the earlier copy (``scripts/layer_compare.py`` with no
layer allowed to change), and only those nets' names differ.

Cones
-----

``scripts/eco_cones.py --rewire`` compared 2.1's final netlist, spares left
out, with 2.2's RTL synthesized from the ten spare types (69,179 cells):

.. code-block:: text

   eco: changed u_judge.u_frame_count_gate.u_icg/GATE
   eco: changed u_ring.ring_out_data[5]$_DFF_PP0_/D
   eco: changed u_judge.st_frames[0]$_DFFE_PP0P_/D   (and bits 1 to 7)
   eco: 37 patterns where a changed pin differs, copied 102 times each for every changed pin with inputs flipped, and 253 with one input of its cones flipped
   eco: 3 pins on _034066_ move to u_judge.end_arm, 9 of 10 changed pins settled
   eco: u_ring.ring_out_data[5]$_DFF_PP0_/D takes the old value or _005131_, _013075_, _033233_ and u_ring.status_wait_copy (1 selects of the same value)
   eco: u_ring.status_wait_copy$_DFFE_PP0P_ loads through a mux on _001531_
   eco: u_ring.status_wait_hold$_DFFE_PP_ loads through a mux on _016391_ (data inverted)
   eco: cone of 2 cells, 8 cells made, 4 start pins moved, 10 start nets reused

The comparison as 1.1 and 1.2 ran it copied 56 cells, 21 of them for FRAMES
alone, because 2.2's synthesis folds ``end_arm`` into its own incrementer and
none of its nets matches one of 2.1. Moving the three pins that read
``end_go || end_drop`` onto ``end_arm`` settles the count and its gate
without a gate, proved over every input combination. Bit 5 of the ring's
read byte first took its copied cone of 30 gates, which loaded 37 start nets
of the ring's decoder. Several of those were slow already, and the first
layouts kept failing the slew limit on one of them or another, while the
islands round the ring ran out of buffers for repeaters. The select that
replaced the cone (three start nets and five gates) cannot be proved on its
own, since it has too many inputs. The comparison takes it only because
exactly one select fits the patterns once each input of the pin's cones is
flipped alone at the differing patterns; before that block two selects
fitted. The sign-off's equiv check then proved the finished netlist equal to
2.2's synthesis, this select included.

Spares
------

13 spares are used in four islands (``make eco-spares-2.2``): 9 gates, 2
buffers and 2 flops. The distance is from the spare to the nearest cell of
the start logic on its nets, or to the nearest spare where it has none.

.. list-table::
   :header-rows: 1

   * - Spare
     - Island
     - Use
     - Joins at
   * - spare_x15y2_nand2_0, nand2_2, nor2_0, nor2_1, inv1_1
     - x15y2
     - bit 5's term
     - 54, 65, 2 (spare), 70 and 38 um
   * - spare_x15y2_buf2_0
     - x15y2
     - new load of ``_033233_``, at the fanout limit
     - 68 um
   * - spare_x16y3_nor2_2, inv1_1
     - x16y3
     - ``end_pending || end_wait_record``
     - 137 um, 18 um (spare)
   * - spare_x16y3_mux2_0, spare_x15y3_flop_clk_0
     - x16y3, x15y3
     - ``status_wait_hold``, its load on ``status_load``
     - 154 um, 6 um
   * - spare_x15y3_mux2_0, spare_x14y3_flop_ring_1
     - x15y3, x14y3
     - ``status_wait_copy``, its load on ``status_take``
     - 15 um, 13 um
   * - spare_x14y3_buf2_0
     - x14y3
     - hold delay of the ring_clk flop's scan output
     - 88 um

The clk flop takes the open leaf buffer ``spare_x15y3_clock_clk`` (15 um), the
ring_clk flop a free sink on ``clknet_leaf_7_ring_clk`` (65 um). That leaf
has wires on Metal4 and Metal5, which it keeps, and a branch on Metal3
reaches the new sink.

Route
-----

The ECO took 4 minutes 17 seconds at six threads, the cone comparison and
the survey of the start included:

.. code-block:: text

   == ECO: 0 nets named as a cell take the suffix _net
   == ECO: 49 pins connected, 43 nets changed, 13 new, 42 to route, 1 to take a branch
   == ECO route: 84204 nets held, 42 to route
   == ECO route: detailed route leaves 0 violations, 0 more at branches
   == ECO check: 0 design rule violations round the new wires
   == ECO: 13 spares used, 43 nets routed again, 18 endpoints changed
   == ECO timing: 0 slew and 0 load violations
   == ECO timing: 0 pins of the routed nets over 0.72 ns

The masks of the final DEF against 2.1's (``make eco-layers-2.2``), counting
each shape of a wire or via whatever its net:

.. code-block:: text

   Metal1         87 shapes added,     74 removed
   Metal2        481 shapes added,    303 removed
   Metal3        300 shapes added,    169 removed
   Via1           63 shapes added,     44 removed
   Via2          153 shapes added,     95 removed
   layer_compare: PASS only Metal1, Metal2, Metal3, Via1, Via2 changed, all of them allowed

The same comparison fails on a copy with one Metal4 segment moved by 5 nm.
No connection needed a higher layer.

An earlier layout with the 30-gate cone used 46 spares and routed 144 nets
again, 32 of them neighbours released from the hold, and the first of those
routed 8 nets with Metal4 or Metal5 wires afresh on the lower metals, which
changed Metal4, Metal5, Via3 and Via4. The branches on kept wires came from
that.

Checks
------

Every check below ran on the layout of the ECO run above.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Run time
   * - ``signoff run signoff/nootka_gtc-2.2.toml --only logic``
       (``--out build/signoff/eco22_logic``)
     - 6 of 6 passed: size, structure, crossings (81 on the status
       snapshot's qualified entry, the new bit among them), equiv, rtl, and
       frozen (base layers, ports, pins, pin order, outline, Metal4 to
       TopMetal2 with their vias, 0 changes each; cells added, removed,
       resized and moved 0; nets rerouted 43)
     - 15 min 22 s at 3 cores
   * - ``signoff run signoff/nootka_gtc-2.2.toml --only timing``
       (``--out build/signoff/nootka_gtc-2.2``)
     - 8 of 8 passed: setup +0.841 ns, hold +0.095 ns, slews and loads
       within limits (19 of 19), parasitics on every net
     - 16 min 57 s at 3 cores
   * - Scan shift of 2.2's final netlist (``make eco-scan-sim-2.2``)
     - passed: chains 0 to 6 of 1,651 flops but chain 3 of 1,652, chain 7 of
       153, 11,711 of 11,711 flops in chains and 228 spare flops set apart;
       its five bad cases rejected
     - 1 min 41 s
   * - ECO endpoint slack (``make eco-endpoint-slack-2.2``)
     - 18 endpoints, worst setup +5.035 ns (``st_frames[7]``, func, slow),
       worst hold +0.097 ns (``u_ring.status_hold[64]/SCD``, fast, both
       modes); its bad case rejected
     - 2 s
   * - Clock report (``make clock-report-2.2``)
     - passed: 11,711 of 11,711 flops clocked, the two new ones ungated
       under "spares in use", 228 spare flops set apart, 153 sinks on
       ring_clk; macro leads 0.341 to 0.463 ns as in 2.1; its bad case
       rejected
     - 17 s
   * - Macro paths (``make macro-paths-2.2``)
     - passed, leads as in the clock report
     - 13 s
   * - Trunk report (``make eco-trunk-report-2.2``)
     - passed: 1,153 trunk nets, none off Metal4 and Metal5 or without the
       rule, 90 open outputs of spare leaf buffers set apart (2.1 has 91);
       its bad case rejected
     - 1 s
   * - Masks (``make eco-layers-2.2``)
     - passed, Metal1 to Metal3 and Via1, Via2 only; its bad case rejected
     - 3 min
   * - Start (``make eco-start-case-2.2``)
     - the moved-cell case rejected
     - 2 s

Worst slack of each kind of changed endpoint (ns, func mode; the shift mode
reads the same or more):

.. code-block:: text

   endpoint                                 slow setup  slow hold  fast setup  fast hold
   u_judge.st_frames[7]$_DFFE_PP0P_/D            5.035      0.696       7.182      0.252
   u_judge.u_frame_count_gate.u_icg/GATE         7.104      0.997       7.951      0.341
   u_ring.ring_out_data[5]$_DFF_PP0_/D          19.340      1.029      22.138      0.360
   spare_x15y3_flop_clk_0/D                      5.196      1.093       7.271      0.382
   spare_x14y3_flop_ring_1/D                     7.282      1.232       8.193      0.423
   u_ring.status_hold[64]$_DFFE_PP_/SCD          7.411      0.331       8.047      0.097
   u_ring.shadow[21]$_DFFE_PP0P_/SCD            38.256      0.894      39.219      0.298

What failed or went unchecked
-----------------------------

* The select of bit 5 is proved only by the sign-off's equiv and rtl checks
  of the whole netlist, not by the cone comparison itself.
* Our own equivalence of the finished netlist with 2.2's RTL
  (``make equiv RELEASE=2.2 EQUIV_NAME=equiv_final``) gave no answer in its
  600 s budget (10 min 10 s in all): the checker pairs registers by name and
  found no partner for the two spare flops that hold the new registers, so
  three points were not compared in full (tools/README.rst). It is no longer
  among 2.2's own checks; the sign-off's equiv and rtl checks pair them and
  passed. ``make equiv-final-2.2`` itself, run from a build folder with no
  stamps of 2.0 and 2.1, began to rebuild them, because its sub-make does not
  inherit make's ``-o``, and was stopped.
* The ring_clk flop's scan output passes a spare buffer for hold
  (``ECO22_SCAN_DELAY``) because the first layout with the island's own
  leaf buffer missed hold by 27 ps at the fast corner. The setting names the
  clock, not the path, so it holds for any layout the ECO makes.
* The slew of a start net that takes a new load is estimated from the
  survey of 2.1 with Liberty's tables and a detour of 1.5 times the straight
  distance; the layout session's timing, against 0.72 ns, is the check.
* ``make views-2.2`` writes 2.2's views, which are committed under
  views/2.2 and held by the ``[[rebuilt]]`` items of 2.2's sign-off. The LEF
  has 2.1's 162 pins with the same shapes, size and obstructions, but lists
  VDD and VSS first, because the ECO's sessions read the layout from DEF; it
  is not byte for byte 2.1's. The port timing of the Liberty views is within
  1 ps of 2.1's at every corner (``scripts/port_timing.py``).
* 2.2's bench and lockstep are in their own record (runs/bench_2.2.rst).


Sign-off
--------

The whole sign-off of 2.2 ran in a clean clone of commit 1227623 with
``--record`` and passed 31 checks, DRC with the kit's extra rules (3 of 3, 5,809 s) and
LVS (11 of 11) among them, and failed one: the design check, since 2.2's
design file then listed thirteen runs of the bench and the sign-off allows
twelve. 2.2's bench now joins four runs of frame sequences into one
(runs/bench_2.2.rst), and a run with ``--record`` on every group but the
decks, in a clean clone of commit 60a7161, passed all 29 of its checks and
wrote the 15 figures of ``nootka_gtc-2.2`` into runs/signoff.csv (committed
in 05410f6). All eleven of our own checks passed on the layout.

.. code-block:: text

   PASS  frozen       13 of 13 items passed, 393 s
   PASS  mutants      2 of 2 items passed, 1828 s
   PASS  goals        10 of 10 items passed, 0 s
   SIGNOFF PARTIAL nootka_gtc-2.2 (not signed off): 29 passed; not applicable: levels, faults, record; not run: drc, lvs

.. list-table::
   :header-rows: 1

   * - Figure
     - 2.1
     - 2.2
   * - Setup slack, worst (ns)
     - +0.841
     - +0.841
   * - Hold slack, worst (ns)
     - +0.095
     - +0.095
   * - Workload power (mW)
     - 43.602
     - 43.610
   * - Static IR drop, worse rail
     - 0.04% (0.50 mV)
     - 0.04% (0.50 mV)

2.2's bench covers 99.8% of the RTL's lines and 98.8% of its branches, and
catches 28 of the 30 mutants drawn (17 of 20 in control logic). The two
survivors are 0 (warp ``clamp_x``), which no input at 15 shifts shows
(runs/mutants.rst), and 19 (line control ``stats_ahead[1]``), which 2.2's
bench does not hold a statistics row back for; 2.3's bench does.

The release run is commit 05410f6: ``make signoff-2.2
SIGNOFF_FLAGS=--release`` from a clean checkout built 1.0, the 1.1 and 1.2
ECOs, 2.0, 2.1 and 2.2's ECO from the committed files, rebuilt views/2.2
byte for byte and held the figures to the record. All eleven of our own
checks passed after it. The whole run took 57 minutes.

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed, 1 s
   PASS  lvs          11 of 11 items passed, 1774 s
   PASS  drc          3 of 3 items passed, 1967 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS nootka_gtc-2.2: 32 passed; not applicable: levels, faults
   signoff: 12 passed, 0 failed

The release run's DRC left out the kit's extra rules, as the command does for
a release of over 10,000 cells; the whole run at 1227623 ran them on the
same layout.
