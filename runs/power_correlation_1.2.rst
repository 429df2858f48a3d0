Workload power of release 1.2 in the flow, against sign-off
===========================================================

Before the flow's power report is used to choose any power measure, we
measured release 1.2's routed layout with it and set the figure against the
sign-off's 63.4 mW (the recorded run of ``nootka_gtc-eco-1.2``). The layout is
1.2's finished database (``make eco-1.2``), the layout that the recorded
sign-off run measured. Every instance of the sign-off's per-instance power
was found in it by name.

.. code-block:: sh

   make power-report POWER_DB=build/nootka_gtc_eco-1.2/finish.odb THREADS=4
   make power-report-cases POWER_DB=build/nootka_gtc_eco-1.2/finish.odb THREADS=4

How the figure is made
----------------------

The netlist is exported from the database itself, with its clock tree, scan
chains, hold buffers and fill. The simulator runs 1.2's bench with
``+test=workload`` on it at gate level, with the kit's cell and SRAM models
and no timing, and scan_en and test_mode held at 0 by the bench. The bench
passes on the netlist with the same figures as on the RTL (0 image stall
cycles, 15 cycles of deadline margin). The activity covers the whole run,
555.09 us or 63,839 cycles of clk, as the sign-off's power check with
``workload = "test=workload"`` and no window does.

The simulator writes the activity of every net but not of the cell pins,
because the kit's cells are cell-defined modules. The layout tool's SAIF
reader matches pins by instance scope, so scripts/saif_pins.py gives each cell
pin the activity of its net and writes a pin-level SAIF. The power session
(scripts/power_report.tcl) then reads the typical Liberty of the cells and
both SRAMs, the database, the func SDC with propagated clocks, the parasitics
of the flow's own extraction (the rules of the finishing stage) and the
activity. Before routing it estimates the parasitics from placement instead.

The check on the activity fails when any pin on a net has no activity of its
own in the file, by the tool's own count (``report_activity_annotation``).
Pins on the nets of tie cells are the only excepted class. The bad case
(tests/cases/power/drop_ring.py) takes every ring instance out of the
activity, and the check rejects it:

::

   annotation: pins 289540 of 291506 (99.33%), clock pins 11666 of 11994 (97.27%), on tie nets 0, missing 1966
   Error: power_report.tcl, 349 power: 1966 pins without activity (u_ring 1966), listed in .../cases/drop_ring/unannotated.txt

This activity still annotates 99.33% of the pins, so the check counts
missing pins rather than judging a share.

Result
------

::

   power: corner typ_1p20V_25C, parasitics extracted from the routed wires, clock tree built
   power: total 54.547 mW (internal 40.553, switching 13.973, leakage 0.021)
   annotation: pins 291506 of 291506 (100.00%), clock pins 11994 of 11994 (100.00%), on tie nets 0, missing 0
   annotation: activity in use by source saif 284628, clock 6878
   clock clk: 2.0000 transitions a period and duty 0.500 in the simulation, 2 and 0.5 from the constraints

Every cell pin on a net is annotated, and so is every clock pin (11,705 flop
CLK pins, 14 macro A_CLK and B_CLK pins and 275 gate CLK pins). On the 6,878
pins of the clock tree above the gates the tool uses the clock's own activity
from the constraints in place of the file's. The simulated clocks make exactly
2 transitions a period at a duty of 0.5, so the two agree, and the report
fails if they ever part by more than 0.5%.

The flow reads 54.55 mW, 13.96% below sign-off's 63.40 mW. By group, every
group agrees within 0.5 mW but the internal power of the registers:

.. list-table::
   :header-rows: 1

   * - Group
     - Flow (mW)
     - Sign-off (mW)
     - Difference (mW)
   * - Clock network (buffers, inverters and gates)
     - 11.377
     - 10.933
     - +0.444
   * - Register internal
     - 16.415
     - 25.783
     - -9.368
   * - Register switching
     - 1.555
     - 1.532
     - +0.023
   * - Combinational
     - 8.508
     - 8.460
     - +0.048
   * - Macros
     - 16.671
     - 16.671
     - 0.000
   * - Leakage
     - 0.021
     - 0.021
     - 0.000
   * - Total
     - 54.547
     - 63.400
     - -8.853

The sign-off column is the sign-off's per-instance power of the same layout,
grouped with the flow's classes of each instance (``POWER_COMPARE``). The
activity itself agrees with sign-off's. The Q toggles per cycle of every bank
match the sign-off's bank figures to the fourth decimal (window pixels 0.2745,
cross sums 0.3255, products 0.3334), the macros' read and write rates are the
workload's (59% for the accumulators, 77% and 38% for the tolerance macro),
and the macros' power is equal to the microwatt.

Cause of the difference
-----------------------

