Nootka-GTC channel: interface specification
============================================

The channel compares each image line of a 512-pixel swath with a trained golden
template. It measures how far every 8x8 tile of the image has moved against the
template, smooths those shifts into a per-pixel displacement in eighth-pixel
steps, warps the template by that displacement and reports every run of pixels
whose difference from the warped template leaves its per-pixel bounds. This page
gives everything that can be seen at the ports and registers, exactly enough to
build a model or a testbench from it. The reference model (model/) implements
this page bit for bit.

Conventions
-----------

* ``clk`` is the core clock (115 MHz) and ``ring_clk`` the register-ring clock
  (25 MHz). The two are asynchronous.
* A transfer on an AXI4-Stream port happens in a ``clk`` cycle in which both
  ``tvalid`` and ``tready`` are high.
* Frame coordinates are pixel ``x`` (0 to 511, west to east in the swath) and
  line ``y`` (0 to H-1). H is the frame height in lines.
* ``cx(x) = min(max(x, 0), 511)`` and ``cy(y) = min(max(y, 0), H-1)`` clamp a
  coordinate to the swath and to the frame. Edge pixels and lines are repeated.
* Division of a negative number by a power of two rounds toward minus infinity
  (an arithmetic shift).
* The candidate shifts are ``dx`` in [-RX, RX] and ``dy`` in [-RY, RY]. Shift
  index ``s`` runs over them row by row: ``dy = s div (2RX+1) - RY``,
  ``dx = s mod (2RX+1) - RX``. SHIFTS = (2RX+1)(2RY+1). The design is built
  with RX = 2, RY = 1 (15 shifts). RX = 3, RY = 1 (21) and RX = RY = 2 (25)
  are the other sizes that the memories allow.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - Port
     - Dir
     - Clock
     - Function
   * - clk
     - in
     - 
     - Core clock, 8.695 ns
   * - ring_clk
     - in
     - 
     - Ring clock, 40 ns
   * - rst_n
     - in
     - async
     - Core reset, active low
   * - ring_rst_n
     - in
     - async
     - Ring reset, active low
   * - img_tdata[7:0]
     - in
     - clk
     - Image pixel
   * - img_tvalid
     - in
     - clk
     - Pixel valid
   * - img_tready
     - out
     - clk
     - Pixel accepted
   * - img_tlast
     - in
     - clk
     - Last pixel of a line (checked, see Image stream)
   * - img_tuser
     - in
     - clk
     - First pixel of a frame
   * - ref_tdata[63:0]
     - in
     - clk
     - Reference beat
   * - ref_tvalid
     - in
     - clk
     - Beat valid
   * - ref_tready
     - out
     - clk
     - Beat accepted
   * - ref_tlast
     - in
     - clk
     - Last beat of a packet
   * - ref_tuser[2:0]
     - in
     - clk
     - [1:0] content kind, [2] first packet of a frame for that kind
   * - ref_room[2:0]
     - out
     - clk
     - Bit k high: a whole packet of kind k can be taken
   * - defect_tdata[31:0]
     - out
     - clk
     - Record
   * - defect_tvalid
     - out
     - clk
     - Record valid
   * - defect_tready
     - in
     - clk
     - Reader accepts
   * - defect_tlast
     - out
     - clk
     - High on a frame-end record only
   * - ring_in_valid
     - in
     - ring_clk
     - Ring byte valid
   * - ring_in_data[7:0]
     - in
     - ring_clk
     - Ring byte
   * - ring_out_valid
     - out
     - ring_clk
     - Ring byte valid
   * - ring_out_data[7:0]
     - out
     - ring_clk
     - Ring byte
   * - test_mode
     - in
     - static
     - Test mode: resets bypass their synchronizers, clock gates open
   * - scan_en
     - in
     - static
     - Scan shift enable
   * - scan_in[7:0]
     - in
     - clk, ring_clk
     - Chain inputs (chains 0 to 6 on clk, chain 7 on ring_clk)
   * - scan_out[7:0]
     - out
     - clk, ring_clk
     - Chain outputs, low until the chains are stitched

Every output is driven from a flip-flop.

Image stream
------------

