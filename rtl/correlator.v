// Correlator: every image pixel is multiplied by the template pixel of each
// shift (dx, dy) and summed over the 8 pixels of a tile segment, beside sum I,
// sum I^2 and the template sums mod 4. A fetch engine reads one strip word a
// line per slot period into a small queue, well ahead of the pixels, which
// pass through a fixed delay so the line windows are loaded whatever the
// phase of slot. Each window is a shift register that moves one pixel per
// pixel, so every lane taps a fixed position.
module correlator #(
    parameter RX = 2,
    parameter RY = 2
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         test_mode,
    input  wire [2:0]   slot,

    input  wire         pix_valid,
    input  wire [7:0]   pix_data,
    // pixels are counted locally, the position is not needed
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [8:0]   pix_x,
    /* verilator lint_on UNUSEDSIGNAL */

    input  wire         img_start,
    input  wire [11:0]  img_y,
    input  wire [11:0]  img_h,
    input  wire [4:0]   img_strip,
    input  wire [1:0]   img_row3,
    input  wire         img_first_row,

    input  wire [63:0]  ref_q0,
    input  wire [63:0]  ref_q1,
    input  wire [63:0]  ref_q2,
    output reg  [2:0]   corr_ref_en,
    output reg  [8:0]   corr_ref_addr0,
    output reg  [8:0]   corr_ref_addr1,
    output reg  [8:0]   corr_ref_addr2,

    output reg          drain_valid,
    output reg  [5:0]   drain_col,
    output reg          drain_first,
    output reg          drain_last,
    output reg  [1:0]   drain_row3,
    output reg          drain_first_row,
    output wire [671:0] drain_data
);

    localparam LINES = 2 * RY + 1;
    localparam SPAN_X = 2 * RX + 1;
    localparam SHIFTS = LINES * SPAN_X;
    localparam FETCH_LINES = (LINES > 3) ? 6 : 3;

    // Pixel delay from input to window taps. Word 1 of a line can need two
    // slot periods plus the read latency after img_start, and the first
    // pixel must not reach the windows before it.
    localparam DELAY = 26;

    // Window positions 8-RX to 23, position p holds pixel 8c-8+u+p
    localparam WINDOW = 16 + RX;

    // ------------------------------------------------------------------
    // Input line parameters

    reg       in_first;
    reg       in_last;
    reg [1:0] in_row3;
    reg       in_first_row;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_first <= 1'b0;
            in_last <= 1'b0;
            in_row3 <= 2'd0;
            in_first_row <= 1'b0;
        end else if (img_start) begin
            in_first <= (img_y[2:0] == 3'd0);
            in_last <= (img_y[2:0] == 3'd7);
            in_row3 <= img_row3;
            in_first_row <= img_first_row;
        end
    end

    // Clamped lines: the window of offset dy reads frame line
    // y + max(-top, min(dy, bottom)); distinct lines are numbered from 0
    wire [11:0] lines_below = img_h - img_y - 12'd1;
    wire [2:0]  start_top = (img_y < RY) ? img_y[2:0] : RY[2:0];
    wire [2:0]  start_bottom = (lines_below < RY) ? lines_below[2:0] : RY[2:0];
    wire [4:0]  start_base = (img_strip >= {2'd0, start_top})
                           ? img_strip - {2'd0, start_top}
                           : img_strip + 5'd24 - {2'd0, start_top};

    // ------------------------------------------------------------------
    // Pixel delay line

    reg [10*DELAY-1:0] delay_line;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            delay_line <= {10*DELAY{1'b0}};
        end else begin
            delay_line <= {delay_line[10*DELAY-11:0], pix_valid, pix_valid & img_start, pix_data};
        end
    end

    wire       tap_valid = delay_line[10*DELAY-1];
    wire       tap_start = delay_line[10*DELAY-2];
    wire [7:0] tap_pixel = delay_line[10*DELAY-3:10*DELAY-10];

    // ------------------------------------------------------------------
    // Fetch engine

    reg       pend_valid;
    reg [4:0] pend_base;
    reg [2:0] pend_top;
    reg [2:0] pend_span;

    reg       fetch_active;
    reg [2:0] fetch_top;
    reg [2:0] fetch_span;
    reg [5:0] fetch_word;

    reg       req_busy;
    reg [1:0] req_macro0;
    reg [2:0] req_top;
    reg [2:0] req_span;

    reg [1:0] queue_count;
    reg [1:0] queue_write;
    reg [1:0] queue_read;

    // Three groups: two wait for the next line while the current one
    // finishes, and the third must follow within a segment of its start.
    wire fetch_issue = fetch_active && (slot == 3'd6) && (queue_count != 2'd3);

    // Word w of strip line L is at address (64L + w) div 3 of macro
    // (L + w) mod 3. Each distinct line k (strip line base + k) keeps its
    // address and the group keeps the macro of line 0, both stepped per word,
    // because the division does not fit between slot 6 and the request.
    reg [1:0]               fetch_macro0;
    reg [9*FETCH_LINES-1:0] fetch_address;
    reg [9*FETCH_LINES-1:0] req_address;

    wire [1:0] fetch_macro0_next = (fetch_macro0 == 2'd2) ? 2'd0 : fetch_macro0 + 2'd1;

    // address of word 0 of strip line (base + line) mod 24
    function [8:0] line_address;
        input [4:0] base;
        input [2:0] line;
        reg   [5:0] raised;
        reg   [4:0] strip_line;
        begin
            raised = {1'b0, base} + {3'd0, line};
            strip_line = (raised >= 6'd24) ? raised[4:0] - 5'd24 : raised[4:0];
            line_address = {4'd0, strip_line} * 9'd21 + {4'd0, strip_line} / 9'd3;
        end
    endfunction

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pend_valid <= 1'b0;
            pend_base <= 5'd0;
            pend_top <= 3'd0;
            pend_span <= 3'd0;
            fetch_active <= 1'b0;
            fetch_top <= 3'd0;
            fetch_span <= 3'd0;
            fetch_word <= 6'd0;
            fetch_macro0 <= 2'd0;
            req_busy <= 1'b0;
            req_macro0 <= 2'd0;
            req_top <= 3'd0;
            req_span <= 3'd0;
        end else begin
            // next line waits until the engine is free
            if (img_start) begin
                pend_valid <= 1'b1;
                pend_base <= start_base;
                pend_top <= start_top;
                pend_span <= start_top + start_bottom;
            end else if (pend_valid && !fetch_active) begin
                pend_valid <= 1'b0;
            end

            if (pend_valid && !fetch_active) begin
                fetch_active <= 1'b1;
                fetch_top <= pend_top;
                fetch_span <= pend_span;
                fetch_word <= 6'd0;
                fetch_macro0 <= modulo3({2'd0, pend_base});
            end else if (fetch_issue) begin
                fetch_word <= fetch_word + 6'd1;
                fetch_macro0 <= fetch_macro0_next;
                if (fetch_word == 6'd63) begin
                    fetch_active <= 1'b0;
                end
            end

            // one word group in flight, slot 6 to slot 3
            if (fetch_issue) begin
                req_busy <= 1'b1;
                req_macro0 <= fetch_macro0;
                req_top <= fetch_top;
                req_span <= fetch_span;
            end else if (slot == 3'd3) begin
                req_busy <= 1'b0;
            end
        end
    end

    genvar fetch_line;

    generate
        for (fetch_line = 0; fetch_line < FETCH_LINES; fetch_line = fetch_line + 1) begin : fetch_lines
            localparam [2:0] LINE = fetch_line;
            wire [1:0] macro = modulo3({5'd0, fetch_macro0} + {4'd0, LINE});

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    fetch_address[9*fetch_line +: 9] <= 9'd0;
                    req_address[9*fetch_line +: 9] <= 9'd0;
                end else begin
                    if (pend_valid && !fetch_active) begin
                        fetch_address[9*fetch_line +: 9] <= line_address(pend_base, LINE);
                    end else if (fetch_issue && macro == 2'd2) begin
                        fetch_address[9*fetch_line +: 9] <= fetch_address[9*fetch_line +: 9] + 9'd1;
                    end
                    if (fetch_issue) begin
                        req_address[9*fetch_line +: 9] <= fetch_address[9*fetch_line +: 9];
                    end
                end
            end
        end
    endgenerate

    // the remainder's upper bits are always zero
    /* verilator lint_off UNUSEDSIGNAL */
    function [1:0] modulo3;
        input [6:0] value;
        reg   [6:0] remainder;
        begin
            remainder = value % 7'd3;
            modulo3 = remainder[1:0];
        end
    endfunction
    /* verilator lint_on UNUSEDSIGNAL */

    // enable and address for one macro, distinct line k sits in macro
    // (macro0 + k) mod 3, lines 3 to 5 in the second request slot
    function [9:0] request;
        input [1:0] macro;
        input       phase;
        input [1:0] first_macro;
        input [2:0] span;
        input [9*FETCH_LINES-1:0] address;
        reg   [2:0] line;
        integer     entry;
        begin
            line = ({1'b0, macro} + 3'd3 - {1'b0, first_macro}) % 3'd3;
            line = line + (phase ? 3'd3 : 3'd0);
            request = 10'd0;
            for (entry = 0; entry < FETCH_LINES; entry = entry + 1) begin
                if (line == entry) begin
                    request[9] = (line <= span);
                    request[8:0] = address[9*entry +: 9];
                end
            end
        end
    endfunction

    wire [9:0] next_request0 = request(2'd0, slot == 3'd0, req_macro0, req_span, req_address);
    wire [9:0] next_request1 = request(2'd1, slot == 3'd0, req_macro0, req_span, req_address);
    wire [9:0] next_request2 = request(2'd2, slot == 3'd0, req_macro0, req_span, req_address);

    // requests on the outputs in slots 0 and 1 only
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            corr_ref_en <= 3'd0;
            corr_ref_addr0 <= 9'd0;
            corr_ref_addr1 <= 9'd0;
            corr_ref_addr2 <= 9'd0;
        end else if (req_busy && (slot == 3'd7 || slot == 3'd0)) begin
            corr_ref_en <= {next_request2[9], next_request1[9], next_request0[9]};
            corr_ref_addr0 <= next_request0[8:0];
            corr_ref_addr1 <= next_request1[8:0];
            corr_ref_addr2 <= next_request2[8:0];
        end else begin
            corr_ref_en <= 3'd0;
        end
    end

    // ------------------------------------------------------------------
    // Word queue, one word a line per group

    wire [64*LINES-1:0] queue_data0;
    wire [64*LINES-1:0] queue_data1;
    wire [64*LINES-1:0] queue_data2;

    wire capture_phase0 = req_busy && (slot == 3'd2);
    wire capture_phase1 = req_busy && (slot == 3'd3);

    genvar line_index;

    generate
        for (line_index = 0; line_index < LINES; line_index = line_index + 1) begin : capture
            wire [3:0] raised = line_index + req_top;
            wire [2:0] line = (raised < RY) ? 3'd0
                            : (raised - RY > req_span) ? req_span
                            : raised[2:0] - RY[2:0];
            wire [2:0] macro = ({1'b0, req_macro0} + line) % 3'd3;
            wire [63:0] word = (macro == 3'd0) ? ref_q0 : (macro == 3'd1) ? ref_q1 : ref_q2;
            reg         phase;
            reg  [63:0] entry0;
            reg  [63:0] entry1;
            reg  [63:0] entry2;

            // Registered so that the gate enables stay shallow. The request
            // group is stable from slot 7 to slot 5, over both capture slots.
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    phase <= 1'b0;
                end else begin
                    phase <= (line >= 3'd3);
                end
            end

            // The loads stay beside the gates, which are open in test mode.
            wire load = phase ? capture_phase1 : capture_phase0;
            wire gclk0;
            wire gclk1;
            wire gclk2;

            clock_gate u_gate0 (.clk(clk), .enable(load && queue_write == 2'd0), .test_enable(test_mode), .gclk(gclk0));
            clock_gate u_gate1 (.clk(clk), .enable(load && queue_write == 2'd1), .test_enable(test_mode), .gclk(gclk1));
            clock_gate u_gate2 (.clk(clk), .enable(load && queue_write == 2'd2), .test_enable(test_mode), .gclk(gclk2));

            always @(posedge gclk0) begin
                if (load && queue_write == 2'd0) begin
                    entry0 <= word;
                end
            end

            always @(posedge gclk1) begin
                if (load && queue_write == 2'd1) begin
                    entry1 <= word;
                end
            end

            always @(posedge gclk2) begin
                if (load && queue_write == 2'd2) begin
                    entry2 <= word;
                end
            end

            assign queue_data0[64*line_index +: 64] = entry0;
            assign queue_data1[64*line_index +: 64] = entry1;
            assign queue_data2[64*line_index +: 64] = entry2;
        end
    endgenerate

    wire [64*LINES-1:0] queue_head = (queue_read == 2'd0) ? queue_data0
                                   : (queue_read == 2'd1) ? queue_data1 : queue_data2;
    wire [64*LINES-1:0] queue_next = (queue_read == 2'd0) ? queue_data1
                                   : (queue_read == 2'd1) ? queue_data2 : queue_data0;

    // ------------------------------------------------------------------
    // Line windows

    reg       window_ready;
    reg [8:0] next_x;

    wire [8:0] tap_x = tap_start ? 9'd0 : next_x;
    wire [2:0] tap_u = tap_x[2:0];
    wire [5:0] tap_col = tap_x[8:3];
    wire       segment_end = tap_valid && (tap_u == 3'd7);
    wire       line_end = segment_end && (tap_col == 6'd63);
    wire       load_queue = segment_end && (tap_col < 6'd62);
    wire       load_edge = segment_end && (tap_col == 6'd62);
    wire       window_init = (line_end || (!window_ready && !tap_valid)) && (queue_count >= 2'd2);
    wire       window_shift = tap_valid && !window_init;

    wire [1:0] queue_pops = window_init ? 2'd2 : load_queue ? 2'd1 : 2'd0;
    wire [2:0] read_sum = {1'b0, queue_read} + {1'b0, queue_pops};
    wire [1:0] read_advanced = (read_sum == 3'd3) ? 2'd0 : (read_sum == 3'd4) ? 2'd1 : read_sum[1:0];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            queue_count <= 2'd0;
            queue_write <= 2'd0;
            queue_read <= 2'd0;
            window_ready <= 1'b0;
            next_x <= 9'd0;
        end else begin
            queue_count <= queue_count + {1'b0, capture_phase1} - queue_pops;
            if (capture_phase1) begin
                queue_write <= (queue_write == 2'd2) ? 2'd0 : queue_write + 2'd1;
            end
            if (queue_pops != 2'd0) begin
                queue_read <= read_advanced;
            end
            if (window_init) begin
                window_ready <= 1'b1;
            end else if (line_end) begin
                window_ready <= 1'b0;
            end
            if (tap_valid) begin
                next_x <= tap_x + 9'd1;
            end
        end
    end

    wire [8*SHIFTS-1:0] lane_template;

    generate
        for (line_index = 0; line_index < LINES; line_index = line_index + 1) begin : window
            reg  [8*WINDOW-1:0] pixels;
            wire [63:0] head = queue_head[64*line_index +: 64];
            wire [63:0] next = queue_next[64*line_index +: 64];
            wire [7:0]  edge_pixel = pixels[8*(16-(8-RX)) +: 8];
            wire [8*WINDOW-1:0] shifted = {pixels[8*WINDOW-1 -: 8], pixels[8*WINDOW-1:8]};
            wire [63:0] next_word = load_edge ? {8{edge_pixel}} : head;

            // A new line is loaded once its words 0 and 1 are queued,
            // at the previous line's last pixel or later in the gap.
            always @(posedge clk) begin
                if (window_init) begin
                    pixels <= {next, head, {RX{head[7:0]}}};
                end else if (window_shift && (load_queue || load_edge)) begin
                    pixels <= {next_word, shifted[8*(8+RX)-1:0]};
                end else if (window_shift) begin
                    pixels <= shifted;
                end
            end

            // taps for dx = -RX..RX
            genvar dx_index;
            for (dx_index = 0; dx_index < SPAN_X; dx_index = dx_index + 1) begin : tap
                reg [7:0] template_pixel;

                always @(posedge clk) begin
                    if (tap_valid) begin
                        template_pixel <= pixels[8*dx_index +: 8];
                    end
                end

                assign lane_template[8*(line_index*SPAN_X+dx_index) +: 8] = template_pixel;
            end
        end
    endgenerate

    // ------------------------------------------------------------------
    // Lane inputs

    reg       lane_valid;
    reg       lane_first;
    reg       lane_last;
    reg [5:0] lane_col;
    reg [7:0] lane_pixel;
    reg       lane_line_first;
    reg       lane_line_last;
    reg [1:0] lane_row3;
    reg       lane_first_row;

    reg       line_first;
    reg       line_last;
    reg [1:0] line_row3;
    reg       line_first_row;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            line_first <= 1'b0;
            line_last <= 1'b0;
            line_row3 <= 2'd0;
            line_first_row <= 1'b0;
            lane_valid <= 1'b0;
            lane_first <= 1'b0;
            lane_last <= 1'b0;
            lane_col <= 6'd0;
            lane_pixel <= 8'd0;
            lane_line_first <= 1'b0;
            lane_line_last <= 1'b0;
            lane_row3 <= 2'd0;
            lane_first_row <= 1'b0;
        end else begin
            if (tap_valid && tap_start) begin
                line_first <= in_first;
                line_last <= in_last;
                line_row3 <= in_row3;
                line_first_row <= in_first_row;
            end
            lane_valid <= tap_valid;
            if (tap_valid) begin
                lane_first <= (tap_u == 3'd0);
                lane_last <= (tap_u == 3'd7);
                lane_col <= tap_col;
                lane_pixel <= tap_pixel;
                lane_line_first <= tap_start ? in_first : line_first;
                lane_line_last <= tap_start ? in_last : line_last;
                lane_row3 <= tap_start ? in_row3 : line_row3;
                lane_first_row <= tap_start ? in_first_row : line_first_row;
            end
        end
    end

    // ------------------------------------------------------------------
    // Products, registered ahead of the sums

    reg       product_valid;
    reg       product_first;
    reg       product_last;
    reg [5:0] product_col;
    reg [7:0] product_pixel;
    reg       product_line_first;
    reg       product_line_last;
    reg [1:0] product_row3;
    reg       product_first_row;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            product_valid <= 1'b0;
            product_first <= 1'b0;
            product_last <= 1'b0;
            product_col <= 6'd0;
            product_pixel <= 8'd0;
            product_line_first <= 1'b0;
            product_line_last <= 1'b0;
            product_row3 <= 2'd0;
            product_first_row <= 1'b0;
        end else begin
            product_valid <= lane_valid;
            if (lane_valid) begin
                product_first <= lane_first;
                product_last <= lane_last;
                product_col <= lane_col;
                product_pixel <= lane_pixel;
                product_line_first <= lane_line_first;
                product_line_last <= lane_line_last;
                product_row3 <= lane_row3;
                product_first_row <= lane_first_row;
            end
        end
    end

    // ------------------------------------------------------------------
    // Segment sums

    reg [10:0] sum_pixel;
    reg [18:0] sum_square;
    reg        sum_done;
    reg [5:0]  sum_col;
    reg        sum_line_first;
    reg        sum_line_last;
    reg [1:0]  sum_row3;
    reg        sum_first_row;

    wire [24*SHIFTS-1:0] sum_fields;

    genvar shift_index;

    generate
        for (shift_index = 0; shift_index < SHIFTS; shift_index = shift_index + 1) begin : lane
            wire [7:0]  template_pixel = lane_template[8*shift_index +: 8];
            reg  [7:0]  pixel;
            reg         first;
            reg  [15:0] product;
            reg         product_restart;
            reg  [1:0]  template_low;
            reg  [18:0] cross_sum;
            reg  [1:0]  template_sum;

            // own copies of the pixel and the segment start, against fan-out
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    pixel <= 8'd0;
                    first <= 1'b0;
                end else if (tap_valid) begin
                    pixel <= tap_pixel;
                    first <= (tap_u == 3'd0);
                end
            end

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    product <= 16'd0;
                    product_restart <= 1'b0;
                    template_low <= 2'd0;
                end else if (lane_valid) begin
                    product <= pixel * template_pixel;
                    product_restart <= first;
                    template_low <= template_pixel[1:0];
                end
            end

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    cross_sum <= 19'd0;
                    template_sum <= 2'd0;
                end else if (product_valid) begin
                    cross_sum <= (product_restart ? 19'd0 : cross_sum) + {3'd0, product};
                    template_sum <= (product_restart ? 2'd0 : template_sum) + template_low;
                end
            end

            assign sum_fields[24*shift_index +: 24] = {template_sum, 3'd0, cross_sum};
        end
    endgenerate

    reg [15:0] square;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            square <= 16'd0;
        end else if (lane_valid) begin
            square <= lane_pixel * lane_pixel;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sum_pixel <= 11'd0;
            sum_square <= 19'd0;
            sum_done <= 1'b0;
            sum_col <= 6'd0;
            sum_line_first <= 1'b0;
            sum_line_last <= 1'b0;
            sum_row3 <= 2'd0;
            sum_first_row <= 1'b0;
        end else begin
            sum_done <= product_valid && product_last;
            if (product_valid) begin
                sum_pixel <= (product_first ? 11'd0 : sum_pixel) + {3'd0, product_pixel};
                sum_square <= (product_first ? 19'd0 : sum_square) + {3'd0, square};
                sum_col <= product_col;
                sum_line_first <= product_line_first;
                sum_line_last <= product_line_last;
                sum_row3 <= product_row3;
                sum_first_row <= product_first_row;
            end
        end
    end

    // ------------------------------------------------------------------
    // Drain register, fields above the last shift are zero

    localparam DRAIN_BITS = 48 + 24 * SHIFTS;
    localparam DRAIN_GROUPS = (DRAIN_BITS + 95) / 96;

    wire [DRAIN_BITS-1:0]      drain_next = {sum_fields, 5'd0, sum_square, 13'd0, sum_pixel};
    wire [96*DRAIN_GROUPS-1:0] drain_fields;

    genvar group;

    generate
        for (group = 0; group < DRAIN_GROUPS; group = group + 1) begin : drain_group
            localparam WIDTH = (96 * group + 96 > DRAIN_BITS) ? DRAIN_BITS - 96 * group : 96;
            wire              gclk;
            reg [WIDTH-1:0]   fields;

            clock_gate u_gate (.clk(clk), .enable(sum_done), .test_enable(test_mode), .gclk(gclk));

            always @(posedge gclk or negedge rst_n) begin
                if (!rst_n) begin
                    fields <= {WIDTH{1'b0}};
                end else if (sum_done) begin
                    fields <= drain_next[96*group +: WIDTH];
                end
            end

            if (WIDTH < 96) begin : pad
                assign drain_fields[96*group +: 96] = {{(96-WIDTH){1'b0}}, fields};
            end else begin : full
                assign drain_fields[96*group +: 96] = fields;
            end
        end
    endgenerate

    assign drain_data = {{(672-96*DRAIN_GROUPS){1'b0}}, drain_fields};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            drain_valid <= 1'b0;
            drain_col <= 6'd0;
            drain_first <= 1'b0;
            drain_last <= 1'b0;
            drain_row3 <= 2'd0;
            drain_first_row <= 1'b0;
        end else begin
            drain_valid <= sum_done;
            if (sum_done) begin
                drain_col <= sum_col;
                drain_first <= sum_line_first;
                drain_last <= sum_line_last;
                drain_row3 <= sum_row3;
                drain_first_row <= sum_first_row;
            end
        end
    end

endmodule
