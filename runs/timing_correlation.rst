Timing correlation of the flow with sign-off
============================================

The routing stage stops when its setup slack at global route is below a
floor (``route_setup_floor`` in the block settings), which stood at -0.6 ns
because the flow's routed timing reads far worse than sign-off's. We measured
that gap on one layout, found its cause and set the floor from it.

The layout is the routed layout of commit 54ef9d9, rebuilt with
``make finish THREADS=4``. Sign-off timed its final DEF with
``signoff run signoff/nootka_gtc.toml --only slack --out build/signoff/slack``
(slack passed, 39 of 39 items, setup 0.887 ns and hold 0.095 ns worst).
``make timing-correlation`` then times the same database in the place and
route session, one mode and corner a session with one corner's Liberty
loaded, and with the derate role of that corner, after extraction as the
finishing stage does it (scripts/timing_correlation.tcl). Each session reads
the layout three ways:

* flow: the flow's own reading, with the timer settings stored in the database
* plain: the same parasitics, timed by Liberty's tables and the derates alone
* plain, sign-off RC: as plain, on the SPEF that sign-off extracted

Cause
-----

The flow's timer is set to aim at sign-off (Tools of the flow, Steps). That
setting adds its own margins on top of the constraints' derates: late data
delays are scaled by 1.15, and switching neighbours push late edges out and
pull early edges in. Sign-off times by the tables and the derates of the
long-life grade alone. The scale factor lands hardest on the SRAM read paths,
whose 7.54 ns clock-to-DOUT arc gains about 0.15 x 7.54 x 1.12 = 1.27 ns, and
those are the flow's worst paths. At the same endpoint sign-off has 0.944 ns:

::

   flow           u_acc_sram2.u_macro/A_DOUT[6] -> u_acc_sram2.a_q[6]$_DFF_PP0_/D   -0.264
   flow, plain    worst endpoint ref_tuser[2] -> u_line_control.tol_room[1]$_DFF_PP0_/D   0.799
   sign-off       ref_tuser[2] -> u_line_control.tol_room[1]$_DFF_PP0_/D   0.887

With the aim taken off, the flow's worst setup slack lies within 0.09 ns of
sign-off's at every func corner, and the worst endpoints agree. The
parasitics are a small part: on sign-off's own SPEF the plain reading moves by
0.01 to 0.05 ns at the func corners. The exception is the reset recovery path
into u_ref_sram2 in shift mode at the slow corner, which plain timing reads
0.13 ns better than sign-off on the flow's parasitics and 0.05 ns worse on
sign-off's. What remains on
the port paths (0.07 to 0.09 ns, flow worse) comes from the port budgets,
which count from a reference register that the two timers pick apart. Derates
and clock latency before the tree play no part once the tree is built, since
both read the same SDC with the tree's latencies.

Global route reads worse again than extraction: -0.40 ns before and after
repair, against -0.26 ns extracted on the same endpoints.

Worst slack by mode and corner
------------------------------

Setup counts recovery too, as sign-off's worst max slack does.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup, flow
     - Setup, plain
     - Setup, plain on sign-off RC
     - Setup, sign-off
     - Hold, flow
     - Hold, plain
     - Hold, plain on sign-off RC
     - Hold, sign-off
   * - func, slow
     - -0.264
     - 0.799
     - 0.813
     - 0.887
     - 0.086
     - 0.277
     - 0.318
     - 0.349
   * - func, typ
     - 1.855
     - 2.378
     - 2.411
     - 2.450
     - 0.098
     - 0.212
     - 0.209
     - 0.224
   * - func, fast
     - 2.638
     - 2.956
     - 3.011
     - 3.033
     - 0.032
     - 0.101
     - 0.066
     - 0.095
   * - shift, slow
     - 0.238
     - 2.613
     - 2.432
     - 2.480
     - 0.063
     - 0.277
     - 0.318
     - 0.349
   * - shift, typ
     - 3.641
     - 5.106
     - 5.085
     - 5.119
     - 0.083
     - 0.212
     - 0.209
     - 0.224
   * - shift, fast
     - 5.328
     - 6.325
     - 6.361
     - 6.386
     - 0.024
     - 0.101
     - 0.066
     - 0.095

