Nootka-GTC floorplan, power grid and clocking
=============================================

The channel is a flat strip of 4.44 x 1.13 mm with two rows of SRAM
macros along its long edges and the logic in the channel between them. Data
enters on the north and south edges through two port gaps, east of the
middle, and leaves at the east end as the defect stream.
This page derives the outline, gives the macro and pin plan, and sizes the
power grid and the clock trunks.

Outline
-------

The outline follows the specification's rule of 52% starting utilization,
counted as (standard-cell area at synthesis + macro area) / core area, on a
4:1 strip with the long side east-west.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Macro area
     - 6 x 784.48 x 191.34 + 4 x 685.49 x 219.77 = 1,503,215 um2
   * - Standard-cell area at synthesis
     - 1,050,534 um2 (the frozen RTL, 15 shifts, before scan)
   * - Core area at 52%
     - 2,553,749 / 0.52 = 4,911,056 um2
   * - Core height
     - sqrt(4,911,056 / 4) = 1108.0 um, rounded up to 294 rows of 3.78 um
       = 1111.32 um
   * - Core width
     - 4,911,056 / 1111.32 = 4419.1 um, rounded up to the 0.48 um site
       = 4419.36 um
   * - Core to die margin
     - 10.08 um east and west, 9.45 um north and south
   * - Die
     - 4439.52 x 1130.22 um (5.02 mm2)

The standard-cell area is the one number that changes with the RTL. It is
set once in the block settings (``cell_area_um2``) when the RTL is frozen, and
the floorplan stage prints it beside the area of the netlist it reads, so a
drift is seen at once. Note that the scan swap after the floorplan grows each
flop by about 30% (sg13g2_dfrbpq_1 is 12.96 um wide, sg13g2_sdfrbpq_1
16.8 um), which comes out of the channel's spare room and not out of the 52%.

Macro placement
---------------

The macros are found by master name and by the wrapper instance that holds
them (``u_acc_sram0/u_macro`` and so on), so the script does not depend on
the order of the netlist. Each row is centred in the core, with 15 um between
neighbours and one 100 um port gap.

.. list-table::
   :header-rows: 1

   * - Row
     - Orientation
     - West to east
     - Row width
   * - North, against the north core edge
     - R0, pins facing south
     - u_acc_sram0, u_acc_sram1, u_acc_sram2, gap, u_imgd_sram0, u_imgd_sram1
     - 3770.43 um, 324.5 um spare at each end
   * - South, against the south core edge
     - MX, pins facing north
     - u_stats_sram, u_ref_sram0, u_ref_sram1, gap, u_ref_sram2, u_tol_sram
     - 3968.41 um, 225.5 um spare at each end

All SRAM pins are on one long edge, so turning both rows to face the channel
puts every pin within reach of the logic that uses it. The accumulator and
statistics macros are in the west, the reference macros in the middle, and
the image delay and tolerance macros in the east next to the defect pins. The
channel is at least 700 um high, since the taller two-port macros of the two
rows never face each other.

The 15 um spacing is within the 10 to 20 um the SRAMs need, since their
Metal3 runs out to their side edges. Rows are cut 10 um from each macro side
and 4 um from its pin edge, so the narrow gaps inside a row hold no cells.
Along each pin edge a 15.12 um band (four rows) has a placement blockage of
70% density. This keeps room for the capture flops and for the delay cells
that hold repair will add on the SRAM inputs (their hold is 0.9 to 1.1 ns at
the slow corner).

Unit placement
~~~~~~~~~~~~~~

The logic is placed without unit regions. The table gives where each unit
landed in the closing layout (release 1.0 at commit 53eb6e8, rebuilt from the
committed files), from the unit report of ``make unit-buses``
(scripts/unit_buses.tcl) on the finished database. A cell belongs to the unit
in its name (registers, clock gates, SRAM wrappers) or else to the nearest
named register or macro in its fan-out. This is the rule of
scripts/unit_cells.py, but read on the database, where the clock tree is
counted apart and the SRAM input pins are seen, so the delay cells in front of
the SRAMs count for their wrappers. The counts therefore differ from those of
that script on the final netlist, and from the legend of the layout picture,
which settles unnamed gates by their neighbours. Positions are cell centres in
um from the south-west corner of the die. The two reset synchronizers (19
cells) are left out.

