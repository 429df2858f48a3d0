Sign-off of the frozen RTL
==========================

This run is the complete sign-off of the frozen RTL on the outline fixed from
its synthesis (die 4439.52 x 1130.22 um), at commit 3cff2c7. It followed the
first complete run (runs/signoff_first.rst) and two runs of the timing and
electrical checks alone, each of which found a fault of the flow:

.. list-table::
   :header-rows: 1

   * - Layout
     - Failing items
     - Cause and fix
   * - second full run (frozen RTL)
     - seven pins over 0.8 ns, the worst u_imgd_sram0.u_read_gate.u_icg/SCE
       at 1.40 ns; img_tuser driving logic with no buffer; recovery in shift
       mode -15.4 ns
     - test_mode is constant under case analysis, so repair left its net
       unbuffered across the die; timing repair remapped logic onto the
       img_tuser port net; the shift SDC bounded the resets by 8.695 ns on
       top of a 16 ns input delay. The case analysis is lifted while the
       ports are buffered and repaired, port nets are held to their buffers,
       and the shift resets carry only the bound.
   * - third layout
     - 11,949 scan-enable pins at 847 ns of slew
     - scan_en got no port buffer while it was under case analysis, and the
       held port net froze it unbuffered. The case analysis is now lifted
       before the ports are buffered.
   * - fourth layout
     - input101/A (scan_in[7]) at 1.09 ns
     - The held port net ran 2 mm to the buffer near the ring. The test
       ports are no longer held.
   * - this run
     - see below
     -

Figures of this run (sign-off's own extraction):

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - Setup, worst over both modes and three corners
     - +0.887 ns
   * - Hold, worst over both modes and three corners
     - +0.095 ns
   * - Electrical (slew 0.8 ns data, 0.4 ns clock, capacitance, fanout)
     - 19 of 19 items passed
   * - Routing (router's checker, opens, shorts)
     - 6 of 6 items passed
   * - Die, core
     - 5.018 mm2, 4.895 mm2
   * - Cell area (placed, no fill)
     - 1.414 mm2
   * - Signal wire
     - 4.51 m
   * - Power of the workload, typical corner
     - 67.7 mW
   * - Static IR drop over the TopMetal1 pins
     - 0.65 mV on VDD (0.05%), 0.67 mV on VSS (0.06%)
   * - LVS
     - 11 of 11 items passed, SRAMs as the kit's black boxes
   * - RTL and equivalence checks
     - passed; 345 compare points of the correlator's products rest on
       random simulation, not proof
   * - DRC
     - 3 of 3 items passed (kit deck with its extra rules; SRAMs as the kit's
       black boxes; density not checked)
   * - Verdict
     - SIGNOFF FAIL: 28 checks passed, only ``record`` failed, because
       runs/signoff.csv was written by a partial run and lacks six figures
       (exceptions, excepted_endpoints, max_delays_ns, synth_cells,
       timed_endpoints and one more); a whole run with --record mends it

Our own checks on the same layout:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Floorplan and scan targets (scripts/check_floorplan.tcl)
     - 69 of 69 items
   * - Derates in every mode and corner (scripts/check_derates.py)
     - passed, four bad SDCs rejected
   * - Scan shift through every chain (scripts/scan_shift_sim.py)
     - 8 chains, 7 x 1648 flops on clk and 144 on ring_clk, all shifted
   * - Four-state reset check (scripts/xcheck_sim.py)
     - 8 control outputs known after reset, synthesized and placed netlists
   * - Trunk wire by layer (scripts/trunk_report.tcl)
     - FAIL: 250 of 970 trunk nets have wire outside Metal4 and Metal5
   * - Macro clock lead (scripts/clock_report.tcl)
     - FAIL: 0.23 to 0.29 ns at the slow corner against 0.3 to 0.5 ns

The trunk faults are short pieces on Metal2 and Metal3 where the nets from
the tree's last buffers reach the clock-gate pins, up to 29 um a net. The lead
is trimmed at the clock stage on estimated wires and shrinks once the trunks
are routed. Both stand in signoff/pending. Neither costs timing: setup and
hold pass at every corner.

Hand-off views (make views) were written from this layout: GDS merged with
the kit's cell and SRAM layouts, LEF, Liberty and a model SDC per corner,
netlist, SDC and SPEF. The SPEF of every corner is extracted with the nominal
rules, so it is the same file three times; the sign-off extraction uses its
own corner scaling.
