First complete sign-off
=======================

The first complete run of the sign-off command was made on the routed layout
of commit f39ffe6 (RTL before freeze, outline from the first 15-shift
synthesis). The flow reached GDS with no detailed-routing violation and no
antenna net. Every check ran. The failures, and what followed for the second
run on the frozen RTL, are below.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Cause and fix
   * - crossings
     - 119 crossings with no entry: the ring's handshake synchronizers, the
       shadow set into the commit capture, the status snapshot into its copy
     - Listed in signoff/nootka_gtc.toml as four synchronizers and two
       qualified crossings, with reasons. Passed in the second run.
   * - electrical
     - Two pins at 0.842 and 0.839 ns against 0.8 ns at the slow corner;
       16 ports meeting logic with no buffer (img_tdata and others)
     - Placement now buffers every port. The slew misses are repair misses
       on two long nets.
   * - slack
     - Removal in shift mode, rst_n to u_rst_sync.stage1, -0.080 ns slow and
       -0.038 ns fast
     - In shift mode the resets reach the flops directly and the tester holds
       them during shift, so the shift SDC now bounds them like asynchronous
       inputs with no removal check, as the functional SDC does.
   * - routing
     - One Metal1 spacing marker at (593.9, 322.3) um on
       u_normalizer.word_slot[1][11], which the router's own check had not
       reported
     - Open: an ECO reroute of the net.

Worst slacks read from the sign-off timing reports of this run:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup (ns)
     - Hold or removal (ns)
   * - func, slow_1p08V_125C
     - +2.47
     - +0.97
   * - func, typ_1p20V_25C
     - +5.03
     - +0.61
   * - func, fast_1p32V_m40C
     - +6.22
     - +0.35
   * - shift, slow_1p08V_125C
     - +17.81
     - -0.080 (removal)
   * - shift, fast_1p32V_m40C
     - +21.53
     - -0.038 (removal)

Static IR drop at the typical corner with the workload's power, fed over the
TopMetal1 supply pins: 0.74 mV on VDD (0.06%) and 0.64 mV on VSS (0.05%),
against the specification's 2%. LVS passed with the SRAMs as black boxes (the
kit's). The RTL check passed, with 345 of 38,040 compare points resting on
random simulation (correlator products) and not on proof. The flow's own
timing after routing read -0.14 ns at the slow corner, more pessimistic than
the sign-off's extraction.