A line is 512 pixels, ``x`` = 0 to 511, with ``img_tlast`` on pixel 511.
``img_tuser`` marks pixel 0 of line 0 of a frame. The channel counts pixels
itself. A line whose ``img_tlast`` is missing or early sets the sticky status
bit FRAMING but is still taken as 512 pixels.

Outside a frame the channel waits for a pixel with ``img_tuser`` high and drops
every other pixel it takes. There ``img_tready`` follows the start conditions of
a frame's line 0 below, so that a frame's first pixel is never taken before its
line can start. A frame is exactly H lines. ``img_tuser`` inside a frame is
ignored and sets FRAMING.

The channel holds ``img_tready`` low only at the first pixel of a line, until
all of the following hold:

1. At least 528 cycles have passed since the previous line started. A line
   starts in the cycle its pixel 0 is taken.
2. Template lines up to ``cy(y+RY)`` of the frame are complete.
3. On line 7 of each tile row (``y mod 8 = 7``), the statistics of that tile
   row are complete.
4. The judged line that shares image-delay storage with this line has started
   or starts in the same cycle (see Line timing), and if ``y >= 16`` the
   tolerance line ``y-16`` is complete.

A reference line or tile row is complete in the cycle its last beat is taken.
``img_tready`` rises within 8 cycles once all four conditions hold. Within a
line ``img_tready`` stays high. So a camera that keeps a gap of at least 16
cycles between lines and a reference stream that keeps ahead (see Reference
stream) never sees a stall.

Reference stream
----------------

The frame-memory controller sends packets of three kinds, each ending with
``ref_tlast``. ``ref_tuser`` is constant over a packet.

.. list-table::
   :header-rows: 1

   * - Kind (tuser[1:0])
     - Packet
     - Beats
     - Beat b holds
   * - 0, template
     - one template line
     - 64
     - pixels 8b to 8b+7, pixel 8b+k in bits [8k+7:8k]
   * - 1, tolerance
     - one tolerance line
     - 128
     - pixels 4b to 4b+3, pixel 4b+k below bound in bits [16k+7:16k],
       above bound in bits [16k+15:16k+8]
   * - 2, statistics
     - eight tiles of one tile row
     - 64
     - tile 8p + (b div 8) of packet p, statistics word (b mod 8)

Kind 3 is reserved: such packets are taken and dropped. A frame's content of
each kind is sent in order: H template lines, H tolerance lines, and H/8 tile
rows of statistics as eight packets each. ``ref_tuser[2]`` is high on the first
packet of each kind in a frame. Each kind is a queue of its own, so the three
kinds may be interleaved in any order at packet boundaries.

``ref_room[k]`` is high when the channel can take a whole packet of kind k. The
controller starts a packet of kind k only while ``ref_room[k]`` is high. Once
high, ``ref_room[k]`` stays high until a packet of kind k starts.

Beats enter an input queue of two beats, and ``ref_tready`` is high while the
queue has room. The channel writes template beats in four fixed cycles of every
eight, tolerance beats in one cycle of two and statistics beats in every cycle.
So after the first two beats of a packet that finds the queue empty, beats are
taken at those rates, and ``ref_tready`` drops inside a packet for a few cycles
at a time. For example, a template packet can have six beats taken in its
first eight cycles, a tolerance packet has its first two taken in consecutive
cycles and then one every two cycles.

Room is given as follows. Counts run across frames without reset.

* Template: line T (the T-th template line since reset) is taken when
  T <= Jstart + 21, where Jstart is the index of the latest judged line that has
  started, or -1 before the first. The strip holds 24 lines.
* Tolerance: line t is taken when t <= Jstart + 1. The channel holds two lines.
* Statistics: a packet of tile row R is taken when the normalizer has finished
  reading tile row R-1 (or R = 0). The normalizer finishes a tile row 44
  cycles after pixel 511 of the row's line 7 is taken.

``ref_room[k]`` rises 2 cycles after its rule allows a packet, for template
and tolerance lines 2 cycles after the judged line starts that allows it. It
falls in the cycle after a packet of kind k starts, and rises again 2 cycles
after that start if the rule allows the next packet.

