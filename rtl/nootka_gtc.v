// Nootka-GTC channel top: units, memories and the slot multiplexers of the
// single-port macros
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
    // Scan is stitched after placement, so these are unused in RTL
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire        scan_en,
    input  wire [7:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [7:0]  scan_out
);

    assign scan_out = 8'd0;

    // Resets

    wire core_rst_n;
    wire ring_core_rst_n;

    reset_sync u_rst_sync (
        .clk       (clk),
        .rst_n_in  (rst_n),
        .test_mode (test_mode),
        .rst_n_out (core_rst_n)
    );

    reset_sync u_ring_rst_sync (
        .clk       (ring_clk),
        .rst_n_in  (ring_rst_n),
        .test_mode (test_mode),
        .rst_n_out (ring_core_rst_n)
    );

    // Nets between units

    // committed set and status
    wire        cfg_warp_en;
    wire        cfg_tile_en;
    wire [8:0]  cfg_height;
    wire [15:0] cfg_contrast;
    wire [7:0]  cfg_margin;
    wire [7:0]  cfg_min_run;
    wire        st_img_active;
    wire        st_jdg_active;
    wire        st_aligned;
    wire        st_framing;
    wire        st_lost_flag;
    wire [7:0]  st_frames;
    wire [15:0] st_lost;
    wire [7:0]  st_end_lost;

    // line control and input unit
    wire [2:0]  slot;
    wire        line_take;
    wire        frame_take;
    wire        img_line_end;
    wire        img_go;
    wire        img_cont;
    wire        tmpl_start;
    wire        tol_start;
    wire        stats_start;
    wire        tmpl_done;
    wire        tol_done;
    wire        stats_row_done;
    wire [2:0]  room_ok;

    // image line
    wire        img_start;
    wire [11:0] img_y;
    wire [11:0] img_h;
    wire [4:0]  img_strip;
    wire [3:0]  img_dline;
    wire [15:0] img_contrast;
    wire [1:0]  img_row3;
    wire        img_first_row;

    // judged line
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
    wire        jdg_ready;
    wire        warp_ready;

    // pixels
    wire        pix_valid;
    wire [7:0]  pix_data;
    wire [8:0]  pix_x;

    // correlator to accumulator
    wire         drain_valid;
    wire [5:0]   drain_col;
    wire         drain_first;
    wire         drain_last;
    wire [1:0]   drain_row3;
    wire         drain_first_row;
    wire [671:0] drain_data;

    // accumulator to normalizer
    wire        tot_valid;
    wire [2:0]  tot_row;
    wire [5:0]  tot_col;
    wire [1:0]  tot_row3;
    wire        tot_first_row;
    wire [95:0] tot_data;

    // normalizer to smoother
    wire        peak_valid;
    wire [5:0]  peak_col;
    wire [1:0]  peak_row3;
    wire        peak_first_row;
    wire [2:0]  peak_dx;
    wire [2:0]  peak_dy;
    wire        peak_low;
    wire        norm_row_done;

    // smoother, warp and judge
    wire        disp_valid;
    wire [5:0]  disp_dx;
    wire [5:0]  disp_dy;
    wire        tile_req;
    wire [1:0]  tile_row3;
    wire [5:0]  tile_col;
    wire [5:0]  tile_sx;
    wire [5:0]  tile_sy;
    wire        tile_low;
    wire        tile_valid;
    wire        warp_valid;
    wire [7:0]  warp_data;

    // memory requests
    wire [1:0]  imgd_wr_en;
    wire [8:0]  imgd_wr_addr;
    wire [63:0] imgd_wr_data;
    wire [2:0]  ref_wr_en;
    wire        tol_wr_en;
    wire        stats_wr_en;
    wire [8:0]  wr_addr;
    wire [63:0] wr_data;
    wire [2:0]  corr_ref_en;
    wire [8:0]  corr_ref_addr0;
    wire [8:0]  corr_ref_addr1;
    wire [8:0]  corr_ref_addr2;
    wire [2:0]  warp_ref_en;
    wire [8:0]  warp_ref_addr0;
    wire [8:0]  warp_ref_addr1;
    wire [8:0]  warp_ref_addr2;
    wire        judge_imgd_en;
    wire        judge_imgd_sel;
    wire [8:0]  judge_imgd_addr;
    wire        tol_a_en;
    wire [8:0]  tol_a_addr;
    wire        stats_en;
    wire [8:0]  stats_addr;
    wire        acc_a_en;
    wire [8:0]  acc_a_addr;
    wire        acc_b_en;
    wire [8:0]  acc_b_addr;
    wire [95:0] acc_b_din;

    // memory read data
    wire [63:0] ref_q0;
    wire [63:0] ref_q1;
    wire [63:0] ref_q2;
    wire [63:0] imgd_q0;
    wire [63:0] imgd_q1;
    wire [63:0] stats_q;
    wire [31:0] tol_a_q;
    wire [31:0] acc_q0;
    wire [31:0] acc_q1;
    wire [31:0] acc_q2;

    // Slot multiplexers

    // template strip: correlator 0-1, warp 2-3, writer 4-7
    wire       slot_writer = slot[2];
    wire       slot_warp = !slot[2] && slot[1];

    wire       ref_en0 = slot_writer ? ref_wr_en[0] : slot_warp ? warp_ref_en[0] : corr_ref_en[0];
    wire       ref_en1 = slot_writer ? ref_wr_en[1] : slot_warp ? warp_ref_en[1] : corr_ref_en[1];
    wire       ref_en2 = slot_writer ? ref_wr_en[2] : slot_warp ? warp_ref_en[2] : corr_ref_en[2];
    wire       ref_we0 = slot_writer && ref_wr_en[0];
    wire       ref_we1 = slot_writer && ref_wr_en[1];
    wire       ref_we2 = slot_writer && ref_wr_en[2];
    wire [8:0] ref_addr0 = slot_writer ? wr_addr : slot_warp ? warp_ref_addr0 : corr_ref_addr0;
    wire [8:0] ref_addr1 = slot_writer ? wr_addr : slot_warp ? warp_ref_addr1 : corr_ref_addr1;
    wire [8:0] ref_addr2 = slot_writer ? wr_addr : slot_warp ? warp_ref_addr2 : corr_ref_addr2;

    // image delay: write in slot 0, judged read in slot 4
    wire       slot_imgd_write = (slot == 3'd0);
    wire       slot_imgd_read = (slot == 3'd4);

    wire       imgd_en0 = (slot_imgd_write && imgd_wr_en[0]) || (slot_imgd_read && judge_imgd_en && !judge_imgd_sel);
    wire       imgd_en1 = (slot_imgd_write && imgd_wr_en[1]) || (slot_imgd_read && judge_imgd_en && judge_imgd_sel);
    wire       imgd_we0 = slot_imgd_write && imgd_wr_en[0];
    wire       imgd_we1 = slot_imgd_write && imgd_wr_en[1];
    wire [8:0] imgd_addr = slot_imgd_write ? imgd_wr_addr : judge_imgd_addr;

    // statistics: the normalizer wins, room keeps the writer away
    wire       stats_mem_en = stats_en || stats_wr_en;
    wire       stats_mem_we = !stats_en && stats_wr_en;
    wire [8:0] stats_mem_addr = stats_en ? stats_addr : wr_addr;

    // Memories

    sram_sp_512x64 u_ref_sram0 (
        .clk   (clk),
        .rst_n (core_rst_n),
        .test_mode (test_mode),
        .en    (ref_en0),
        .we    (ref_we0),
        .addr  (ref_addr0),
        .din   (wr_data),
        .q     (ref_q0)
    );

    sram_sp_512x64 u_ref_sram1 (
        .clk   (clk),
        .rst_n (core_rst_n),
        .test_mode (test_mode),
        .en    (ref_en1),
        .we    (ref_we1),
        .addr  (ref_addr1),
        .din   (wr_data),
        .q     (ref_q1)
    );

    sram_sp_512x64 u_ref_sram2 (
        .clk   (clk),
        .rst_n (core_rst_n),
        .test_mode (test_mode),
        .en    (ref_en2),
        .we    (ref_we2),
        .addr  (ref_addr2),
        .din   (wr_data),
        .q     (ref_q2)
    );

    sram_sp_512x64 u_imgd_sram0 (
        .clk   (clk),
        .rst_n (core_rst_n),
        .test_mode (test_mode),
        .en    (imgd_en0),
        .we    (imgd_we0),
        .addr  (imgd_addr),
        .din   (imgd_wr_data),
        .q     (imgd_q0)
    );

    sram_sp_512x64 u_imgd_sram1 (
        .clk   (clk),
        .rst_n (core_rst_n),
        .test_mode (test_mode),
        .en    (imgd_en1),
        .we    (imgd_we1),
        .addr  (imgd_addr),
        .din   (imgd_wr_data),
        .q     (imgd_q1)
    );

    sram_sp_512x64 u_stats_sram (
        .clk   (clk),
        .rst_n (core_rst_n),
        .test_mode (test_mode),
        .en    (stats_mem_en),
        .we    (stats_mem_we),
        .addr  (stats_mem_addr),
        .din   (wr_data),
        .q     (stats_q)
    );

    sram_tp_512x32 u_tol_sram (
        .clk    (clk),
        .rst_n  (core_rst_n),
        .test_mode (test_mode),
        .a_en   (tol_a_en),
        .a_addr (tol_a_addr),
        .a_q    (tol_a_q),
        .b_en   (tol_wr_en),
        .b_addr (wr_addr),
        .b_din  (wr_data[31:0])
    );

    sram_tp_512x32 u_acc_sram0 (
        .clk    (clk),
        .rst_n  (core_rst_n),
        .test_mode (test_mode),
        .a_en   (acc_a_en),
        .a_addr (acc_a_addr),
        .a_q    (acc_q0),
        .b_en   (acc_b_en),
        .b_addr (acc_b_addr),
        .b_din  (acc_b_din[31:0])
    );

    sram_tp_512x32 u_acc_sram1 (
        .clk    (clk),
        .rst_n  (core_rst_n),
        .test_mode (test_mode),
        .a_en   (acc_a_en),
        .a_addr (acc_a_addr),
        .a_q    (acc_q1),
        .b_en   (acc_b_en),
        .b_addr (acc_b_addr),
        .b_din  (acc_b_din[63:32])
    );

    sram_tp_512x32 u_acc_sram2 (
        .clk    (clk),
        .rst_n  (core_rst_n),
        .test_mode (test_mode),
        .a_en   (acc_a_en),
        .a_addr (acc_a_addr),
        .a_q    (acc_q2),
        .b_en   (acc_b_en),
        .b_addr (acc_b_addr),
        .b_din  (acc_b_din[95:64])
    );

    // Register ring

    ring u_ring (
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_core_rst_n),
        .clk            (clk),
        .rst_n          (core_rst_n),
        .test_mode      (test_mode),
        .ring_in_valid  (ring_in_valid),
        .ring_in_data   (ring_in_data),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data),
        .cfg_warp_en    (cfg_warp_en),
        .cfg_tile_en    (cfg_tile_en),
        .cfg_height     (cfg_height),
        .cfg_contrast   (cfg_contrast),
        .cfg_margin     (cfg_margin),
        .cfg_min_run    (cfg_min_run),
        .st_img_active  (st_img_active),
        .st_jdg_active  (st_jdg_active),
        .st_aligned     (st_aligned),
        .st_framing     (st_framing),
        .st_lost_flag   (st_lost_flag),
        .st_frames      (st_frames),
        .st_lost        (st_lost),
        .st_end_lost    (st_end_lost)
    );

    // Line control and input

    line_control #(
        .RY (RY)
    ) u_line_control (
        .clk              (clk),
        .rst_n            (core_rst_n),
        .test_mode        (test_mode),
        .slot             (slot),
        .cfg_warp_en      (cfg_warp_en),
        .cfg_tile_en      (cfg_tile_en),
        .cfg_height       (cfg_height),
        .cfg_contrast     (cfg_contrast),
        .cfg_margin       (cfg_margin),
        .cfg_min_run      (cfg_min_run),
        .line_take        (line_take),
        .frame_take       (frame_take),
        .img_line_end     (img_line_end),
        .img_go           (img_go),
        .img_cont         (img_cont),
        .tmpl_start       (tmpl_start),
        .tol_start        (tol_start),
        .stats_start      (stats_start),
        .tmpl_done        (tmpl_done),
        .tol_done         (tol_done),
        .stats_row_done   (stats_row_done),
        .room_ok          (room_ok),
        .norm_row_done    (norm_row_done),
        .jdg_ready        (jdg_ready),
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

    stream_in u_stream_in (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .test_mode      (test_mode),
        .slot           (slot),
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
        .img_go         (img_go),
        .img_cont       (img_cont),
        .img_dline      (img_dline),
        .room_ok        (room_ok),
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

    // Image side

    correlator #(
        .RX (RX),
        .RY (RY)
    ) u_correlator (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .test_mode        (test_mode),
        .slot            (slot),
        .pix_valid       (pix_valid),
        .pix_data        (pix_data),
        .pix_x           (pix_x),
        .img_start       (img_start),
        .img_y           (img_y),
        .img_h           (img_h),
        .img_strip       (img_strip),
        .img_row3        (img_row3),
        .img_first_row   (img_first_row),
        .ref_q0          (ref_q0),
        .ref_q1          (ref_q1),
        .ref_q2          (ref_q2),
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

    accumulator u_accumulator (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .drain_valid     (drain_valid),
        .drain_col       (drain_col),
        .drain_first     (drain_first),
        .drain_last      (drain_last),
        .drain_row3      (drain_row3),
        .drain_first_row (drain_first_row),
        .drain_data      (drain_data),
        .acc_a_en        (acc_a_en),
        .acc_a_addr      (acc_a_addr),
        .acc_q0          (acc_q0),
        .acc_q1          (acc_q1),
        .acc_q2          (acc_q2),
        .acc_b_en        (acc_b_en),
        .acc_b_addr      (acc_b_addr),
        .acc_b_din       (acc_b_din),
        .tot_valid       (tot_valid),
        .tot_row         (tot_row),
        .tot_col         (tot_col),
        .tot_row3        (tot_row3),
        .tot_first_row   (tot_first_row),
        .tot_data        (tot_data)
    );

    normalizer #(
        .RX (RX),
        .RY (RY)
    ) u_normalizer (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .test_mode      (test_mode),
        .tot_valid      (tot_valid),
        .tot_row        (tot_row),
        .tot_col        (tot_col),
        .tot_row3       (tot_row3),
        .tot_first_row  (tot_first_row),
        .tot_data       (tot_data),
        .img_start      (img_start),
        .img_y          (img_y),
        .img_contrast   (img_contrast),
        .stats_en       (stats_en),
        .stats_addr     (stats_addr),
        .stats_q        (stats_q),
        .peak_valid     (peak_valid),
        .peak_col       (peak_col),
        .peak_row3      (peak_row3),
        .peak_first_row (peak_first_row),
        .peak_dx        (peak_dx),
        .peak_dy        (peak_dy),
        .peak_low       (peak_low),
        .norm_row_done  (norm_row_done)
    );

    // Judged side

    smoother u_smoother (
        .clk            (clk),
        .test_mode      (test_mode),
        .rst_n          (core_rst_n),
        .peak_valid     (peak_valid),
        .peak_col       (peak_col),
        .peak_row3      (peak_row3),
        .peak_first_row (peak_first_row),
        .peak_dx        (peak_dx),
        .peak_dy        (peak_dy),
        .peak_low       (peak_low),
        .jdg_start      (jdg_start),
        .jdg_y          (jdg_y),
        .jdg_h          (jdg_h),
        .jdg_row3       (jdg_row3),
        .jdg_warp_en    (jdg_warp_en),
        .disp_valid     (disp_valid),
        .disp_dx        (disp_dx),
        .disp_dy        (disp_dy),
        .tile_req       (tile_req),
        .tile_row3      (tile_row3),
        .tile_col       (tile_col),
        .tile_valid     (tile_valid),
        .tile_sx        (tile_sx),
        .tile_sy        (tile_sy),
        .tile_low       (tile_low)
    );

    warp u_warp (
        .clk            (clk),
        .test_mode      (test_mode),
        .rst_n          (core_rst_n),
        .slot           (slot),
        .jdg_start      (jdg_start),
        .jdg_y          (jdg_y),
        .jdg_h          (jdg_h),
        .jdg_strip      (jdg_strip),
        .jdg_next_strip (jdg_next_strip),
        .jdg_next_valid (jdg_next_valid),
        .warp_ref_en    (warp_ref_en),
        .warp_ref_addr0 (warp_ref_addr0),
        .warp_ref_addr1 (warp_ref_addr1),
        .warp_ref_addr2 (warp_ref_addr2),
        .ref_q0         (ref_q0),
        .ref_q1         (ref_q1),
        .ref_q2         (ref_q2),
        .disp_valid     (disp_valid),
        .disp_dx        (disp_dx),
        .disp_dy        (disp_dy),
        .warp_valid     (warp_valid),
        .warp_data      (warp_data),
        .warp_ready     (warp_ready)
    );

    judge u_judge (
        .clk              (clk),
        .test_mode        (test_mode),
        .rst_n            (core_rst_n),
        .slot             (slot),
        .jdg_start        (jdg_start),
        .jdg_y            (jdg_y),
        .jdg_h            (jdg_h),
        .jdg_dline        (jdg_dline),
        .jdg_tol_buf      (jdg_tol_buf),
        .jdg_row3         (jdg_row3),
        .jdg_frame        (jdg_frame),
        .jdg_tile_en      (jdg_tile_en),
        .jdg_margin       (jdg_margin),
        .jdg_min_run      (jdg_min_run),
        .jdg_next_dline   (jdg_next_dline),
        .jdg_next_valid   (jdg_next_valid),
        .judge_imgd_en    (judge_imgd_en),
        .judge_imgd_sel   (judge_imgd_sel),
        .judge_imgd_addr  (judge_imgd_addr),
        .imgd_q0          (imgd_q0),
        .imgd_q1          (imgd_q1),
        .tol_a_en         (tol_a_en),
        .tol_a_addr       (tol_a_addr),
        .tol_a_q          (tol_a_q),
        .warp_valid       (warp_valid),
        .warp_data        (warp_data),
        .warp_ready       (warp_ready),
        .tile_req         (tile_req),
        .tile_row3        (tile_row3),
        .tile_col         (tile_col),
        .tile_valid       (tile_valid),
        .tile_sx          (tile_sx),
        .tile_sy          (tile_sy),
        .tile_low         (tile_low),
        .defect_tdata     (defect_tdata),
        .defect_tvalid    (defect_tvalid),
        .defect_tready    (defect_tready),
        .defect_tlast     (defect_tlast),
        .st_lost          (st_lost),
        .st_lost_flag     (st_lost_flag),
        .st_frames        (st_frames),
        .st_end_lost      (st_end_lost),
        .st_jdg_active    (st_jdg_active),
        .jdg_ready        (jdg_ready),
        .jdg_line_done    (),
        .jdg_frame_done   ()
    );

endmodule
