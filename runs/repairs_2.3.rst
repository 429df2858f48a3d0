Release 2.3: layout of the repaired RTL
=======================================

Release 2.3 is 2.2's RTL with two repairs (release/2.3/README.rst), laid out
again from its own synthesis with 2.1's spare plan, pins and outline. This
record gives how the layout was made, what stopped the first two runs, and
the sign-off's figures against 2.2.

.. image:: layout_2.3.png
   :width: 100%

The picture is 2.3's routed layout, drawn by ``make picture-2.3``, with the
110 islands of spare cells framed in red.

Layout
------

The flow is 2.1's, spares and their clock room included, on 2.3's netlist
(64,173 cells at synthesis against 2.0's 63,997). The floorplan reads the pins
from flow/nootka_gtc-2.3/pins.txt, a table of 2.0's final DEF that make
writes back as a pins-only DEF. It holds the same 160 pins as 1.0's
floorplan, since no release has moved a pin.

.. code-block:: text

   == spares: 110 islands, 2090 cells and 440 tie groups
   == spares: 118 flops with a free sink on a leaf, 102 leaf buffers with open outputs added
   spare_map: PASS 110 islands, 8 with a ring_clk flop, every spare flop within 150 um of a free clock sink

The first run stopped at the clock tree stage's check with
``u_stats_sram.u_macro leads its flops by 0.298 ns``, under the plan's range
of 0.3 to 0.5 ns. The macro attach had hung it on a tree net 301 um away with
an estimated lead of 0.313 ns, and legalization and the repairs after it took
15 ps off. Keeping spare leaf buffers off the nets that feed a macro's clock
buffer moved it by 1 ps only, so that change was dropped, and the attach now
aims 30 ps above the minimum.

The second run, after the ring repair's last change had moved the placement,
stopped in the attach itself: no tree net gave ``u_ref_sram0`` a lead of 0.33
ns. Every net near the macro arrived so early that its estimated lead lay
above the plan's maximum, and the attach charged that as 1 mm of wire per
0.1 ns. It tried nets 445 to 930 um away instead, whose feeder buffers left
leads of 0.01 to 0.29 ns. The trim buffers that follow the attach take about
0.11 ns each off a lead that is too long, so the charge now starts 0.3 ns
above the maximum. The third run hung every macro within 64 um of its net
and trimmed the leads into range:

.. code-block:: text

   == u_ref_sram0    on clknet_leaf_3_clk           9.9 um away: lead 0.567 ns
   == u_ref_sram0    with 2 trim buffers: lead 0.333 ns
   == u_stats_sram   on clknet_leaf_8_clk           5.1 um away: lead 0.594 ns
   == u_stats_sram   with 2 trim buffers: lead 0.357 ns

After the routed lead ECO the leads are 0.385 to 0.470 ns. Both changes apply
to 2.3 alone (flow/nootka_gtc-2.3/lead_guard.tcl), so 2.0's and 2.1's layouts
rebuild as released.

The router counted its result clean, but the sign-off's routing check found
one Metal1 spacing fault, on the net ``u_warp.strip_start[0].value[5]`` at
3590.505, 322.260 um, where the router had added three small Metal1 patches
beside the Q pin of the net's flop:

.. code-block:: text

   FAIL  routing      5 of 6 items passed, 2009 s
           fail rules/Metal_Spacing/Metal1: 1 in .../routing/violations.txt: u_warp.strip_start[0].value[5] at 3590.505 322.260 um

Clearing that net and routing it again with every other net kept gave the
same patches and the same fault. The routed ECO of 2.3
(flow/nootka_gtc-2.3/route_eco.tcl), after 2.0's lead ECO, therefore moves
the flop one site east into the free end of its row, before the fill goes
in, and routes its six nets again (its clock leaf, scan and reset nets
among them). The routing check then passed 6 of 6, and the views changed
only in the listing of the base layers and in the last digits of a few
Liberty arcs.

Against 2.2
-----------

The sign-off's figures of 2.3, from its run with ``--record`` on every group
but the decks at commit ba5e660, against 2.2's recorded run:

.. list-table::
   :header-rows: 1

   * - Figure
     - 2.2
     - 2.3
   * - Setup slack, worst (ns)
     - +0.841
     - +0.605
   * - Hold slack, worst (ns)
     - +0.095
     - +0.100
   * - Workload power (mW)
     - 43.610
     - 43.669
   * - Clock network power (mW)
     - 9.310
     - 8.608
   * - Static IR drop, worse rail
     - 0.04% (0.50 mV)
     - 0.05% (0.61 mV)
   * - Cell area (um2)
     - 1,431,730
     - 1,452,719
   * - Wire length (um)
     - 4,549,242
     - 4,790,815
   * - Synthesized cells
     - 63,891
     - 64,163
   * - Mutants caught, all and control
     - 28 of 30 and 17 of 20
     - 29 of 30 and 17 of 20

Setup falls by 0.24 ns on a new placement, and every corner and mode still
passes with margin. The power stays under the goal of 44.0 mW that 2.1 set,
with 0.3 mW in hand. The clock network draws 0.7 mW less on a tree with 833
trunk nets against 2.1's 1,153, and the logic a little more. The macro
clock leads are 0.385 to 0.470 ns (``make clock-report-2.3``). The scan
chains are 1651 flops long on chains 0 to 5, 1652 on chain 6 and 155 on
chain 7, with every one of the 11,713 flops on a chain and the 220 spare
flops set apart (``make scan-sim-2.3``).

Runs
----

The routing check and then the gate simulation each failed once, on the
layouts and the bench described above, before the record:

* A run with ``--record`` on every group but the decks at commit 60a7161
  failed the routing check on the flop's Metal1 patches,
  and was stopped.
* The run with ``--record`` on every group but the decks at commit ba5e660,
  on the final layout, passed 28 checks and wrote the 15 figures of
  ``nootka_gtc-2.3`` into runs/signoff.csv (committed in 7805032). Its gate
  simulation failed every run: the sign-off starts the registers of the
  gate simulation at random, the bench's parameter words that a case leaves
  out were then random too, and a run read a camera pace of 197 cycles a
  pixel from one and ran into its watchdog. The bench now clears every word
  before it reads a case (commit 32a3490), and the gate simulation then
  passed 22 of 22 on its own (``--only gatesim`` at 7805032). No recorded
  figure comes from the bench's paced or optional words.
* DRC with the kit's extra rules and LVS ran on their own
  (``--only decks``) on the layout before the routed ECO moved the flop:
  3 of 3 in 5,402 s, and 11 of 11.

The release run is commit 7805032: ``make signoff-2.3
SIGNOFF_FLAGS=--release`` from a clean checkout built 2.3's layout and the
layouts that the frozen check compares with, rebuilt views/2.3 byte for byte,
the listing of the base layers included, and held the figures to the record.
All eleven of our own checks passed after it, the power report among them
(38.957 mW in the flow's report against the record's 43.669 mW, the flow
reading 10.8% low as on 2.1). The whole run took 50 minutes.

.. code-block:: text

   PASS  rebuilt      5 of 5 items passed, 1 s
   PASS  routing      6 of 6 items passed, 1023 s
   PASS  gatesim      22 of 22 items passed, 1078 s
   PASS  lvs          11 of 11 items passed, 1537 s
   PASS  drc          3 of 3 items passed, 1605 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS nootka_gtc-2.3: 32 passed; not applicable: levels, faults
   signoff: 12 passed, 0 failed

Its DRC left out the kit's extra rules, as the command does for a release of
over 10,000 cells. A run of the decks alone on the final layout (``--only
decks``) at commit ba5e660 passed LVS, 11 of 11, and DRC with the kit's
extra rules, 3 of 3 in 5,931 s.

A variant of the kit's antenna deck that counts a diode only where it joins
the net at or below the layer being judged, made at run time by editing the
kit's deck outside the project (not committed), ran once on 2.3's final GDS as
built at commit ba5e660: it reported no item in its 31 rules, in 39 minutes on
one core. The kit's own deck also counts a diode that only a higher metal
joins.

What went unchecked
-------------------

DRC density is not checked, and the SRAMs are black boxes to DRC and LVS, as
in every release. DRC with the kit's extra rules and LVS passed both on the
layout before the routed ECO moved the one flop and on the final layout. The flow's own timing reads hold at -0.06 ns on one path
with the router's sign-off aim, which sign-off's timing, without the aim,
does not show. No spare has been used in a change of 2.3 yet.
