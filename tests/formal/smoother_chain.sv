// The accumulator, normalizer and smoother as the channel connects them, with
// every other input free but for two rules of the specification: judged lines
// start at least LINE_SPACING cycles apart, and peaks come in column order, so
// the peak after column 63 is of column 0. We prove two
// things about the smoother's filter job here. Peaks leave the normalizer at
// least seven cycles apart, and once the tail branch could run in a store
// write of a job with job_tail low (in a column-0 peak, or in any cycle of
// test_mode), no job reads the job registers until a peak of another column
// reloads them. A job_tail stuck at 1 in the tail branch changes those
// registers only in such a cycle, so it cannot reach a port.
//
// FREE_TOTALS feeds the normalizer's total rows from free inputs instead of
// the accumulator, which no channel does, and the second property must then
// fail.
module smoother_chain #(
    parameter RX = 2,
    parameter RY = 1,
    parameter FREE_TOTALS = 0,
    parameter LINE_SPACING = 528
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

    input  wire         free_tot_valid,
    input  wire [2:0]   free_tot_row,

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

    localparam [2:0] READ_JOB = 3'd4;
    localparam       SPACING  = 7;

    // Accumulator to normalizer
    wire [2:0]  acc_a_en;
    wire [8:0]  acc_a_addr;
    wire [2:0]  acc_b_en;
    wire [8:0]  acc_b_addr;
    wire [95:0] acc_b_din;
    wire        acc_tot_valid;
    wire [2:0]  acc_tot_row;
    wire [5:0]  tot_col;
    wire [1:0]  tot_row3;
    wire        tot_first_row;
    wire [95:0] tot_data;

    accumulator #(
        .RX (RX),
        .RY (RY)
    ) u_accumulator (
        .clk             (clk),
        .rst_n           (rst_n),
        .test_mode       (test_mode),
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
        .tot_valid       (acc_tot_valid),
        .tot_row         (acc_tot_row),
        .tot_col         (tot_col),
        .tot_row3        (tot_row3),
        .tot_first_row   (tot_first_row),
        .tot_data        (tot_data)
    );

    wire       tot_valid = FREE_TOTALS ? free_tot_valid : acc_tot_valid;
    wire [2:0] tot_row   = FREE_TOTALS ? free_tot_row : acc_tot_row;

    // Normalizer to smoother
    wire        stats_en;
    wire [8:0]  stats_addr;
    wire        peak_valid;
    wire [5:0]  peak_col;
    wire [1:0]  peak_row3;
    wire        peak_first_row;
    wire [2:0]  peak_dx;
    wire [2:0]  peak_dy;
    wire        peak_low;
    wire        norm_row_done;

    normalizer #(
        .RX (RX),
        .RY (RY)
    ) u_normalizer (
        .clk            (clk),
        .rst_n          (rst_n),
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

    wire       tile_valid;
    wire [5:0] tile_sx;
    wire [5:0] tile_sy;
    wire       tile_low;
    wire       disp_valid;
    wire [5:0] disp_dx;
    wire [5:0] disp_dy;

    smoother u_smoother (
        .clk            (clk),
        .rst_n          (rst_n),
        .test_mode      (test_mode),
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

    // Job state inside the smoother
    wire       store_write = u_smoother.store_write;
    wire       job_wait    = u_smoother.job_wait;
    wire       job_tail    = u_smoother.job_tail;
    wire [2:0] kind_q      = u_smoother.kind_q;
    wire [2:0] kind_qq     = u_smoother.kind_qq;

    // Cycles since the last peak, up to SPACING
    reg [2:0] since_peak;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            since_peak <= SPACING;
        else if (peak_valid)
            since_peak <= 3'd1;
        else if (since_peak != SPACING)
            since_peak <= since_peak + 3'd1;
    end

    // Cycles since the last judged line start, up to LINE_SPACING
    reg [9:0] since_line;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            since_line <= LINE_SPACING;
        else if (jdg_start)
            since_line <= 10'd1;
        else if (since_line != LINE_SPACING)
            since_line <= since_line + 10'd1;
    end

    // Column 63 was the last peak
    reg after_tail;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            after_tail <= 1'b0;
        else if (peak_valid)
            after_tail <= (peak_col == 6'd63);
    end

    // Set where the mutant would shift the job registers and no peak reloads them
    wire job_gate_open = peak_valid || test_mode;
    wire mutant_shift  = job_gate_open && store_write && !job_tail && !(peak_valid && peak_col != 6'd0);
    reg  job_stale;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            job_stale <= 1'b0;
        else if (peak_valid && peak_col != 6'd0)
            job_stale <= 1'b0;
        else if (mutant_shift)
            job_stale <= 1'b1;
    end

    wire shift_in_peak = mutant_shift && peak_valid;
    wire stale_reload  = job_stale && peak_valid && peak_col != 6'd0;

    // The run starts in reset
    reg started = 1'b0;

    always @(posedge clk)
        started <= 1'b1;

`ifdef FORMAL
    always @* begin
        if (!started)
            assume (!rst_n);
        if (jdg_start)
            assume (since_line == LINE_SPACING);
        if (peak_valid && after_tail)
            assume (peak_col == 6'd0);
    end

    always @* begin
        if (started) begin
            peak_spacing: assert (!peak_valid || since_peak == SPACING);
            stale_unread: assert (!job_stale || (!job_wait && kind_q != READ_JOB && kind_qq != READ_JOB && !job_tail));
        end
    end

    always @* begin
        if (started) begin
            shift_seen: cover (mutant_shift);
            shift_peak_seen: cover (shift_in_peak);
            stale_reload_seen: cover (stale_reload);
        end
    end
`else
    // A cover trace replayed in the simulator must reach its cover in the
    // same cycle as the prover's model
    integer cycle = 0;

    always @(posedge clk) begin
        if (started && mutant_shift)
            $display("REPLAY shift_seen %0d", cycle);
        if (started && shift_in_peak)
            $display("REPLAY shift_peak_seen %0d", cycle);
        if (started && stale_reload)
            $display("REPLAY stale_reload_seen %0d", cycle);
        cycle <= cycle + 1;
    end
`endif

endmodule
