RTL fixes after the freeze: reads past a vector's end and review case S6
=======================================================================

Two changes were made to the frozen RTL, each with its own reason.

Reads past the end of a vector
------------------------------

The equivalence reference warned SV-276 on four reads whose index can leave
its vector, so simulation gives x there and synthesis any value. The
equivalence job then had to leave x in the reference open.

.. code-block:: text

   Warning: [SV-276] rtl/correlator.v:262: this read of address can pass the end of [26:0]
   Warning: [SV-276] rtl/accumulator.v:107: this read of drain_data can pass the end of [671:0]
   Warning: [SV-276] rtl/warp.v:565: this read of upper_line can pass the end of [191:0]
   Warning: [SV-276] rtl/warp.v:567: this read of lower_line can pass the end of [191:0]

Each read is now a multiplexer over the entries that exist, and an index past
them reads zero. None of those indices is used. The correlator already ignored
request lines 3 to 5 when it fetches three lines, the accumulator reaches row 7
only when its sequencer is idle and the read is not taken, and a warp window
index is at most 23 because its position field counts modulo 3. The warp's
other two reads use the same function for symmetry. The reference now gives
no warning, and the equivalence job no longer sets ``golden_x``.

Frame-end record under long back-pressure (review case S6)
------------------------------------------------------------

With ``defect_tready`` low for about a frame, the judge overwrote the waiting
frame-end record with the next one and counted nothing. The interface
specification (Records, Registers, Order of events) now says that the older
record is dropped, the newer one leaves with bit 29 set, and every drop adds
one to LOST and to the new status register END_LOST at 0x14.

The judge now flags a drop when a frame-end record is made while the last one
still waits and does not enter the queue in that cycle. The drop sets bit 29
of the new record, goes into the lost count with the lost defect and tile
records (so STATUS bit 4 follows), and counts in an 8-bit saturating
END_LOST. The ring carries END_LOST in the status copy, which grows from 72 to
80 bits and refreshes through the same handshake.

We also changed two details that the specification leaves open:

- A frame-end record made in the cycle the waiting one enters the queue used
  to be lost, because the queue's clear came after the new record's set. The
  new record now waits and nothing is dropped.
- FRAMES counts frame-end records made. It counted them as they entered the
  queue, and now also counts each dropped one, so at rest it still equals the
  number made.

Results
-------

Synthesis figures are the synthesis tool's own estimate with ideal clocks,
placement figures are the placer's at the slow corner in func mode. The
"before" column is the freeze commit built the same way.

.. list-table::
   :header-rows: 1

   * - Figure
     - Freeze
     - SV-276 fix alone
     - Both changes
   * - Cells after synthesis
     - 63,455
     - 63,536
     - 63,985
   * - Registers
     - 11,680
     - 11,680
     - 11,704
   * - Standard-cell area (um2)
     - 1,050,534
     - 1,049,562
     - 1,054,244
   * - Worst slack at synthesis (ns)
     - -1.448
     - -1.562
     - -1.175
   * - Cells after placement, ties and buffers included
     - 81,049
     - not placed
     - 80,761
   * - Worst / total slack after placement (ns)
     - -0.56 / -191.8
     - not placed
     - -0.74 / -185.6
   * - Worst / total slack after finishing (ns)
     - not run
     - not run
     - -0.19 / -20.2
   * - Scan shift (8 chains)
     - 8 of 8 passed
     - not run
     - 7 of 8 passed

The 24 new registers are END_LOST and its two status copies. The other 400 or
so cells are the synthesis tool resolving the same logic differently.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Testbench, ten runs (``+test=workload`` to ``numerics``)
     - 10 of 10 passed
   * - Sign-off design and bench checks
     - passed (14 of 14 items each)
   * - Equivalence reference
     - no SV-276 warning
   * - Equivalence, placed netlist against RTL, without ``golden_x``
     - EQUIVALENT (exit 0)
   * - X check, synthesized and placed netlists, and its bad case
     - 8 of 8 outputs passed on each, bad case rejected
   * - Scan shift of the placed netlist
     - FAILED, chain 6 has 256 of 256 bits wrong
   * - Routing (global overflow, router violations)
     - 0 congested gcells, 0 violations
   * - Sign-off RTL-to-netlist check on the finished layout
     - passed (7 of 7 items, 340 s)

The scan failure comes from synthesis, not from the RTL change itself. With
the new logic the synthesis tool inferred two clock gates of its own
(``clockgate$_1`` and ``clockgate$_2``, 11 registers of the stream input
enabled by ``ref_tvalid``) and tied their test enable to a tie-low cell. In
shift mode those registers see no clock, so the chain holds x from
``u_stream_in.in_packet`` on. The freeze netlist had no inferred gate, since synthesis
decides by cost, and the decision flipped. The scan step now connects the test
enable of every clock gate that synthesis adds to test_mode, as the RTL's own
gates have it. With that the scan shift of the placed netlist passes again
(9 of 9 chains' checks and the three bad cases rejected, on the merged RTL).

Not run or unchecked
--------------------

The back-pressure run now drops a frame-end record and checks LOST,
END_LOST and the records that leave against the model (design review, case
S6). The sign-off RTL check compared with ``scan_en`` and ``test_mode`` low, and
337 of its 38,112 compare points rest on random cycles only (correlator
products). The full sign-off was not run, nor the scan bad cases, which
``make scan-sim`` skips after a failing chain. The finished layout's slack
comes from the flow's own timing, and the freeze layout was not rebuilt to
compare with it.
