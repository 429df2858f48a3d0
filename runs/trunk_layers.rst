Trunk wire on the trunk layers
==============================

The trunk report of the freeze layout found 250 of 970 trunk nets with wire
below Metal4 beyond the pin-access allowance. The nets were nearly all the
short nets between a clock gate's output and the first buffer of its branch,
or between a last trunk buffer and a gate beside it:

.. code-block:: text

   _000702_    6 trunk_2w2s   0.0   6.9   5.0   0.0   0.0  FAIL 11.9 um outside Metal4-Metal5, longest piece 5.0 um
   _000721_    6 trunk_2w2s   0.0  11.0  11.4   0.0   0.0  FAIL 22.4 um outside Metal4-Metal5, longest piece 11.0 um
   _000740_    6 trunk_2w2s   0.0   1.6  14.0   0.0   0.0  FAIL 15.6 um outside Metal4-Metal5, longest piece 13.2 um

These nets had no Metal4 or Metal5 at all. Their two pins lie 4 to 12 um
apart, within one or two routing cells of 3.6 um, and the layer range that the
router gives clock nets passes by such nets: their guides stay on the pin
layers, so the detailed router joins the pins on Metal2 and Metal3. The
placement, the gates' pins and the Metal4 tracks above them were not the
cause: with the fix below and nothing else changed, every one of these pins is
reached from Metal4 by a stack within the allowance.

Fix: each trunk net now gets a layer range of Metal4 to Metal5 of its own
before global routing (the router hook, see tools/README.rst), and ways into
pins may leave it. The allowance of the report is unchanged (no piece over
5 um below Metal4, and no more than 5 um for each pin).

Both runs are the frozen RTL through the whole flow on the same scripts but
for the hook, at 4 threads; routing left 0 violations and 0 antenna nets in
both.

.. list-table:: Trunk wire by layer, um, all 970 trunk nets
   :header-rows: 1

   * - Layout
     - Metal1
     - Metal2
     - Metal3
     - Metal4
     - Metal5
     - Nets failing
   * - Freeze scripts
     - 503.1
     - 5,664.7
     - 10,654.8
     - 63,895.2
     - 72,702.7
     - 250
   * - With the trunk layer range
     - 142.4
     - 1,955.2
     - 2,064.7
     - 68,580.7
     - 82,314.9
     - 0

Metal2 and Metal3 fell by two thirds, to about 4 um a net, which is the stack
landings at the pins. Setup at global route stayed at -0.34 ns by the flow's
own estimate, and hold at +0.10 ns.
