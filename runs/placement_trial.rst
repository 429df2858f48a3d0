Placement of the full channel
=============================

The 15-shift netlist was placed on the floorplan sized from the first
synthesis: a core of 4408.8 x 1100.0 um (die 4428.96 x 1122.66 um, 4.97 mm2),
52.0% utilization as the plan counts it, the ten macros in two rows with pins
facing the channel. Scan flops were swapped in after the floorplan and the
eight chains stitched by location after global placement. Timing is the slow
corner with the end-of-life derate, 0.26 ns uncertainty and ideal clocks.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - WNS (ns)
     - TNS (ns)
   * - place_first
     - First placement, RTL as first written
     - -0.91
     - -327
   * - place_pipelined
     - Judged side and correlator address pipelined, 251 clock gates
     - -1.22
     - -338
   * - place_gated_capture
     - SRAM read data captured on a gated clock, no enable multiplexer
     - -0.56
     - -162

In place_pipelined almost every failing endpoint was an SRAM output into its
capture flop, in the wrapper:

::

   8.328   u_ref_sram0.u_macro/A_DOUT[13] (RM_IHPSG13_1P_512x64_c2_bm_bist)
   0.379   max_cap21304/X (sg13g2_buf_2)
   0.345   rebuffer18588 .. rebuffer18589 (four inverters)
   0.267   _074535_ (a22oi_1), _074536_ (inv_1): the load-enable multiplexer
   9.320   arrival against 8.097 required, slack -1.223

The macro's clock-to-output is 8.33 ns at the slow corner once derated, so
nothing may sit between the pin and the flop. The wrapper's capture register
now loads on a clock gate opened by the read (the gate is open in test_mode),
which removed the multiplexer and with it the repair buffers. The remaining
-0.56 ns are the same paths with ideal clocks: the macros are clocked 0.3 to
0.5 ns ahead of their flops once the tree is built, which is the plan's answer
to them (design review, cases B4 and B5). The worst path that the tree does
not help is in the normalizer (norm_value, -0.32 ns), which repair covered in
the trial run through the clock tree.

A trial of the later stages on the placement of the judged-side commit, with
the same scripts, reached detailed routing with 0 violations and 0 antenna
nets after one gcell of global-route overflow by one track at the adjusted
capacity. The port gaps were widened from 60 to 100 um and the Metal2 and
Metal3 adjustments relaxed on the way, because 57 gcells had overflowed at the
south gap and beside the TopMetal1 via stacks.
