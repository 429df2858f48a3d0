// Lockstep of two channel builds in the channel bench: the block under the
// name nootka_gtc drives the bench from the next release and runs the previous
// release beside it on the same inputs. Every functional output port is
// compared in the middle of every cycle of its clock, and so are the output
// ports of the accumulator and the normalizer. The accumulator's macro words
// that hold no field are compared by their tags only, since the next release
// neither reads nor writes them, and so are the fields above the last shift
// on tot_data.
`timescale 1ns/1ps

module nootka_gtc #(
    parameter RX = 2,
    parameter RY = 1
) (
    input  wire        clk,
    input  wire        ring_clk,
    input  wire        rst_n,
    input  wire        ring_rst_n,
    input  wire [7:0]  img_tdata,
    input  wire        img_tvalid,
    output wire        img_tready,
    input  wire        img_tlast,
    input  wire        img_tuser,
    input  wire [63:0] ref_tdata,
    input  wire        ref_tvalid,
    output wire        ref_tready,
    input  wire        ref_tlast,
    input  wire [2:0]  ref_tuser,
    output wire [2:0]  ref_room,
    output wire [31:0] defect_tdata,
    output wire        defect_tvalid,
    input  wire        defect_tready,
    output wire        defect_tlast,
    input  wire        ring_in_valid,
    input  wire [7:0]  ring_in_data,
    output wire        ring_out_valid,
    output wire [7:0]  ring_out_data,
    input  wire        test_mode,
    input  wire        scan_en,
    input  wire [7:0]  scan_in,
    output wire [7:0]  scan_out
);

    localparam SHIFTS = (2 * RY + 1) * (2 * RX + 1);
    localparam FIELDS = SHIFTS + 2;

    function automatic logic [2:0] words_used(input logic [2:0] row);
        for (int macro = 0; macro < 3; macro++)
            words_used[macro] = 4 * row + (32 * macro) / 24 < FIELDS;
    endfunction

    function automatic logic [95:0] fields_used(input logic [2:0] row);
        for (int bit_index = 0; bit_index < 96; bit_index++)
            fields_used[bit_index] = 4 * row + bit_index / 24 < FIELDS;
    endfunction

    wire        prev_img_tready;
    wire        prev_ref_tready;
    wire [2:0]  prev_ref_room;
    wire [31:0] prev_defect_tdata;
    wire        prev_defect_tvalid;
    wire        prev_defect_tlast;
    wire        prev_ring_out_valid;
    wire [7:0]  prev_ring_out_data;
    wire [7:0]  prev_scan_out;

    nootka_gtc_next #(.RX(RX), .RY(RY)) u_next (
        .clk(clk), .ring_clk(ring_clk), .rst_n(rst_n), .ring_rst_n(ring_rst_n),
        .img_tdata(img_tdata), .img_tvalid(img_tvalid), .img_tready(img_tready),
        .img_tlast(img_tlast), .img_tuser(img_tuser),
        .ref_tdata(ref_tdata), .ref_tvalid(ref_tvalid), .ref_tready(ref_tready),
        .ref_tlast(ref_tlast), .ref_tuser(ref_tuser), .ref_room(ref_room),
        .defect_tdata(defect_tdata), .defect_tvalid(defect_tvalid),
        .defect_tready(defect_tready), .defect_tlast(defect_tlast),
        .ring_in_valid(ring_in_valid), .ring_in_data(ring_in_data),
        .ring_out_valid(ring_out_valid), .ring_out_data(ring_out_data),
        .test_mode(test_mode), .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out)
    );

    nootka_gtc_prev #(.RX(RX), .RY(RY)) u_prev (
        .clk(clk), .ring_clk(ring_clk), .rst_n(rst_n), .ring_rst_n(ring_rst_n),
        .img_tdata(img_tdata), .img_tvalid(img_tvalid), .img_tready(prev_img_tready),
        .img_tlast(img_tlast), .img_tuser(img_tuser),
        .ref_tdata(ref_tdata), .ref_tvalid(ref_tvalid), .ref_tready(prev_ref_tready),
        .ref_tlast(ref_tlast), .ref_tuser(ref_tuser), .ref_room(prev_ref_room),
        .defect_tdata(prev_defect_tdata), .defect_tvalid(prev_defect_tvalid),
        .defect_tready(defect_tready), .defect_tlast(prev_defect_tlast),
        .ring_in_valid(ring_in_valid), .ring_in_data(ring_in_data),
        .ring_out_valid(prev_ring_out_valid), .ring_out_data(prev_ring_out_data),
        .test_mode(test_mode), .scan_en(scan_en), .scan_in(scan_in), .scan_out(prev_scan_out)
    );

    integer clk_cycles = 0;
    integer ring_cycles = 0;
    integer total_rows = 0;
    integer peaks = 0;
    bit     failed = 1'b0;

    task automatic mismatch(input string what, input logic [127:0] next_value, input logic [127:0] prev_value);
        failed = 1'b1;
        $display("LOCKSTEP FAIL %s: next %h, previous %h (at %0.1f ns)", what, next_value, prev_value, $realtime);
        $fatal(1, "lockstep");
    endtask

    // Block ports on clk
    always @(negedge clk) begin
        clk_cycles = clk_cycles + 1;
        if (img_tready !== prev_img_tready) mismatch("img_tready", img_tready, prev_img_tready);
        if (ref_tready !== prev_ref_tready) mismatch("ref_tready", ref_tready, prev_ref_tready);
        if (ref_room !== prev_ref_room) mismatch("ref_room", ref_room, prev_ref_room);
        if (defect_tvalid !== prev_defect_tvalid) mismatch("defect_tvalid", defect_tvalid, prev_defect_tvalid);
        if (defect_tdata !== prev_defect_tdata) mismatch("defect_tdata", defect_tdata, prev_defect_tdata);
        if (defect_tlast !== prev_defect_tlast) mismatch("defect_tlast", defect_tlast, prev_defect_tlast);
    end

    // Ring output on ring_clk
    always @(negedge ring_clk) begin
        ring_cycles = ring_cycles + 1;
        if (ring_out_valid !== prev_ring_out_valid) mismatch("ring_out_valid", ring_out_valid, prev_ring_out_valid);
        if (ring_out_data !== prev_ring_out_data) mismatch("ring_out_data", ring_out_data, prev_ring_out_data);
    end

    // Accumulator ports
    wire [2:0]  next_a_en = u_next.u_accumulator.acc_a_en;
    wire [8:0]  next_a_addr = u_next.u_accumulator.acc_a_addr;
    wire [2:0]  next_b_en = u_next.u_accumulator.acc_b_en;
    wire [8:0]  next_b_addr = u_next.u_accumulator.acc_b_addr;
    wire [95:0] next_b_din = u_next.u_accumulator.acc_b_din;
    wire        prev_a_en = u_prev.u_accumulator.acc_a_en;
    wire [8:0]  prev_a_addr = u_prev.u_accumulator.acc_a_addr;
    wire        prev_b_en = u_prev.u_accumulator.acc_b_en;
    wire [8:0]  prev_b_addr = u_prev.u_accumulator.acc_b_addr;
    wire [95:0] prev_b_din = u_prev.u_accumulator.acc_b_din;
    wire [15:0] next_tags = {u_next.u_accumulator.tot_valid, u_next.u_accumulator.tot_row,
                             u_next.u_accumulator.tot_col, u_next.u_accumulator.tot_row3,
                             u_next.u_accumulator.tot_first_row, 3'd0};
    wire [15:0] prev_tags = {u_prev.u_accumulator.tot_valid, u_prev.u_accumulator.tot_row,
                             u_prev.u_accumulator.tot_col, u_prev.u_accumulator.tot_row3,
                             u_prev.u_accumulator.tot_first_row, 3'd0};
    wire        prev_tot_valid = u_prev.u_accumulator.tot_valid;
    wire [2:0]  prev_tot_row = u_prev.u_accumulator.tot_row;
    wire [95:0] next_tot_data = u_next.u_accumulator.tot_data;
    wire [95:0] prev_tot_data = u_prev.u_accumulator.tot_data;

    wire [2:0]  prev_a_used = prev_a_en ? words_used(prev_a_addr[2:0]) : 3'd0;
    wire [2:0]  prev_b_used = prev_b_en ? words_used(prev_b_addr[2:0]) : 3'd0;
    wire [95:0] b_mask = {{32{prev_b_used[2]}}, {32{prev_b_used[1]}}, {32{prev_b_used[0]}}};
    wire [95:0] tot_mask = fields_used(prev_tot_row);

    always @(negedge clk) begin
        if (next_a_en !== prev_a_used) mismatch("acc_a_en", next_a_en, prev_a_used);
        if (prev_a_used != 3'd0 && next_a_addr !== prev_a_addr) mismatch("acc_a_addr", next_a_addr, prev_a_addr);
        if (next_b_en !== prev_b_used) mismatch("acc_b_en", next_b_en, prev_b_used);
        if (prev_b_used != 3'd0 && next_b_addr !== prev_b_addr) mismatch("acc_b_addr", next_b_addr, prev_b_addr);
        if ((next_b_din & b_mask) !== (prev_b_din & b_mask)) mismatch("acc_b_din", next_b_din & b_mask, prev_b_din & b_mask);
        if (next_tags !== prev_tags) mismatch("tot tags", next_tags, prev_tags);
        if (prev_tot_valid && tot_mask != 96'd0) begin
            total_rows = total_rows + 1;
            if ((next_tot_data & tot_mask) !== (prev_tot_data & tot_mask))
                mismatch("tot_data", next_tot_data & tot_mask, prev_tot_data & tot_mask);
        end
    end

    // Normalizer ports
    wire [27:0] next_norm = {u_next.u_normalizer.stats_en, u_next.u_normalizer.stats_addr,
                             u_next.u_normalizer.peak_valid, u_next.u_normalizer.peak_col,
                             u_next.u_normalizer.peak_row3, u_next.u_normalizer.peak_first_row,
                             u_next.u_normalizer.peak_dx, u_next.u_normalizer.peak_dy,
                             u_next.u_normalizer.peak_low, u_next.u_normalizer.norm_row_done};
    wire [27:0] prev_norm = {u_prev.u_normalizer.stats_en, u_prev.u_normalizer.stats_addr,
                             u_prev.u_normalizer.peak_valid, u_prev.u_normalizer.peak_col,
                             u_prev.u_normalizer.peak_row3, u_prev.u_normalizer.peak_first_row,
                             u_prev.u_normalizer.peak_dx, u_prev.u_normalizer.peak_dy,
                             u_prev.u_normalizer.peak_low, u_prev.u_normalizer.norm_row_done};

    always @(negedge clk) begin
        if (u_prev.u_normalizer.peak_valid === 1'b1) peaks = peaks + 1;
        if (next_norm !== prev_norm) mismatch("normalizer outputs", next_norm, prev_norm);
    end

    final begin
        if (!failed)
            $display("LOCKSTEP PASS %0d clk cycles, %0d ring_clk cycles, %0d total rows, %0d peaks compared",
                     clk_cycles, ring_cycles, total_rows, peaks);
    end

endmodule
