// Release 1.2's correlator, input unit and line control beside the chip's own
// in the full bench, fed from the chip's instances and compared at every port
`timescale 1ns/1ps

`define CHIP nootka_gtc_tb.dut
`define CORRELATOR `CHIP.u_correlator
`define INPUT `CHIP.u_stream_in
`define CONTROL `CHIP.u_line_control

module unit_lockstep_tb;

    localparam RX = 2;
    localparam RY = 1;

    nootka_gtc_tb nootka_gtc_tb ();

    // Correlator

    wire [2:0]   corr_ref_en;
    wire [8:0]   corr_ref_addr0;
    wire [8:0]   corr_ref_addr1;
    wire [8:0]   corr_ref_addr2;
    wire         drain_valid;
    wire [5:0]   drain_col;
    wire         drain_first;
    wire         drain_last;
    wire [1:0]   drain_row3;
    wire         drain_first_row;
    wire [671:0] drain_data;

    correlator_release12 #(
        .RX (RX),
        .RY (RY)
    ) u_correlator (
        .clk             (`CORRELATOR.clk),
        .rst_n           (`CORRELATOR.rst_n),
        .test_mode       (`CORRELATOR.test_mode),
        .slot            (`CORRELATOR.slot),
        .pix_valid       (`CORRELATOR.pix_valid),
        .pix_data        (`CORRELATOR.pix_data),
        .pix_x           (`CORRELATOR.pix_x),
        .img_start       (`CORRELATOR.img_start),
        .img_y           (`CORRELATOR.img_y),
        .img_h           (`CORRELATOR.img_h),
        .img_strip       (`CORRELATOR.img_strip),
        .img_row3        (`CORRELATOR.img_row3),
        .img_first_row   (`CORRELATOR.img_first_row),
        .ref_q0          (`CORRELATOR.ref_q0),
        .ref_q1          (`CORRELATOR.ref_q1),
        .ref_q2          (`CORRELATOR.ref_q2),
        .corr_ref_en     (corr_ref_en),
        .corr_ref_addr0  (corr_ref_addr0),
        .corr_ref_addr1  (corr_ref_addr1),
        .corr_ref_addr2  (corr_ref_addr2),
        .drain_valid     (drain_valid),
        .drain_col       (drain_col),
        .drain_first     (drain_first),
        .drain_last      (drain_last),
        .drain_row3      (drain_row3),
        .drain_first_row (drain_first_row),
        .drain_data      (drain_data)
    );

    // Input unit

    wire        img_tready;
    wire        ref_tready;
    wire [2:0]  ref_room;
    wire        line_take;
    wire        frame_take;
    wire        img_line_end;
    wire        tmpl_start;
    wire        tol_start;
    wire        stats_start;
    wire        tmpl_done;
    wire        tol_done;
    wire        stats_row_done;
    wire        pix_valid;
    wire [7:0]  pix_data;
    wire [8:0]  pix_x;
    wire [1:0]  imgd_wr_en;
    wire [8:0]  imgd_wr_addr;
    wire [63:0] imgd_wr_data;
    wire [2:0]  ref_wr_en;
    wire        tol_wr_en;
    wire        stats_wr_en;
    wire [8:0]  wr_addr;
    wire [63:0] wr_data;
    wire        st_framing;
    wire        st_aligned;

    stream_in_release12 u_stream_in (
        .clk            (`INPUT.clk),
        .rst_n          (`INPUT.rst_n),
        .test_mode      (`INPUT.test_mode),
        .slot           (`INPUT.slot),
        .img_tdata      (`INPUT.img_tdata),
        .img_tvalid     (`INPUT.img_tvalid),
        .img_tready     (img_tready),
        .img_tlast      (`INPUT.img_tlast),
        .img_tuser      (`INPUT.img_tuser),
        .ref_tdata      (`INPUT.ref_tdata),
        .ref_tvalid     (`INPUT.ref_tvalid),
        .ref_tready     (ref_tready),
        .ref_tlast      (`INPUT.ref_tlast),
        .ref_tuser      (`INPUT.ref_tuser),
        .ref_room       (ref_room),
        .img_go         (`INPUT.img_go),
        .img_cont       (`INPUT.img_cont),
        .img_dline      (`INPUT.img_dline),
        .room_ok        (`INPUT.room_ok),
        .line_take      (line_take),
        .frame_take     (frame_take),
        .img_line_end   (img_line_end),
        .tmpl_start     (tmpl_start),
        .tol_start      (tol_start),
        .stats_start    (stats_start),
        .tmpl_done      (tmpl_done),
        .tol_done       (tol_done),
        .stats_row_done (stats_row_done),
        .pix_valid      (pix_valid),
        .pix_data       (pix_data),
        .pix_x          (pix_x),
        .imgd_wr_en     (imgd_wr_en),
        .imgd_wr_addr   (imgd_wr_addr),
        .imgd_wr_data   (imgd_wr_data),
        .ref_wr_en      (ref_wr_en),
        .tol_wr_en      (tol_wr_en),
        .stats_wr_en    (stats_wr_en),
        .wr_addr        (wr_addr),
        .wr_data        (wr_data),
        .st_framing     (st_framing),
        .st_aligned     (st_aligned)
    );

    // Line control

    wire [2:0]  slot;
    wire        img_go;
    wire        img_cont;
    wire [2:0]  room_ok;
    wire        img_start;
    wire [11:0] img_y;
    wire [11:0] img_h;
    wire [4:0]  img_strip;
    wire [3:0]  img_dline;
    wire [15:0] img_contrast;
    wire [1:0]  img_row3;
    wire        img_first_row;
    wire        jdg_start;
    wire [11:0] jdg_y;
    wire [11:0] jdg_h;
    wire [4:0]  jdg_strip;
    wire [3:0]  jdg_dline;
    wire        jdg_tol_buf;
    wire [1:0]  jdg_row3;
    wire [7:0]  jdg_frame;
    wire        jdg_warp_en;
    wire        jdg_tile_en;
    wire [7:0]  jdg_margin;
    wire [7:0]  jdg_min_run;
    wire        jdg_next_valid;
    wire [4:0]  jdg_next_strip;
    wire [3:0]  jdg_next_dline;
    wire        st_img_active;

    line_control_release12 #(
        .RY (RY)
    ) u_line_control (
        .clk              (`CONTROL.clk),
        .rst_n            (`CONTROL.rst_n),
        .test_mode        (`CONTROL.test_mode),
        .slot             (slot),
        .cfg_warp_en      (`CONTROL.cfg_warp_en),
        .cfg_tile_en      (`CONTROL.cfg_tile_en),
        .cfg_height       (`CONTROL.cfg_height),
        .cfg_contrast     (`CONTROL.cfg_contrast),
        .cfg_margin       (`CONTROL.cfg_margin),
        .cfg_min_run      (`CONTROL.cfg_min_run),
        .line_take        (`CONTROL.line_take),
        .frame_take       (`CONTROL.frame_take),
        .img_line_end     (`CONTROL.img_line_end),
        .img_go           (img_go),
        .img_cont         (img_cont),
        .tmpl_start       (`CONTROL.tmpl_start),
        .tol_start        (`CONTROL.tol_start),
        .stats_start      (`CONTROL.stats_start),
        .tmpl_done        (`CONTROL.tmpl_done),
        .tol_done         (`CONTROL.tol_done),
        .stats_row_done   (`CONTROL.stats_row_done),
        .room_ok          (room_ok),
        .norm_row_done    (`CONTROL.norm_row_done),
        .jdg_ready        (`CONTROL.jdg_ready),
        .img_start        (img_start),
        .img_y            (img_y),
        .img_h            (img_h),
        .img_strip        (img_strip),
        .img_dline        (img_dline),
        .img_contrast     (img_contrast),
        .img_row3         (img_row3),
        .img_first_row    (img_first_row),
        .jdg_start        (jdg_start),
        .jdg_y            (jdg_y),
        .jdg_h            (jdg_h),
        .jdg_strip        (jdg_strip),
        .jdg_dline        (jdg_dline),
        .jdg_tol_buf      (jdg_tol_buf),
        .jdg_row3         (jdg_row3),
        .jdg_frame        (jdg_frame),
        .jdg_warp_en      (jdg_warp_en),
        .jdg_tile_en      (jdg_tile_en),
        .jdg_margin       (jdg_margin),
        .jdg_min_run      (jdg_min_run),
        .jdg_next_valid   (jdg_next_valid),
        .jdg_next_strip   (jdg_next_strip),
        .jdg_next_dline   (jdg_next_dline),
        .st_img_active    (st_img_active)
    );

    // Comparison

    longint cycles = 0;
    longint mismatches = 0;

    `define COMPARE(unit, name) \
        if (u_``unit.name !== `CHIP.u_``unit.name) begin \
            mismatches++; \
            if (mismatches <= 20) \
                $display("LOCKSTEP FAIL cycle %0d: %s.%s is %h in release 2.0, %h in release 1.2", \
                         cycles, `"unit`", `"name`", `CHIP.u_``unit.name, u_``unit.name); \
        end

    initial begin
        if (`CHIP.RX != RX || `CHIP.RY != RY)
            $fatal(1, "LOCKSTEP FAIL the chip has RX %0d and RY %0d, the reference units %0d and %0d",
                   `CHIP.RX, `CHIP.RY, RX, RY);
    end

    // From the first cycle, so unknown values before the first reset must
    // match as well
    always @(negedge `CHIP.clk) begin
        cycles++;

        `COMPARE(correlator, corr_ref_en)
        `COMPARE(correlator, corr_ref_addr0)
        `COMPARE(correlator, corr_ref_addr1)
        `COMPARE(correlator, corr_ref_addr2)
        `COMPARE(correlator, drain_valid)
        `COMPARE(correlator, drain_col)
        `COMPARE(correlator, drain_first)
        `COMPARE(correlator, drain_last)
        `COMPARE(correlator, drain_row3)
        `COMPARE(correlator, drain_first_row)
        `COMPARE(correlator, drain_data)

        `COMPARE(stream_in, img_tready)
        `COMPARE(stream_in, ref_tready)
        `COMPARE(stream_in, ref_room)
        `COMPARE(stream_in, line_take)
        `COMPARE(stream_in, frame_take)
        `COMPARE(stream_in, img_line_end)
        `COMPARE(stream_in, tmpl_start)
        `COMPARE(stream_in, tol_start)
        `COMPARE(stream_in, stats_start)
        `COMPARE(stream_in, tmpl_done)
        `COMPARE(stream_in, tol_done)
        `COMPARE(stream_in, stats_row_done)
        `COMPARE(stream_in, pix_valid)
        `COMPARE(stream_in, pix_data)
        `COMPARE(stream_in, pix_x)
        `COMPARE(stream_in, imgd_wr_en)
        `COMPARE(stream_in, imgd_wr_addr)
        `COMPARE(stream_in, imgd_wr_data)
        `COMPARE(stream_in, ref_wr_en)
        `COMPARE(stream_in, tol_wr_en)
        `COMPARE(stream_in, stats_wr_en)
        `COMPARE(stream_in, wr_addr)
        `COMPARE(stream_in, wr_data)
        `COMPARE(stream_in, st_framing)
        `COMPARE(stream_in, st_aligned)

        `COMPARE(line_control, slot)
        `COMPARE(line_control, img_go)
        `COMPARE(line_control, img_cont)
        `COMPARE(line_control, room_ok)
        `COMPARE(line_control, img_start)
        `COMPARE(line_control, img_y)
        `COMPARE(line_control, img_h)
        `COMPARE(line_control, img_strip)
        `COMPARE(line_control, img_dline)
        `COMPARE(line_control, img_contrast)
        `COMPARE(line_control, img_row3)
        `COMPARE(line_control, img_first_row)
        `COMPARE(line_control, jdg_start)
        `COMPARE(line_control, jdg_y)
        `COMPARE(line_control, jdg_h)
        `COMPARE(line_control, jdg_strip)
        `COMPARE(line_control, jdg_dline)
        `COMPARE(line_control, jdg_tol_buf)
        `COMPARE(line_control, jdg_row3)
        `COMPARE(line_control, jdg_frame)
        `COMPARE(line_control, jdg_warp_en)
        `COMPARE(line_control, jdg_tile_en)
        `COMPARE(line_control, jdg_margin)
        `COMPARE(line_control, jdg_min_run)
        `COMPARE(line_control, jdg_next_valid)
        `COMPARE(line_control, jdg_next_strip)
        `COMPARE(line_control, jdg_next_dline)
        `COMPARE(line_control, st_img_active)
    end

    final
        $display("LOCKSTEP %0d cycles, %0d mismatches", cycles, mismatches);

endmodule
