Release 2.1: spare cells in the base layers
============================================

Release 2.1 is release 2.0's synthesized netlist laid out again with 115
islands of spare cells, so that a later change of the block can be made in
the metal layers alone. The RTL, the function, the pins and the outline are
2.0's. The plan behind the islands (mix, count, island size and pitch) is in
the floorplan document (Spare cells), and this record gives what the layout
built and what it cost against 2.0.

.. image:: layout_2.1.png
   :width: 100%

The picture is 2.1's routed layout, drawn by ``make picture-2.1``. Each red
frame is an island of spare cells over the units, which sit where 2.0 has
them.

Layout
------

The spares are made in the place stage, right after the timing-driven global
placement, at the centre of the cells of each 180 by 150 um grid cell that
holds 60 cells or more, and legalized with the rest. Once the tree is built,
every spare flop gets clock room: a free sink on an ungated leaf within 120
um, or a leaf buffer of its own island with its output open.

.. code-block:: text

   == spares: 115 islands, 2185 cells and 460 tie groups
   == spares: 139 flops with a free sink on a leaf, 91 leaf buffers with open outputs added
   spare_map: PASS 115 islands, 8 with a ring_clk flop, every spare flop within 150 um of a free clock sink

A first layout built the tree with each spare flop as a sink and took the
flops off afterwards. The tree builder grouped the spare flops into leaves of
their own, and the tree grew by 195 leaf buffers against 2.0, because 96% of
the flops sit behind clock gates and the ungated tree had only 79 leaves. Its
spare map also found five islands with no free sink within 150 um. Taking the
room after the tree instead adds 91 small buffers, each with a short stub of
trunk wire. A second try named each tie net and each open buffer's output
net as its driver, and the sign-off's netlist reader stopped on the
duplicate names, so the nets now have names of their own.

Spares by unit
--------------

Each island counts for the unit most common among the cells within 60 um of
it (``make spare-map-2.1``). Every island holds the same 26 cells, so the
counts of each type follow from the islands: 3 NAND2 and 3 NOR2, 2 AOI21 and
2 OAI21, 2 sg13g2_inv_1, one each of sg13g2_inv_4, sg13g2_buf_2,
sg13g2_buf_8, sg13g2_mux2_1 and sg13g2_xor2_1, 2 scan flops, 5 tielo and a
tiehi. All of them remain for later changes.

.. list-table::
   :header-rows: 1

   * - Unit region
     - Islands
     - Logic spares
     - Spare flops
   * - u_correlator
     - 27
     - 459
     - 54
   * - u_smoother
     - 25
     - 425
     - 50
   * - u_normalizer
     - 19
     - 323
     - 38
   * - u_warp
     - 12
     - 204
     - 24
   * - u_judge
     - 11
     - 187
     - 22
   * - u_accumulator
     - 5
     - 85
     - 10
   * - SRAM wrappers
     - 5
     - 85
     - 10
   * - u_stream_in
     - 5
     - 85
     - 10
   * - u_line_control
     - 4
     - 68
     - 8
   * - u_ring
     - 2
     - 34
     - 4

Eight islands lie within 150 um of a ring_clk register, and one flop of each
has its clock room on ring_clk: x14y2, x14y3, x14y4, x15y2, x15y3, x15y4,
x16y2 and x16y3 (in the ring, line control, judge and correlator regions).

Against 2.0
-----------

The sign-off's figures of 2.1 (run with ``--record`` on every group but the
decks, at commit 222a4ac) against 2.0's recorded run:

.. list-table::
   :header-rows: 1

   * - Figure
     - 2.0
     - 2.1
   * - Setup slack, worst (ns)
     - +0.821
     - +0.841
   * - Hold slack, worst (ns)
     - +0.083
     - +0.095
   * - Workload power (mW)
     - 43.273
     - 43.602
   * - Cell area (um2)
     - 1,426,150
     - 1,431,730
   * - Wire length (um)
     - 4,570,610
     - 4,547,050
   * - Synthesized cells
     - 63,997
     - 63,997

The power rises by 0.33 mW. The sign-off's per-instance power puts 0.19 mW on
the 91 open leaf buffers and 0.5 uW on the spare cells, and the remaining
0.14 mW is the difference between two layouts of one netlist. The goal of
44.0 mW in signoff/nootka_gtc-2.1.toml is met with 0.4 mW in hand. The macro
clock leads are 0.341 to 0.463 ns, inside the planned 0.3 to 0.5 ns, with no
trim buffer added or taken out by the routed lead ECO.

Runs
----

Three sign-off runs were made on the same layout. A run with ``--record`` on
every group but the decks, at commit 222a4ac, passed 29 checks and wrote the
15 figures of ``nootka_gtc-2.1`` into runs/signoff.csv, committed in
190b6f4. It came first so that the release run could start before the whole
recorded run had ended, since the sign-off command does not take
``--record`` and ``--release`` together.

The whole run with ``--record``, also at 222a4ac, passed 31 checks, DRC with
the kit's extra rules (3 of 3, 10,350 s) and LVS (11 of 11) among them, and
wrote the same 15 figures.

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 842 s
   PASS  lvs          11 of 11 items passed, 2500 s
   PASS  power        4 of 4 items passed, 2575 s
   PASS  drc          3 of 3 items passed, 10350 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS nootka_gtc-2.1: 31 passed; not applicable: levels, faults, record

The release run is commit 190b6f4: ``make signoff-2.1
SIGNOFF_FLAGS=--release`` from a clean checkout built 1.0, the 1.1 and 1.2
ECOs, 2.0 and 2.1 from the committed files, rebuilt views/2.1 byte for byte,
the listing of the base layers included, and held the figures to the record.

.. code-block:: text

   PASS  rebuilt      5 of 5 items passed, 2 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS nootka_gtc-2.1: 32 passed; not applicable: levels, faults

Ten of our twelve own checks passed in that run, the spare map and the
clock report among them. Two failed. The trunk report counted the 91 open
outputs of the spare leaf buffers as trunk nets that were not routed. Such a
net has its driver alone and nothing to route, so the report now sets it
apart when the driver is a spare's (commit af827ef), with a bad case of such
a buffer without the ``spare_`` prefix. The power report stopped before its
breakdown, because the name of the record it compares with kept a blank from
the Makefile's release loop, which made its path a folder (fixed in commit
bcefe51). Both then passed on the same clean checkout brought to bcefe51,
with nothing rebuilt: 1,153 trunk nets and no fault (Metal2 2,230 um and
Metal3 2,372 um in all, pin access only), and a workload power of 38.917 mW
in the flow's report against the record's 43.602 mW, the flow reading 10.7%
low as on 2.0 (38.551 mW against 43.273 mW).

What went unchecked
-------------------

DRC density is not checked, and the SRAMs are black boxes to DRC and LVS, as
in every release. The release run's DRC left out the kit's extra rules, as
the command does for a release of over 10,000 cells; the whole recorded run
ran them on the same layout. The spare cells themselves are proved to change
nothing only as part of the whole netlist (equiv and rtl against 2.0's
netlist and RTL); no spare has been used in a change yet.
