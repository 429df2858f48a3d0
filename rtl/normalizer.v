// Normalizer: four lanes take the four fields of a total row, one row a cycle,
// and form N = 64 X - SI (4 M + r) and N (32 + m) 2^e over five stages, and a
// three-stage comparator keeps the best score, the lowest index winning ties.
// Row 0 has no shifts in its first two fields, so lane 0 computes the variance
// 64 SII - SI^2 there. The first three statistics words of a tile are read ahead
// (after the previous tile, or at the start of line 7 for column 0), the others
// as the rows arrive, into four word slots indexed by word mod 4.
module normalizer #(
    parameter RX = 2,
    parameter RY = 2
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         test_mode,

    input  wire         tot_valid,
    input  wire [2:0]   tot_row,
    input  wire [5:0]   tot_col,
    input  wire [1:0]   tot_row3,
    input  wire         tot_first_row,
    input  wire [95:0]  tot_data,

    input  wire         img_start,
    // only the line within the tile row matters here
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [11:0]  img_y,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire [15:0]  img_contrast,

    output reg          stats_en,
    output reg  [8:0]   stats_addr,
    input  wire [63:0]  stats_q,

    output reg          peak_valid,
    output reg  [5:0]   peak_col,
    output reg  [1:0]   peak_row3,
    output reg          peak_first_row,
    output reg  [2:0]   peak_dx,
    output reg  [2:0]   peak_dy,
    output reg          peak_low,
    output reg          norm_row_done
);

    localparam SPAN_X = 2 * RX + 1;
    localparam SHIFTS = (2 * RY + 1) * SPAN_X;

    genvar lane;

    // ------------------------------------------------------------------
    // Statistics reads

    wire start_prefetch = img_start && (img_y[2:0] == 3'd7);
    wire start_tile = tot_valid && (tot_row == 3'd0);

    reg [2:0] reads_left;
    reg       return_valid1;
    reg [1:0] return_word1;
    reg       return_last1;
    reg       return_valid2;
    reg [1:0] return_word2;
    reg       return_last2;
    reg [15:0] contrast;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stats_en <= 1'b0;
            stats_addr <= 9'd0;
            reads_left <= 3'd0;
        end else begin
            // words 3 to 7 of this tile, then 0 to 2 of the next
            if (start_tile) begin
                stats_en <= 1'b1;
                stats_addr <= {tot_col, 3'd3};
                reads_left <= (tot_col == 6'd63) ? 3'd4 : 3'd7;
            end else if (start_prefetch) begin
                stats_en <= 1'b1;
                stats_addr <= 9'd0;
                reads_left <= 3'd2;
            end else if (reads_left != 3'd0) begin
                stats_en <= 1'b1;
                stats_addr <= stats_addr + 9'd1;
                reads_left <= reads_left - 3'd1;
            end else begin
                stats_en <= 1'b0;
            end
        end
    end

    // Contrast, held for the whole tile row since the next line may start first
    wire contrast_clk;

    clock_gate u_contrast_gate (
        .clk         (clk),
        .enable      (start_prefetch),
        .test_enable (test_mode),
        .gclk        (contrast_clk)
    );

    always @(posedge contrast_clk or negedge rst_n) begin
        if (!rst_n) begin
            contrast <= 16'd0;
        end else if (start_prefetch) begin
            contrast <= img_contrast;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            return_valid1 <= 1'b0;
            return_word1 <= 2'd0;
            return_last1 <= 1'b0;
            return_valid2 <= 1'b0;
            return_word2 <= 2'd0;
            return_last2 <= 1'b0;
            norm_row_done <= 1'b0;
        end else begin
            return_valid1 <= stats_en;
            return_word1 <= stats_addr[1:0];
            return_last1 <= (stats_addr == 9'd511);
            return_valid2 <= return_valid1;
            return_word2 <= return_word1;
            return_last2 <= return_last1;
            norm_row_done <= return_valid2 && return_last2;
        end
    end

    // Word slots, the word on q is used in the cycle it arrives
    wire [255:0] stats_view;

    genvar slot_index;

    generate
        for (slot_index = 0; slot_index < 4; slot_index = slot_index + 1) begin : slots
            wire arriving = return_valid2 && (return_word2 == slot_index);
            wire slot_clk;
            reg [63:0] word;

            clock_gate u_gate (
                .clk         (clk),
                .enable      (arriving),
                .test_enable (test_mode),
                .gclk        (slot_clk)
            );

            always @(posedge slot_clk) begin
                if (arriving) begin
                    word <= stats_q;
                end
            end

            assign stats_view[64*slot_index +: 64] = arriving ? stats_q : word;
        end
    endgenerate

    // fields may wrap from the last slot into the first
    wire [263:0] stats_twice = {stats_view[7:0], stats_view};

    // ------------------------------------------------------------------
    // Row input

    reg        row_valid;
    reg [2:0]  row_index;
    reg [5:0]  row_col;
    reg [1:0]  row_row3;
    reg        row_first_row;
    reg [95:0] row_data;
    reg [13:0] tile_sum;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            row_valid <= 1'b0;
            tile_sum <= 14'd0;
        end else begin
            row_valid <= tot_valid;
            if (row_valid && row_index == 3'd0) begin
                tile_sum <= row_data[13:0];
            end
        end
    end

    // Total row, loaded only on line 7
    wire row_clk;

    clock_gate u_row_gate (
        .clk         (clk),
        .enable      (tot_valid),
        .test_enable (test_mode),
        .gclk        (row_clk)
    );

    always @(posedge row_clk or negedge rst_n) begin
        if (!rst_n) begin
            row_index <= 3'd0;
            row_col <= 6'd0;
            row_row3 <= 2'd0;
            row_first_row <= 1'b0;
            row_data <= 96'd0;
        end else if (tot_valid) begin
            row_index <= tot_row;
            row_col <= tot_col;
            row_row3 <= tot_row3;
            row_first_row <= tot_first_row;
            row_data <= tot_data;
        end
    end

    wire        row_zero = (row_index == 3'd0);
    wire [13:0] row_sum = row_zero ? row_data[13:0] : tile_sum;

    // ------------------------------------------------------------------
    // Lane operands

    reg        lane_first;
    reg        lane_last;
    reg [2:0]  lane_row;
    reg        lane_variance;
    reg [13:0] lane_sum;
    reg [3:0]  lane_valid;
    reg [55:0] lane_mean;
    reg [87:0] lane_cross;
    reg [19:0] lane_mantissa;
    reg [11:0] lane_exponent;
    wire       lane_clk;

    clock_gate u_lane_gate (
        .clk         (clk),
        .enable      (row_valid),
        .test_enable (test_mode),
        .gclk        (lane_clk)
    );

    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : operand
            reg [19:0] field;
            wire [4:0] shift = {row_index, 2'd0} + lane[4:0] - 5'd2;
            wire       scored = row_valid && (!row_zero || lane >= 2) && ({27'd0, shift} < SHIFTS);

            // statistics field of this lane's shift, by row
            always @(*) begin
                case (row_index)
                    3'd0: field = stats_twice[((lane*20+216) % 256) +: 20];
                    3'd1: field = stats_twice[((lane*20+40) % 256) +: 20];
                    3'd2: field = stats_twice[((lane*20+120) % 256) +: 20];
                    3'd3: field = stats_twice[((lane*20+200) % 256) +: 20];
                    3'd4: field = stats_twice[((lane*20+280) % 256) +: 20];
                    3'd5: field = stats_twice[((lane*20+360) % 256) +: 20];
                    default: field = stats_twice[((lane*20+440) % 256) +: 20];
                endcase
            end

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    lane_valid[lane] <= 1'b0;
                end else begin
                    lane_valid[lane] <= scored;
                end
            end

            always @(posedge lane_clk or negedge rst_n) begin
                if (!rst_n) begin
                    lane_mean[14*lane +: 14] <= 14'd0;
                    lane_cross[22*lane +: 22] <= 22'd0;
                    lane_mantissa[5*lane +: 5] <= 5'd0;
                    lane_exponent[3*lane +: 3] <= 3'd0;
                end else begin
                    if (row_valid) begin
                        if (lane == 0 && row_zero) begin
                            lane_mean[14*lane +: 14] <= row_data[13:0];
                            lane_cross[22*lane +: 22] <= row_data[24 +: 22];
                        end else begin
                            lane_mean[14*lane +: 14] <= {field[19:8], row_data[24*lane+22 +: 2]};
                            lane_cross[22*lane +: 22] <= row_data[24*lane +: 22];
                        end
                        lane_mantissa[5*lane +: 5] <= field[4:0];
                        lane_exponent[3*lane +: 3] <= field[7:5];
                    end
                end
            end
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lane_first <= 1'b0;
            lane_last <= 1'b0;
            lane_variance <= 1'b0;
        end else begin
            lane_first <= row_valid && row_zero;
            lane_last <= row_valid && (row_index == 3'd6);
            lane_variance <= row_valid && row_zero;
        end
    end

    always @(posedge lane_clk or negedge rst_n) begin
        if (!rst_n) begin
            lane_row <= 3'd0;
            lane_sum <= 14'd0;
        end else if (row_valid) begin
            lane_row <= row_index;
            lane_sum <= row_sum;
        end
    end

    // Tile tags, taken on row 6 and held until its peak leaves
    reg       tile_low;
    reg [5:0] tile_col;
    reg [1:0] tile_row3;
    reg       tile_first_row;
    reg       variance_low;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tile_low <= 1'b0;
            tile_col <= 6'd0;
            tile_row3 <= 2'd0;
            tile_first_row <= 1'b0;
        end else if (row_valid && row_index == 3'd6) begin
            // training flag, bit 500 of the tile
            tile_low <= variance_low || stats_twice[244];
            tile_col <= row_col;
            tile_row3 <= row_row3;
            tile_first_row <= row_first_row;
        end
    end

    // ------------------------------------------------------------------
    // Mean product, two halves

    reg        part_first;
    reg        part_last;
    reg [2:0]  part_row;
    reg        part_variance;
    reg [3:0]  part_valid;
    reg [83:0] part_low;
    reg [83:0] part_high;
    reg [87:0] part_cross;
    reg [19:0] part_mantissa;
    reg [11:0] part_exponent;

    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : product
            wire [13:0] mean = lane_mean[14*lane +: 14];

            always @(posedge clk) begin
                part_low[21*lane +: 21] <= lane_sum * mean[6:0];
                part_high[21*lane +: 21] <= lane_sum * mean[13:7];
            end
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            part_first <= 1'b0;
            part_last <= 1'b0;
            part_row <= 3'd0;
            part_variance <= 1'b0;
            part_valid <= 4'd0;
            part_cross <= 88'd0;
            part_mantissa <= 20'd0;
            part_exponent <= 12'd0;
        end else begin
            part_first <= lane_first;
            part_last <= lane_last;
            part_row <= lane_row;
            part_variance <= lane_variance;
            part_valid <= lane_valid;
            part_cross <= lane_cross;
            part_mantissa <= lane_mantissa;
            part_exponent <= lane_exponent;
        end
    end

    // ------------------------------------------------------------------
    // Numerator N = 64 X - SI SR

    reg         norm_first;
    reg         norm_last;
    reg [2:0]   norm_row;
    reg         norm_variance;
    reg [3:0]   norm_valid;
    reg [119:0] norm_value;
    reg [19:0]  norm_mantissa;
    reg [11:0]  norm_exponent;

    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : numerator
            wire [29:0] scaled = {2'd0, part_cross[22*lane +: 22], 6'd0};
            wire [29:0] low = {9'd0, part_low[21*lane +: 21]};
            wire [29:0] high = {2'd0, part_high[21*lane +: 21], 7'd0};

            always @(posedge clk) begin
                norm_value[30*lane +: 30] <= scaled - low - high;
            end
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            norm_first <= 1'b0;
            norm_last <= 1'b0;
            norm_row <= 3'd0;
            norm_variance <= 1'b0;
            norm_valid <= 4'd0;
            norm_mantissa <= 20'd0;
            norm_exponent <= 12'd0;
            variance_low <= 1'b0;
        end else begin
            norm_first <= part_first;
            norm_last <= part_last;
            norm_row <= part_row;
            norm_variance <= part_variance;
            norm_valid <= part_valid;
            norm_mantissa <= part_mantissa;
            norm_exponent <= part_exponent;
            // V = 64 SII - SI^2 is never negative and below 2^28
            if (norm_variance) begin
                variance_low <= (norm_value[27:12] < contrast);
            end
        end
    end

    // ------------------------------------------------------------------
    // Scaled by the reciprocal norm mantissa

    reg         scale_first;
    reg         scale_last;
    reg [2:0]   scale_row;
    reg [3:0]   scale_valid;
    reg [143:0] scale_value;
    reg [11:0]  scale_exponent;

    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : mantissa
            wire signed [29:0] value = norm_value[30*lane +: 30];
            wire signed [6:0]  factor = {2'b01, norm_mantissa[5*lane +: 5]};
            wire signed [35:0] scaled = value * factor;

            always @(posedge clk) begin
                scale_value[36*lane +: 36] <= scaled;
            end
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            scale_first <= 1'b0;
            scale_last <= 1'b0;
            scale_row <= 3'd0;
            scale_valid <= 4'd0;
            scale_exponent <= 12'd0;
        end else begin
            scale_first <= norm_first;
            scale_last <= norm_last;
            scale_row <= norm_row;
            scale_valid <= norm_valid;
            scale_exponent <= norm_exponent;
        end
    end

    // ------------------------------------------------------------------
    // Scores and peak

    wire [171:0] score;
    wire [19:0]  score_shift;

    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : exponent
            wire signed [42:0] value = {{7{scale_value[36*lane+35]}}, scale_value[36*lane +: 36]};

            assign score[43*lane +: 43] = value <<< scale_exponent[3*lane +: 3];
            assign score_shift[5*lane +: 5] = {scale_row, 2'd0} + lane[4:0] - 5'd2;
        end
    endgenerate

    // b wins over a, which has the lower index, only when strictly greater
    function later_wins;
        input        a_valid;
        input [42:0] a_score;
        input        b_valid;
        input [42:0] b_score;
        begin
            later_wins = b_valid && (!a_valid || ($signed(b_score) > $signed(a_score)));
        end
    endfunction

    reg        pair_first;
    reg        pair_last;
    reg [1:0]  pair_valid;
    reg [85:0] pair_score;
    reg [9:0]  pair_shift;

    generate
        for (lane = 0; lane < 2; lane = lane + 1) begin : pair
            wire take = later_wins(scale_valid[2*lane], score[86*lane +: 43],
                                   scale_valid[2*lane+1], score[86*lane+43 +: 43]);

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    pair_valid[lane] <= 1'b0;
                    pair_score[43*lane +: 43] <= 43'd0;
                    pair_shift[5*lane +: 5] <= 5'd0;
                end else begin
                    pair_valid[lane] <= scale_valid[2*lane] || scale_valid[2*lane+1];
                    pair_score[43*lane +: 43] <= take ? score[86*lane+43 +: 43] : score[86*lane +: 43];
                    pair_shift[5*lane +: 5] <= take ? score_shift[10*lane+5 +: 5] : score_shift[10*lane +: 5];
                end
            end
        end
    endgenerate

    reg        row_best_first;
    reg        row_best_last;
    reg        row_best_valid;
    reg [42:0] row_best_score;
    reg [4:0]  row_best_shift;

    wire take_high = later_wins(pair_valid[0], pair_score[42:0], pair_valid[1], pair_score[85:43]);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pair_first <= 1'b0;
            pair_last <= 1'b0;
            row_best_first <= 1'b0;
            row_best_last <= 1'b0;
            row_best_valid <= 1'b0;
            row_best_score <= 43'd0;
            row_best_shift <= 5'd0;
        end else begin
            pair_first <= scale_first;
            pair_last <= scale_last;
            row_best_first <= pair_first;
            row_best_last <= pair_last;
            row_best_valid <= pair_valid[0] || pair_valid[1];
            row_best_score <= take_high ? pair_score[85:43] : pair_score[42:0];
            row_best_shift <= take_high ? pair_shift[9:5] : pair_shift[4:0];
        end
    end

    // Running best over the rows of a tile
    reg        best_valid;
    reg [42:0] best_score;
    reg [4:0]  best_shift;

    wire take_row = row_best_first || later_wins(best_valid, best_score, row_best_valid, row_best_score);

    // shift index to (dx, dy), the upper index bits are known zero
    /* verilator lint_off UNUSEDSIGNAL */
    function [5:0] offsets;
        input [4:0] shift;
        integer row;
        reg [4:0] dy_index;
        reg [4:0] dx_index;
        begin
            dy_index = 5'd0;
            for (row = 1; row < 2 * RY + 1; row = row + 1) begin
                if ({27'd0, shift} >= row * SPAN_X) begin
                    dy_index = row[4:0];
                end
            end
            dx_index = shift - dy_index * SPAN_X[4:0];
            offsets = {dy_index[2:0] - RY[2:0], dx_index[2:0] - RX[2:0]};
        end
    endfunction
    /* verilator lint_on UNUSEDSIGNAL */

    // both decoded beside the compare, to keep it off the critical path
    wire [5:0] row_offsets = offsets(row_best_shift);
    wire [5:0] best_offsets = offsets(best_shift);
    wire [5:0] tile_offsets = take_row ? row_offsets : best_offsets;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            best_valid <= 1'b0;
            best_score <= 43'd0;
            best_shift <= 5'd0;
            peak_valid <= 1'b0;
            peak_col <= 6'd0;
            peak_row3 <= 2'd0;
            peak_first_row <= 1'b0;
            peak_dx <= 3'd0;
            peak_dy <= 3'd0;
            peak_low <= 1'b0;
        end else begin
            if (take_row) begin
                best_valid <= row_best_valid;
                best_score <= row_best_score;
                best_shift <= row_best_shift;
            end
            peak_valid <= row_best_last;
            if (row_best_last) begin
                peak_col <= tile_col;
                peak_row3 <= tile_row3;
                peak_first_row <= tile_first_row;
                peak_low <= tile_low;
                peak_dx <= tile_low ? 3'd0 : tile_offsets[2:0];
                peak_dy <= tile_low ? 3'd0 : tile_offsets[5:3];
            end
        end
    end

endmodule
