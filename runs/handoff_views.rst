Hand-off views
==============

This run built the hand-off views for the chip team from a clean build
folder, at commit 8624056 (the RTL of commit 54ef9d9, which holds the frame-end
record change of review case S6). Before it, ``make views`` wrote the same SPEF
three times under three corner names, an SDC that sourced the sign-off helper
and could not be read outside the project, and a LEF whose obstructions
followed every shape. The views are now written one part, mode and corner to a
session, and a check reads them as the chip team will.

``make views THREADS=4`` from an empty build folder took 209 s: synthesis and
the five layout stages about 148 s, the views sessions, GDS merge and views
check about 61 s.

.. list-table::
   :header-rows: 1

   * - View
     - Before
     - Now
   * - SDC
     - one file, sourced the sign-off helper and longlife.tcl
     - one a mode, plain SDC with reference pins, reads alone
   * - SPEF
     - three equal files named by corner
     - nootka_gtc.nominal.spef, once
   * - Netlist
     - one, with fill cells
     - nootka_gtc.v without fill and antenna cells, nootka_gtc.physical.v
       with every cell and the supplies
   * - LEF
     - 958 kB, obstructions around each shape
     - 85 kB, Metal1 to TopMetal1 obstructed over the die, TopMetal2 free
   * - Liberty
     - header of the writing tool
     - header naming scripts/write_views.tcl, committed under views/

Checks of the views (``make check-views``):

.. code-block:: text

   PASS lef
   PASS gds
   PASS liberty slow_1p08V_125C    (and typ, fast)
   PASS sdc func slow_1p08V_125C   (and the other five mode and corner pairs)
   views: all items passed
   bad case tests/cases/views/gds_topmetal2_shape.py rejected (shapes on TopMetal2)
   bad case tests/cases/views/sdc_unmatched_port.sed rejected (Warning)
   ...

All seven bad cases were rejected. The sign-off command's rebuilt check passed
4 of 4 items, and the committed LEF and Liberty were byte for byte equal to
those of a second build from an empty folder.

Clock insertion at the register clock pins, from the timing sessions of the
views (one corner each, nominal SPEF, that corner's derates):

.. list-table::
   :header-rows: 1

   * - Corner
     - clk early (ns)
     - clk late (ns)
     - ring_clk early (ns)
     - ring_clk late (ns)
   * - slow_1p08V_125C
     - 0.946 to 1.398
     - 1.139 to 1.694
     - 0.546 to 0.553
     - 0.657 to 0.665
   * - typ_1p20V_25C
     - 0.611 to 0.889
     - 0.692 to 1.013
     - 0.352 to 0.357
     - 0.399 to 0.404
   * - fast_1p32V_m40C
     - 0.413 to 0.590
     - 0.490 to 0.703
     - 0.241 to 0.244
     - 0.285 to 0.288

The clock report (scripts/clock_report.tcl) was run with each corner's
SIGNOFF_CORNER and SIGNOFF_ROLE, but its figures are not used here. It loads
the slow and fast Liberty together whatever the corner, has no typical view,
and times after extraction without reading the SPEF back, so its insertion
leaves the wires out (clk late at most 1.257 ns at the slow role, against
1.694 ns above).

The slow Liberty model was written twice in trial sessions, once with the
slow role's derates and once with the typical role's. Input setup and hold,
minimum period and pulse width differ (img_tvalid setup 3.334 against
3.059 ns, clk minimum period 8.882 against 8.283 ns). Clock-to-output and
clock tree arcs are equal, so the chip's own derates apply to those.

The sign-off command's slack, parasitics and corners checks on this layout
(``--only slack,parasitics,corners -j 4``, 3 min 39 s) passed: setup
+0.887 ns and hold +0.095 ns, the same as the sign-off of the frozen RTL. Its
note gives the corner RC as the nominal rules' capacitance times 1.12 (slow)
and 0.88 (fast).

Not settled by this run: the slow model's minimum period of clk is 8.882 ns,
above the 8.695 ns period. A session at the slow corner alone with the
nominal SPEF and the end-of-life derate reads -0.186 ns on the path from
u_acc_sram2's A_DOUT[6] to its capture flop (clock-to-DOUT 8.522 ns with the
derate), where sign-off reads +0.944 ns. The cause was not found.
