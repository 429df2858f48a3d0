Mutant survivors
================

The sign-off command's mutant check passes its bars (26 of 30 over all
modules, 14 of 20 in control logic), with three survivors at 15 shifts. A
better test was looked for in each case. Each survivor was traced in the
mutated netlist and found to change no output for any input at this size, so
no test can catch it. A monitor run through all ten bench runs confirmed the
three conditions below.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no input shows it
   * - rtl/warp.v: ``clamp_x = 5'd0`` with bit 2 inverted, in the copy for a
       step of -4 pixels
     - The displacement stays within -16 to +16 eighths, since the peaks are
       within two pixels and the filters and blend weights average them. The
       warp uses steps -2 to +3 only. The same change on the step -2 copy is
       caught by the edges run's third frame, added for this.
   * - rtl/normalizer.v: ``row_best_last`` inverted
     - With 15 shifts rows 5 and 6 of a tile's totals carry no scored shift,
       so the peak loaded one row early is the same. It would show at 25
       shifts, which the bench cannot set.
   * - rtl/accumulator.v: ``half_valid`` stuck at 1
     - When idle, the row sequencer rests on row 7, which the normalizer
       neither scores nor takes as a tile's first or last row.