With these rules the tolerance line of judged line J is taken while judged line
J-1 runs, and a camera pause at a frame end cannot block tolerance lines
behind statistics of the next frame.

Statistics word format
~~~~~~~~~~~~~~~~~~~~~~

The eight 64-bit words of a tile, word i in bits [64i+63:64i], form 512 bits.
Shift s uses bits [20s+19:20s]:

.. list-table::
   :header-rows: 1

   * - Bits of the field
     - Name
     - Meaning
   * - [19:8]
     - M_s
     - floor(SR_s / 4), the window sum SR_s over four: the window mean with
       four fraction bits, truncated
   * - [7:5]
     - e_s
     - exponent of the reciprocal norm
   * - [4:0]
     - m_s
     - mantissa of the reciprocal norm, K_s = (32 + m_s) * 2^e_s

Bit 500 is the training low-contrast flag of the tile. Other bits are zero.
``SR_s`` is the sum of the 64 template pixels ``T(cx(x+dx), cy(y+dy))`` over the
tile. The channel recovers the two low bits of SR_s itself (``SR_s mod 4``,
accumulated beside the cross sums), so the mean it uses is exact.

The trained K_s is chosen by the model's training function as the reciprocal of
the template window's norm: with Q_s = 64 * sum(R^2) - SR_s^2 over the window,
k = 2^20 / sqrt(Q_s), e_s = min(max(floor(log2 k) - 5, 0), 7) and
m_s = min(max(floor(k / 2^e_s) - 32, 0), 31). Since sqrt(Q_s) is 64 times the
window's standard deviation, K_s covers standard deviations from 2 to 127.5
grey levels without saturating. A tile whose unshifted window has
Q below 64 * 64 * 16 (a standard deviation below 4 grey levels) gets the flag.
The channel itself uses whatever the stream carries.

Reset alignment
~~~~~~~~~~~~~~~

After ``rst_n`` is released the channel does not know where the controller is.
It drops beats up to and including the next ``ref_tlast``, then drops whole
packets of each kind until a packet of that kind with ``ref_tuser[2]`` high,
which becomes line 0 (tile row 0) of the first frame. While a kind is being
dropped its ``ref_room`` bit is high. After alignment ``ref_tuser[2]`` is not
checked. The first image frame after reset is paired with the first marked
frame of each kind. Status bit ALIGNED is high once all three kinds are aligned.

Processing
----------

All arithmetic is on integers and exact unless stated.

Correlation
~~~~~~~~~~~

For tile (r, c), pixels ``x = 8c..8c+7`` and lines ``y = 8r..8r+7``, and each
shift s:

* ``SI = sum I(x, y)``, ``SII = sum I(x, y)^2``
* ``X_s = sum I(x, y) * T(cx(x+dx), cy(y+dy))`` (at most 22 bits)
* ``r_s = (sum T(cx(x+dx), cy(y+dy))) mod 4``

Normalization and peak
~~~~~~~~~~~~~~~~~~~~~~

* ``SR_s = 4 * M_s + r_s``
* ``N_s = 64 * X_s - SI * SR_s`` (signed)
* ``score_s = N_s * (32 + m_s) * 2^e_s`` (signed, 43 bits)
* The peak is the lowest s with the greatest score. Its shift is (pdx, pdy).
* ``V = 64 * SII - SI^2``. The tile is low-contrast (L = 1) when
  ``V div 4096 < CONTRAST`` or its training flag is set. A low-contrast tile
  takes (pdx, pdy) = (0, 0).

Smoothing
~~~~~~~~~

Per axis and in eighth pixels, with neighbours clamped to columns 0 and 63:

* ``P(r, c) = 8 * pd(r, c)``
* ``F(r, c) = (P(r, c-1) + 2 * P(r, c) + P(r, c+1)) / 4`` (exact)
* ``S(r, 0..63) = F`` on the frame's first tile row, else
  ``S(r, c) = (F(r, c) + S(r-1, c) + 1) div 2``

S fits in 6 bits, two's complement.

Interpolation
~~~~~~~~~~~~~

For judged pixel (x, y), per axis, with ``u = x mod 8`` and ``c = x div 8``:

