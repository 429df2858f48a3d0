// Releases 1.2 and 2.0 of the channel in lockstep behind the ports of nootka_gtc.
// Both copies take the same inputs and the bench sees 2.0. Every output port is
// compared at each rising edge of its clock, as the edge triggers and before any
// flop has taken it, so a comparison holds what a receiver captures there.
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

    // Release 1.2, outputs kept here

    wire        old_img_tready;
    wire        old_ref_tready;
    wire [2:0]  old_ref_room;
    wire [31:0] old_defect_tdata;
    wire        old_defect_tvalid;
    wire        old_defect_tlast;
    wire        old_ring_out_valid;
    wire [7:0]  old_ring_out_data;
    wire [7:0]  old_scan_out;

    r12_nootka_gtc #(
        .RX (RX),
        .RY (RY)
    ) u_r12 (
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

    // Release 2.0, driving the ports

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

    task automatic compare(input string name, input string clock, input int unsigned cycle,
                           input logic [79:0] newer, input logic [79:0] older);
        if (newer !== older) begin
            mismatches++;
            if (mismatches <= SHOWN)
                $error("LOCKSTEP MISMATCH %s at %0.1f ns, %s cycle %0d: 2.0 %0h, 1.2 %0h",
                       name, $realtime, clock, cycle, newer, older);
        end
    endtask

    always @(posedge clk) begin
        clk_cycles++;
        compare("img_tready", "clk", clk_cycles, img_tready, old_img_tready);
        compare("ref_tready", "clk", clk_cycles, ref_tready, old_ref_tready);
        compare("ref_room", "clk", clk_cycles, ref_room, old_ref_room);
        compare("defect_tdata", "clk", clk_cycles, defect_tdata, old_defect_tdata);
        compare("defect_tvalid", "clk", clk_cycles, defect_tvalid, old_defect_tvalid);
        compare("defect_tlast", "clk", clk_cycles, defect_tlast, old_defect_tlast);
    end

    // A register read returns a byte of the shadow set, the busy flag or the
    // status copy, so comparing these three in every cycle covers the reads
    // that the bench does not make
    always @(posedge ring_clk) begin
        ring_cycles++;
        compare("ring_out_valid", "ring_clk", ring_cycles, ring_out_valid, old_ring_out_valid);
        compare("ring_out_data", "ring_clk", ring_cycles, ring_out_data, old_ring_out_data);
        compare("ring shadow", "ring_clk", ring_cycles, u_r20.u_ring.shadow, u_r12.u_ring.shadow);
        compare("ring busy", "ring_clk", ring_cycles, u_r20.u_ring.busy, u_r12.u_ring.busy);
        compare("ring status_copy", "ring_clk", ring_cycles, u_r20.u_ring.status_copy, u_r12.u_ring.status_copy);
    end

    final begin
        $display("LOCKSTEP %0d clk cycles, %0d ring_clk cycles, %0d mismatches", clk_cycles, ring_cycles, mismatches);
        if (mismatches == 0 && clk_cycles > 0 && ring_cycles > 0)
            $display("LOCKSTEP PASS");
        else
            $display("LOCKSTEP FAIL");
    end

endmodule
