// Releases 2.0 and 2.2 of the channel in lockstep behind the ports of nootka_gtc.
// Both copies take the same inputs and the bench sees 2.2. Release 2.2 counts a
// frame-end record in FRAMES from the cycle it is made and sets STATUS bit 5 while
// it waits, so its FRAMES must be 2.0's plus that bit (mod 256), with the bit taken
// from 2.0's judge. The rule holds in the judge in every clk cycle, in the status
// snapshot and copy, and in every reply to a read of 0x10 or 0x11 at the copy it
// was read from. Everything else is compared exactly, at each rising edge of its
// clock, before any flop has taken it.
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

    // Release 2.0, outputs kept here

    wire        old_img_tready;
    wire        old_ref_tready;
    wire [2:0]  old_ref_room;
    wire [31:0] old_defect_tdata;
    wire        old_defect_tvalid;
    wire        old_defect_tlast;
    wire        old_ring_out_valid;
    wire [7:0]  old_ring_out_data;
    wire [7:0]  old_scan_out;

    r20_nootka_gtc #(
        .RX (RX),
        .RY (RY)
    ) u_r20 (
        .clk            (clk),
        .ring_clk       (ring_clk),
        .rst_n          (rst_n),
        .ring_rst_n     (ring_rst_n),
        .img_tdata      (img_tdata),
        .img_tvalid     (img_tvalid),
        .img_tready     (old_img_tready),
        .img_tlast      (img_tlast),
        .img_tuser      (img_tuser),
        .ref_tdata      (ref_tdata),
        .ref_tvalid     (ref_tvalid),
        .ref_tready     (old_ref_tready),
        .ref_tlast      (ref_tlast),
        .ref_tuser      (ref_tuser),
        .ref_room       (old_ref_room),
        .defect_tdata   (old_defect_tdata),
        .defect_tvalid  (old_defect_tvalid),
        .defect_tready  (defect_tready),
        .defect_tlast   (old_defect_tlast),
        .ring_in_valid  (ring_in_valid),
        .ring_in_data   (ring_in_data),
        .ring_out_valid (old_ring_out_valid),
        .ring_out_data  (old_ring_out_data),
        .test_mode      (test_mode),
        .scan_en        (scan_en),
        .scan_in        (scan_in),
        .scan_out       (old_scan_out)
    );

    // Release 2.2, driving the ports

    r22_nootka_gtc #(
        .RX (RX),
        .RY (RY)
    ) u_r22 (
        .clk            (clk),
        .ring_clk       (ring_clk),
        .rst_n          (rst_n),
        .ring_rst_n     (ring_rst_n),
        .img_tdata      (img_tdata),
        .img_tvalid     (img_tvalid),
        .img_tready     (img_tready),
        .img_tlast      (img_tlast),
        .img_tuser      (img_tuser),
        .ref_tdata      (ref_tdata),
        .ref_tvalid     (ref_tvalid),
        .ref_tready     (ref_tready),
        .ref_tlast      (ref_tlast),
        .ref_tuser      (ref_tuser),
        .ref_room       (ref_room),
        .defect_tdata   (defect_tdata),
        .defect_tvalid  (defect_tvalid),
        .defect_tready  (defect_tready),
        .defect_tlast   (defect_tlast),
        .ring_in_valid  (ring_in_valid),
        .ring_in_data   (ring_in_data),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data),
        .test_mode      (test_mode),
        .scan_en        (scan_en),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    // Comparison

    // Only the first mismatches are printed in full, the count covers all
    localparam int SHOWN = 20;

    int unsigned clk_cycles = 0;
    int unsigned ring_cycles = 0;
    int unsigned mismatches = 0;
    int unsigned waiting_cycles = 0;
    int unsigned status_replies = 0;
    int unsigned frames_replies = 0;

    task automatic compare(input string name, input string clock, input int unsigned cycle,
                           input logic [79:0] newer, input logic [79:0] older);
        if (newer !== older) begin
            mismatches++;
            if (mismatches <= SHOWN)
                $error("LOCKSTEP MISMATCH %s at %0.1f ns, %s cycle %0d: 2.2 %0h, from 2.0 %0h",
                       name, $realtime, clock, cycle, newer, older);
        end
    endtask

    // FRAMES of 2.0 as 2.2 counts it, one higher while a frame-end record
    // waits, and a status snapshot of 2.0 with FRAMES in bits 12 to 5 so
    function automatic logic [7:0] frames_with_wait(input logic [7:0] frames, input logic waits);
        return frames + {7'd0, waits};
    endfunction

    function automatic logic [79:0] with_wait(input logic [79:0] status, input logic waits);
        with_wait = status;
        with_wait[12:5] = frames_with_wait(status[12:5], waits);
    endfunction

    // 2.0's frame-end record waiting, and the bit as 2.0's snapshot and copy
    // would hold it, loaded under their own conditions
    wire  waits = u_r20.u_judge.end_pending | u_r20.u_judge.end_wait_record;
    logic hold_waits;
    logic copy_waits;

    always @(posedge clk)
        if (u_r20.u_ring.status_load)
            hold_waits <= waits;

    always @(posedge ring_clk or negedge u_r20.u_ring.ring_rst_n)
        if (!u_r20.u_ring.ring_rst_n)
            copy_waits <= 1'b0;
        else if (u_r20.u_ring.status_take)
            copy_waits <= hold_waits;

    always @(posedge clk) begin
        clk_cycles++;
        if (waits === 1'b1)
            waiting_cycles++;
        compare("img_tready", "clk", clk_cycles, img_tready, old_img_tready);
        compare("ref_tready", "clk", clk_cycles, ref_tready, old_ref_tready);
        compare("ref_room", "clk", clk_cycles, ref_room, old_ref_room);
        compare("defect_tdata", "clk", clk_cycles, defect_tdata, old_defect_tdata);
        compare("defect_tvalid", "clk", clk_cycles, defect_tvalid, old_defect_tvalid);
        compare("defect_tlast", "clk", clk_cycles, defect_tlast, old_defect_tlast);
        compare("judge st_end_wait", "clk", clk_cycles, u_r22.u_judge.st_end_wait, waits);
        compare("judge st_frames", "clk", clk_cycles, u_r22.u_judge.st_frames,
                frames_with_wait(u_r20.u_judge.st_frames, waits));
        compare("ring status_wait_hold", "clk", clk_cycles, u_r22.u_ring.status_wait_hold, hold_waits);
        compare("ring status_hold", "clk", clk_cycles, u_r22.u_ring.status_hold,
                with_wait(u_r20.u_ring.status_hold, hold_waits));
    end

    // A reply leaves a cycle after its data byte arrives. Any request of hop
    // zero that writes nothing replies with the register's value, so a reply
    // to 0x10 or 0x11 carries bit 5 or the FRAMES step of the copy it was
    // read from.
    wire  replies = u_r20.u_ring.data_byte & u_r20.u_ring.request_here & ~u_r20.u_ring.write_accept;
    logic status_reply;
    logic frames_reply;
    logic reply_waits;
    logic [7:0] reply_expected;

    always @(*) begin
        reply_expected = old_ring_out_data;
        if (status_reply)
            reply_expected[5] = reply_waits;
        else if (frames_reply)
            reply_expected = frames_with_wait(old_ring_out_data, reply_waits);
    end

    always @(posedge ring_clk) begin
        ring_cycles++;
        if (status_reply)
            status_replies++;
        if (frames_reply)
            frames_replies++;
        compare("ring_out_valid", "ring_clk", ring_cycles, ring_out_valid, old_ring_out_valid);
        compare("ring_out_data", "ring_clk", ring_cycles, ring_out_data, reply_expected);
        compare("ring shadow", "ring_clk", ring_cycles, u_r22.u_ring.shadow, u_r20.u_ring.shadow);
        compare("ring busy", "ring_clk", ring_cycles, u_r22.u_ring.busy, u_r20.u_ring.busy);
        compare("ring status_wait_copy", "ring_clk", ring_cycles, u_r22.u_ring.status_wait_copy, copy_waits);
        compare("ring status_copy", "ring_clk", ring_cycles, u_r22.u_ring.status_copy,
                with_wait(u_r20.u_ring.status_copy, copy_waits));
    end

    always @(posedge ring_clk or negedge u_r20.u_ring.ring_rst_n) begin
        if (!u_r20.u_ring.ring_rst_n) begin
            status_reply <= 1'b0;
            frames_reply <= 1'b0;
            reply_waits  <= 1'b0;
        end else begin
            status_reply <= replies & (u_r20.u_ring.address == 8'h10);
            frames_reply <= replies & (u_r20.u_ring.address == 8'h11);
            reply_waits  <= copy_waits;
        end
    end

    final begin
        $display("LOCKSTEP %0d clk cycles, %0d ring_clk cycles, %0d mismatches, %0d clk cycles with a frame-end record waiting, %0d STATUS and %0d FRAMES replies",
                 clk_cycles, ring_cycles, mismatches, waiting_cycles, status_replies, frames_replies);
        if (mismatches == 0 && clk_cycles > 0 && ring_cycles > 0)
            $display("LOCKSTEP PASS");
        else
            $display("LOCKSTEP FAIL");
    end

endmodule