* u < 4: left column ``max(c-1, 0)`` with weight ``7 - 2u``, right column c with
  weight ``2u + 9``
* u >= 4: left column c with weight ``23 - 2u``, right column ``min(c+1, 63)``
  with weight ``2u - 7``

The same rule on ``v = y mod 8`` and tile row ``y div 8`` gives the upper and
lower tile rows and their weights, clamped to the frame's first and last tile
rows. Then

``D = (wt * (wl * S(rt, cl) + wr * S(rt, cr)) + wb * (wl * S(rb, cl) + wr * S(rb, cr)) + 128) div 256``

When WARP_EN is 0, D = 0 on both axes.

Warp
~~~~

``Xr = 8x + Dx`` and ``Yr = 8y + Dy`` in eighth pixels. ``x0 = Xr div 8``,
``fx = Xr mod 8``, and likewise y0, fy. With A = T(cx(x0), cy(y0)),
B = T(cx(x0+1), cy(y0)), C = T(cx(x0), cy(y0+1)) and E = T(cx(x0+1), cy(y0+1)):

``W = ((8-fx)(8-fy) A + fx (8-fy) B + (8-fx) fy C + fx fy E + 32) div 64``

Judge
~~~~~

``d = I(x, y) - W``, from -255 to 255. With ``lo = min(below + MARGIN, 255)``
and ``hi = min(above + MARGIN, 255)``, pixel (x, y) is a defect when
``d < -lo`` or ``d > hi``. A run is a maximal sequence of defect pixels in one
line. A run is reported when its length is at least MIN_RUN.

Records
-------

Records leave on the defect stream, one a transfer.

.. list-table::
   :header-rows: 1

   * - Record
     - [31:30]
     - Fields
   * - Defect run
     - 01
     - [29:18] line y, [17:9] first pixel, [8:0] length - 1
   * - Tile
     - 10
     - [29:21] tile row r, [20:15] tile column c, [14] L, [13:12] zero,
       [11:6] S_x(r, c), [5:0] S_y(r, c)
   * - Frame end
     - 11
     - [29] records lost, [28:24] zero, [23:16] frame number mod 256,
       [15:0] reported defect runs of the frame (saturating at 65535, lost
       ones counted)

Defect records of a frame come in order of line and first pixel. When TILE_EN
is 1, tile records of a frame come in order of tile row and column, with tile
row r sent while lines 8r to 8r+7 are judged. The two kinds interleave in an
order that depends on timing: defect records always go first. A frame-end
record follows every other record of its frame, has ``defect_tlast`` high, and
comes before any record of the next frame. Frames are numbered from 0 after a
core reset.

