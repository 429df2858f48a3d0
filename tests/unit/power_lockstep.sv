// Release 1.2's judged side and ring beside the design's own, both fed by the
// same channel. The 1.2 copies (modules with the suffix _r12) form a chain of
// their own with a tolerance memory of their own, which sees the same writes.
// Every output of the chain is compared in every cycle. Only the values that
// 2.0 lets go in cycles without their valid are compared with the valid
// (disp_dx and disp_dy, warp_data), and the tolerance read enable and address
// are compared through the data that the judge takes from the memory.
module power_lockstep (
    input wire        clk,
    input wire        ring_clk,
    input wire        core_rst_n,
    input wire        ring_core_rst_n,
    input wire        test_mode,
    input wire [2:0]  slot,

    input wire        ring_in_valid,
    input wire [7:0]  ring_in_data,
    input wire        ring_out_valid,
    input wire [7:0]  ring_out_data,
    input wire        cfg_warp_en,
    input wire        cfg_tile_en,
    input wire [8:0]  cfg_height,
    input wire [15:0] cfg_contrast,
    input wire [7:0]  cfg_margin,
    input wire [7:0]  cfg_min_run,
    input wire        st_img_active,
    input wire        st_aligned,
    input wire        st_framing,
    input wire        st_jdg_active,
    input wire        st_lost_flag,
    input wire [7:0]  st_frames,
    input wire [15:0] st_lost,
    input wire [7:0]  st_end_lost,

    input wire        peak_valid,
    input wire [5:0]  peak_col,
    input wire [1:0]  peak_row3,
    input wire        peak_first_row,
    input wire [2:0]  peak_dx,
    input wire [2:0]  peak_dy,
    input wire        peak_low,

    input wire        jdg_start,
    input wire [11:0] jdg_y,
    input wire [11:0] jdg_h,
    input wire [4:0]  jdg_strip,
    input wire [3:0]  jdg_dline,
    input wire        jdg_tol_buf,
    input wire [1:0]  jdg_row3,
    input wire [7:0]  jdg_frame,
    input wire        jdg_warp_en,
    input wire        jdg_tile_en,
    input wire [7:0]  jdg_margin,
    input wire [7:0]  jdg_min_run,
    input wire        jdg_next_valid,
    input wire [4:0]  jdg_next_strip,
    input wire [3:0]  jdg_next_dline,
    input wire        jdg_ready,

    input wire        disp_valid,
    input wire [5:0]  disp_dx,
    input wire [5:0]  disp_dy,
    input wire        tile_req,
    input wire [1:0]  tile_row3,
    input wire [5:0]  tile_col,
    input wire        tile_valid,
    input wire [5:0]  tile_sx,
    input wire [5:0]  tile_sy,
    input wire        tile_low,

    input wire [2:0]  warp_ref_en,
    input wire [8:0]  warp_ref_addr0,
    input wire [8:0]  warp_ref_addr1,
    input wire [8:0]  warp_ref_addr2,
    input wire [63:0] ref_q0,
    input wire [63:0] ref_q1,
    input wire [63:0] ref_q2,
    input wire        warp_valid,
    input wire [7:0]  warp_data,
    input wire        warp_ready,

    input wire        judge_imgd_en,
    input wire        judge_imgd_sel,
    input wire [8:0]  judge_imgd_addr,
    input wire [63:0] imgd_q0,
    input wire [63:0] imgd_q1,
    input wire [31:0] tol_a_q,
    input wire        tol_wr_en,
    input wire [8:0]  wr_addr,
    input wire [31:0] tol_wr_data,

    input wire [31:0] defect_tdata,
    input wire        defect_tvalid,
    input wire        defect_tready,
    input wire        defect_tlast
);

    // Release 1.2's chain
    wire        r_ring_out_valid;
    wire [7:0]  r_ring_out_data;
    wire        r_cfg_warp_en;
    wire        r_cfg_tile_en;
    wire [8:0]  r_cfg_height;
    wire [15:0] r_cfg_contrast;
    wire [7:0]  r_cfg_margin;
    wire [7:0]  r_cfg_min_run;
    wire        r_st_jdg_active;
    wire        r_st_lost_flag;
    wire [7:0]  r_st_frames;
    wire [15:0] r_st_lost;
    wire [7:0]  r_st_end_lost;
    wire        r_disp_valid;
    wire [5:0]  r_disp_dx;
    wire [5:0]  r_disp_dy;
    wire        r_tile_req;
    wire [1:0]  r_tile_row3;
    wire [5:0]  r_tile_col;
    wire        r_tile_valid;
    wire [5:0]  r_tile_sx;
    wire [5:0]  r_tile_sy;
    wire        r_tile_low;
    wire [2:0]  r_warp_ref_en;
    wire [8:0]  r_warp_ref_addr0;
    wire [8:0]  r_warp_ref_addr1;
    wire [8:0]  r_warp_ref_addr2;
    wire        r_warp_valid;
    wire [7:0]  r_warp_data;
    wire        r_warp_ready;
    wire        r_judge_imgd_en;
    wire        r_judge_imgd_sel;
    wire [8:0]  r_judge_imgd_addr;
    wire        r_tol_a_en;
    wire [8:0]  r_tol_a_addr;
    wire [31:0] r_tol_a_q;
    wire [31:0] r_defect_tdata;
    wire        r_defect_tvalid;
    wire        r_defect_tlast;
    wire        r_jdg_ready;

    ring_r12 u_ring (
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_core_rst_n),
        .clk            (clk),
        .rst_n          (core_rst_n),
        .test_mode      (test_mode),
        .ring_in_valid  (ring_in_valid),
        .ring_in_data   (ring_in_data),
        .ring_out_valid (r_ring_out_valid),
        .ring_out_data  (r_ring_out_data),
        .cfg_warp_en    (r_cfg_warp_en),
        .cfg_tile_en    (r_cfg_tile_en),
        .cfg_height     (r_cfg_height),
        .cfg_contrast   (r_cfg_contrast),
        .cfg_margin     (r_cfg_margin),
        .cfg_min_run    (r_cfg_min_run),
        .st_img_active  (st_img_active),
        .st_jdg_active  (r_st_jdg_active),
        .st_aligned     (st_aligned),
        .st_framing     (st_framing),
        .st_lost_flag   (r_st_lost_flag),
        .st_frames      (r_st_frames),
        .st_lost        (r_st_lost),
        .st_end_lost    (r_st_end_lost)
    );

    smoother_r12 u_smoother (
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
        .disp_valid     (r_disp_valid),
        .disp_dx        (r_disp_dx),
        .disp_dy        (r_disp_dy),
        .tile_req       (r_tile_req),
        .tile_row3      (r_tile_row3),
        .tile_col       (r_tile_col),
        .tile_valid     (r_tile_valid),
        .tile_sx        (r_tile_sx),
        .tile_sy        (r_tile_sy),
        .tile_low       (r_tile_low)
    );

    warp_r12 u_warp (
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
        .warp_ref_en    (r_warp_ref_en),
        .warp_ref_addr0 (r_warp_ref_addr0),
        .warp_ref_addr1 (r_warp_ref_addr1),
        .warp_ref_addr2 (r_warp_ref_addr2),
        .ref_q0         (ref_q0),
        .ref_q1         (ref_q1),
        .ref_q2         (ref_q2),
        .disp_valid     (r_disp_valid),
        .disp_dx        (r_disp_dx),
        .disp_dy        (r_disp_dy),
        .warp_valid     (r_warp_valid),
        .warp_data      (r_warp_data),
        .warp_ready     (r_warp_ready)
    );

    sram_tp_512x32_r12 u_tol_sram (
        .clk       (clk),
        .rst_n     (core_rst_n),
        .test_mode (test_mode),
        .a_en      (r_tol_a_en),
        .a_addr    (r_tol_a_addr),
        .a_q       (r_tol_a_q),
        .b_en      (tol_wr_en),
        .b_addr    (wr_addr),
        .b_din     (tol_wr_data)
    );

    judge_r12 u_judge (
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
        .judge_imgd_en    (r_judge_imgd_en),
        .judge_imgd_sel   (r_judge_imgd_sel),
        .judge_imgd_addr  (r_judge_imgd_addr),
        .imgd_q0          (imgd_q0),
        .imgd_q1          (imgd_q1),
        .tol_a_en         (r_tol_a_en),
        .tol_a_addr       (r_tol_a_addr),
        .tol_a_q          (r_tol_a_q),
        .warp_valid       (r_warp_valid),
        .warp_data        (r_warp_data),
        .warp_ready       (r_warp_ready),
        .tile_req         (r_tile_req),
        .tile_row3        (r_tile_row3),
        .tile_col         (r_tile_col),
        .tile_valid       (r_tile_valid),
        .tile_sx          (r_tile_sx),
        .tile_sy          (r_tile_sy),
        .tile_low         (r_tile_low),
        .defect_tdata     (r_defect_tdata),
        .defect_tvalid    (r_defect_tvalid),
        .defect_tready    (defect_tready),
        .defect_tlast     (r_defect_tlast),
        .st_lost          (r_st_lost),
        .st_lost_flag     (r_st_lost_flag),
        .st_frames        (r_st_frames),
        .st_end_lost      (r_st_end_lost),
        .st_jdg_active    (r_st_jdg_active),
        .jdg_ready        (r_jdg_ready),
        .jdg_line_done    (),
        .jdg_frame_done   ()
    );

    // Comparison
    localparam int REPORTED = 20;

    longint core_cycles = 0;
    longint ring_cycles = 0;
    longint valid_cycles = 0;
    int     mismatches = 0;
    int     by_name[string];

    task automatic differ(input string name, input logic [63:0] value, input logic [63:0] expected);
        mismatches++;
        by_name[name]++;
        if (mismatches <= REPORTED)
            $error("LOCKSTEP MISMATCH %s is %h, release 1.2 gives %h (at %0t)", name, value, expected, $time);
    endtask

    `define LOCKSTEP_SAME(name) if ((name) !== (r_``name)) differ(`"name`", 64'(name), 64'(r_``name));

    always @(negedge clk) begin
        core_cycles++;
        `LOCKSTEP_SAME(defect_tdata)
        `LOCKSTEP_SAME(defect_tvalid)
        `LOCKSTEP_SAME(defect_tlast)
        `LOCKSTEP_SAME(st_jdg_active)
        `LOCKSTEP_SAME(st_lost_flag)
        `LOCKSTEP_SAME(st_frames)
        `LOCKSTEP_SAME(st_lost)
        `LOCKSTEP_SAME(st_end_lost)
        `LOCKSTEP_SAME(jdg_ready)
        `LOCKSTEP_SAME(judge_imgd_en)
        `LOCKSTEP_SAME(judge_imgd_sel)
        `LOCKSTEP_SAME(judge_imgd_addr)
        `LOCKSTEP_SAME(tol_a_q)
        `LOCKSTEP_SAME(tile_req)
        `LOCKSTEP_SAME(tile_row3)
        `LOCKSTEP_SAME(tile_col)
        `LOCKSTEP_SAME(tile_valid)
        `LOCKSTEP_SAME(tile_sx)
        `LOCKSTEP_SAME(tile_sy)
        `LOCKSTEP_SAME(tile_low)
        `LOCKSTEP_SAME(disp_valid)
        `LOCKSTEP_SAME(warp_ref_en)
        `LOCKSTEP_SAME(warp_ref_addr0)
        `LOCKSTEP_SAME(warp_ref_addr1)
        `LOCKSTEP_SAME(warp_ref_addr2)
        `LOCKSTEP_SAME(warp_valid)
        `LOCKSTEP_SAME(warp_ready)
        `LOCKSTEP_SAME(cfg_warp_en)
        `LOCKSTEP_SAME(cfg_tile_en)
        `LOCKSTEP_SAME(cfg_height)
        `LOCKSTEP_SAME(cfg_contrast)
        `LOCKSTEP_SAME(cfg_margin)
        `LOCKSTEP_SAME(cfg_min_run)
        if (disp_valid === 1'b1) begin
            `LOCKSTEP_SAME(disp_dx)
            `LOCKSTEP_SAME(disp_dy)
        end
        if (warp_valid === 1'b1) begin
            valid_cycles++;
            `LOCKSTEP_SAME(warp_data)
        end
    end

    always @(negedge ring_clk) begin
        ring_cycles++;
        `LOCKSTEP_SAME(ring_out_valid)
        `LOCKSTEP_SAME(ring_out_data)
    end

    `undef LOCKSTEP_SAME

    final begin
        if (mismatches == 0)
            $display("LOCKSTEP PASS %0d clk cycles, %0d ring_clk cycles, %0d judged pixels compared",
                     core_cycles, ring_cycles, valid_cycles);
        else begin
            $display("LOCKSTEP FAIL %0d mismatches in %0d clk cycles", mismatches, core_cycles);
            foreach (by_name[name])
                $display("LOCKSTEP FAIL %s differs in %0d cycles", name, by_name[name]);
        end
    end

endmodule

bind nootka_gtc power_lockstep u_power_lockstep (
    .clk             (clk),
    .ring_clk        (ring_clk),
    .core_rst_n      (core_rst_n),
    .ring_core_rst_n (ring_core_rst_n),
    .test_mode       (test_mode),
    .slot            (slot),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .cfg_warp_en     (cfg_warp_en),
    .cfg_tile_en     (cfg_tile_en),
    .cfg_height      (cfg_height),
    .cfg_contrast    (cfg_contrast),
    .cfg_margin      (cfg_margin),
    .cfg_min_run     (cfg_min_run),
    .st_img_active   (st_img_active),
    .st_aligned      (st_aligned),
    .st_framing      (st_framing),
    .st_jdg_active   (st_jdg_active),
    .st_lost_flag    (st_lost_flag),
    .st_frames       (st_frames),
    .st_lost         (st_lost),
    .st_end_lost     (st_end_lost),
    .peak_valid      (peak_valid),
    .peak_col        (peak_col),
    .peak_row3       (peak_row3),
    .peak_first_row  (peak_first_row),
    .peak_dx         (peak_dx),
    .peak_dy         (peak_dy),
    .peak_low        (peak_low),
    .jdg_start       (jdg_start),
    .jdg_y           (jdg_y),
    .jdg_h           (jdg_h),
    .jdg_strip       (jdg_strip),
    .jdg_dline       (jdg_dline),
    .jdg_tol_buf     (jdg_tol_buf),
    .jdg_row3        (jdg_row3),
    .jdg_frame       (jdg_frame),
    .jdg_warp_en     (jdg_warp_en),
    .jdg_tile_en     (jdg_tile_en),
    .jdg_margin      (jdg_margin),
    .jdg_min_run     (jdg_min_run),
    .jdg_next_valid  (jdg_next_valid),
    .jdg_next_strip  (jdg_next_strip),
    .jdg_next_dline  (jdg_next_dline),
    .jdg_ready       (jdg_ready),
    .disp_valid      (disp_valid),
    .disp_dx         (disp_dx),
    .disp_dy         (disp_dy),
    .tile_req        (tile_req),
    .tile_row3       (tile_row3),
    .tile_col        (tile_col),
    .tile_valid      (tile_valid),
    .tile_sx         (tile_sx),
    .tile_sy         (tile_sy),
    .tile_low        (tile_low),
    .warp_ref_en     (warp_ref_en),
    .warp_ref_addr0  (warp_ref_addr0),
    .warp_ref_addr1  (warp_ref_addr1),
    .warp_ref_addr2  (warp_ref_addr2),
    .ref_q0          (ref_q0),
    .ref_q1          (ref_q1),
    .ref_q2          (ref_q2),
    .warp_valid      (warp_valid),
    .warp_data       (warp_data),
    .warp_ready      (warp_ready),
    .judge_imgd_en   (judge_imgd_en),
    .judge_imgd_sel  (judge_imgd_sel),
    .judge_imgd_addr (judge_imgd_addr),
    .imgd_q0         (imgd_q0),
    .imgd_q1         (imgd_q1),
    .tol_a_q         (tol_a_q),
    .tol_wr_en       (tol_wr_en),
    .wr_addr         (wr_addr),
    .tol_wr_data     (wr_data[31:0]),
    .defect_tdata    (defect_tdata),
    .defect_tvalid   (defect_tvalid),
    .defect_tready   (defect_tready),
    .defect_tlast    (defect_tlast)
);