The difference lies in the clock pin of the scan flop. Its Liberty has
internal power groups under ``when`` conditions on D, Q, SCD, SCE and
RESET_B, and one group without a condition, all with nearly the same energy
(about 0.011 pJ a transition). The flow's tool takes the group without a
condition only for the states that no condition covers, so a flop on the free
clock costs one clock transition pair a cycle, about 2.5 uW, whatever it
holds. The sign-off's figures fit the group without a condition being added
on top of the conditional groups, weighted by the probability P of their
conditions from the pin duties. A flop then costs about (1 + P) times as much:

.. list-table::
   :header-rows: 1

   * - Flop (free clock)
     - Q duty
     - P from the duties
     - 1 + P
     - Flow (uW)
     - Sign-off (uW)
     - Ratio
   * - u_judge.record_data[0]
     - 0.155
     - 0.738
     - 1.738
     - 2.450
     - 4.275
     - 1.745
   * - u_ring.status_hold[0]
     - 0.794
     - 0.672
     - 1.672
     - 2.480
     - 4.139
     - 1.669
   * - u_normalizer.scale_value[0]
     - 0.006
     - 0.987
     - 1.987
     - 2.544
     - 5.000
     - 1.965

Over all flops, the internal power of the 4,427 on the free clock is
14.49 mW in the flow against 22.85 mW at sign-off, and that of the 7,278
behind a gate 1.93 mW against 2.93 mW. The D pin has the same structure (one
condition and one group without), and a gated flop whose clock stands still
shows a ratio of the same order (1.55 on u_smoother.column[0].row[0].value[0]).

For the plan this means that the flow values a flop taken off the free clock
at about 3.3 uW of register internal power, where sign-off gives about
5.2 uW. The clock network, macros and logic read the same in both, so a
measure on those is judged the same way. A measure on registers must be
scaled by about 1.6, or measured by the sign-off's power check on a routed
trial. The parasitics play no visible part: the clock network, which is all
wire and buffers, differs by 4%, and combinational power by 0.6%.

Breakdown of 1.2
----------------

The figures below are the flow's, so register internal power reads about
0.6 times sign-off's.

.. list-table:: Power by unit (mW), unit attribution of scripts/unit_cells.py
   :header-rows: 1

   * - Unit
     - Total
     - Clock network
     - Register internal
     - Register switching
     - Combinational
     - Macros
   * - u_correlator
     - 16.488
     - 3.573
     - 7.624
     - 0.971
     - 4.316
     - 0
   * - u_normalizer
     - 4.496
     - 1.527
     - 2.447
     - 0.059
     - 0.461
     - 0
   * - u_accumulator
     - 4.016
     - 1.171
     - 1.869
     - 0.191
     - 0.783
     - 0
   * - u_acc_sram0, 1, 2 (each)
     - 3.45 to 3.53
     - 0.10 to 0.17
     - 0.08 to 0.09
     - 0.01
     - 0.01 to 0.04
     - 3.22 to 3.23
   * - u_tol_sram
     - 3.383
     - 0.092
     - 0.064
     - 0.000
     - 0.001
     - 3.225
   * - u_smoother
     - 2.840
     - 1.991
     - 0.627
     - 0.019
     - 0.200
     - 0
   * - u_stream_in
     - 2.514
     - 0.446
     - 0.931
     - 0.069
     - 1.067
     - 0
   * - u_warp
     - 2.457
     - 0.412
     - 0.884
     - 0.110
     - 1.048
     - 0
   * - u_judge
     - 1.842
     - 0.809
     - 0.808
     - 0.027
     - 0.197
     - 0
   * - u_ref_sram0, 1, 2 (each)
     - 1.26 to 1.37
     - 0.07 to 0.12
     - 0.09 to 0.10
     - 0.01 to 0.02
     - 0.04 to 0.15
     - 1.00
   * - u_stats_sram
     - 0.573
     - 0.030
     - 0.031
     - 0.008
     - 0.014
     - 0.490
   * - u_ring
     - 0.542
     - 0.222
     - 0.307
     - 0.001
     - 0.012
     - 0
   * - u_line_control
     - 0.479
     - 0.229
     - 0.219
     - 0.008
     - 0.022
     - 0
   * - u_imgd_sram0, 1
     - 0.33, 0.21
     - 0.13, 0.03
     - 0.02
     - 0.00
     - 0.03, 0.01
     - 0.14

A macro's rate below is the share of the run in which its enable is high.
Where the read or write enable has a net of its own beside the memory enable,
the rate is the lower of the two duties, an upper bound (max).

.. list-table:: Macros
   :header-rows: 1

   * - Macro
     - mW
     - Port A
     - Port B
   * - u_acc_sram0, 1, 2
     - 3.22 to 3.23
     - read 58.9%
     - write 58.9%
   * - u_tol_sram
     - 3.225
     - read 77.0%
     - write 38.5%
   * - u_ref_sram0, 1, 2
     - 0.995 to 0.997
     - read 28.7% max, write 3.2% max
     - 
   * - u_stats_sram
     - 0.490
     - read 9.6% max, write 9.6% max
     - 
   * - u_imgd_sram0, 1
     - 0.145
     - read 4.8% max, write 4.8% max
     - 

