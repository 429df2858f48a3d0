Release 1.2: lost-record count ECO
==================================

This run is the functional ECO of release 1.2 on the routed 1.1 layout, and
the whole sign-off of its result with ``--record``
(signoff/nootka_gtc_eco-1.2.toml). The change, the patched model and benches
are described in the release's ECO notes (eco/1.2/README.rst), and the review
of the judge's record path in the design review (R-1 to R-38).

.. image:: layout_eco_1.2.png
   :width: 100%

.. image:: layout_eco_1.2_detail.png
   :width: 100%

The pictures are drawn from the 1.2 layout by ``make eco-picture-1.2``. The
cells that the ECO added are red, inside the red frame, and the second picture
is the window round them, 30 um on each side.

Patch and cone
--------------

The judge patch changes two expressions, ``record_lost`` and ``tile_unsent``.
``scripts/eco_cones.py`` compares 1.1's final netlist with the synthesis of
1.2's RTL register by register:

.. code-block:: text

   eco: changed u_judge.lost_pending[0]$_DFF_PP0_/D   (and bits 1 to 6)
   eco: changed u_judge.end_pending$_DFFE_PP0P_/D
   eco: changed u_judge.end_lost$_DFFE_PP0P_/D
   eco: changed u_judge.end_wait_record$_DFFE_PP0P_/D
   eco: changed u_judge.frame_lost$_DFFE_PP0P_/D
   eco: 11 register pins changed, 0 registers added
   eco: cone of 57 cells, 32 start nets reused
   eco: reuse of start nets by every input combination: 72 proved, 1 refuted, 31 over 24 inputs

The first 1.2 layout took the cones as 1.1's did, cut wherever a start net
agreed with the needed value on 8,192 random patterns. That gave a cone of 43
gates, and sign-off's equiv and rtl checks then found six registers whose
next state differed from the RTL (``end_lost``, ``frame_lost`` and
``lost_pending[3]`` to ``[6]``). A reused net had agreed on every pattern but
not on every input combination; we did not trace which combination. The
patterns of independent register bits rarely meet a conjunction of many
conditions, such as a tile record entering at a row start. The script now proves each
reuse over every combination of the two nets' inputs, up to 24 of them, and
copies the gate where it cannot. One candidate was refuted, 31 were too wide
to prove, and the cone grew to 57 gates. 1.1's cones come out unchanged under
the same proof (1,809 reuses proved, none refuted). ``end_pending`` and
``end_wait_record`` change only in a cycle that no run report can meet, which
the review settles (R-11, R-12).

Layout
------

``flow/nootka_gtc/eco.tcl`` ran on 1.1's finished database in about a minute
at eight threads.

.. code-block:: text

   == ECO: 57 cells added from the cones, 42 dead cells swept
   == ECO: 57 new cells legalized, no start cell moved
   == ECO: wires of 98 changed nets cleared
   == ECO: 0 new cells legalized, no start cell moved
   == ECO: 57 cells and 491 fill added, 42 cells and 458 fill removed, 98 nets rerouted

Repair found nothing to do: no slew, load or fanout violation and no hold miss
in the flow's timer, so no cell was inserted. The database of 1.1 keeps its
start cells marked dont-touch, which stopped the first try at the first rewire
(ODB-0370); the script now clears those marks before its edits and sets them
again for its own start cells. Thirteen of 1.1's 15 ECO gates were swept with
the old cones. Fill round the new cells was taken out, 1.1's ``ECO_FILL_*``
cells among it, and put back as ``ECO12_FILL_*``.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off's frozen check and goals)
     - Value
     - Goal
   * - cells_added
     - 57 (the cone's gates)
     - 65 at most
   * - cells_removed
     - 42
     - 42 at most
   * - cells_resized
     - 0
     -
   * - cells_moved
     - 0
     - 0
   * - nets_rerouted
     - 157 (98 with changed pins, and neighbours the router touched)
     - 190 at most
   * - Fill
     - 458 taken out, 491 put back (not counted by the frozen check)
     -

@@SIGNOFF@@
