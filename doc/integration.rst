Nootka-GTC channel: integration notes
=====================================

Nootka-GTC is one channel of the web print inspection processor, delivered
as a hard block ``nootka_gtc`` on IHP SG13G2. It is flat, with ten SRAM
macros inside, two clocks (clk at 8.695 ns and ring_clk at 40 ns) and one
supply pair. These notes are for the chip team that places it, feeds its
power, balances its clocks and connects its scan chains. The figures were
measured on the closing layout, the one to be released. It is built from the
same scripts as the earlier layout of the frozen RTL, with the later RTL
fixes, clock gates in more units, clock trunks on Metal4 and Metal5 only and a
routed repair step for slew.

Two runs are quoted. The closing views run wrote the views from the closing
layout, and its LEF and Liberty models are the ones committed under
``views/`` (commit 79b3a03). The closing sign-off run is a whole run of the
sign-off command, with recording, on the same layout, and the release run is the whole run without recording
from a clean checkout at release 1.0 (commit 53eb6e8), which gave SIGNOFF PASS
with the same figures. Each table says which run made its figures.

Release 1.1
-----------

Release 1.1 is an ECO on the 1.0 layout that corrects the order of the
frame-end record (eco/README.rst). Its views are written by ``make eco-views``
into ``build/nootka_gtc_eco/views``, and its LEF and Liberty models are
committed under ``views/1.1/``. For the chip, it changes the following:

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.1 against 1.0
   * - Record order
     - A frame-end record now follows its frame's last defect record when an
       older frame-end record held that record back for a cycle. If that
       record is lost, the loss sets the frame's own bit 29 and counts in
       LOST (interface document, Records). Software that reads records needs
       no change.
   * - Pins, outline, macros, supply pins
     - Unchanged. The sign-off command's frozen check holds ports, pin
       shapes, pin order, outline, placement, clock tree and TopMetal1 to the
       1.0 layout. The LEF is byte for byte the 1.0 one.
   * - Timing models
     - The arcs and checks of the defect stream (defect_tdata, defect_tvalid,
       defect_tlast, defect_tready) are equal at every corner. Setup and hold
       checks on 79 inputs of the slow model (ref_tdata among them) moved by
       2.8 ps at most, because one clk leaf took one more sink
       (``scripts/compare_liberty.py`` on the 1.0 and 1.1 models).
   * - Scan
     - Chain 4 has one flop more, 1651. The other chains keep their lengths
       (1650 in chains 0, 1, 2 and 5, 1651 in 3 and 6, 152 in chain 7), and
       all 11,705 flops are on a chain (scan shift simulation of the ECO
       layout's netlist).
   * - Cells
     - 16 added, 7 removed, none moved, 66 nets rerouted.

Release 1.2
-----------

Release 1.2 is an ECO on the 1.1 layout that makes LOST and bit 29 count
every lost record exactly once (eco/1.2/README.rst). Its views are written by
``make eco-views-1.2`` into ``build/nootka_gtc_eco-1.2/views``, and its LEF
and Liberty models are committed under ``views/1.2/``. For the chip, it
changes the following:

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.2 against 1.1
   * - LOST and bit 29
     - Every record is received or counted exactly once. A defect record
       held back while an older frame-end record takes the queue's last free
       entry, and overwritten by the next one (a run closed by pixel 510 and
       a one-pixel run at 511, MIN_RUN 0 or 1), is now counted in LOST and
       its own frame's bit 29; 1.1 counted it nowhere. A tile record that
       enters the queue as its row is cut is no longer counted as lost; 1.1
       counted it, and set bit 29 when it was column 63. Software that reads
       LOST or bit 29 sees these counts change in those cases only. The
       record stream itself is unchanged.
   * - Pins, outline, macros, supply pins
     - Unchanged. The frozen check holds ports, pin shapes, pin order,
       outline, placement, clock tree and TopMetal1 to the 1.1 layout. The
       LEF is byte for byte the 1.1 one.
   * - Timing models
     - The arcs of the defect stream outputs move by 0.02 ps at most, and
       the largest change of any pin is 0.35 ps, in the setup check of
       defect_tready at the slow corner (``scripts/compare_liberty.py`` on
       the 1.1 and 1.2 models).
   * - Scan
     - Unchanged: no register was added. Chains 0, 1, 2 and 5 hold 1650
       flops, chains 3, 4 and 6 hold 1651 and chain 7 holds 152, and all
       11,705 flops are on a chain (scan shift simulation of the 1.2 layout's
       netlist).
   * - Cells
     - 57 added, 42 removed, none moved or resized, 157 nets rerouted
       (sign-off's count).

Release 2.3
-----------

Release 2.3 repairs two faults of 2.2's RTL and is a new layout of its own
RTL with 2.1's spare cells ("Release 2.3: repairs of the tail lines and the
ring node"). It replaces 2.2 in the chip with the same pins and outline. Its
views are written by ``make views-2.3`` into ``build/nootka_gtc-2.3/views``,
and its LEF and Liberty models and the listing of its base layers are
committed under ``views/2.3/``. For the chip, it changes the following:

.. list-table::
   :header-rows: 1

   * - Item
     - Release 2.3 against 2.2
   * - Function
     - A frame's last 16 judged lines wait for the frame's last image pixel,
       which matters only with a camera slower than one pixel a cycle or
       one that pauses inside a frame's last line. After ``ring_rst_n`` the
       ring node takes nothing until an idle ring cycle, so a ring master
       must hold ``ring_in_valid`` low in the cycle that ends at the second
       rising edge of ``ring_clk`` after the release, or in a later cycle,
       before the first message it wants this node to see (interface
       specification, Line timing and Resets).
   * - Masks
     - Every layer, since the layout is new.
   * - Pins and outline
     - Unchanged. The sign-off's frozen check holds ports, pins, pin order
       and outline to 2.0's final DEF.
   * - Timing models
     - New, since the layout is new. ``make port-timing
       PORT_TIMING_BEFORE=views/2.1 PORT_TIMING_AFTER=views/2.3`` prints every
       figure against 2.1's (2.2's differ from 2.1's by under 1 ps). The
       input capacitance of ``clk`` rises from 21 fF to 121 fF, since the root
       buffer of the new tree sits 560 um from the pin, and that of
       ``ring_in_valid`` from 55 fF to 208 fF, since it now also feeds the
       node's framing logic directly. Clock-to-output and setup figures move
       by up to 0.27 ns (``ring_in_data[0]`` setup), all inside the port
       budgets. Every chip timing run must read 2.3's models.
   * - Scan
     - Chains 0 to 5 hold 1651 flops each and chain 6 holds 1652, on clk;
       chain 7 holds 155 on ring_clk (the two status flops of 2.2 and the
       ring node's two new flops). The 220 spare flops are on no chain.
   * - Power
     - 43.7 mW on the sustained workload at the typical corner in the func
       mode (sign-off's power check), against 2.2's 43.6 mW: 8.6 mW in the
       clock network against 9.3, and 9.1 mW in combinational logic against
       8.3, on a new tree and placement.
   * - Spares
     - 110 islands of the same mix as 2.1 (2,750 cells), with clock room
       for every spare flop (118 free leaf sinks and 102 open leaf buffers).
       The base layers are listed in views/2.3/nootka_gtc.base_layers.txt, which a
       metal-only change of 2.3 must start from.

Release 2.2
-----------

Release 2.2 is a metal-only ECO of 2.1's layout, made with 2.1's spare
cells: FRAMES counts a frame-end record when it is made, and STATUS bit 5 is
high while one waits (release/2.2/README.rst). It replaces 2.1 in the chip
with the same pins, outline and base layers. Its LEF and Liberty models are
committed under ``views/2.2/``. For the chip, it changes the following:

.. list-table::
   :header-rows: 1

   * - Item
     - Release 2.2 against 2.1
   * - Registers
     - FRAMES (0x11) counts a frame-end record in the cycle it is made.
       STATUS (0x10) gains bit 5, set while a frame-end record waits.
   * - Masks
     - Metal1 to Metal3 with Via1 and Via2 only. The sign-off's frozen
       check finds 2.1's base layers unchanged, and Metal4 and above are
       2.1's.
   * - Pins and outline
     - Unchanged.
   * - Timing models
     - Unchanged within 1 ps (``make port-timing
       PORT_TIMING_BEFORE=views/2.1 PORT_TIMING_AFTER=views/2.2``). The LEF
       lists the pins in another order.
   * - Scan
     - Chain 3 holds 1652 flops and chain 7 holds 153, one more each than
       in 2.1. Chains 0 to 2 and 4 to 6 keep 1651.
   * - Power
     - 43.6 mW on the sustained workload at the typical corner in the func
       mode (sign-off's power check), as 2.1's.

Release 2.1
-----------

Release 2.1 is release 2.0's synthesized netlist laid out again with spare
cells in its base layers, so that a later change can be made in metal alone
(floorplan document, Spare cells). It replaces 2.0 in the chip with the same
pins and outline and the same function. Its views are written by ``make
views-2.1`` into ``build/nootka_gtc-2.1/views``, and its LEF and Liberty
models and the listing of its base layers are committed under ``views/2.1/``.
For the chip, it changes the following:

.. list-table::
   :header-rows: 1

   * - Item
     - Release 2.1 against 2.0
   * - Power
     - 43.6 mW on the sustained workload at the typical corner in the func
       mode, against 2.0's 43.3 mW (sign-off's power check). The spare cells
       draw leakage alone (0.5 uW), and the 91 leaf buffers kept as clock
       room for the spare flops draw 0.19 mW.
   * - Function
     - Unchanged. The final netlist is proved equal to 2.0's synthesized
       netlist and to 2.0's RTL by the sign-off's equiv and rtl checks. The
       spare cells have their inputs tied and their outputs open.
   * - Pins and outline
     - Unchanged. The sign-off's frozen check holds ports, pins, pin order
       and outline to 2.0's final DEF.
   * - Timing models
     - New, since the layout is new. At the slow corner the clock-to-output
       times of img_*, ref_* and defect_* are 0.38 to 0.47 ns shorter than
       2.0's and those of ring_out_* 0.30 ns longer, and the input hold
       figures are up to 0.33 ns smaller (scan_in[3]). ``make port-timing
       PORT_TIMING_BEFORE=views/2.0 PORT_TIMING_AFTER=views/2.1`` prints every
       figure. Every chip timing run must read 2.1's models in place of
       2.0's.
   * - Scan
     - As in 2.0: chains 0 to 6 hold 1651 flops each on clk and chain 7 holds
       152 on ring_clk. The 230 spare flops are on no chain until a change
       takes them.
   * - Base layers
     - views/2.1/nootka_gtc.base_layers.txt lists every instance with its
       master, place and orientation, fill and spares included. A
       metal-only change of 2.1 must start from exactly this listing.

Release 2.0
-----------

Release 2.0 is a new layout of release 1.2's channel, made from RTL with its
power recovered ("Release 2.0: power recovery"). It replaces 1.2 in the chip
with the same pins and outline. Its views are written by ``make views-2.0``
into ``build/nootka_gtc-2.0/views``, and its LEF and Liberty models are
committed under ``views/2.0/``. For the chip, it changes the following:

.. list-table::
   :header-rows: 1

   * - Item
     - Release 2.0 against 1.2
   * - Power
     - 43.3 mW on the sustained workload at the typical corner in the func
       mode, against 1.2's 63.4 mW (sign-off's power check; run record
       "Release 2.0: power recovery"). The clock network draws 8.7 mW and
       the macros 9.1 mW. The chip's power grid and budget can take the lower
       figure, and the static drop is as small as 1.2's.
   * - Function
     - Unchanged, cycle for cycle, at every port. 1.2's RTL and 2.0's run
       side by side in one simulation under 1.2's testbench (the lockstep),
       and their ports agree in every cycle of every case of the twelve
       bench runs.
   * - Pins and outline
     - Unchanged. The sign-off's frozen check holds ports, pins, pin order
       and outline to 1.2's final DEF. The LEF differs from 1.2's only in
       the antenna figures of the pins, so the supply pins and obstructions
       are 1.2's as well.
   * - Timing models
     - New, since the layout is new. The table below gives each port group's
       worst figures at one operating point, against 1.2's models. Every
       chip timing run must read 2.0's models in place of 1.2's.
   * - Scan
     - Chains 0 to 6 hold 1651 flops each on clk and chain 7 holds 152 on
       ring_clk, and all 11,709 flops are on a chain (scan shift simulation
       of 2.0's placed netlist). 1.2 had 1650, 1650, 1650, 1651, 1651, 1650,
       1651 and 152 flops, 11,705 in all.

The timing figures are read from the Liberty tables of each corner with an
input transition of 0.1 ns on every pin, data and clock alike, and each
output loaded with its port budget's load (5 fF on img_*, 10 fF on ref_*,
ring_in_*, ring_out_* and the scan, test and reset ports, 20 fF on
defect_*). Each table is interpolated in its own indices. A figure is the
worst over the group's pins and over the late and early arcs, which is the
largest value, except for the minimum clock tree path, where it is the
smallest. Each cell gives 2.0's figure and, in parentheses, its change from
1.2 (ps for times, fF for capacitance). ``make port-timing`` prints the
figures of both releases side by side, with the pin that sets each one.

.. list-table::
   :header-rows: 1

   * - Ports
     - Figure
     - slow_1p08V_125C
     - typ_1p20V_25C
     - fast_1p32V_m40C
   * - img_*
     - Clock to output, rise (ns)
     - 2.896 (-34.6)
     - 1.861 (-20.6)
     - 1.259 (+2.3)
   * - img_*
     - Clock to output, fall (ns)
     - 2.884 (-23.6)
     - 1.851 (-15.1)
     - 1.249 (+1.8)
   * - img_*
     - Setup (ns)
     - 1.647 (-144.0)
     - 0.917 (-86.1)
     - 0.591 (-75.5)
   * - img_*
     - Hold (ns)
     - 0.962 (+16.8)
     - 0.553 (+32.5)
     - 0.401 (+19.2)
   * - img_*
     - Input capacitance (fF)
     - 52.2 (+29.8)
     - 52.3 (+29.7)
     - 52.5 (+29.6)
   * - ref_*
     - Clock to output, rise (ns)
     - 2.975 (+109.9)
     - 1.909 (+72.0)
     - 1.287 (+48.1)
   * - ref_*
     - Clock to output, fall (ns)
     - 2.980 (+85.0)
     - 1.904 (+51.4)
     - 1.284 (+37.5)
   * - ref_*
     - Setup (ns)
     - 1.534 (-268.9)
     - 0.838 (-162.2)
     - 0.545 (-108.3)
   * - ref_*
     - Hold (ns)
     - 1.016 (+55.3)
     - 0.586 (+35.4)
     - 0.432 (+30.0)
   * - ref_*
     - Input capacitance (fF)
     - 41.4 (-18.7)
     - 41.6 (-18.6)
     - 41.8 (-18.6)
   * - defect_*
     - Clock to output, rise (ns)
     - 3.366 (+405.2)
     - 2.147 (+242.9)
     - 1.439 (+150.5)
   * - defect_*
     - Clock to output, fall (ns)
     - 3.434 (+455.5)
     - 2.197 (+287.7)
     - 1.468 (+176.1)
   * - defect_*
     - Setup (ns)
     - 0.610 (-567.7)
     - 0.309 (-331.8)
     - 0.209 (-217.1)
   * - defect_*
     - Hold (ns)
     - 1.238 (+386.1)
     - 0.721 (+236.4)
     - 0.509 (+149.6)
   * - defect_*
     - Input capacitance (fF)
     - 162.4 (+118.0)
     - 162.6 (+118.0)
     - 162.8 (+118.1)
   * - ring_in_*
     - Setup (ns)
     - 3.146 (+501.7)
     - 1.812 (+253.3)
     - 1.186 (+176.3)
   * - ring_in_*
     - Hold (ns)
     - 0.423 (+169.4)
     - 0.219 (+84.3)
     - 0.178 (+67.2)
   * - ring_in_*
     - Input capacitance (fF)
     - 43.8 (-79.1)
     - 43.9 (-79.3)
     - 44.1 (-79.4)
   * - ring_out_*
     - Clock to output, rise (ns)
     - 2.168 (+601.8)
     - 1.380 (+369.3)
     - 0.933 (+252.5)
   * - ring_out_*
     - Clock to output, fall (ns)
     - 2.199 (+658.9)
     - 1.406 (+413.9)
     - 0.950 (+279.5)
   * - scan_*, test_mode
     - Clock to output, rise (ns)
     - 3.239 (+329.4)
     - 2.061 (+196.5)
     - 1.381 (+127.1)
   * - scan_*, test_mode
     - Clock to output, fall (ns)
     - 3.279 (+424.6)
     - 2.085 (+260.7)
     - 1.395 (+163.8)
   * - scan_*, test_mode
     - Setup (ns)
     - 1.018 (-426.8)
     - 0.556 (-298.5)
     - 0.337 (-213.8)
   * - scan_*, test_mode
     - Hold (ns)
     - 1.352 (+316.2)
     - 0.794 (+190.2)
     - 0.568 (+130.6)
   * - scan_*, test_mode
     - Input capacitance (fF)
     - 68.9 (+29.8)
     - 69.0 (+29.8)
     - 69.2 (+29.8)
   * - rst_n, ring_rst_n
     - Setup (ns)
     - -0.466 (-413.7)
     - -0.343 (-285.2)
     - -0.223 (-183.8)
   * - rst_n, ring_rst_n
     - Input capacitance (fF)
     - 38.6 (-36.7)
     - 39.8 (-36.1)
     - 41.4 (-35.3)
   * - clk
     - Minimum pulse width (ns)
     - 0.763 (+51.9)
     - 0.430 (+59.3)
     - 0.304 (+27.2)
   * - clk
     - Minimum period (ns)
     - 7.879 (+80.9)
     - 4.473 (+19.8)
     - 3.017 (-29.3)
   * - clk
     - Clock tree path, max (ns)
     - 1.996 (+146.9)
     - 1.278 (+79.0)
     - 0.851 (+39.6)
   * - clk
     - Clock tree path, min (ns)
     - 1.386 (+118.2)
     - 0.898 (+63.5)
     - 0.605 (+35.6)
   * - clk
     - Input capacitance (fF)
     - 21.9 (+1.1)
     - 22.5 (+0.5)
     - 23.3 (-0.3)
   * - ring_clk
     - Minimum pulse width (ns)
     - 0.600 (+224.7)
     - 0.323 (+116.1)
     - 0.229 (+82.9)
   * - ring_clk
     - Minimum period (ns)
     - 5.084 (+307.2)
     - 3.086 (+152.8)
     - 2.120 (+100.7)
   * - ring_clk
     - Clock tree path, max (ns)
     - 1.465 (+776.6)
     - 0.944 (+484.2)
     - 0.647 (+326.0)
   * - ring_clk
     - Clock tree path, min (ns)
     - 1.276 (+609.0)
     - 0.827 (+384.0)
     - 0.557 (+249.8)
   * - ring_clk
     - Input capacitance (fF)
     - 16.6 (-3.2)
     - 16.8 (-3.5)
     - 17.1 (-4.0)

The largest changes are on the defect stream and the ring. At the slow
corner the defect_* outputs switch up to 456 ps later (3.434 ns from clk),
the setup check of defect_tready falls by 568 ps and its hold check rises
by 386 ps, and the ring_out_* outputs switch up to 659 ps later. ring_clk's
clock tree path grows by 777 ps, to 1.465 ns. defect_tready now presents
162 fF, against 44 fF in 1.2, which the chip's driver of that pin must be
sized for. clk keeps a minimum period of 7.879 ns at the slow corner, below
its 8.695 ns period, and ring_clk's is 5.084 ns.

Delivered views
---------------

``make views`` writes every view from the routed database into
``build/nootka_gtc/views``. The LEF and the three Liberty models are also
committed under ``views/`` and the sign-off command holds them equal to the
build.
Releases 1.1, 1.2, 2.0, 2.1, 2.2 and 2.3 commit their LEF and Liberty models
in folders of their own (``views/1.1/`` to ``views/2.3/``), written as their
sections above describe. The other views of a release are in its build
folder only.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - nootka_gtc.gds
     - Routed layout merged with the kit's cell and SRAM layouts, nothing on
       TopMetal2, no metal fill
   * - nootka_gtc.v
     - Final netlist without physical cells (fill and antenna diodes)
   * - nootka_gtc.physical.v
     - Final netlist with every cell and the supply connections
   * - nootka_gtc.lef
     - Abstract: size, signal pins, supply pins on TopMetal1, obstructions on
       Metal1 to TopMetal1
   * - nootka_gtc.slow_1p08V_125C.lib, .typ_1p20V_25C.lib, .fast_1p32V_m40C.lib
     - Timing model of each corner, each written in a session with that corner
       alone
   * - nootka_gtc.func.sdc, nootka_gtc.shift.sdc
     - Constraints of each mode, as plain SDC on the final netlist
   * - longlife.tcl
     - Derates and transition limits of the fifteen-year grade
   * - nootka_gtc.nominal.spef
     - Parasitics extracted with the nominal rules

The SDC of each mode reads alone in a fresh timing session on nootka_gtc.v
with the kit's Liberty of any corner, and sources nothing. ``make
check-views`` proves this at every corner, and also checks the LEF and the
GDS. longlife.tcl is sourced after the SDC, once the kit's Liberty is read,
with ``PDK_ROOT`` and ``SIGNOFF_CORNER`` (the kit's corner name) set in the
environment:

.. code-block:: tcl

   read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
   # SRAM Liberty of the same corner, netlist, link_design
   read_sdc views/nootka_gtc.func.sdc
   source views/longlife.tcl      ;# SIGNOFF_CORNER=slow_1p08V_125C

longlife.tcl takes the role of the corner from its name (slow, typ, fast) and
stops with a message when a given ``SIGNOFF_ROLE`` does not fit the corner,
or when the kit lacks the cell or SRAM Liberty of that corner. It only ever
tightens the kit: a transition limit is the smaller of the grade's and the
Liberty's ``default_max_transition``, and the clock trunk rule is twice the
technology LEF's minimum width and spacing.

Outline and orientation
-----------------------

The block is a strip of 4439.52 x 1130.22 um (5.02 mm2), placed R0 with the
long side east-west. Its core is inset 10.08 um on the east and west edges
and 11.34 um on the north and south edges, where the rows snap to the site
grid. The SRAMs lie along the north and south edges and the logic in the
channel between them (see "Nootka-GTC floorplan, power grid and clocking",
section "Macro placement"). Turning the block is possible, but the TopMetal1
straps then run east-west and the chip's TopMetal2 straps must cross them
north-south.

Pins
----

Every signal pin is a rectangle of 0.2 x 0.72 um on the die edge. The
positions below are those of the closing views run and follow the pin plan
of "Nootka-GTC floorplan, power grid and clocking". The LEF gives each pin's
box.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Layers
     - Position along the edge (um from the west or south corner)
   * - North
     - clk
     - Metal2
     - 2423.04
   * - North
     - rst_n
     - Metal2
     - 2435.52
   * - North
     - img_tdata[7:0], img_tvalid, img_tlast, img_tuser, img_tready
     - Metal2, Metal4
     - 2509.4 to 2518.1
   * - North
     - ring_clk, ring_rst_n, ring_in_valid, ring_in_data[7:0]
     - Metal2, Metal4
     - 2507.5 to 2515.2
   * - South
     - ref_tdata[63:0], ref_tvalid, ref_tlast, ref_tuser[2:0], ref_tready,
       ref_room[2:0]
     - Metal2, Metal4
     - 2636.2 to 2712.0
   * - South
     - ring_out_valid, ring_out_data[7:0]
     - Metal2, Metal4
     - 2676.5 to 2715.8
   * - East
     - defect_tdata[31:0], defect_tvalid, defect_tlast, defect_tready
     - Metal3
     - 363.7 to 434.3
   * - West
     - test_mode, scan_out[7:0]
     - Metal3
     - 564.5 to 574.6
   * - West
     - scan_en, scan_in[5:0]
     - Metal3
     - 1118.9 to 1128.1
   * - West
     - scan_in[7:6]
     - Metal3
     - 1.7 to 2.5
   * - Top
     - VDD, VSS
     - TopMetal1
     - 44 straps each (see Power)

Ports that run to the same neighbour should be routed on the layer of their
pin, so that no via is needed at the block edge.

Power
-----

The block's supply pins are its TopMetal1 straps. They run north-south over
the whole core, 4.0 um wide, from y = 11.1 to 1119.1 um.

.. list-table::
   :header-rows: 1

   * - Net
     - Straps
     - First strap (left edge)
     - Pitch
   * - VDD
     - 44
     - x = 83.08 um
     - 100 um
   * - VSS
     - 44
     - x = 33.08 um
     - 100 um

The chip connects its grid by TopMetal2 straps that run east-west across the
block, with TopVia2 arrays wherever a chip strap crosses a block strap of its
own net. TopMetal2 may cross the block anywhere, because the block draws
nothing on it. Every layer from Metal1 to TopMetal1 is obstructed over the
whole die in the LEF, so no chip wire, strap or via below TopVia2 may enter
the outline. Inside the block the straps feed the Metal1 rails and the
Metal5 straps over each SRAM through via stacks (see the floorplan document,
section "Power grid").

Keep-out and halo
-----------------

The block has no seal ring and needs none. Its own cells stay inside the core,
10.08 and 11.34 um from the die edge, and its pins lie on the die edge. We
suggest a placement halo of 10 um around the block for the chip's cells, so
that the chip's rows end clear of the pins and the router can reach them
straight. This halo is not checked by any run.

Fill
----

The block is delivered without metal or active fill. Its rows are filled with
the kit's filler cells (sg13g2_fill_1 to sg13g2_fill_8), but no density fill
is drawn, and the sign-off DRC left density unchecked. The chip's fill and
density rules must cover the block's area, on every layer up to TopMetal1,
when the chip is filled.

Clocks
------

clk and ring_clk enter on the north edge in the port gap (see Pins). Each pin
drives one buffer tree inside the block, and the tree reaches every register
and SRAM clock pin. The chip's tree should treat each pin as one sink whose
insertion delay is given below, or take the delay from the Liberty model,
whose clock pins carry ``min_clock_tree_path`` and ``max_clock_tree_path``
arcs.

The insertion delay below is the clock arrival at the register clock pins
(SRAMs left out) with the clock at the pin at time 0, from a session with one
corner, the nominal SPEF and that corner's derates (closing views run). The
early figures include the 5% early derate, and the late figures the late
derate of the corner (12.35% at the slow corner, 5% at the typical corner,
9.2% on the clock at the fast corner).

.. list-table::
   :header-rows: 1

   * - Corner
     - clk early, min to max (ns)
     - clk late, min to max (ns)
     - ring_clk early (ns)
     - ring_clk late (ns)
   * - slow_1p08V_125C
     - 1.179 to 1.665
     - 1.408 to 2.008
     - 0.579 to 0.586
     - 0.698 to 0.707
   * - typ_1p20V_25C
     - 0.756 to 1.064
     - 0.848 to 1.206
     - 0.373 to 0.377
     - 0.423 to 0.428
   * - fast_1p32V_m40C
     - 0.506 to 0.712
     - 0.591 to 0.843
     - 0.254 to 0.257
     - 0.301 to 0.304

clk reaches 11,566 register clock pins and ring_clk 152. In the final
netlist of the closing views run, 7,278 of the 11,704 flops (62.2%) are
clocked through one of 275 clock gates.

The SRAM clock pins are clocked ahead of their capture flops on purpose (see
the floorplan document, section "Clocking"). On the closing layout, with the
extracted wires in the clock timing, the ten macros lead by 0.339 to 0.458 ns
at the slow corner, all within the planned 0.3 to 0.5 ns. The SRAM read paths
allow any lead from 0 to 3.745 ns.

clk and ring_clk are asynchronous to each other. Every crossing inside the
block goes through a synchronizer or a handshake, so the chip needs no
relation between the two clocks. In the SDC each crossing is bounded by
``set_max_delay 8.695 -ignore_clock_latency`` and has no hold check.

Port budgets
------------

Each budget is the external delay that the chip may spend, counted from the
mean clock arrival at the block's registers. The SDC keeps that arrival as
a ``-reference_pin`` on a register clock pin near the mean, chosen at the
slow corner. The block meets every budget at every corner with the driver and
load given, in both modes. The closing sign-off run and the release run gave
+0.869 ns setup and +0.089 ns hold, worst over both modes and all corners
(39 of 39 slack items).

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input, min / max (ns)
     - Output, min / max (ns)
     - Load (fF)
   * - img_*
     - clk
     - 0 / 3.5
     - 0 / 3.5
     - 5
   * - ref_*
     - clk
     - 0 / 3.9
     - 0 / 3.9
     - 10
   * - defect_*
     - clk
     - 0 / 4.35
     - 0 / 4.35
     - 20
   * - ring_in_*, ring_out_*
     - ring_clk
     - 0 / 16.0
     - 0 / 16.0
     - 10
   * - test_mode, scan_en, scan_in[6:0], scan_out[6:0]
     - clk
     - 0 / 40% of the period
     - 0 / 40% of the period
     - 10
   * - scan_in[7], scan_out[7]
     - ring_clk
     - 0 / 16.0
     - 0 / 16.0
     - 10

Every input is driven by sg13g2_buf_4 in the SDC. In the func mode clk has
its 8.695 ns period, so 40% is 3.478 ns. In the shift mode both clocks run at
40 ns and the scan budget is 16 ns. The stream budgets are the same in both
modes.

Resets and test controls
------------------------

rst_n and ring_rst_n are active low, asserted asynchronously and released
through a two-stage synchronizer in their own clock domain. Each must stay
asserted for two cycles of its own clock with the clock running (17.4 ns and
80 ns). In the SDC the path from each pin to its synchronizer is bounded by
``set_max_delay 8.695`` and has no removal check. The chip must deliver each
reset free of glitches, and its release may come at any time to either clock.

test_mode and scan_en are static inputs. In functional use both are held at
0. For shift both are 1: the resets then reach the flops directly, bypassing
their synchronizers, and the clock gates are open. The tester must hold both
resets inactive while the chains shift.

Scan
----

Every flop is a scan flop. There are eight chains.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
     - Input, output
   * - 0 to 6
     - clk
     - 1650 each, 1651 in chains 3 and 6
     - scan_in[k], scan_out[k]
   * - 7
     - ring_clk
     - 152
     - scan_in[7], scan_out[7]

The lengths are those stitched at placement of the closing layout, and the
11,704 flops of the closing views run's netlist are all on a chain. Every
chain was shifted in simulation in the sign-off of the frozen RTL. For these
notes the chains of the closing layout were counted but not shifted again.
Chains shift on the rising edge of their own clock, at 40 ns in
the shift mode, with scan_en and test_mode high. Both clocks may run together
during shift, since no chain mixes them.

Power and IR drop
-----------------

The workload figures are from the closing sign-off run, at the typical corner
in the func mode with clk at 8.695 ns.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - Power of the workload
     - 63.4 mW (clock network 10.9 mW, macros 16.7 mW)
   * - Static IR drop inside the block, fed at the TopMetal1 pins
     - 0.63 mV on VDD (0.05%), 0.96 mV on VSS (0.08%)

The drop is the block's own, from its pins to its cells. The chip's drop
down to the TopMetal1 straps comes on top, and the specification's limit of
2% per rail applies to the sum.

Corners and derates
-------------------

.. list-table::
   :header-rows: 1

   * - Corner
     - Liberty (cells, SRAMs)
     - RC at sign-off
     - Derates from longlife.tcl
   * - slow_1p08V_125C
     - slow_1p08V_125C, slow_1p08V_125C
     - maximum
     - early 0.95, late nets 1.05, late cells 1.1235 (5% on-chip variation
       and 7% end of life)
   * - typ_1p20V_25C
     - typ_1p20V_25C, typ_1p20V_25C
     - nominal
     - early 0.95, late 1.05
   * - fast_1p32V_m40C
     - fast_1p32V_m40C, fast_1p32V_m55C
     - minimum
     - early 0.95, late 1.05, late clock 1.092 (4% more on the capture clock
       for hold)

Transitions are limited to 0.8 ns on data and 0.4 ns on clocks.

The kit ships one set of extraction rules, the typical one. The SPEF is
therefore delivered once, extracted with the nominal rules, and named so.
Sign-off derives its corners from the same rules: the slow corner takes every
capacitance times 1.12 and the fast corner times 0.88, with the resistance
unchanged. To time the block flat at those corners, scale the SPEF's
capacitances by these factors. A chip timing run that reads the nominal SPEF
at the slow corner is optimistic inside the block, which its sign-off slack
covers (+0.869 ns setup and +0.089 ns hold in the closing sign-off run).

The Liberty models are timed on the nominal SPEF in each corner's own session
with the derates of that corner. In the slow model the end-of-life derate is
included in the setup and hold checks of the inputs, the minimum period and
the pulse width, which come from paths inside the block. It is not included
in the clock-to-output arcs or the clock tree arcs, which are plain delays, so
the chip must source longlife.tcl, whose derates then scale those arcs as they
scale any cell. Each arc is given twice, once for late and once for early
timing, and the early group carries an ``sdf_cond``. The models leave out the
block's crossing exceptions between clk and ring_clk, which touch no port.

The models are written with the flow's own timing margin taken off, so they
read the SRAM read paths as sign-off does. The slow model of the closing
views run gives clk a minimum period of 7.80 ns, below its 8.695 ns period,
and ring_clk 4.78 ns. A chip timing run therefore needs no waiver on either
clock pin. Note that views of the earlier layout, which kept that margin,
gave clk 8.882 ns and should be replaced.

Known weaknesses and open items
-------------------------------

Open items of the block:

.. list-table::
   :header-rows: 1

   * - Item
     - State
   * - Clock trunk wire
     - Closed. The trunk report of the closing layout finds 0 of 1,257 trunk
       nets with wire off Metal4 and Metal5.
   * - SRAM clock lead
     - Closed. The clock report of the closing layout, with extracted wires,
       gives 0.339 to 0.458 ns at the slow corner for all ten macros, within
       the 0.3 to 0.5 ns planned.
   * - Recorded sign-off figures
     - Closed. The closing sign-off run wrote runs/signoff.csv, and the
       release run held its figures to it (record, 17 of 17 items).
   * - Lost records counted once (review cases E11 and E12)
     - Closed in release 1.2, an ECO on the 1.1 layout; open in 1.0 and 1.1.
       See the two known weaknesses below.
   * - Frame-end record ahead of its frame's last defect record
     - Closed in release 1.1, an ECO on the 1.0 layout; open in 1.0. The record of a
       run that closes on the last pixel of a frame's last judged line
       (cycle T) waits at T+1, when the frame-end record is made. If the previous frame's
       frame-end record still waits and takes the free entry at T+1, the new
       one enters at T+2 ahead of the run's record when TILE_EN is 0 or the
       last tile row has been sent. With no room at T+2 the run's record is
       lost instead, and bit 29 is set in the next frame's frame-end record,
       not in its own, whose run count includes the lost run.

Known weaknesses:

* The cell count is about twice the planned 33,000.
* With defect_tready held low for longer than a whole frame, the older
  waiting frame-end record is dropped in favour of the newer one, which
  leaves with bit 29 set. Drops are counted in LOST and END_LOST.
* A run closed by pixel 510 and a one-pixel run at 511 of the same line,
  while an older frame-end record enters the queue, lose the first run's
  record without counting it: LOST is one short and bit 29 stays clear.
  Releases 1.0 and 1.1 keep this; release 1.2 counts the loss.
* A tile record that enters the queue in the cycle its tile row is cut is
  counted lost as well, so LOST is one too high, and bit 29 is set when it
  was the row's last record. Releases 1.0 and 1.1 keep this; release 1.2
  counts it as sent.
* FRAMES counts a frame-end record when it enters the queue or is dropped,
  not when it is made. While a frame-end record waits for room or for its
  last tile row, FRAMES reads one lower than the frame-end records made. All
  releases do this; the interface specification (Registers) now says so.
* The equivalence proof no longer takes the RTL's unknowns as don't-care,
  but 335 of its 38,112 compare points (products of the correlator's lanes)
  still rest on 20,000 random cycles rather than proof (rtl check of the
  closing sign-off run).
* The SPEF is delivered once, extracted with the nominal rules. The slow and
  fast corners scale its capacitances by 1.12 and 0.88 (see Corners and
  derates).
* The insertion delays and port budgets count from a reference pin chosen at
  the slow corner. At the other corners that pin lies within the spread of
  the table in Clocks, not exactly at the mean.
