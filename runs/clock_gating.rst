Clock gating of the banks that hold
===================================

The freeze layout had explicit clock gates on 6,154 of its 11,680 flops
(52.7%), and synthesis inferred none. We gated the banks that hold their
value in most cycles of the workload on their existing load enables, with
``clock_gate`` instances tied to test_mode as elsewhere in the RTL, so every
register keeps its own enable and its function. The banks and their rates
are listed in the specification, section "Clock gating", together with the
banks left on the free clock and the reason.

Gated in this run:

.. list-table::
   :header-rows: 1

   * - Unit
     - Bank
     - Flops
     - Gate open
   * - line_control
     - Image and judged line counts, frame settings and line parameters
     - 270
     - 0.15% of cycles
   * - normalizer
     - Four statistics word slots, total row, lane operands, contrast
     - 573
     - 2.4%, 8.4%, 8.4%, 0.02%
   * - stream_in
     - Image-delay write word, reference queue entries, memory write word
     - 281
     - 9.6% for the image-delay word, 30 to 40% for the rest

Synthesis inference was tried first. ``set_clock_gating -cells
sg13g2_slgcp_1`` gated nothing under the register-keeping policy, because the
enable of a kept register keeps its multiplexer: the synthesis note reads
``0 clock gates for 0 bits ... no gate for 225 bits in small sets``. With
``set_reset_inputs`` on both resets it gated 53 bits, and without the policy
also 53. After the RTL change it inferred two gates on ``ref_tvalid`` for 11
flops, with their test enable tied to constant 0. Those flops stayed still in
shift, and the scan simulation failed chain 6 (256 of 256 bits wrong).
Inference is now off in the synthesis script, and every gate comes from the
RTL.

Share of flops behind a clock gate, from the clock report on the finished
layouts:

.. list-table::
   :header-rows: 1

   * - Unit
     - Flops
     - Freeze
     - This run
   * - u_line_control
     - 347
     - 0.0%
     - 77.8%
   * - u_normalizer
     - 1,470
     - 0.0%
     - 39.0%
   * - u_stream_in
     - 433
     - 0.0%
     - 64.9%
   * - u_correlator
     - 2,794
     - 35.2%
     - 35.2%
   * - u_accumulator
     - 543
     - 0.0%
     - 0.0%
   * - u_smoother
     - 2,861
     - 92.3%
     - 92.3%
   * - u_warp
     - 1,410
     - 86.4%
     - 86.4%
   * - u_judge
     - 985
     - 72.3%
     - 72.3%
   * - u_ring
     - 311
     - 27.7%
     - 27.7%
   * - SRAM wrappers (ten)
     - 522
     - 98.1%
     - 98.1%
   * - Reset synchronizers
     - 4
     - 0.0%
     - 0.0%
   * - Total
     - 11,680
     - 52.7%
     - 62.3%

Results, before and after:

.. list-table::
   :header-rows: 1

   * - Item
     - Freeze RTL
     - This run
   * - Synthesis cells
     - 63,455
     - 63,428
   * - Standard-cell area (synthesis)
     - 1,050,534 um2
     - 1,051,410 um2
   * - Synthesis worst slack (estimate)
     - -1.448 ns
     - -1.291 ns
   * - Power of the workload (sign-off power check)
     - 67.742 mW (power_base)
     - 64.496 mW (gating)
   * - Setup slack, sign-off, worst of modes and corners
     - +0.887 ns
     - +0.844 ns
   * - Hold slack, sign-off
     - +0.095 ns
     - +0.084 ns
   * - Macro clock lead outside 0.3 to 0.5 ns
     - 10 of 10 macros
     - 1 of 10 (u_acc_sram2, 0.273 ns)

The power before was measured again on the unchanged design in this worktree
(``--only power``, folder power_base), and matches the freeze record. An
intermediate layout with the normalizer and line-control gates alone gave
64.168 mW, setup +0.843 ns and hold +0.064 ns, with power, slack, electrical,
rtl and crossings passing.

On the final layout the bench (design and bench checks, 14 runs), ``make
equiv`` (equivalent, exit 0), ``make xcheck`` (8 of 8 outputs known, on the
synthesized and placed netlists) and ``make scan-sim`` (8 chains, 11,680 of
11,680 flops) passed. The sign-off checks power, slack, rtl and crossings passed, and electrical
failed: six pins over the 0.8 ns slew limit at the slow corner in both modes,
the worst rebuffer1171/A at 1.217 ns and rebuffer944/A at 1.211 ns. These are
repair buffers of this layout and were not traced to their nets, so the layout
is not yet clean. The flow's own report after the finish stage
shows -0.36 ns setup on the path from the reset synchronizer to the read
capture of u_ref_sram1, with the flow's estimate of the wires; the sign-off
extraction is the reference.

Not run: the whole sign-off, so DRC, LVS, IR drop, antenna and the record
check are unchecked on this layout, and so are coverage, mutants and the
gate-level bench. The accumulator and the correlator stay at their share
because their banks load on most cycles. The ring node and the judge were
not changed here. They have banks that load rarely and should be gated:

* ring: ``status_hold`` (72 flops, clk) on a gate enabled by
  ``status_load``; ``status_copy`` (72, ring_clk) in a block of its own on a
  gate enabled by ``status_request & status_ack_ring``; ``shadow`` (43,
  ring_clk) in a block of its own on a gate enabled by ``write_accept``,
  leaving ``commit_request`` on the free clock. The crossings check must
  then still find the status crossing's structure.
* judge: ``record_data`` (32) in a block of its own on a gate enabled by
  ``run_report``; ``defect_tdata`` and ``defect_tlast`` (33) in a block of
  their own on a gate enabled by ``(!defect_tvalid || defect_tready) &&
  !queue_empty``, whose enable starts at the defect_tready port.
