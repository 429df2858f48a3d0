// The smoother turns the peak shift of every tile into a displacement for
// every judged pixel. A peak is filtered along its row one tile late, when its
// right neighbour is in, averaged with the row above and stored in one of three
// rows of flops. The interpolator reads one column of the store every eight
// pixels, blends its two tile rows, then blends two columns for each pixel.
// The vertical filter and the tile records share that column read port.
//
// Tile reads use a request pulse and a tile_valid answer, since the read port
// may be busy for a few cycles when the request arrives.
module smoother (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_mode,

    input  wire        peak_valid,
    input  wire [5:0]  peak_col,
    input  wire [1:0]  peak_row3,
    input  wire        peak_first_row,
    input  wire [2:0]  peak_dx,
    input  wire [2:0]  peak_dy,
    input  wire        peak_low,

    input  wire        jdg_start,
    input  wire [11:0] jdg_y,
    input  wire [11:0] jdg_h,
    input  wire [1:0]  jdg_row3,
    input  wire        jdg_warp_en,

    input  wire        tile_req,
    input  wire [1:0]  tile_row3,
    input  wire [5:0]  tile_col,
    output reg         tile_valid,
    output reg  [5:0]  tile_sx,
    output reg  [5:0]  tile_sy,
    output reg         tile_low,

    output reg         disp_valid,
    output reg  [5:0]  disp_dx,
    output reg  [5:0]  disp_dy
);

    localparam [9:0] IDLE_COUNT = 10'd1023;

    // Pixel count from the line start
    reg  [9:0] count;
    wire [9:0] xs         = jdg_start ? 10'd0 : count;
    wire [9:0] count_next = (xs == IDLE_COUNT) ? IDLE_COUNT : xs + 10'd1;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            count <= IDLE_COUNT;
        else
            count <= count_next;
    end

    // Count decodes one cycle ahead. They are made from the next count without
    // a line start, which is safe because judged lines start at least 528
    // cycles apart and every decode below is idle from count 516 on.
    reg        second_due;
    reg        shift_due;
    reg  [5:0] interp_col;
    reg        blend_active;
    reg        start_x;
    reg        start_y;

    wire [6:0] column_next = count_next[9:3] + 7'd1;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            second_due   <= 1'b0;
            shift_due    <= 1'b0;
            interp_col   <= 6'd0;
            blend_active <= 1'b0;
            start_x      <= 1'b0;
            start_y      <= 1'b0;
        end else begin
            second_due   <= (count_next == 10'd1);
            shift_due    <= (count_next[2:0] == 3'd0) && (count_next >= 10'd8) && (count_next <= 10'd504);
            interp_col   <= (count_next == 10'd1) ? 6'd1 :
                            (column_next > 7'd63) ? 6'd63 : column_next[5:0];
            blend_active <= (count_next >= 10'd4) && (count_next <= 10'd515);
            start_x      <= (count_next == 10'd4);
            start_y      <= (count_next == 10'd4);
        end
    end

    // Row filter
    wire [2:0] new_dx = peak_low ? 3'd0 : peak_dx;
    wire [2:0] new_dy = peak_low ? 3'd0 : peak_dy;

    reg  [2:0] left_dx;
    reg  [2:0] left_dy;
    reg  [2:0] mid_dx;
    reg  [2:0] mid_dy;
    reg        mid_low;

    // Filter job, one tile at a time
    reg        job_wait;
    reg        job_tail;
    reg  [5:0] job_col;
    reg  [1:0] job_row3;
    reg        job_first;
    reg  [2:0] job_ax;
    reg  [2:0] job_bx;
    reg  [2:0] job_cx;
    reg  [2:0] job_ay;
    reg  [2:0] job_by;
    reg  [2:0] job_cy;
    reg        job_low_b;
    reg        job_low_c;

    // Tile read request
    reg        tile_wait;
    reg  [1:0] tile_row3_q;
    reg  [5:0] tile_col_q;

    // Read arbitration
    localparam [2:0] READ_NONE   = 3'd0;
    localparam [2:0] READ_FIRST  = 3'd1;
    localparam [2:0] READ_SECOND = 3'd2;
    localparam [2:0] READ_SHIFT  = 3'd3;
    localparam [2:0] READ_JOB    = 3'd4;
    localparam [2:0] READ_TILE   = 3'd5;

    wire        interp_due = jdg_start || second_due || shift_due;
    wire        grant_job  = !interp_due && job_wait;
    wire        grant_tile = !interp_due && !job_wait && tile_wait;

    reg  [5:0]  read_col;
    reg  [2:0]  read_kind;

    always @* begin
        read_col  = tile_col_q;
        read_kind = READ_NONE;
        if (jdg_start) begin
            read_col  = 6'd0;
            read_kind = READ_FIRST;
        end else if (second_due || shift_due) begin
            read_col  = interp_col;
            read_kind = second_due ? READ_SECOND : READ_SHIFT;
        end else if (grant_job) begin
            read_col  = job_col;
            read_kind = READ_JOB;
        end else if (grant_tile) begin
            read_kind = READ_TILE;
        end
    end

    reg  [63:0] select_q;
    reg  [2:0]  kind_q;
    reg  [2:0]  kind_qq;
    reg  [2:0]  kind_qqq;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            select_q <= 64'd0;
            kind_q   <= READ_NONE;
            kind_qq  <= READ_NONE;
            kind_qqq <= READ_NONE;
        end else begin
            select_q <= (read_kind == READ_NONE) ? 64'd0 : (64'd1 << read_col);
            kind_q   <= read_kind;
            kind_qq  <= kind_q;
            kind_qqq <= kind_qq;
        end
    end

    // Store write from the filter job
    wire        store_write = (kind_qq == READ_JOB);
    reg  [12:0] store_data;

    // Row store, one gate for each tile of each row
    wire [64*39-1:0] masked;
    wire [2:0]       store_row = {job_row3[1], job_row3 == 2'd1, job_row3 == 2'd0};

    genvar c;
    genvar r;
    generate
        for (c = 0; c < 64; c = c + 1) begin : column
            wire [38:0] entry;

            for (r = 0; r < 3; r = r + 1) begin : row
                reg  [12:0] value;
                wire        store_clk;
                wire        store_here = store_write && job_col == c && store_row[r];

                clock_gate u_gate (
                    .clk        (clk),
                    .enable     (store_here),
                    .test_enable(test_mode),
                    .gclk       (store_clk)
                );

                always @(posedge store_clk or negedge rst_n) begin
                    if (!rst_n)
                        value <= 13'd0;
                    else if (store_here)
                        value <= store_data;
                end

                assign entry[13*r +: 13] = value;
            end

            assign masked[39*c +: 39] = {39{select_q[c]}} & entry;
        end
    endgenerate

    reg  [38:0] read_word;
    integer i;

    always @* begin
        read_word = 39'd0;
        for (i = 0; i < 64; i = i + 1)
            read_word = read_word | masked[39*i +: 39];
    end

    function [12:0] row_entry;
        input [38:0] word;
        input [1:0]  row;
        begin
            if (row == 2'd0)
                row_entry = word[12:0];
            else if (row == 2'd1)
                row_entry = word[25:13];
            else
                row_entry = word[38:26];
        end
    endfunction

    function [1:0] row_minus;
        input [1:0] row;
        begin
            row_minus = (row == 2'd0) ? 2'd2 : row - 2'd1;
        end
    endfunction

    function [1:0] row_plus;
        input [1:0] row;
        begin
            row_plus = (row == 2'd2) ? 2'd0 : row + 2'd1;
        end
    endfunction

    // Row pair and weights of the judged line
    reg  [1:0] top_row;
    reg  [1:0] bottom_row;
    reg  [3:0] weight_top;
    reg  [3:0] weight_bottom;
    reg  [3:0] weight_top_y;
    reg  [3:0] weight_bottom_y;

    // Two entries of the column read, picked a cycle after the read so that
    // the first read of a line already sees the line's new rows
    reg  [1:0]  entry_row;
    reg  [12:0] entry_a;
    reg  [12:0] entry_b;
    wire        entry_clk;

    always @* begin
        if (kind_q == READ_JOB)
            entry_row = row_minus(job_row3);
        else if (kind_q == READ_TILE)
            entry_row = tile_row3_q;
        else
            entry_row = top_row;
    end

    clock_gate u_entry_gate (
        .clk        (clk),
        .enable     (kind_q != READ_NONE),
        .test_enable(test_mode),
        .gclk       (entry_clk)
    );

    always @(posedge entry_clk or negedge rst_n) begin
        if (!rst_n) begin
            entry_a <= 13'd0;
            entry_b <= 13'd0;
        end else if (kind_q != READ_NONE) begin
            entry_a <= row_entry(read_word, entry_row);
            entry_b <= row_entry(read_word, bottom_row);
        end
    end

    // Vertical filter
    function signed [6:0] row_filter;
        input [2:0] left;
        input [2:0] mid;
        input [2:0] right;
        reg signed [5:0] sum;
        begin
            sum = {{3{left[2]}}, left} + {{2{mid[2]}}, mid, 1'b0} + {{3{right[2]}}, right};
            row_filter = {sum, 1'b0};
        end
    endfunction

    function [6:0] vertical_sum;
        input [6:0] filtered;
        input [5:0] above;
        begin
            vertical_sum = filtered + {above[5], above} + 7'd1;
        end
    endfunction

    wire [6:0]  filtered_x  = row_filter(job_ax, job_bx, job_cx);
    wire [6:0]  filtered_y  = row_filter(job_ay, job_by, job_cy);
    wire [6:0]  vertical_x  = vertical_sum(filtered_x, entry_a[11:6]);
    wire [6:0]  vertical_y  = vertical_sum(filtered_y, entry_a[5:0]);

    // Halving drops bit 0, and the filter never makes more than six bits
    always @* begin
        store_data = {job_low_b,
                      job_first ? filtered_x[5:0] : vertical_x[6:1],
                      job_first ? filtered_y[5:0] : vertical_y[6:1]};
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            left_dx   <= 3'd0;
            left_dy   <= 3'd0;
            mid_dx    <= 3'd0;
            mid_dy    <= 3'd0;
            mid_low   <= 1'b0;
            job_wait  <= 1'b0;
            job_tail  <= 1'b0;
            job_col   <= 6'd0;
            job_row3  <= 2'd0;
            job_first <= 1'b0;
            job_ax    <= 3'd0;
            job_bx    <= 3'd0;
            job_cx    <= 3'd0;
            job_ay    <= 3'd0;
            job_by    <= 3'd0;
            job_cy    <= 3'd0;
            job_low_b <= 1'b0;
            job_low_c <= 1'b0;
        end else begin
            if (grant_job)
                job_wait <= 1'b0;

            // Column 63 is its own right neighbour
            if (store_write && job_tail) begin
                job_wait  <= 1'b1;
                job_tail  <= 1'b0;
                job_col   <= 6'd63;
                job_ax    <= job_bx;
                job_bx    <= job_cx;
                job_ay    <= job_by;
                job_by    <= job_cy;
                job_low_b <= job_low_c;
            end

            if (peak_valid) begin
                mid_dx  <= new_dx;
                mid_dy  <= new_dy;
                mid_low <= peak_low;
                if (peak_col == 6'd0) begin
                    left_dx <= new_dx;
                    left_dy <= new_dy;
                end else begin
                    left_dx   <= mid_dx;
                    left_dy   <= mid_dy;
                    job_wait  <= 1'b1;
                    job_tail  <= (peak_col == 6'd63);
                    job_col   <= peak_col - 6'd1;
                    job_row3  <= peak_row3;
                    job_first <= peak_first_row;
                    job_ax    <= left_dx;
                    job_bx    <= mid_dx;
                    job_cx    <= new_dx;
                    job_ay    <= left_dy;
                    job_by    <= mid_dy;
                    job_cy    <= new_dy;
                    job_low_b <= mid_low;
                    job_low_c <= peak_low;
                end
            end
        end
    end

    // Tile reads
    wire tile_clk;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tile_wait   <= 1'b0;
            tile_row3_q <= 2'd0;
            tile_col_q  <= 6'd0;
            tile_valid  <= 1'b0;
        end else begin
            if (grant_tile)
                tile_wait <= 1'b0;
            if (tile_req) begin
                tile_wait   <= 1'b1;
                tile_row3_q <= tile_row3;
                tile_col_q  <= tile_col;
            end
            tile_valid <= (kind_qq == READ_TILE);
        end
    end

    clock_gate u_tile_gate (
        .clk        (clk),
        .enable     (kind_qq == READ_TILE),
        .test_enable(test_mode),
        .gclk       (tile_clk)
    );

    always @(posedge tile_clk or negedge rst_n) begin
        if (!rst_n) begin
            tile_sx  <= 6'd0;
            tile_sy  <= 6'd0;
            tile_low <= 1'b0;
        end else if (kind_qq == READ_TILE) begin
            {tile_low, tile_sx, tile_sy} <= entry_a;
        end
    end

    // Rows of the judged line
    wire [2:0] line_v   = jdg_y[2:0];
    wire [8:0] tile_row = jdg_y[11:3];
    wire [8:0] last_row = jdg_h[11:3] - 9'd1;
    wire       line_clk;

    clock_gate u_line_gate (
        .clk        (clk),
        .enable     (jdg_start),
        .test_enable(test_mode),
        .gclk       (line_clk)
    );

    always @(posedge line_clk or negedge rst_n) begin
        if (!rst_n) begin
            top_row       <= 2'd0;
            bottom_row    <= 2'd0;
            weight_top    <= 4'd0;
            weight_bottom <= 4'd0;
            weight_top_y    <= 4'd0;
            weight_bottom_y <= 4'd0;
        end else if (jdg_start) begin
            if (!line_v[2]) begin
                top_row       <= (tile_row == 9'd0) ? jdg_row3 : row_minus(jdg_row3);
                bottom_row    <= jdg_row3;
                weight_top    <= 4'd7 - {line_v[1:0], 1'b0};
                weight_bottom <= 4'd9 + {line_v[1:0], 1'b0};
                weight_top_y    <= 4'd7 - {line_v[1:0], 1'b0};
                weight_bottom_y <= 4'd9 + {line_v[1:0], 1'b0};
            end else begin
                top_row       <= jdg_row3;
                bottom_row    <= (tile_row == last_row) ? jdg_row3 : row_plus(jdg_row3);
                weight_top    <= 4'd15 - {line_v[1:0], 1'b0};
                weight_bottom <= 4'd1 + {line_v[1:0], 1'b0};
                weight_top_y    <= 4'd15 - {line_v[1:0], 1'b0};
                weight_bottom_y <= 4'd1 + {line_v[1:0], 1'b0};
            end
        end
    end

    // Blend of the two tile rows
    function signed [10:0] blend_rows;
        input [3:0] weight_a;
        input [5:0] value_a;
        input [3:0] weight_b;
        input [5:0] value_b;
        begin
            blend_rows = $signed({1'b0, weight_a}) * $signed(value_a) +
                         $signed({1'b0, weight_b}) * $signed(value_b);
        end
    endfunction

    wire               interp_qq = (kind_qq == READ_FIRST) || (kind_qq == READ_SECOND) ||
                                   (kind_qq == READ_SHIFT);
    // The column registers are read only after a column read, so they may
    // load on every open gate, as they do in test mode
    wire signed [10:0] blend_x_rows = blend_rows(weight_top, entry_a[11:6], weight_bottom, entry_b[11:6]);
    wire signed [10:0] blend_y_rows = blend_rows(weight_top_y, entry_a[5:0], weight_bottom_y, entry_b[5:0]);
    wire               column_clk;
    reg  signed [10:0] column_x;
    reg  signed [10:0] column_y;

    clock_gate u_column_gate (
        .clk        (clk),
        .enable     (interp_qq),
        .test_enable(test_mode),
        .gclk       (column_clk)
    );

    always @(posedge column_clk or negedge rst_n) begin
        if (!rst_n) begin
            column_x <= 11'sd0;
            column_y <= 11'sd0;
        end else begin
            column_x <= blend_x_rows;
            column_y <= blend_y_rows;
        end
    end

    // Column window around the pixel
    reg  signed [10:0] left_x;
    reg  signed [10:0] centre_x;
    reg  signed [10:0] right_x;
    reg  signed [10:0] left_y;
    reg  signed [10:0] centre_y;
    reg  signed [10:0] right_y;

    wire load_first  = (kind_qqq == READ_FIRST);
    wire load_second = (kind_qqq == READ_SECOND);
    wire load_shift  = (kind_qqq == READ_SHIFT);
    wire near_clk;
    wire right_clk;

    clock_gate u_near_gate (
        .clk        (clk),
        .enable     (load_first || load_shift),
        .test_enable(test_mode),
        .gclk       (near_clk)
    );

    clock_gate u_right_gate (
        .clk        (clk),
        .enable     (load_first || load_second || load_shift),
        .test_enable(test_mode),
        .gclk       (right_clk)
    );

    always @(posedge near_clk or negedge rst_n) begin
        if (!rst_n) begin
            left_x   <= 11'sd0;
            centre_x <= 11'sd0;
            left_y   <= 11'sd0;
            centre_y <= 11'sd0;
        end else if (load_first) begin
            left_x   <= column_x;
            centre_x <= column_x;
            left_y   <= column_y;
            centre_y <= column_y;
        end else if (load_shift) begin
            left_x   <= centre_x;
            centre_x <= right_x;
            left_y   <= centre_y;
            centre_y <= right_y;
        end
    end

    always @(posedge right_clk or negedge rst_n) begin
        if (!rst_n) begin
            right_x <= 11'sd0;
            right_y <= 11'sd0;
        end else if (load_first || load_second || load_shift) begin
            right_x <= column_x;
            right_y <= column_y;
        end
    end

    // Column blend, pixel x at count x + 4. The blend is linear in u with a
    // step of 2 (C - L) below u = 4, R - L onto u = 4 and 2 (R - C) above, and
    // a window shift continues the last step into the next tile. So it is
    // formed in full only at pixel 0, where all weights fall on one column,
    // and stepped from there, which is exact and needs no multiplier.
    wire [2:0]         count_ahead = count_next[2:0] + 3'd1;
    wire [2:0]         u_ahead     = {~count_ahead[2], count_ahead[1:0]};
    reg  [1:0]         step_middle;
    reg  [1:0]         step_east;
    reg  signed [12:0] step_x;
    reg  signed [12:0] step_y;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            step_middle <= 2'd0;
            step_east   <= 2'd0;
        end else begin
            step_middle <= {2{u_ahead == 3'd4}};
            step_east   <= {2{u_ahead[2] || u_ahead == 3'd0}};
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            step_x <= 13'sd0;
        else if (step_middle[0])
            step_x <= {{2{right_x[10]}}, right_x} - {{2{left_x[10]}}, left_x};
        else if (step_east[0])
            step_x <= {right_x[10], right_x, 1'b0} - {centre_x[10], centre_x, 1'b0};
        else
            step_x <= {centre_x[10], centre_x, 1'b0} - {left_x[10], left_x, 1'b0};
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            step_y <= 13'sd0;
        else if (step_middle[1])
            step_y <= {{2{right_y[10]}}, right_y} - {{2{left_y[10]}}, left_y};
        else if (step_east[1])
            step_y <= {right_y[10], right_y, 1'b0} - {centre_y[10], centre_y, 1'b0};
        else
            step_y <= {centre_y[10], centre_y, 1'b0} - {left_y[10], left_y, 1'b0};
    end

    reg  [15:0] sum_x;
    reg  [15:0] sum_y;

    wire [15:0] first_x = {centre_x, 4'd0} + 16'd128;
    wire [15:0] first_y = {centre_y, 4'd0} + 16'd128;
    wire [15:0] blend_x = start_x ? first_x : sum_x + {{3{step_x[12]}}, step_x};
    wire [15:0] blend_y = start_y ? first_y : sum_y + {{3{step_y[12]}}, step_y};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sum_x <= 16'd0;
            sum_y <= 16'd0;
        end else begin
            sum_x <= blend_x;
            sum_y <= blend_y;
        end
    end

    wire unused_bits = &{1'b0, jdg_h[2:0], entry_b[12], vertical_x[0], vertical_y[0],
                         blend_x[15:14], blend_x[7:0], blend_y[15:14], blend_y[7:0]};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            disp_valid <= 1'b0;
            disp_dx    <= 6'd0;
            disp_dy    <= 6'd0;
        end else begin
            disp_valid <= blend_active;
            disp_dx    <= jdg_warp_en ? blend_x[13:8] : 6'd0;
            disp_dy    <= jdg_warp_en ? blend_y[13:8] : 6'd0;
        end
    end

endmodule
