// The smoother with job_tail stuck at 1 in its tail branch, beside the chain
// of smoother_chain and fed by the same normalizer. Every output must match
// the smoother's. The chain's two properties are taken as proved, and every
// register of the two smoothers is claimed equal, the job registers that the
// mutant shifts only while the chain marks them stale, so that the claim
// closes by induction in a few cycles. test_mode is held low unless
// FREE_TEST_MODE is set, which makes the proof about three times as long.
module smoother_pair #(
    parameter RX = 2,
    parameter RY = 1,
    parameter FREE_TEST_MODE = 0
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         test_mode,

    input  wire         drain_valid,
    input  wire [5:0]   drain_col,
    input  wire         drain_first,
    input  wire         drain_last,
    input  wire [1:0]   drain_row3,
    input  wire         drain_first_row,
    input  wire [671:0] drain_data,
    input  wire [31:0]  acc_q0,
    input  wire [31:0]  acc_q1,
    input  wire [31:0]  acc_q2,

    input  wire         img_start,
    input  wire [11:0]  img_y,
    input  wire [15:0]  img_contrast,
    input  wire [63:0]  stats_q,

    input  wire         jdg_start,
    input  wire [11:0]  jdg_y,
    input  wire [11:0]  jdg_h,
    input  wire [1:0]   jdg_row3,
    input  wire         jdg_warp_en,
    input  wire         tile_req,
    input  wire [1:0]   tile_row3,
    input  wire [5:0]   tile_col
);

    wire mode = FREE_TEST_MODE ? test_mode : 1'b0;

    smoother_chain #(
        .RX (RX),
        .RY (RY)
    ) u_chain (
        .clk             (clk),
        .rst_n           (rst_n),
        .test_mode       (mode),
        .drain_valid     (drain_valid),
        .drain_col       (drain_col),
        .drain_first     (drain_first),
        .drain_last      (drain_last),
        .drain_row3      (drain_row3),
        .drain_first_row (drain_first_row),
        .drain_data      (drain_data),
        .acc_q0          (acc_q0),
        .acc_q1          (acc_q1),
        .acc_q2          (acc_q2),
        .free_tot_valid  (1'b0),
        .free_tot_row    (3'd0),
        .img_start       (img_start),
        .img_y           (img_y),
        .img_contrast    (img_contrast),
        .stats_q         (stats_q),
        .jdg_start       (jdg_start),
        .jdg_y           (jdg_y),
        .jdg_h           (jdg_h),
        .jdg_row3        (jdg_row3),
        .jdg_warp_en     (jdg_warp_en),
        .tile_req        (tile_req),
        .tile_row3       (tile_row3),
        .tile_col        (tile_col)
    );

    wire       tile_valid;
    wire [5:0] tile_sx;
    wire [5:0] tile_sy;
    wire       tile_low;
    wire       disp_valid;
    wire [5:0] disp_dx;
    wire [5:0] disp_dy;

    smoother_mutant u_mutant (
        .clk            (clk),
        .rst_n          (rst_n),
        .test_mode      (mode),
        .peak_valid     (u_chain.peak_valid),
        .peak_col       (u_chain.peak_col),
        .peak_row3      (u_chain.peak_row3),
        .peak_first_row (u_chain.peak_first_row),
        .peak_dx        (u_chain.peak_dx),
        .peak_dy        (u_chain.peak_dy),
        .peak_low       (u_chain.peak_low),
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

    wire [26:0] ports_smoother = {u_chain.tile_valid, u_chain.tile_sx, u_chain.tile_sy, u_chain.tile_low,
                                  u_chain.disp_valid, u_chain.disp_dx, u_chain.disp_dy};
    wire [26:0] ports_mutant   = {tile_valid, tile_sx, tile_sy, tile_low, disp_valid, disp_dx, disp_dy};

    // Registers the mutant shifts, and all the others
    wire [19:0] shifted_smoother = {u_chain.u_smoother.job_tail, u_chain.u_smoother.job_col,
                                    u_chain.u_smoother.job_ax, u_chain.u_smoother.job_bx,
                                    u_chain.u_smoother.job_ay, u_chain.u_smoother.job_by,
                                    u_chain.u_smoother.job_low_b};
    wire [19:0] shifted_mutant   = {u_mutant.job_tail, u_mutant.job_col, u_mutant.job_ax, u_mutant.job_bx,
                                    u_mutant.job_ay, u_mutant.job_by, u_mutant.job_low_b};

`define SAME(name) (u_chain.u_smoother.name == u_mutant.name)

    wire control_same = `SAME(count) && `SAME(second_due) && `SAME(shift_due) && `SAME(interp_col) &&
                        `SAME(blend_active) && `SAME(start_x) && `SAME(start_y) &&
                        `SAME(left_dx) && `SAME(left_dy) && `SAME(mid_dx) && `SAME(mid_dy) && `SAME(mid_low) &&
                        `SAME(job_wait) && `SAME(job_row3) && `SAME(job_first) && `SAME(job_cx) && `SAME(job_cy) &&
                        `SAME(job_low_c) && `SAME(tile_wait) && `SAME(tile_row3_q) && `SAME(tile_col_q) &&
                        `SAME(select_q) && `SAME(kind_q) && `SAME(kind_qq) && `SAME(kind_qqq);

    wire line_same = `SAME(top_row) && `SAME(bottom_row) && `SAME(weight_top) && `SAME(weight_bottom) &&
                     `SAME(weight_top_y) && `SAME(weight_bottom_y) && `SAME(entry_a) && `SAME(entry_b);

    wire blend_same = `SAME(column_x) && `SAME(column_y) && `SAME(left_x) && `SAME(centre_x) && `SAME(right_x) &&
                      `SAME(left_y) && `SAME(centre_y) && `SAME(right_y) && `SAME(step_middle) &&
                      `SAME(step_east) && `SAME(step_x) && `SAME(step_y) && `SAME(sum_x) && `SAME(sum_y);

    // Row store, entry by entry
    wire [191:0] store_same;

    genvar c;
    genvar r;
    generate
        for (c = 0; c < 64; c = c + 1) begin : column
            for (r = 0; r < 3; r = r + 1) begin : row
                assign store_same[3*c + r] = `SAME(column[c].row[r].value);
            end
        end
    endgenerate

`undef SAME

    always @* begin
        if (u_chain.started) begin
            ports_equal: assert (ports_smoother == ports_mutant);
            registers_equal: assert (control_same && line_same && blend_same && &store_same);
            shifted_equal: assert (u_chain.job_stale || shifted_smoother == shifted_mutant);
        end
    end

endmodule