The output queue holds 16 records, and the output register that drives the
defect stream holds one more. A defect record that finds the queue full is
lost. A tile record waits for room, and those of tile row r that have not
entered the queue when line 8r+8 starts being judged (for a frame's last tile
row, the next frame's judged line 0) are lost. A frame's last tile row keeps
waiting while no frame follows. A tile record that enters the queue in the
cycle that line starts is sent and not counted as lost. Releases 1.0 and 1.1
counted it in LOST as well, and set bit 29 when it was the row's last.

Tile records are made one at a time, each 7 to 11 cycles after the one before
has entered the queue. So records that waited for room follow one at a time,
and a row can be cut while the queue has room.

Every record is either received or counted exactly once, in LOST and in bit 29
of its own frame's frame-end record. A frame-end record that is dropped is
counted in LOST and END_LOST instead.

A defect record waits one cycle when an older frame-end record takes the
queue's last free entry in the cycle that the defect record is first offered.
In the next cycle it enters if there is room, and is lost if the queue is
full. If the next defect record is made in the cycle that it waits, the
waiting record is lost. That needs a run closed by pixel 510 and a one-pixel
run at pixel 511 of the same line, with MIN_RUN at 0 or 1, while an older
frame-end record waits for room. Either loss adds one to LOST and sets bit 29
of the lost record's own frame. Releases 1.0 and 1.1 overwrote the waiting
record with the next one and counted it nowhere.

A frame-end record is made 525 cycles after its frame's last judged line
starts. It waits in a holding register of its own until every tile record of
its frame has entered the queue or been lost, and then enters the queue ahead
of any other record as soon as there is room. It also waits for
a defect record of its frame that has not entered the queue when the
frame-end record is made. This happens when pixel 511 of the frame's last
judged line closes a run while an older frame-end record waits, because the
older record takes the first free entry in the cycle that the run's record is
first offered. In the next cycle the defect record enters the queue ahead of
its frame-end record if there is room. If the queue is full, the defect
record is lost, and the loss sets bit 29 of its own frame's frame-end record
and adds one to LOST. The next frame's bit 29 is not affected. Release 1.0
did not hold the frame-end record back in this case: with room in the next
cycle it entered ahead of its frame's last defect record, and with no room the
lost record set the next frame's bit 29. Release 1.1 corrects this. If the frame-end
record of the next frame is made while one is still waiting (``defect_tready``
held low for about a frame or more), the waiting, older record is dropped and
the new one takes its place. The frame-end record that leaves then has bit 29
set, and its frame number tells how many were dropped.

Bit 29 of a frame-end record is set when a record of its frame was lost or when
an earlier frame-end record was dropped in its favour. Every lost or dropped
record, of any kind, adds one to LOST and sets STATUS bit 4; a dropped frame-end
record also adds one to END_LOST.

In release 2.2 FRAMES counts a frame-end record in the cycle it is made, and
STATUS bit 5 is high from the next cycle until the record enters the queue or
is dropped. While it waits for room or for its last tile row, the record is
already in FRAMES and bit 5 tells firmware that it has not entered yet. A
record dropped in favour of a newer one leaves bit 5 high, because the newer
record waits in its place. From the cycle after a record is made, FRAMES less
bit 5 is the number of frame-end records that have entered the queue or been
dropped, mod 256. Releases before 2.2 count a frame-end record only as it
enters the queue or is dropped, and read bit 5 as 0, so their FRAMES is that
number. For example, while frame 0's frame-end record waits for room, release
2.2 reads FRAMES as 1 with bit 5 high, and release 2.0 reads FRAMES as 0. Once
the record has entered, both read 1 and bit 5 is low.

So, with ``defect_tready`` held low from a time when the queue and the output
register are empty and no frame-end record waits, records enter in the order
they are made, frame-end records included, until 17 have entered (16 in the
queue, one in the output register). After that every defect record is lost,
every tile record is lost when its row is cut off, and of the frame-end records
made only the last one is kept. When ``defect_tready`` rises, the kept records
leave in the order they entered, and the waiting frame-end record enters ahead
of any record made later.

Latency: with ``defect_tready`` high, a defect record leaves at most 16 line
periods plus 32 cycles after the last pixel of its run arrived, where a line
period is the time between the starts of consecutive image lines (528 cycles at
the shortest gap). The judged lines of a frame's last 16 lines start on the
timer (see Line timing), so for their records the line period that begins with
the frame's last image line ends when the first timer line starts, at the later
of 528 cycles after that image line started and 2 cycles after its last pixel
was taken, or when the next frame's line 0 starts if that is earlier, and each
later line period is 528 cycles. The bound holds while every tolerance line is
complete before its judged line is due.

Line timing
-----------

Image line y of a frame is correlated as it arrives. Judged line y of the same
frame runs in step with image line y+16. It starts in the same cycle and then
runs at one pixel a cycle, whatever the camera does, so when the camera pauses
inside a line, the records of judged pixels can leave before the image pixels
at the same positions arrive. The last 16 lines of a frame have no image line
to follow: each starts 528 cycles after the previous judged line of the frame
started (the first of them 528 cycles after the frame's last image line
started, and no earlier than 2 cycles after the frame's last image pixel is
taken, or together with the next frame's line 0 if that starts first), and no
earlier than its tolerance line is complete. A new frame may start while these
run. Its line y cannot start before judged line y-16 of the ending frame
starts, since the two share image-delay storage; the two may start in the same
cycle, as a judged line and the image line 16 lines later do within a frame.
So the next frame's line 0 can start in the cycle after the ending frame's
last pixel is taken, and the first tail line then starts with it, one cycle
before its timer would fire.

Register ring
-------------

The ring is a chain of channel nodes on ``ring_clk``. A message is three bytes
on consecutive cycles with ``ring_in_valid`` high:

.. list-table::
   :header-rows: 1

   * - Byte
     - Content
   * - 0
     - [7:6] op (00 write, 01 read, 10 write reply, 11 read reply), [5:0] hop
   * - 1
     - register address
   * - 2
     - data (write data; zero in a read request)

The node passes every byte on to ``ring_out`` one cycle later, after a ring
reset from the first message boundary it sees (see Resets). A request whose
hop is zero is for this node: it is carried out and passed on as a reply (op 10
or 11) with the register's value after the access in byte 2. A request with a
non-zero hop is passed on with hop less one. Replies are passed on unchanged. A
message cut short by a cycle with ``ring_in_valid`` low is passed on as far as
it came, byte 0 changed as above, and has no effect. The node's bytes leave in
the cycle after they arrive, so it never holds a message back.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x00
     - ID
     - r
     - 0x4E
     - Channel identifier
   * - 0x01
     - CTRL
     - rw
     - 0x03
     - [0] WARP_EN, [1] TILE_EN
   * - 0x02
     - HEIGHT_LO
     - rw
     - 0x40
     - Frame height in tile rows, bits [7:0]
   * - 0x03
     - HEIGHT_HI
     - rw
     - 0x00
     - [0] height bit 8
   * - 0x04
     - CONTRAST_LO
     - rw
     - 0x10
     - Low-contrast threshold bits [7:0]
   * - 0x05
     - CONTRAST_HI
     - rw
     - 0x00
     - Threshold bits [15:8]
   * - 0x06
     - MARGIN
     - rw
     - 0x00
     - Added to both bounds, saturating at 255
   * - 0x07
     - MIN_RUN
     - rw
     - 0x01
     - Shortest reported run
   * - 0x08
     - COMMIT
     - rw
     - 0x00
     - Write: commit the set. Read: [0] BUSY
   * - 0x10
     - STATUS
     - r
     - 0x00
     - [0] image frame active (set when a frame's first pixel is taken,
       cleared after its last pixel), [1] judged frame active (set when a
       judged line starts, cleared when the frame's last judged line ends,
       as its frame-end record is made), [2] ALIGNED, [3] FRAMING (sticky),
       [4] lost records (sticky), [5] frame-end record waiting (release
       2.2, 0 in earlier releases)
   * - 0x11
     - FRAMES
     - r
     - 0x00
     - Frame-end records made, mod 256, each counted in the cycle it is made
       (release 2.2). Earlier releases count it as it enters the queue or is
       dropped, so a record still waiting is not yet counted there
   * - 0x12
     - LOST_LO
     - r
     - 0x00
     - Lost records, bits [7:0], saturating at 65535
   * - 0x13
     - LOST_HI
     - r
     - 0x00
     - Lost records, bits [15:8]
   * - 0x14
     - END_LOST
     - r
     - 0x00
     - Frame-end records dropped, saturating at 255
   * - 0x19 to 0x1F
     - CTRL_C to MIN_RUN_C
     - r
     - as 0x01 to 0x07
     - The committed set as the core holds it, in the layout of 0x01 to
       0x07, with the height as taken (2 for 0 or 1)

Other addresses read as zero and ignore writes. Bits not listed read as zero
and ignore writes. Registers 0x01 to 0x07 are shadow registers on
``ring_clk``. A height below 2 tile rows is taken as 2, so H is at least 16
and at most 4088 lines, and at most two frames are in flight.

A write to COMMIT copies the whole shadow set to the core in one step. BUSY is
high from that write until the core has taken the set and acknowledged it, at
most 16 ``ring_clk`` cycles while the core is out of reset. Writes to shadow
registers or COMMIT while BUSY is high are ignored, so the reply shows the
unchanged value.

The core takes the committed set when the image side starts a frame (the cycle
pixel 0 of line 0 is taken). That copy travels with the frame: correlation and
judging of the frame both use it, whatever is committed later. A commit that
meets a frame start in the same cycle applies to the next frame.

Status registers 0x10 to 0x14 and 0x19 to 0x1F are copies of core state that the ring side
refreshes continuously by a handshake. A read returns a copy at most 16
``ring_clk`` cycles old. Every copy is taken from one core cycle, so STATUS bit
5 and FRAMES of the same copy agree. Note that a read of STATUS and a read of
FRAMES are two messages and can return different copies.

Resets
------

Both resets are asserted asynchronously and released through a two-stage
synchronizer in their own clock domain. The minimum length of each is two
cycles of its own clock (``rst_n`` 17.4 ns with ``clk`` running, ``ring_rst_n``
80 ns with ``ring_clk`` running). Memories are not cleared.

.. list-table::
   :header-rows: 1

   * - Reset
     - What it clears
     - What it leaves
   * - rst_n alone
     - All core state: line counters, frame state (the channel then waits for
       ``img_tuser``), reference alignment, output queue, status, committed set
       (back to the reset values), frame numbers. ``img_tready``,
       ``ref_tready``, ``ref_room`` and ``defect_tvalid`` are low while it is
       asserted and until its release has passed the synchronizer.
     - The ring node and shadow registers. Core reset while BUSY is high:
       afterwards the core holds the new set whole or the reset values,
       free. Status reads return the last copy until the core is out of
       reset.
   * - ring_rst_n alone
     - Ring node, shadow registers (to reset values), status copies.
       ``ring_out_valid`` is low while it is asserted, and messages under
       way are lost (see below). Status reads return the reset values until
       the first copy, at most 16 ``ring_clk`` cycles after the release
       (0x19 to 0x1F then read the reset set, whatever the core holds).
     - The core, which keeps running with its committed set. A commit in
       progress either completes with the values written before the reset or is
       cancelled; the core never takes a mix of the two.

After ``ring_rst_n`` rises, the ring node leaves reset at the second rising
edge of ``ring_clk``. It then takes and passes on nothing until it has seen a
cycle with ``ring_in_valid`` low, and the first message that starts after that
cycle is the first it takes, whole. The low cycle may be the one that ends at
the second rising edge, the last before the node leaves reset, or any later
one. Every earlier message, one under way at the release included, is lost
with no effect anywhere, and none of its bytes leaves the node. A ring master
that holds ``ring_in_valid`` low in the cycle that ends at the second rising
edge after the release therefore loses no message that it starts after that
cycle.

A port never takes a transfer while the logic behind it is in reset. In
test_mode both resets reach the flip-flops directly, bypassing the
synchronizers, so that scan shifting cannot reset a chain.

Order of events
---------------

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - Commit in the cycle a frame starts
     - The new set applies from the next frame
   * - Shadow write while BUSY
     - Ignored
   * - Ring reset during a commit
     - Old set kept or new set taken whole, free
   * - Core reset while BUSY is high
     - Afterwards the core holds the new set whole or the reset values, free
   * - Tile record and defect record ready together
     - Defect record first
   * - Output queue full
     - Defect record lost, tile record waits, frame-end record waits
   * - Frame-end record made while the previous one still waits
     - The older one is dropped and counted in LOST and END_LOST; the newer
       one leaves with bit 29 set
   * - Frame-end record made while its frame's last defect record still
       waits (an older frame-end record took the queue's free entry)
     - Defect record first, or lost with the loss in its own frame's bit 29
       and in LOST (release 1.1; release 1.0 could send the frame-end record
       first)
   * - Defect record made while the one before still waits (an older
       frame-end record took the queue's last free entry)
     - The waiting record is lost and counted in LOST and its own frame's
       bit 29, and the new one is offered (release 1.2; releases 1.0 and 1.1
       overwrote the waiting record uncounted)
   * - Tile record enters the queue in the cycle its row is cut
     - Sent and not counted as lost; the rest of the row is counted (release
       1.2; releases 1.0 and 1.1 counted it in LOST as well, and in bit 29
       when it was column 63)
   * - Statistics writer and normalizer on the statistics memory
     - Cannot meet: room keeps them a tile row apart
   * - Image-delay write and judged read of the same word
     - Read first: an image line cannot start before its judged line
