First synthesis and the choice of SHIFTS
========================================

The first synthesis of the complete RTL ran at the slow corner with the
end-of-life derate, scan not yet inserted, and the register-keeping policy that
sign-off's RTL check needs. The rule of the plan is to count the cells of the
first synthesis and set SHIFTS to the allowed value nearest the planned 33,000
cells (design review, case B2).

.. list-table::
   :header-rows: 1

   * - SHIFTS (RX, RY)
     - Cells
     - Registers
     - Cell area (um2, macros excluded)
     - Worst slack estimate (ns)
   * - 25 (2, 2)
     - 73,618
     - 12,057
     - 1,153,036
     - -1.22
   * - 15 (2, 1)
     - 63,957
     - 11,095
     - 1,027,026
     - -1.40

Both counts are about twice the plan. A synthesis with the hierarchy kept
showed where the cells are at 25 shifts: the correlator 26,300, the smoother
13,400 (its three rows of smoothed shifts and their read port), the normalizer
12,100, the warp 8,700 and the judge 4,500. The plan's estimate of 6,500 flops
left out the correlator's word queue and drain register, the warp's six line
windows and the judge's queue, which bring the count to 11,000 to 12,000.

Since 15 shifts is the allowed value nearest 33,000 cells, the top's parameters
are now RX = 2 and RY = 1: horizontal shifts of up to two pixels and vertical
shifts of up to one. The 21-shift size (RX = 3, RY = 1) was not synthesized.
It would lie between the two counts above, so it cannot be nearer.

With 15 shifts all ten bench runs pass (image_stall_cycles 0, defect latency
margin 15 cycles). The worst paths of this synthesis are the correlator's strip
address, (64L + w) div 3 computed in one cycle, and the normalizer's scaling;
they are the next RTL fixes.

Synthesis inferred clock gates for only about 200 register bits, because the
register-keeping policy keeps the registers' enable multiplexers. Explicit
clock gates on the large register banks follow in the RTL.