.. list-table:: Register banks that draw most (530 banks)
   :header-rows: 1

   * - Bank
     - Flops
     - Gated
     - Q toggles a cycle
     - mW
   * - u_correlator.window[].pixels[]
     - 432
     - 0
     - 0.2745
     - 1.948
   * - u_correlator.lane[].cross_sum[]
     - 285
     - 0
     - 0.3255
     - 1.416
   * - u_correlator.lane[].product[]
     - 240
     - 0
     - 0.3334
     - 1.226
   * - u_correlator.delay_line[]
     - 260
     - 0
     - 0.2507
     - 1.066
   * - u_correlator.window[].tap[].template_pixel[]
     - 120
     - 0
     - 0.3415
     - 0.628
   * - u_correlator.lane[].pixel[]
     - 120
     - 0
     - 0.3127
     - 0.575
   * - u_accumulator.add_data[]
     - 96
     - 0
     - 0.1950
     - 0.387
   * - u_accumulator.sum_reg[]
     - 96
     - 0
     - 0.2134
     - 0.379
   * - u_normalizer.scale_value[]
     - 144
     - 0
     - 0.0246
     - 0.377
   * - u_accumulator.wait_data[]
     - 96
     - 0
     - 0.1950
     - 0.366
   * - u_normalizer.norm_value[]
     - 120
     - 0
     - 0.0247
     - 0.317
   * - u_correlator.drain_group[].fields[]
     - 408
     - 408
     - 0.0390
     - 0.264

The nets that draw most are all clock nets of clk: the upper levels of the
tree (clknet_1_0_0_clk 0.044 mW, clknet_2_1_0_clk 0.042 mW) and the leaf
nets of the free clock (clknet_leaf_10_clk 0.034 mW). Outside the clock
network no net draws 0.01 mW. The first is net1447, driven by a buffer in the
accumulator, at 0.009 mW, and the 8.5 mW of combinational power is spread over tens of
thousands of nets. ``make power-report`` lists both kinds with their drivers
and units.

.. list-table:: Flops behind a clock gate and the clock tree, by unit
   :header-rows: 1

   * - Unit
     - Flops
     - Gated
     - Share
     - Clock buffers
     - Gates
     - Clock wire (um)
     - Tree (mW)
   * - u_smoother
     - 2,861
     - 2,642
     - 92.3%
     - 810
     - 198
     - 66,043
     - 1.991
   * - u_correlator
     - 2,794
     - 984
     - 35.2%
     - 589
     - 14
     - 94,547
     - 3.573
   * - u_normalizer
     - 1,470
     - 573
     - 39.0%
     - 267
     - 7
     - 34,039
     - 1.527
   * - u_warp
     - 1,410
     - 1,218
     - 86.4%
     - 298
     - 19
     - 78,216
     - 0.413
   * - u_judge
     - 994
     - 712
     - 71.6%
     - 232
     - 20
     - 24,815
     - 0.809
   * - u_accumulator
     - 543
     - 0
     - 0.0%
     - 136
     - 0
     - 17,728
     - 1.171
   * - u_stream_in
     - 433
     - 281
     - 64.9%
     - 78
     - 4
     - 7,873
     - 0.446
   * - u_line_control
     - 347
     - 270
     - 77.8%
     - 88
     - 2
     - 9,709
     - 0.229
   * - u_ring
     - 327
     - 86
     - 26.3%
     - 59
     - 1
     - 7,061
     - 0.222
   * - SRAM wrappers (10)
     - 522
     - 512
     - 98.1%
     - 135
     - 10
     - 26,605
     - 0.995
   * - Reset synchronizers
     - 4
     - 0
     - 0.0%
     - 0
     - 0
     - 0
     - 0
   * - Clock ports to the first buffer
     - 
     - 
     - 
     - 
     - 
     - 146
     - 
   * - Total
     - 11,705
     - 7,278
     - 62.2%
     - 2,692
     - 275
     - 366,783
     - 11.378

A clock buffer counts for the unit of the flops that it reaches first, and a
clock net's wire for the unit of its driver, so a buffer high in the tree
counts for one unit only.

Run times
---------

At four threads: netlist export 1 s, the simulation about 7 minutes
(compile included), the pin-level SAIF 5 s, the power session 20 s and the
breakdown 13 s. The bad case takes 20 s on the kept activity. ``make power-report``
from an empty folder took 7 min 25 s.

What was not checked
--------------------

* Glitches are not counted, as in sign-off, since the simulation has no
  delays.
* The path for a database before routing (parasitics estimated from
  placement, clock wire as half the perimeter of each clock net's pins) was
  only run as a trial on 1.0's clock tree database with 1.2's activity. It
  read the database, estimated the parasitics and then failed on the 127
  pins that 1.2's activity does not have, as it must. No trial of 2.0 has
  been measured yet.
* The read and write rates of the single-port macros are upper bounds, as
  above.
* The cause of the register difference is inferred from the figures of the
  two reports. Neither tool's power code was read.