Worst endpoints
---------------

The five worst endpoints of each side at the binding corners, with the other
side's slack at the same endpoint. The flow column is the flow's own reading.
The other corners are in the session logs (build/nootka_gtc/correlation).

Setup, func, slow
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Worst on
     - Endpoint
     - Flow (ns)
     - Sign-off (ns)
   * - flow
     - ``u_acc_sram2.a_q[6]$_DFF_PP0_/D``
     - -0.264
     - 0.944
   * - flow
     - ``u_acc_sram2.a_q[13]$_DFF_PP0_/D``
     - -0.262
     - 0.943
   * - flow
     - ``u_acc_sram2.a_q[27]$_DFF_PP0_/D``
     - -0.261
     - 0.952
   * - flow
     - ``u_acc_sram2.a_q[25]$_DFF_PP0_/D``
     - -0.259
     - 0.955
   * - flow
     - ``u_acc_sram2.a_q[5]$_DFF_PP0_/D``
     - -0.259
     - 0.947
   * - sign-off
     - ``u_line_control.tol_room[1]$_DFF_PP0_/D``
     - -0.067
     - 0.887
   * - sign-off
     - ``u_stream_in.entry1[36]$_DFFE_PP0P_/D``
     - -0.070
     - 0.896
   * - sign-off
     - ``u_line_control.tmpl_room[5]$_DFF_PP0_/D``
     - -0.071
     - 0.910
   * - sign-off
     - ``u_line_control.tmpl_room[3]$_DFF_PP0_/D``
     - -0.040
     - 0.911
   * - sign-off
     - ``u_line_control.stats_room[3]$_DFF_PP0_/D``
     - -0.014
     - 0.911

Hold, func, fast
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Worst on
     - Endpoint
     - Flow (ns)
     - Sign-off (ns)
   * - flow
     - ``u_tol_sram.u_macro/B_MEN``
     - 0.032
     - 0.103
   * - flow
     - ``u_tol_sram.u_macro/B_WEN``
     - 0.032
     - 0.103
   * - flow
     - ``u_tol_sram.u_macro/B_ADDR[7]``
     - 0.035
     - 0.326
   * - flow
     - ``u_ref_sram0.u_macro/A_DIN[18]``
     - 0.037
     - 0.418
   * - flow
     - ``ref_room[2]``
     - 0.044
     - 0.183
   * - sign-off
     - ``u_correlator.delay_line[59]$_DFF_PP0_/SCD``
     - 0.100
     - 0.095
   * - sign-off
     - ``u_correlator.drain_group[2].fields[73]$_DFFE_PP0P_/SCD``
     - 0.109
     - 0.103
   * - sign-off
     - ``u_tol_sram.u_macro/B_MEN``
     - 0.032
     - 0.103
   * - sign-off
     - ``u_tol_sram.u_macro/B_WEN``
     - 0.032
     - 0.103
   * - sign-off
     - ``u_correlator.drain_group[3].fields[88]$_DFFE_PP0P_/SCD``
     - 0.108
     - 0.104

Setup, shift, slow
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Worst on
     - Endpoint
     - Flow (ns)
     - Sign-off (ns)
   * - flow
     - ``u_ref_sram2.q[63]$_DFF_PP0_/RESET_B``
     - 0.238
     - 2.480
   * - flow
     - ``u_ref_sram2.q[26]$_DFF_PP0_/RESET_B``
     - 0.395
     - 2.560
   * - flow
     - ``u_ref_sram2.q[61]$_DFF_PP0_/RESET_B``
     - 0.603
     - 2.772
   * - flow
     - ``u_ref_sram2.q[60]$_DFF_PP0_/RESET_B``
     - 0.603
     - 2.772
   * - flow
     - ``u_ref_sram2.q[39]$_DFF_PP0_/RESET_B``
     - 0.608
     - 2.779
   * - sign-off
     - ``u_ring.commit_capture[38]$_DFFE_PP0P_/D``
     - 6.750
     - 7.461
   * - sign-off
     - ``u_ring.commit_capture[2]$_DFFE_PP0P_/D``
     - 6.921
     - 7.499
   * - sign-off
     - ``u_ring.status_copy[63]$_DFFE_PP0P_/D``
     - 6.859
     - 7.504
   * - sign-off
     - ``u_ring.status_copy[5]$_DFFE_PP0P_/D``
     - 6.872
     - 7.508
   * - sign-off
     - ``u_ring.status_copy[38]$_DFFE_PP0P_/D``
     - 6.941
     - 7.515