.. list-table::
   :header-rows: 1

   * - Unit, west to east
     - Cells
     - Centroid x, y
     - x of the middle 90% of its cells
   * - u_smoother
     - 15,571
     - 458, 601
     - 73 to 1,152
   * - u_normalizer
     - 13,923
     - 1,088, 508
     - 772 to 1,399
   * - u_accumulator
     - 3,145
     - 1,586, 785
     - 1,133 to 2,168
   * - u_correlator
     - 20,057
     - 2,030, 518
     - 1,538 to 2,619
   * - u_warp
     - 10,324
     - 2,676, 629
     - 2,418 to 2,935
   * - u_stream_in
     - 2,429
     - 2,886, 412
     - 2,626 to 3,251
   * - u_line_control
     - 1,770
     - 3,073, 579
     - 2,934 to 3,239
   * - u_ring
     - 1,451
     - 3,108, 531
     - 3,022 to 3,247
   * - u_judge
     - 5,464
     - 3,771, 636
     - 3,274 to 4,164
   * - SRAM wrappers
     - 5,771
     - 2,239, 527
     - 544 to 3,882
   * - Clock tree
     - 2,967
     - 1,700, 580
     - 118 to 3,895

The smoother is the one large unit without a macro, and it fills the free
west end of the channel, beside and between u_acc_sram0 and u_stats_sram. The
other units sit by the macros they use: the normalizer next to the statistics
macro, the accumulator under u_acc_sram1 and u_acc_sram2, the correlator
between these and the first two reference macros, the warp at the port gaps,
and the judge at the east end under u_imgd_sram1, beside the tolerance macro
and the defect pins. The stream input, line control and ring lie between the
warp and the judge. So the data runs west from the correlator through the
accumulator and normalizer to the smoother, and then back east to the warp and
the judge.

