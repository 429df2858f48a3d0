Nootka-GTC channel: design specification
=========================================

Nootka-GTC is one channel of the golden-template comparator of a web print
inspection processor. It checks a 512-pixel swath of a line-scan camera at one
pixel a cycle on IHP SG13G2 at 115 MHz. The behaviour at the ports and
registers is defined in the interface specification (doc/interface.rst). This
page describes how the channel is built: units, memories, schedules, clocks and
the interfaces between units. The floorplan, power grid and clock tree are in
doc/floorplan.rst, and the review of this plan in doc/design_review.rst.

Pipeline
--------

The channel has two sides that share the memories. The image side correlates
each arriving line with the template and produces one peak shift per tile. The
judged side, sixteen lines behind, interpolates the smoothed shifts, warps the
template and judges every pixel. In steady state a judged line starts in the
same cycle as the image line sixteen lines later, so both sides see the same
line rhythm. At a frame end the judged side runs its last 16 lines on its own
528-cycle timer, while the next frame may already be arriving.

Both sides address every circular buffer from free-running line counts, never
from frame-relative lines, so frames of any allowed height follow each other
without clearing anything. Frame-relative lines are used only to clamp at the
frame's first and last lines.

.. list-table::
   :header-rows: 1
   :widths: 18 14 68

   * - Unit
     - Module
     - Work
   * - Line control
     - line_control
     - Slot counter, line starts on both sides, per-frame settings, room
   * - Input
     - stream_in
     - Image pixels, image-delay writes, reference packets into the strip,
       tolerance and statistics memories
   * - Correlator
     - correlator
     - SHIFTS multiply-accumulate lanes, sum I, sum I^2 and the template sums
       mod 4, per 8-pixel tile segment
   * - Accumulator update
     - accumulator
     - Read-modify-write of the tile column's partial sums, one 96-bit row a
       cycle, totals to the normalizer on line 7
   * - Normalizer
     - normalizer
     - Four score lanes, peak and low-contrast flag per tile
   * - Smoother
     - smoother
     - Row filter, vertical filter, three rows of smoothed shifts,
       per-pixel interpolation
   * - Warp
     - warp
     - Template window fetch and bilinear resampling
   * - Judge
     - judge
     - Bounds check, runs, tile records, frame-end records, output queue
   * - Ring
     - ring
     - Ring node, shadow registers, commit and status crossings
   * - Wrappers
     - sram_sp_512x64, sram_tp_512x32, clock_gate, sync_cell, reset_sync
     - Macros with their read-capture registers, kit clock gate,
       synchronizers

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Content
     - Address of a word
   * - u_ref_sram0..2
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - Template strip, 24 lines of 64 words
     - Word w of strip line L (L = line count mod 24) is in macro (L + w) mod 3
       at address (64L + w) div 3
   * - u_imgd_sram0..1
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - Image delay, 16 lines
     - Word g (pixels 8g to 8g+7) of line count n is in macro (n div 8) mod 2
       at address 64 (n mod 8) + g
   * - u_stats_sram
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - Statistics of one tile row
     - Word i of tile c at address 8c + i
   * - u_tol_sram
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - Tolerances of two lines
     - Pixels 2k and 2k+1 of tolerance line t at address 256 (t mod 2) + k,
       bits [7:0] below and [15:8] above of pixel 2k, [23:16] and [31:24] of
       pixel 2k+1
   * - u_acc_sram0..2
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - Partial sums of 64 tile columns
     - Row k (0 to 6) of column c at address 8c + k. Macro m holds bits
       [32m+31:32m] of the 96-bit row, which holds fields 4k to 4k+3, field j
       of the row in bits [24j+23:24j]

Accumulator fields: field 0 is SI, field 1 SII, field 2+s holds X_s in bits
[21:0] and r_s in bits [23:22]. X_s is below 2^22 (64 x 255 x 255 = 4,161,600),
so a plain 24-bit add of a field never carries from bit 21 into bit 22 and the
top two bits add modulo 4. With 25 shifts fields 0 to 26 are used and field 27
is zero.

Each wrapper registers the macro's read data in a flip-flop bank at the macro's
pin edge, loaded only in the cycle after a read. A read presented in cycle c is
in the wrapper's ``q`` output from cycle c+2.

Port schedule
-------------

