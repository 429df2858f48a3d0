// The warp resamples the template at the displaced position of every judged
// pixel. It keeps three words of each of the six strip lines y-2 to y+3 and
// fetches one new word a line every eight pixels, three lines in slot 2 and
// three in slot 3. Word w of a line sits at window position (base + w) mod 3,
// and base steps by one a line, so the next line's first two words can be
// fetched into the positions the current line has finished with.
//
// Lines are fetched without the frame clamp and the clamp is applied when a
// line is picked, so every slot reads three different macros.
module warp (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_mode,
    input  wire [2:0]  slot,

    input  wire        jdg_start,
    input  wire [11:0] jdg_y,
    input  wire [11:0] jdg_h,
    input  wire [4:0]  jdg_strip,
    input  wire [4:0]  jdg_next_strip,
    input  wire        jdg_next_valid,

    input  wire        disp_valid,
    input  wire [5:0]  disp_dx,
    input  wire [5:0]  disp_dy,

    output reg  [2:0]  warp_ref_en,
    output reg  [8:0]  warp_ref_addr0,
    output reg  [8:0]  warp_ref_addr1,
    output reg  [8:0]  warp_ref_addr2,
    input  wire [63:0] ref_q0,
    input  wire [63:0] ref_q1,
    input  wire [63:0] ref_q2,

    output reg         warp_valid,
    output reg  [7:0]  warp_data,
    output reg         warp_ready
);

    localparam [9:0] IDLE_COUNT = 10'd1023;

    // Pixel count from the line start
    reg  [9:0] count;
    wire [9:0] xs = jdg_start ? 10'd0 : count;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            count <= IDLE_COUNT;
        else if (xs != IDLE_COUNT)
            count <= xs + 10'd1;
    end

    function [1:0] mod3_plus;
        input [1:0] value;
        input [1:0] step;
        reg   [2:0] sum;
        begin
            sum = {1'b0, value} + {1'b0, step};
            mod3_plus = (sum >= 3'd3) ? sum[1:0] - 2'd3 : sum[1:0];
        end
    endfunction

    // Fetch sequencer
    localparam [1:0] FETCH_LINE = 2'd0;
    localparam [1:0] FETCH_NEXT = 2'd1;
    localparam [1:0] FETCH_DONE = 2'd2;

    reg  [1:0] fetch_state;
    reg  [5:0] fetch_word;
    reg  [4:0] fetch_third;
    reg  [1:0] fetch_rest;
    reg  [1:0] fetch_pos;
    reg  [1:0] base;
    reg  [1:0] next_base;

    // Slot 0 flag, kept beside the slot counter, which resets to 0 and runs
    // freely, so that the release below does not load the counter
    reg         slot_zero;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            slot_zero <= 1'b1;
        else
            slot_zero <= (slot == 3'd7);
    end

    // Request in slot 2 sees its data in slot 4. The count is taken without
    // the line start, which never meets a pending request.
    wire [10:0] request_count = {1'b0, count} + 11'd12;
    reg         release_item;

    always @* begin
        release_item = 1'b0;
        if (slot_zero) begin
            case (fetch_state)
                FETCH_LINE:
                    release_item = (request_count >= {2'b00, fetch_word, 3'd0});
                FETCH_NEXT:
                    release_item = jdg_next_valid &&
                                   (count >= ((fetch_word == 6'd0) ? 10'd500 : 10'd508));
                default:
                    release_item = 1'b0;
            endcase
        end
    end

    reg        issue_valid;
    reg        issue_last;
    reg  [4:0] issue_third;
    reg  [1:0] issue_rest;
    reg  [1:0] issue_pos;


    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fetch_state <= FETCH_NEXT;
            fetch_word  <= 6'd0;
            fetch_third <= 5'd0;
            fetch_rest  <= 2'd0;
            fetch_pos   <= 2'd1;
            base        <= 2'd0;
            next_base   <= 2'd1;
            issue_valid <= 1'b0;
            issue_last  <= 1'b0;
            issue_third <= 5'd0;
            issue_rest  <= 2'd0;
            issue_pos   <= 2'd0;
        end else begin
            if (slot == 3'd0) begin
                issue_valid <= release_item;
                issue_last  <= (fetch_state == FETCH_NEXT) && (fetch_word == 6'd1);
                issue_third <= fetch_third;
                issue_rest  <= fetch_rest;
                issue_pos   <= fetch_pos;
            end

            if (jdg_start) begin
                fetch_state <= FETCH_LINE;
                fetch_word  <= 6'd2;
                fetch_third <= 5'd0;
                fetch_rest  <= 2'd2;
                fetch_pos   <= base;
                base        <= next_base;
                next_base   <= mod3_plus(next_base, 2'd1);
            end else if (release_item) begin
                if (fetch_state == FETCH_LINE && fetch_word == 6'd63) begin
                    fetch_state <= FETCH_NEXT;
                    fetch_word  <= 6'd0;
                    fetch_third <= 5'd0;
                    fetch_rest  <= 2'd0;
                    fetch_pos   <= next_base;
                end else begin
                    if (fetch_state == FETCH_NEXT && fetch_word == 6'd1)
                        fetch_state <= FETCH_DONE;
                    fetch_word <= fetch_word + 6'd1;
                    fetch_pos  <= mod3_plus(fetch_pos, 2'd1);
                    fetch_rest <= mod3_plus(fetch_rest, 2'd1);
                    if (fetch_rest == 2'd2)
                        fetch_third <= fetch_third + 5'd1;
                end
            end
        end
    end

    // Line L starts at 64 L div 3, with word 0 in macro L mod 3
    function [10:0] strip_base;
        input [4:0] line;
        begin
            case (line)
                5'd0: strip_base = {2'd0, 9'd0};
                5'd1: strip_base = {2'd1, 9'd21};
                5'd2: strip_base = {2'd2, 9'd42};
                5'd3: strip_base = {2'd0, 9'd64};
                5'd4: strip_base = {2'd1, 9'd85};
                5'd5: strip_base = {2'd2, 9'd106};
                5'd6: strip_base = {2'd0, 9'd128};
                5'd7: strip_base = {2'd1, 9'd149};
                5'd8: strip_base = {2'd2, 9'd170};
                5'd9: strip_base = {2'd0, 9'd192};
                5'd10: strip_base = {2'd1, 9'd213};
                5'd11: strip_base = {2'd2, 9'd234};
                5'd12: strip_base = {2'd0, 9'd256};
                5'd13: strip_base = {2'd1, 9'd277};
                5'd14: strip_base = {2'd2, 9'd298};
                5'd15: strip_base = {2'd0, 9'd320};
                5'd16: strip_base = {2'd1, 9'd341};
                5'd17: strip_base = {2'd2, 9'd362};
                5'd18: strip_base = {2'd0, 9'd384};
                5'd19: strip_base = {2'd1, 9'd405};
                5'd20: strip_base = {2'd2, 9'd426};
                5'd21: strip_base = {2'd0, 9'd448};
                5'd22: strip_base = {2'd1, 9'd469};
                5'd23: strip_base = {2'd2, 9'd490};
                default: strip_base = 11'd0;
            endcase
        end
    endfunction

    // Strip line of window line j, which is judged line + j - 2
    function [4:0] strip_line;
        input [4:0] strip;
        input [2:0] line;
        reg   [5:0] sum;
        begin
            sum = {1'b0, strip} + 6'd22 + {3'd0, line};
            if (sum >= 6'd48)
                strip_line = sum[4:0] - 5'd16;
            else if (sum >= 6'd24)
                strip_line = sum[4:0] - 5'd24;
            else
                strip_line = sum[4:0];
        end
    endfunction

    // Start of window line j for the judged line's strip, as a table of the strip
    function [10:0] window_base;
        input [4:0] strip;
        input [2:0] line;
        integer n;
        begin
            window_base = 11'd0;
            for (n = 0; n < 24; n = n + 1)
                if (strip == n[4:0])
                    window_base = strip_base(strip_line(n[4:0], line));
        end
    endfunction

    // Word w of line L at 64 L div 3 + (L mod 3 + w) div 3
    function [8:0] strip_address;
        input [10:0] line_base;
        input [4:0]  word_third;
        input [1:0]  word_rest;
        reg   [2:0]  rest;
        begin
            rest = {1'b0, line_base[10:9]} + {1'b0, word_rest};
            strip_address = line_base[8:0] + {4'd0, word_third} + {8'd0, rest >= 3'd3};
        end
    endfunction

    // Start of each of the six lines in the strip, looked up in slot 0 so that
    // the address requests in slots 1 and 2 need only the word offset
    wire        base_clk;
    wire [65:0] line_bases;

    clock_gate u_base_gate (
        .clk        (clk),
        .enable     (slot == 3'd0),
        .test_enable(test_mode),
        .gclk       (base_clk)
    );

    genvar k;
    generate
        for (k = 0; k < 6; k = k + 1) begin : strip_start
            localparam [2:0] LINE = k;
            reg  [10:0] value;
            wire [10:0] this_line = window_base(jdg_strip, LINE);
            wire [10:0] next_line = window_base(jdg_next_strip, LINE);

            always @(posedge base_clk or negedge rst_n) begin
                if (!rst_n)
                    value <= 11'd0;
                else if (slot == 3'd0)
                    value <= (fetch_state == FETCH_LINE) ? this_line : next_line;
            end

            assign line_bases[11*k +: 11] = value;
        end
    endgenerate

    // Lines 0 to 2 in slot 2, lines 3 to 5 in slot 3, with a copy of the
    // group select for each line to keep its fan-out low
    reg  [2:0]  group_low;
    reg         request_due;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            group_low   <= 3'd0;
            request_due <= 1'b0;
        end else begin
            group_low   <= {3{slot == 3'd0}};
            request_due <= (slot == 3'd0) || (slot == 3'd1);
        end
    end

    wire [10:0] base_0    = group_low[0] ? line_bases[10:0] : line_bases[43:33];
    wire [10:0] base_1    = group_low[1] ? line_bases[21:11] : line_bases[54:44];
    wire [10:0] base_2    = group_low[2] ? line_bases[32:22] : line_bases[65:55];
    wire [8:0]  address_0 = strip_address(base_0, issue_third, issue_rest);
    wire [8:0]  address_1 = strip_address(base_1, issue_third, issue_rest);
    wire [8:0]  address_2 = strip_address(base_2, issue_third, issue_rest);

    // Lines 0 and 3 lie in the same macro, since the strip is a multiple of three lines
    wire [1:0]  macro_0   = mod3_plus(line_bases[10:9], issue_rest);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            warp_ref_en    <= 3'd0;
            warp_ref_addr0 <= 9'd0;
            warp_ref_addr1 <= 9'd0;
            warp_ref_addr2 <= 9'd0;
        end else if (issue_valid && request_due) begin
            warp_ref_en <= 3'b111;
            case (macro_0)
                2'd0: begin
                    warp_ref_addr0 <= address_0;
                    warp_ref_addr1 <= address_1;
                    warp_ref_addr2 <= address_2;
                end
                2'd1: begin
                    warp_ref_addr1 <= address_0;
                    warp_ref_addr2 <= address_1;
                    warp_ref_addr0 <= address_2;
                end
                default: begin
                    warp_ref_addr2 <= address_0;
                    warp_ref_addr0 <= address_1;
                    warp_ref_addr1 <= address_2;
                end
            endcase
        end else begin
            warp_ref_en <= 3'd0;
        end
    end

    // Read data of line i comes from macro (macro_0 + i) mod 3
    reg [63:0] fetched_0;
    reg [63:0] fetched_1;
    reg [63:0] fetched_2;

    always @* begin
        case (macro_0)
            2'd0: begin
                fetched_0 = ref_q0;
                fetched_1 = ref_q1;
                fetched_2 = ref_q2;
            end
            2'd1: begin
                fetched_0 = ref_q1;
                fetched_1 = ref_q2;
                fetched_2 = ref_q0;
            end
            default: begin
                fetched_0 = ref_q2;
                fetched_1 = ref_q0;
                fetched_2 = ref_q1;
            end
        endcase
    end

    wire capture_low  = issue_valid && (slot == 3'd4);
    wire capture_high = issue_valid && (slot == 3'd5);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            warp_ready <= 1'b0;
        else if (jdg_start)
            warp_ready <= 1'b0;
        else if (capture_high && issue_last)
            warp_ready <= 1'b1;
    end

    // Window, line j position p at bits [64(3j+p)+63 : 64(3j+p)]
    wire [6*192-1:0] window;

    genvar j;
    genvar p;
    generate
        for (j = 0; j < 6; j = j + 1) begin : line
            for (p = 0; p < 3; p = p + 1) begin : position
                reg  [63:0] word;
                wire        word_clk;
                wire        load = (j < 3 ? capture_low : capture_high) && (issue_pos == p);

                clock_gate u_gate (
                    .clk        (clk),
                    .enable     (load),
                    .test_enable(test_mode),
                    .gclk       (word_clk)
                );

                always @(posedge word_clk or negedge rst_n) begin
                    if (!rst_n)
                        word <= 64'd0;
                    else if (load)
                        word <= (j % 3 == 0) ? fetched_0 : (j % 3 == 1) ? fetched_1 : fetched_2;
                end

                assign window[64*(3*j+p) +: 64] = word;
            end
        end
    endgenerate

    // Per-line clamp of the six lines
    reg  [2:0] line_low;
    reg  [2:0] line_high;
    wire [11:0] lines_below = jdg_h - 12'd1 - jdg_y;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            line_low  <= 3'd0;
            line_high <= 3'd5;
        end else if (jdg_start) begin
            line_low  <= (jdg_y == 12'd0) ? 3'd2 : (jdg_y == 12'd1) ? 3'd1 : 3'd0;
            line_high <= (lines_below >= 12'd3) ? 3'd5 : 3'd2 + lines_below[2:0];
        end
    end

    // Pixel x and its word position, at count x + 5
    reg  [8:0] pixel_x;
    reg  [1:0] pixel_pos;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            pixel_x <= 9'd0;
        else if (jdg_start)
            pixel_x <= 9'd0;
        else if (disp_valid)
            pixel_x <= pixel_x + 9'd1;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            pixel_pos <= 2'd0;
        else if (count == 10'd4)
            pixel_pos <= base;
        else if (disp_valid && pixel_x[2:0] == 3'd7)
            pixel_pos <= mod3_plus(pixel_pos, 2'd1);
    end

    // Stage 1: sample positions
    function [4:0] clamp_x;
        input signed [10:0] value;
        begin
            if (value < 11'sd0)
                clamp_x = 5'd0;
            else if (value > 11'sd511)
                clamp_x = 5'd31;
            else
                clamp_x = value[4:0];
        end
    endfunction

    function [4:0] window_index;
        input [4:0] pixel;
        input [1:0] centre;
        input [1:0] centre_pos;
        reg   [1:0] step;
        reg   [1:0] pos;
        begin
            step = pixel[4:3] - centre;
            if (step == 2'd1)
                pos = mod3_plus(centre_pos, 2'd1);
            else if (step == 2'd3)
                pos = mod3_plus(centre_pos, 2'd2);
            else
                pos = centre_pos;
            window_index = {pos, pixel[2:0]};
        end
    endfunction

    function [2:0] clamp_line;
        input signed [3:0] value;
        input [2:0]        low;
        input [2:0]        high;
        begin
            if (value < $signed({1'b0, low}))
                clamp_line = low;
            else if (value > $signed({1'b0, high}))
                clamp_line = high;
            else
                clamp_line = value[2:0];
        end
    endfunction

    // Window index for each whole-pixel step from -4 to 4, so that the
    // displacement only picks one of them
    wire [44:0] step_index;

    genvar t;
    generate
        for (t = 0; t < 9; t = t + 1) begin : step_candidate
            localparam signed [10:0] STEP = t - 4;
            wire signed [10:0] sample = $signed({2'b00, pixel_x}) + STEP;

            assign step_index[5*t +: 5] = window_index(clamp_x(sample), pixel_x[4:3], pixel_pos);
        end
    endgenerate

    wire [3:0] step_a = {1'b0, ~disp_dx[5], disp_dx[4:3]};
    wire [3:0] step_b = step_a + 4'd1;

    // Displacements beyond two lines cannot occur with RY up to 2
    wire signed [3:0] step_y   = {disp_dy[5], disp_dy[5:3]};
    wire signed [3:0] step_lim = (step_y < -4'sd2) ? -4'sd2 : (step_y > 4'sd2) ? 4'sd2 : step_y;
    wire signed [3:0] upper_raw = step_lim + 4'sd2;
    wire signed [3:0] lower_raw = step_lim + 4'sd3;

    reg        s1_valid;
    reg  [4:0] s1_index_a;
    reg  [4:0] s1_index_b;
    reg  [2:0] s1_upper;
    reg  [2:0] s1_lower;
    reg  [2:0] s1_fx;
    reg  [2:0] s1_fy;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s1_valid   <= 1'b0;
            s1_index_a <= 5'd0;
            s1_index_b <= 5'd0;
            s1_upper   <= 3'd0;
            s1_lower   <= 3'd0;
            s1_fx      <= 3'd0;
            s1_fy      <= 3'd0;
        end else begin
            s1_valid   <= disp_valid;
            s1_index_a <= step_index[5*step_a +: 5];
            s1_index_b <= step_index[5*step_b +: 5];
            s1_upper   <= clamp_line(upper_raw, line_low, line_high);
            s1_lower   <= clamp_line(lower_raw, line_low, line_high);
            s1_fx      <= disp_dx[2:0];
            s1_fy      <= disp_dy[2:0];
        end
    end

    // Stage 2: pick the four template pixels
    function [191:0] pick_line;
        input [6*192-1:0] lines;
        input [2:0]       index;
        begin
            case (index)
                3'd0:    pick_line = lines[191:0];
                3'd1:    pick_line = lines[383:192];
                3'd2:    pick_line = lines[575:384];
                3'd3:    pick_line = lines[767:576];
                3'd4:    pick_line = lines[959:768];
                default: pick_line = lines[1151:960];
            endcase
        end
    endfunction

    // Window pixel 24 and above does not exist and reads as zero
    function [7:0] pick_pixel;
        input [191:0] line;
        input [4:0]   index;
        integer       entry;
        begin
            pick_pixel = 8'd0;
            for (entry = 0; entry < 24; entry = entry + 1)
                if (index == entry)
                    pick_pixel = line[8*entry +: 8];
        end
    endfunction

    wire [191:0] upper_line = pick_line(window, s1_upper);
    wire [191:0] lower_line = pick_line(window, s1_lower);

    reg        s2_valid;
    reg  [7:0] s2_a;
    reg  [7:0] s2_b;
    reg  [7:0] s2_c;
    reg  [7:0] s2_e;
    reg  [2:0] s2_fx;
    reg  [2:0] s2_fy;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s2_valid <= 1'b0;
            s2_a     <= 8'd0;
            s2_b     <= 8'd0;
            s2_c     <= 8'd0;
            s2_e     <= 8'd0;
            s2_fx    <= 3'd0;
            s2_fy    <= 3'd0;
        end else begin
            s2_valid <= s1_valid;
            s2_a     <= pick_pixel(upper_line, s1_index_a);
            s2_b     <= pick_pixel(upper_line, s1_index_b);
            s2_c     <= pick_pixel(lower_line, s1_index_a);
            s2_e     <= pick_pixel(lower_line, s1_index_b);
            s2_fx    <= s1_fx;
            s2_fy    <= s1_fy;
        end
    end

    // Stage 3: horizontal blend
    wire [3:0] weight_west = 4'd8 - {1'b0, s2_fx};

    reg        s3_valid;
    reg [10:0] s3_upper;
    reg [10:0] s3_lower;
    reg  [2:0] s3_fy;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s3_valid <= 1'b0;
            s3_upper <= 11'd0;
            s3_lower <= 11'd0;
            s3_fy    <= 3'd0;
        end else begin
            s3_valid <= s2_valid;
            s3_upper <= {3'd0, s2_a} * {7'd0, weight_west} + {3'd0, s2_b} * {8'd0, s2_fx};
            s3_lower <= {3'd0, s2_c} * {7'd0, weight_west} + {3'd0, s2_e} * {8'd0, s2_fx};
            s3_fy    <= s2_fy;
        end
    end

    // Stage 4: vertical blend and rounding
    wire [3:0]  weight_north = 4'd8 - {1'b0, s3_fy};
    wire [13:0] blended = {3'd0, s3_upper} * {10'd0, weight_north} +
                          {3'd0, s3_lower} * {11'd0, s3_fy} + 14'd32;

    wire unused_bits = &{1'b0, blended[5:0]};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            warp_valid <= 1'b0;
            warp_data  <= 8'd0;
        end else begin
            warp_valid <= s3_valid;
            warp_data  <= blended[13:6];
        end
    end

endmodule
