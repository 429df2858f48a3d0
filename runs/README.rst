Runs
====

Every run of the flow that we keep for reference has a row in ``runs.csv`` and
a record of its own (``runs/NAME.rst``) that gives the cause of the run, what
changed, a few report lines and what was left unchecked. A run is named after
what it tried, never after a date.

Table of runs
-------------

.. list-table::
   :header-rows: 1

   * - Column
     - Content
   * - run
     - Name of the run and of its record
   * - stage
     - Last stage reached (synth, floorplan, place, cts, route, finish, signoff)
   * - cells
     - Cells of the netlist at that stage, buffers and ties included
   * - area_um2
     - Standard-cell area, macros excluded
   * - wns_ns, tns_ns
     - Worst and total negative setup slack at the slow corner, func mode
   * - hold_ns
     - Worst hold slack at the fast corner, empty before the clock tree
   * - overflow
     - Global routing overflow, empty before routing
   * - drc
     - Router violations, empty before detailed routing

Slacks at synthesis are the synthesis tool's own estimate with ideal clocks,
so they do not compare with those after placement. Empty fields were not
measured at that stage.

Recorded figures
----------------

``signoff.csv`` is written by the sign-off command's ``--record`` option and
is not edited by hand. It holds the figures of the closing layout, recorded
by the whole sign-off run with ``--record`` at commit 651167e (record "Sign-off
of the closing layout") and committed in 53eb6e8. They replaced the first
record, from the partial sign-off of the frozen RTL (record "Sign-off of the
frozen RTL"), which lacked six figures. The rows named ``nootka_gtc-eco`` are
release 1.1's, recorded by the ECO's whole run with ``--record`` at commit
d8c2f7a (record "Release 1.1: frame-end order ECO") and committed in 51747f5.
The rows named ``nootka_gtc-eco-1.2`` are release 1.2's, recorded by its
ECO's whole run with ``--record`` at commit 5f8f315 (record "Release 1.2:
lost-record count ECO") and committed in 1b42ca8. The rows named
``nootka_gtc-2.0`` are release 2.0's, recorded by its whole run with
``--record`` at commit d56cc26, after the routed lead ECO, and committed in
be7085e (record "Release 2.0: power recovery"). They replaced the rows of
the run at commit 83c49bc, on the layout before the ECO.
The rows named ``nootka_gtc-2.1`` are release 2.1's, recorded with
``--record`` on every group but the decks at commit 222a4ac and committed in
190b6f4 (record "Release 2.1: spare cells in the base layers").
The rows named ``nootka_gtc-2.2`` are release 2.2's, recorded with
``--record`` on every group but the decks in a clean clone of commit 60a7161
and committed in 05410f6 (runs/eco_2.2.rst, Sign-off). The rows named
``nootka_gtc-2.3`` are release 2.3's, recorded with ``--record`` on every
group but the decks at commit ba5e660 and committed in 7805032
(runs/repairs_2.3.rst).
The sign-off's record check holds later runs of each configuration to within
2% of its rows.