A free-running counter ``slot`` (0 to 7) on ``clk`` times every single-port
macro. The image side and the judged side may run at any phase relative to it
and to each other, so each requests its words ahead and keeps them in buffers.

.. list-table::
   :header-rows: 1

   * - Macro
     - slot 0, 1
     - slot 2, 3
     - slot 4
     - slot 5 to 7
   * - u_ref_sram0..2
     - correlator reads
     - warp reads
     - writer
     - writer
   * - u_imgd_sram0..1
     - image write (slot 0)
     - 
     - judged read
     - 
   * - u_stats_sram
     - normalizer reads, else writer
     - 
     - 
     - 

The correlator needs five strip lines a tile segment. Consecutive lines lie in
consecutive macros, so at most two reads fall on one macro and one slot serves
them. The warp keeps a three-word window on each of six lines (y-2 to y+3) and
needs one new word a line every eight pixels: two reads on each macro. The
writer takes one template beat in each of slots 4 to 7, so a template line
takes 128 cycles. The tolerance memory has two ports (judge on A, writer on B)
and the accumulators two ports each (read on A, write on B), so neither needs
slots. The statistics writer and the normalizer never meet, because the room
rule keeps the writer one tile row behind the normalizer's reads.

One line period of reference content takes 128 cycles of template, 256 of
tolerance (two words a beat on one port) and about 74 of statistics
(512 words over seven lines), 458 cycles of the 528.

Line control
------------

``line_control`` keeps the free-running counts: image line n, judged line J,
template lines taken T, tolerance lines taken t, statistics rows taken and rows
read by the normalizer. It starts an image line when the conditions in the
interface specification hold and the judged side reports that its prefetch for
the next judged line is done. In steady state it starts the judged line
J = n-16 in the same cycle. It starts the timer lines at a frame end (the first
of them with the next frame's line 0 when that line starts before the timer
fires), and holds each frame's settings: ``img_set`` is loaded from the
committed set when a frame starts, and ``jdg_set`` from ``img_set`` when the
frame's first judged line starts. At most two frames are in flight, since H is
at least 16 lines.

Internal interfaces
-------------------

Signals below are on ``clk`` and reset by the synchronized core reset. Line
counts are 12 bits and wrap. ``strip`` is a line count mod 24 and ``dline`` a
line count mod 16.

.. list-table::
   :header-rows: 1
   :widths: 18 18 64

   * - From, to
     - Signals
     - Meaning
   * - line_control to all
     - slot[2:0]
     - Port schedule counter
   * - stream_in to correlator
     - pix_valid, pix_data[7:0], pix_x[8:0]
     - Each pixel taken within a frame, in order
   * - line_control to correlator, stream_in
     - img_start, img_y[11:0], img_h[11:0], img_strip[4:0], img_dline[3:0],
       img_contrast[15:0], img_row3[1:0], img_first_row
     - Pulse and parameters of the image line that starts in this cycle
       (img_row3 is the tile row count mod 3, img_first_row marks the frame's
       first tile row); held until the next start
   * - correlator to accumulator
     - drain_valid, drain_col[5:0], drain_first, drain_last, drain_row3[1:0],
       drain_first_row, drain_data[671:0]
     - One pulse a tile segment; drain_first on line 0 of a tile row,
       drain_last on line 7; field f of the 28 in bits [24f+23:24f]
   * - accumulator to normalizer
     - tot_valid, tot_row[2:0], tot_col[5:0], tot_row3[1:0], tot_first_row,
       tot_data[95:0]
     - On line 7 only: totals of one tile, rows 0 to 6 on consecutive cycles
   * - normalizer to smoother
     - peak_valid, peak_col[5:0], peak_row3[1:0], peak_first_row,
       peak_dx[2:0], peak_dy[2:0], peak_low
     - One pulse a tile, columns in order
   * - normalizer to line_control
     - norm_row_done
     - Pulse when the last tile of a row has read its statistics
   * - line_control to smoother, warp, judge
     - jdg_start, jdg_y[11:0], jdg_h[11:0], jdg_strip[4:0], jdg_dline[3:0],
       jdg_tol_buf, jdg_row3[1:0], jdg_frame[7:0], jdg_warp_en, jdg_tile_en,
       jdg_margin[7:0], jdg_min_run[7:0]
     - Pulse and parameters of the judged line that starts in this cycle
   * - judge to line_control
     - jdg_ready
     - The judged side has fetched what the next judged line needs at its
       start and can take jdg_start
   * - judge to line_control
     - jdg_line_done, jdg_frame_done
     - Pulses at the end of a judged line and after a frame-end record
   * - smoother to warp
     - disp_valid, disp_dx[5:0], disp_dy[5:0]
     - Interpolated displacement of each judged pixel, in order
   * - smoother to judge
     - tile record reads (tile_req, tile_row3, tile_col; tile_sx, tile_sy,
       tile_low one cycle later)
     - Served in cycles the interpolator does not use
   * - warp to judge
     - warp_valid, warp_data[7:0]
     - Warped template pixel, in order
   * - judge to top
     - defect_tdata, defect_tvalid, defect_tlast; status
     - Output stream, lost count and frame count

