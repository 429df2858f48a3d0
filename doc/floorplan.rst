Nootka-GTC floorplan, power grid and clocking
=============================================

The channel is a flat strip of 4.44 x 1.13 mm with two rows of SRAM
macros along its long edges and the logic in the channel between them. Data
enters on the north and south edges through two port gaps, flows west to
east through the channel and leaves at the east end as the defect stream.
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
puts every pin within reach of the logic that uses it. The order follows the
data flow: the correlator and accumulator update sit in the west between the
accumulator row and the statistics and first reference macros, the ring and
smoother in the middle, and the warp and judge in the east next to the image
delay and tolerance macros and the defect pins. The channel is at least 700 um
high, since the taller two-port macros of the two rows never face each other.

The 15 um spacing is within the 10 to 20 um the SRAMs need, since their
Metal3 runs out to their side edges. Rows are cut 10 um from each macro side
and 4 um from its pin edge, so the narrow gaps inside a row hold no cells.
Along each pin edge a 15.12 um band (four rows) has a placement blockage of
70% density. This keeps room for the capture flops and for the delay cells
that hold repair will add on the SRAM inputs (their hold is 0.9 to 1.1 ns at
the slow corner).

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
The ring_clk tree is small and serves the ring in the middle of the channel.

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