The same report follows the buses between these units on the routed
database. A bus is traced from each of its registers through buffers,
inverters and delay cells to the first logic cell or register, leaving out
branches that reach only scan inputs. Repeaters are the cells of that tree
added by the layout (synthesis's own inverters are not counted), the longest
net is the longest routed net between them, and the reach is the distance from
the register to its farthest load. Slacks are setup slacks at the slow corner
on extracted wires, timed by the tables and derates alone as sign-off times
them. Slack out is that of the worst path through the bus, and slack in that
of the worst path into the registers that drive it. In the same session the
block's worst path reads +0.870 ns, where sign-off gives +0.869 ns.

.. list-table::
   :header-rows: 1

   * - Bus
     - Nets
     - Bits
     - Repeaters
     - Longest net (um)
     - Reach (um)
     - Slack out, in (ns)
   * - Normalizer to smoother
     - peak_*
     - 17
     - 4
     - 133
     - 195
     - +4.193, +1.792
   * - Smoother to warp
     - disp_valid, disp_dx, disp_dy
     - 13
     - 16
     - 613
     - 1,408
     - +3.832, +2.472
   * - Judge to smoother (tile request)
     - tile_req, tile_row3, tile_col
     - 9
     - 50
     - 707
     - 2,074
     - +5.268, +4.937
   * - Smoother to judge (tile answer)
     - tile_valid, tile_sx, tile_sy, tile_low
     - 14
     - 2
     - 447
     - 283
     - +5.275, +4.659

The normalizer-to-smoother bus stays short, because the two units are
neighbours. The strip is crossed by the smoother's output and by the judge's
tile requests. The placer has drawn the smoother's output registers towards
their loads: seven of the 13 disp_* registers sit beside the warp (x 2,276 to
2,963) and six at x 1,570 to 1,630, and the tile answer registers sit next to
the judge (x 3,375 to 3,478). Part of each crossing is therefore inside the
smoother, before those registers, and its timing shows in the slack in. The
tightest slack in, +1.792 ns, is the normalizer's own peak search, a deep path
on short wires.

Unit regions (fences) would not pay in a later layout. These buses keep at
least 1.7 ns of setup slack, against the block's worst of +0.870 ns on an SRAM
read, and their 53 bits take 72 repeaters and 29.2 mm of wire, about 0.6% of
the block's 4.6 m. A region that put the smoother between the normalizer and
the warp would take its room from the correlator and the accumulator, which
sit by the macros they read, and could push them off the SRAM read paths that
set the worst slack. We leave the placement free and rerun ``make unit-buses``
after a change of RTL or floorplan. A region for the smoother is worth a trial
only if one of these buses comes near the block's worst paths. Release 1.1 is
an ECO on this layout, so it keeps this placement.

Pin plan
--------

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Where
     - Layers
   * - North
     - img_*, clk, ring_clk, rst_n, ring_rst_n, ring_in_*
     - North port gap, 100 um wide
     - Metal2, Metal4
   * - South
     - ref_*, ring_out_*
     - South port gap, 100 um wide
     - Metal2, Metal4
   * - East
     - defect_*
     - Whole edge
     - Metal3
   * - West
     - test_mode, scan_*
     - Whole edge
     - Metal3

The south gap takes 82 pins. It was 60 um wide at first, and global routing
overflowed at its mouth, so both gaps are now 100 um wide. Signals are routed on Metal1 to Metal5 only, and TopMetal2 is left to
the chip.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Layer
     - Use
     - Width
     - Pitch
   * - Metal1
     - Rails on every row
     - 0.44 um
     - 3.78 um
   * - Metal5
     - Straps east-west over each macro, across its Metal4 pins VDD!,
       VDDARRAY! and VSS!
     - 2.2 um
     - 20.16 um (VDD and VSS alternate)
   * - TopMetal1
     - Straps north-south over the whole block, the block's supply pins
     - 4.0 um
     - 100 um per net, VDD and VSS 50 um apart

The rails connect to TopMetal1 through via stacks wherever a strap of their
net crosses them, and the macro straps connect down to the macro pins and up
to TopMetal1. We keep Metal5 off the channel. Straps there would carry little
current, and the grid generator could not connect the rails under straps of
the other net, so the channel's Metal5 is left whole for the clock trunk and
the east-west buses. VDD! and VDDARRAY! are joined to VDD and VSS! to VSS.

IR estimate. The TopMetal1 straps are the block's pins, so the drop is what
lies between them and the cells. We assume 100 mW in the cells, spread over
the channel's 2.5 mm2, and 3 mW for each macro, at 1.2 V. A VDD rail then
carries 0.13 uA per um and is fed every 100 um from both sides. With 0.31 ohm
per um of rail, the worst point drops j R L^2 / 8 = 0.05 mV. The via stack at
each feed adds about 0.15 mV, and a macro strap, carrying some 40 uA over at
most 50 um of 0.047 ohm per um, adds under 0.1 mV. All of this is far below
the specification's 2% per rail (24 mV at 1.2 V), so the strap sizes are set
by current density and by the tracks they leave free, not by the drop. The
sign-off IR check with the real power is what holds the grid to the limit.

Clocking
--------

Both clock pins are in the north port gap. The clk trunk comes down the gap
on Metal4 and runs east and west along the middle of the channel on Metal5,
with Metal4 branches north and south. Every clock net above the leaf buffers
takes the trunk rule (twice the minimum width and spacing on Metal4 and
Metal5). The macro clock pins lie on the channel side of each macro, so no
trunk crosses a macro. Each macro is clocked 0.3 to 0.5 ns ahead of its
capture flops, which gives the 7.54 ns clock-to-DOUT path that margin back.
The ring_clk tree is small and serves the ring, east of the port gaps.

The trunk rule holds for every clock net that drives only buffers and clock
gates, down to the gates' clock pins, and each of these nets carries a layer
range of Metal4 to Metal5 of its own into the router. The range that the
router takes for all clock nets is not enough on its own, because a net whose
pins lie within one or two routing cells (a gate's output into the first
buffer of its branch, 4 um away) is routed inside those cells on the pin
layers. The trunk report (scripts/trunk_report.tcl) accepts wire below Metal4
only as pin access, meaning no piece longer than 5 um and no more than 5 um for
each pin of the net. That is the landing of a via stack beside a pin on
Metal2 or Metal3, where the cell's own Metal1 pin and the rails leave the stack
no room directly above it, plus the step to the next free Metal4 track (0.48
um pitch, doubled by the rule).

The tree is built with the macros as ordinary sinks, so each macro gets a
leaf buffer of its own, balanced with the registers. That buffer is then
moved up to the nearest tree net that arrives early enough, with buffers
every 400 um on a long way to keep the 0.4 ns clock slew limit, and trim
buffers in front of the macro pins take up any lead beyond 0.45 ns. The lead
is measured against the mean late arrival at the slow corner of the flops
that take the macro's outputs and feed its inputs. The trim is repeated
after timing repair, which moves the tree a little.

The lead that timing needs follows from the SRAM paths. A lead L adds L to the
setup slack of every read path (macro to capture flop) and takes L from the
setup slack of every write path (launch flop to macro input) at the slow
corner, and at the fast corner it takes its fast share (about a third) from
the hold slack of the read paths. scripts/macro_paths.tcl (``make
macro-paths``) reads these slacks on the routed and extracted layout, by the
tables and derates alone as sign-off does, and gives the range that keeps all
of them positive. On the layout of run trunk_layers (runs/trunk_layers.rst) the
read paths have 0.95 to 1.14 ns of setup slack and the write paths 3.3 to 6.1
ns, so any lead from 0 to 3.7 ns meets timing. We keep the planned 0.3 to 0.5
ns as the check's range, which leaves the read paths about 0.6 ns of slack if
the lead were lost, and the macro hold side over 1.9 ns at the fast corner.

Scan
----

Every flop is swapped for its scan version after the floorplan, and the
chains are stitched by location after a first global placement. Chains 0 to
6 take the clk flops in seven bands of equal flop count, north to south, in
the order of their scan_in ports on the west edge. Chain 7 takes the ring_clk
flops. Inside a band the chain runs east and back west in an even number of
lanes about 27 um high, so both of its ends are at the west edge. The two
stages of each synchronizer (sync_cell and reset_sync) stay together, first
stage then second, so that a first stage never ends a chain and drives only
its second stage. scan_en gets its buffer tree from the design repair after
placement.

Spare cells
-----------

From release 2.1 the base layers carry spare cells, so that a later change
can be made in the metal layers alone. The spares sit in islands on a grid
over the channel. Each island holds the same 26 cells, and every input is tied
to one of the island's own tie cells while every output is left open. The
figures behind the plan come from ``scripts/spare_survey.py``, run on 2.0's
final layout and on the final layouts of the 1.1 and 1.2 ECOs.

.. list-table:: One island
   :header-rows: 1

   * - Type
     - Cells
     - Why
   * - sg13g2_nand2_1, sg13g2_nor2_1
     - 3 each
     - A third of the 72 gates that the 1.1 and 1.2 ECOs added were 2-input
       NAND and NOR gates (24), and the complex gates among the rest (a221oi,
       nand3, nand4, nor3, 14 in all) break down into them
   * - sg13g2_a21oi_1, sg13g2_o21ai_1
     - 2 each
     - 16 of the 72 were AOI21 and OAI21
   * - sg13g2_inv_1, sg13g2_inv_4
     - 2 and 1
     - Inverters made 6 of the 72, and AND, OR and XNOR come from NAND, NOR
       and XOR with one more
   * - sg13g2_buf_2, sg13g2_buf_8
     - 1 each
     - Repeaters for a long connection, below
   * - sg13g2_mux2_1
     - 1
     - Loads a spare flop on its bank's load condition where the bank's own
       clock is gated
   * - sg13g2_xor2_1
     - 1
     - Counters and compares (4 of the 72 were XOR or XNOR)
   * - sg13g2_sdfrbpq_1
     - 2
     - The block's own scan flop with reset. 1.1 added one register, and a
       status bit that crosses to ring_clk needs one in each domain
   * - sg13g2_tielo, sg13g2_tiehi
     - 5 and 1
     - Eight loads each at most, the fanout limit of the library. The tiehi
       takes the flops' resets and the NAND inputs, so that a NAND can stand
       in for an inverter by moving one input

Both earlier ECOs changed the judge only. Their new cells lay 26 um (1.1) and
35 um (1.2) from the nearest cell they joined, at the median, and 81 and 248
um at the most. A new cell's farthest connection ran up to 544 and 666 um,
always on a net that already had many loads (``end_arm``, the judge's reset),
which the new cell joins at its nearest point. The pitch therefore follows
from the reach of the weakest spare gate. At the slow corner with the
end-of-life derate, the 0.8 ns transition limit becomes 0.75 ns, and with a
0.2 ns input the sg13g2_o21ai_1 then drives 47 fF, which is 274 um of signal
wire. An island every 180 um east to west and every 150 um north to south
puts every point of a grid cell within 165 um (Manhattan) of the cell's
centre, so either leg of a connection through the island stays within that
reach. A longer connection takes the island's sg13g2_buf_2 (1,360 um) or
sg13g2_buf_8 (5,400 um).

The island's size follows from the largest change so far. 1.2's 57 gates come
to about 75 cells of the spare types, and the judge's region alone holds 11
islands with 187 logic spares, so a change of that size can be made within
about 300 um of its logic. 1.1's change (15 gates and a register) fits in one
or two islands. Flops are 13% of the logic cells and 2 of an island's 19
logic spares.

Only grid cells that hold 60 placed cells or more get an island, at the centre
of those cells, so the empty corners of the core and the macro halos get none.
On 2.1's layout this gives the counts below (``make spare-map-2.1``).

.. list-table:: Spares of release 2.1
   :header-rows: 1

   * - Figure
     - Value
   * - Islands
     - 115, of which 8 hold a flop for ring_clk
   * - Spare cells
     - 2,875 (2,185 logic spares and 690 tie cells), and 91 leaf buffers
       with open outputs as clock room (below)
   * - Share of the cells
     - 3.5% of 85,900 cells (fill and macros left out)
   * - Share of the cell area
     - 2.8% (39,636 um2)
   * - Distance from a logic cell to the nearest island
     - 60 um at the median, 339 um at the most (a hold buffer at the
       core's west edge, beyond the first column of islands)

The spares are made in the place stage, right after the timing-driven global
placement, and legalized with everything else. Every spare instance name
begins with ``spare_`` and holds its island (``spare_x07y2_nand2_1``). Spare
gates and ties, and the tie nets, are marked dont_touch, so that repair leaves
them alone. The spare flops are left free for the tree builder. The checks
that look at every flop set the ``spare_`` instances apart by name and still
fail on any other flop that is unclocked or off a chain: the place stage's
constraint checks, the floorplan and scan check, the scan shift check and the
clock report. Each has a bad case with such a flop. The synthesized cells,
which the specification's cell ceiling counts, do not change, since the
spares are added at layout.

A spare flop has its clock pin tied, so it draws no clock power and is no
clock sink. A flop that an ECO takes must still reach a clock in metal alone,
and a leaf cannot simply take one more sink, because leaves are clustered at
eight and the fanout limit of eight holds on clocks too. A new leaf made from
a spare buffer would put that buffer's input on a trunk net, which the rule
holds to Metal4 and Metal5. So once the tree is built and the macros have
taken their tree nets, each spare flop is given clock room in the tree stage:
a free sink on an ungated leaf within 120 um, or, where none is left, a leaf
buffer of its own island (``spare_ISLAND_clock_clk``, sg13g2_buf_2) whose
output is open, hung on the nearest ungated tree net with room. The flops of
the islands within 150 um of a ring_clk register get their room on ring_clk.
The room is taken on the ungated tree, so a used spare flop is loaded through
the island's mux wherever its bank's own clock is gated. ``make
spare-map-2.1`` gives every spare flop its connection, nearest first and
within the fanout limit, and fails if one has none within 150 um. On 2.1's
layout 139 spare flops have a free sink on a leaf and 91 leaf buffers were
added for the rest, and the spare map serves the 230 flops from 111 tree
nets. The open leaf buffers toggle with the clock, and their power is part of
2.1's power figure.

A first layout built the tree with every spare flop as a sink and took them
off afterwards. The tree builder then grouped the spare flops into 195 more
leaves than 2.0 has, since 96% of the block's flops are behind clock gates and
the ungated tree had only 79 leaves, so that approach was dropped for its
clock power.

Release 2.1 also commits a listing of its base layers
(views/2.1/nootka_gtc.base_layers.txt, written by ``scripts/base_listing.py``
from the final DEF): every instance with its master, place and orientation,
fill and spares included. The LEF and Liberty cannot show a moved cell, so
the listing is what a metal-only change of 2.1 is held to.