Hold, shift, fast
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Worst on
     - Endpoint
     - Flow (ns)
     - Sign-off (ns)
   * - flow
     - ``u_tol_sram.u_macro/B_MEN``
     - 0.024
     - 0.103
   * - flow
     - ``u_tol_sram.u_macro/B_WEN``
     - 0.024
     - 0.103
   * - flow
     - ``u_tol_sram.u_macro/B_ADDR[7]``
     - 0.026
     - 0.326
   * - flow
     - ``u_ref_sram0.u_macro/A_DIN[18]``
     - 0.026
     - 0.418
   * - flow
     - ``u_tol_sram.u_macro/B_ADDR[8]``
     - 0.043
     - 0.316
   * - sign-off
     - ``u_correlator.delay_line[59]$_DFF_PP0_/SCD``
     - 0.086
     - 0.095
   * - sign-off
     - ``u_correlator.drain_group[2].fields[73]$_DFFE_PP0P_/SCD``
     - 0.102
     - 0.103
   * - sign-off
     - ``u_tol_sram.u_macro/B_MEN``
     - 0.024
     - 0.103
   * - sign-off
     - ``u_tol_sram.u_macro/B_WEN``
     - 0.024
     - 0.103
   * - sign-off
     - ``u_correlator.drain_group[3].fields[88]$_DFFE_PP0P_/SCD``
     - 0.100
     - 0.104

The floor
---------

At the same endpoints, the flow's extracted setup slack at the slow corner
in func mode is 0.93 to 1.21 ns below sign-off's (0.93 on the port paths,
1.21 on the SRAM read paths), and global route reads lower again. A layout
at -0.8 ns at global route therefore still has about 0.1 ns at sign-off on
the paths with the smallest gap, so the floor is set to -0.8 ns. The gap
grows with the data delay of a path, and every path near the limit at this
clock has 6 ns or more of it. The hold floor is left at -0.05 ns, because the
flow reads hold lower than sign-off too (0.032 against 0.095 ns at the fast
corner).

.. list-table::
   :header-rows: 1

   * - Setting
     - Before
     - After
   * - route_setup_floor
     - -0.6 ns
     - -0.8 ns

Flow without the aim
--------------------

We then ran the whole flow with the aim at its plain setting (tables and
derates alone, port budgets still following the tree), on the RTL with the
SV-276 and S6 fixes, and timed each layout with the sign-off command's slack
and electrical checks. Setup at global route read +0.71 ns, so repair stopped
sooner and the cell area fell by 1.3%. Sign-off agreed on setup, but the
layout lost its slew margin:

.. list-table::
   :header-rows: 1

   * - Flow timing
     - Sign-off setup
     - Sign-off hold
     - Slew over 0.8 ns
   * - Aim as built (1.15 on late data)
     - +0.887 ns
     - +0.095 ns
     - none
   * - Plain
     - +0.744 ns
     - +0.067 ns
     - 2 pins, worst 0.859 ns
   * - Plain, repair with 10% slew and load margin
     - +0.701 ns
     - +0.038 ns
     - 8 pins, worst 0.876 ns

The aim also sharpens slow edges in repair, which the plain reading gives up,
and a 10% margin in the flow's slew repair did not replace it. The flow keeps
the aim, and the -0.8 ns floor above stands with it. Reports that must read
like sign-off (the views' timing models and the macro path report) take the
aim off through the report hook.

Not checked
-----------

The offsets come from one layout. The floor was not tried on a layout near
it. The plain reading on sign-off's fast-corner SPEF reads hold 0.03 ns below
sign-off (0.066 against 0.095 ns), which we did not explain.