Latency of the judged side: from ``jdg_start`` to a run's record at the input
of the output queue is at most x_last + 22 cycles, where x_last is the run's
last pixel. The output stage adds two. A judged line therefore fetches the
template words and the image-delay word that its first pixels need before it
starts, in the previous line's gap, and ``jdg_ready`` reports that.

Correlator
----------

Each image pixel feeds every lane. Lane s multiplies it by the template pixel at
``(cx(x+dx), cy(y+dy))`` and sums eight products over the tile segment. The
template comes from five line windows of twelve pixels, refilled one word a
line each tile segment from the strip (slots 0 and 1). Pixels pass through a
delay of a few cycles on their way to the lanes so that the windows of a
segment are loaded before its first pixel, whatever the phase of the slot
counter. The image pixel and the template windows are registered at both ends
of the long buses to the lanes.

Accumulator update
------------------

The drain register is loaded at the end of each tile segment. Rows 0 to 6 of
its tile column are then read on port A, one a cycle, and the registered word
meets the drained row two cycles later in a parallel-prefix adder (Brent-Kung,
written out in the RTL, after the carry network in "Design of an nMOS Parallel
Adder", section "A Variant of the Brent-Kung Parallel Adder"). Each 24-bit
field is added in two 12-bit halves on consecutive cycles with a registered
carry, and the sum is written on port B four cycles after its read, because
macro inputs come straight from flip-flops. On line 0 of
a tile row the drained sums are written without adding. On line 7 the sums go to
the normalizer instead of the memory. A row is revisited only once a line, so no
bypass is needed. This read, add and write is the only one-cycle loop of the
channel.

Normalizer
----------

Four lanes form ``N_s = 64 X_s - SI (4 M_s + r_s)`` and
``score_s = N_s (32 + m_s) 2^e_s`` for four shifts a cycle, over seven cycles a
tile. The statistics words of the tile are read (slots 0 and 1 are not needed:
the memory is its own) as the totals arrive. A comparator keeps the best score
and the lowest index on ties. The variance test uses SI and SII from row 0.

Smoother
--------

Peaks arrive in column order. The row filter waits one tile for the right
neighbour, then the vertical filter averages with the row above, and the result
and the low-contrast flag are written into one of three rows of flip-flops
(64 tiles x 13 bits each), chosen by the tile row count mod 3. The interpolator
follows the judged pixel: at each tile boundary it loads the next column's two
rows, so that it reads the row store twice in eight cycles. Tile records read
the store in the other cycles.

Warp
----

The warp keeps a 24-pixel window on each of the six lines y-2 to y+3 of the
judged line (clamped to the frame), and moves it by one word every tile
segment. For each pixel it picks the two lines and two pixels around the
displaced position and forms the bilinear sum with 3-bit weights.

Judge
-----

The judge reads the image-delay word (slot 4) and the tolerance word (port A),
adds MARGIN to the bounds, flags defects, forms runs and writes records into a
16-entry queue. Defect records have priority over tile records. The frame-end
record waits in a register of its own until its frame's defect and tile
records have entered the queue or been lost, and then until the queue has
room. Release 1.0 let it pass its frame's last defect record when an older
frame-end record held that record back for a cycle; release 1.1 raises the
new frame-end record a cycle late in that case (see Records in the interface
document).

Every lost record is counted once, in ``lost_pending`` and in ``frame_lost``
or ``end_lost`` of its own frame. A defect record held back for a cycle by an
older frame-end record is lost when the next run is reported in that cycle
(``record_lost`` includes ``end_go && run_report``), and a tile record that
enters the queue as its row is cut is left out of the cut count
(``tile_unsent`` subtracts ``tile_go``). Releases 1.0 and 1.1 overwrote the
held record uncounted and counted the entering tile record as cut; release
1.2 corrects both.

Register ring
-------------

The ring node, the shadow registers and the status copies run on ``ring_clk``.
A commit is a four-phase handshake: the ring side raises a request, the core
side sees it through a synchronizer, captures the shadow set, and takes it into
the committed set only after the request has stayed high for three more cycles,
so that a ring reset during the capture cancels the commit rather than
committing a mix. It then raises the acknowledge. The shadow registers do not
change while the request is high. Status copies cross the other way: the ring
side requests, the core answers with a snapshot held stable until the request
falls, and the ring side copies it. A core reset while BUSY is high leaves the
core with the new set whole or with the reset values (interface specification,
Resets). The core takes the set again after the reset if the request is still
high when the core leaves reset. Once the acknowledge has crossed to
``ring_clk`` and the request has fallen, the reset values stay.

Clock gating
------------

Register banks that load in groups sit behind ``clock_gate`` instances, one
gate for each group: a tile of the smoothed-shift store, a word of a warp
window, an entry of the output queue and so on. Every gated register keeps
working with its gate held open, because test_mode opens all gates and the
registers keep their own load enables where the function needs them. The
smoother prepares its read-port controls a cycle ahead, which relies on judged
lines starting at least 516 cycles apart; they start at least 528 apart.

Banks that hold their value for most cycles are gated on their load enable.
The rates below are fractions of all cycles in the workload testbench, in
which image pixels arrive in 77% of cycles and a line starts every 528.

.. list-table::
   :header-rows: 1

   * - Unit
     - Gated bank
     - Gate enable
     - Loads
   * - line_control
     - Image and judged line counts, frame settings, line parameters
     - Line or frame start on each side
     - 0.15%
   * - stream_in
     - Image-delay write word and address
     - Eighth pixel of a word
     - 9.6%
   * - stream_in
     - Reference queue entries, memory write word and address
     - Push or pop, beat at the queue head
     - 30 to 40%
   * - normalizer
     - Four statistics word slots, one gate each
     - Word returned for that slot
     - 2.4% each
   * - normalizer
     - Total row, lane operands
     - Total row valid, row valid
     - 8.4%
   * - normalizer
     - Contrast of the tile row
     - Prefetch at the start of line 7
     - 0.02%

Some banks stay on the free clock because they load in most cycles or because
their enable comes too late in the cycle for a gate:

.. list-table::
   :header-rows: 1

   * - Unit
     - Bank
     - Reason
   * - correlator
     - Pixel delay line, line windows, template taps, lane pixels, products
       and cross sums
     - Load on every pixel (77%), the delay line in every cycle
   * - accumulator
     - Read, add and sum registers of the update loop
     - Load in 7 of 8 cycles of an image line (67%)
   * - normalizer
     - Score stages between the lanes and the comparator
     - Free-running pipeline without a load enable, valid on line 7 only
   * - normalizer
     - Running best score and shift
     - The enable is the result of the score compare, at the end of the cycle
   * - stream_in
     - Pixel assembly
     - Loads on every pixel
   * - smoother, warp, judge
     - Interpolation, resampling and judging stages
     - Load on every judged pixel
   * - any
     - Counters, flags and addresses under about 16 bits
     - A gate would cost about what the saved multiplexers do

The ring node's shadow set and status copies and the judge's record and
output registers load rarely but are not gated in releases 1.0 to 1.2. The
changes are listed in the run record of clock gating.

Release 2.0
~~~~~~~~~~~

Release 2.0 reads each reason of the list above again and gates every bank
whose value no reader takes in the cycles it now holds. 345 gates cover
11,204 of the 11,709 flops (95.7%). The new gates and their enables are
listed in the design review (Gates and enables of release 2.0), and their
measured savings in the run record of release 2.0's power.

.. list-table::
   :header-rows: 1

   * - Unit
     - Newly gated
     - Gate enable
   * - correlator
     - Windows (now five taps a line and two strip words), template taps,
       lane pixels, products, cross sums, fetch state, delay-line data
     - The valid entering each stage, the segment's word load
   * - accumulator
     - Read, add and sum registers of the update loop
     - The stage's valid on a row that carries a field
   * - normalizer
     - Score stages, running best score and shift
     - Each stage's valid
   * - stream_in
     - Pixel assembly, a byte at a time, and the writer state
     - The pixel at byte k, the write gate
   * - line_control
     - Counts of reference lines taken and room
     - Any pulse that moves them
   * - smoother, warp, judge
     - Row-store read, blend, job and tile registers, warp stages and
       addresses, judge first stage, record, output, count and fetch
       registers
     - The bank's own load condition or the valid of its stage
   * - ring
     - Status snapshot (clk), status copy and shadow set (ring_clk)
     - The snapshot load, the copy's take, a write (and the ring reset)

Two memory accesses change with it. The judge reads the tolerance memory once
a word pair, for pixel 2k, and takes pixel 2k+1 from the wrapper's read
register, which holds the same word. The accumulator reads and writes only
the words of a row that carry a field: rows 0 to 3 in all three macros and
row 4 in macro 0. At 15 shifts, rows 5 and 6 and row 4's words in macros 1
and 2 (fields 17 to 27) are never accessed, and the normalizer takes those
fields only into lanes of shifts 15 and above, which are never valid.

The banks still on the free clock are the delay line's valid bits, counters
that count in most cycles (line gaps, line counts whose period exceeds a line),
the valid and pulse flags that the enables come from, and the synchronizers.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Drives
   * - clk
     - clk
     - 8.695 ns
     - Everything but the ring node
   * - ring_clk
     - ring_clk
     - 40 ns
     - Ring node, shadow registers, status copies

Each reset goes through ``reset_sync`` in its own domain: asserted at once,
released after two clock edges. In test_mode the wrapper passes the reset port
straight through. Clock gates are ``clock_gate`` wrappers of the kit's
integrated gate with a test enable, tied to test_mode. The modes are ``func``
and ``shift`` (test_mode and scan_en high, both clocks at 25 MHz). Every flop is
a scan flop, in eight chains: 0 to 6 on clk, 7 on ring_clk.

Size
----

SHIFTS is set by the parameters RX and RY of the top. The count at the first
synthesis and the choice of SHIFTS are recorded in runs/.

The plan's estimate of about 33,000 cells is corrected here to the count of
the frozen RTL at 15 shifts: 63,455 cells, the ten macros included, with
1,050,534 um2 of standard cells at the slow corner. The table splits the
netlist by unit. Flops, clock gates and macros belong to the unit in their
name, and every other cell to the unit of the nearest register that it feeds
(scripts/unit_cells.py on the synthesized netlist of the frozen RTL).

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Flops
     - Area (um2)
     - Share of cells
   * - Correlator
     - 17,255
     - 2,794
     - 269,705
     - 27.2%
   * - Smoother
     - 13,327
     - 2,861
     - 238,772
     - 21.0%
   * - Normalizer
     - 11,980
     - 1,470
     - 170,490
     - 18.9%
   * - Warp
     - 8,994
     - 1,410
     - 139,457
     - 14.2%
   * - Judge
     - 4,631
     - 985
     - 80,821
     - 7.3%
   * - Accumulator
     - 2,327
     - 543
     - 42,822
     - 3.7%
   * - Stream input
     - 1,788
     - 433
     - 32,732
     - 2.8%
   * - Line control
     - 1,381
     - 347
     - 26,191
     - 2.2%
   * - Ring
     - 1,165
     - 311
     - 22,972
     - 1.8%
   * - Macro wrappers (10) and reset synchronizers
     - 597
     - 526
     - 26,570
     - 0.9%
   * - Total
     - 63,445 and 10 macros
     - 11,680
     - 1,050,534
     - 100%

Two things double the estimate. The registers alone are 11,680 flops against
the plan's 6,500, and every flop of the kit has a reset pin and takes 49 um2,
so they hold 54% of the cell area and one cell in five. The plan left out the
correlator's word queue and drain register, the warp's six 24-pixel line
windows and the judge's queue, and the smoother's row store alone is three rows
of 64 tiles x 13 bits. The arithmetic around them is wide as well: 15 lanes of
multiply-accumulate in the correlator and four lanes of 24-bit products in the
normalizer, so these two units and the smoother make up two thirds of the
cells. Fewer shifts shrink only the correlator's lanes, which is why the
smallest allowed size (15 shifts) still has about twice the planned count.
