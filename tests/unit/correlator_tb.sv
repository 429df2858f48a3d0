// Correlator unit test against a behavioural tile-segment computation
`timescale 1ns/1ps

module correlator_tb;

    parameter int RX = 2;
    parameter int RY = 2;
    parameter int SEED = 1;

    localparam int SPAN_X = 2 * RX + 1;
    localparam int SHIFTS = (2 * RY + 1) * SPAN_X;

    logic         clk = 1'b0;
    logic         rst_n = 1'b0;
    logic [2:0]   slot;
    logic         pix_valid = 1'b0;
    logic [7:0]   pix_data = 8'd0;
    logic [8:0]   pix_x = 9'd0;
    logic         img_start = 1'b0;
    logic [11:0]  img_y = 12'd0;
    logic [11:0]  img_h = 12'd0;
    logic [4:0]   img_strip = 5'd0;
    logic [1:0]   img_row3 = 2'd0;
    logic         img_first_row = 1'b0;
    logic [63:0]  ref_q [0:2];
    logic [2:0]   corr_ref_en;
    logic [8:0]   corr_ref_addr [0:2];
    logic         drain_valid;
    logic [5:0]   drain_col;
    logic         drain_first;
    logic         drain_last;
    logic [1:0]   drain_row3;
    logic         drain_first_row;
    logic [671:0] drain_data;

    correlator #(.RX(RX), .RY(RY)) dut (
        .clk(clk), .rst_n(rst_n), .test_mode(1'b0), .slot(slot),
        .pix_valid(pix_valid), .pix_data(pix_data), .pix_x(pix_x),
        .img_start(img_start), .img_y(img_y), .img_h(img_h), .img_strip(img_strip),
        .img_row3(img_row3), .img_first_row(img_first_row),
        .ref_q0(ref_q[0]), .ref_q1(ref_q[1]), .ref_q2(ref_q[2]),
        .corr_ref_en(corr_ref_en),
        .corr_ref_addr0(corr_ref_addr[0]), .corr_ref_addr1(corr_ref_addr[1]), .corr_ref_addr2(corr_ref_addr[2]),
        .drain_valid(drain_valid), .drain_col(drain_col), .drain_first(drain_first), .drain_last(drain_last),
        .drain_row3(drain_row3), .drain_first_row(drain_first_row), .drain_data(drain_data)
    );

    always #4 clk = ~clk;

    int passed = 0;
    int failed = 0;

    task automatic check(input bit ok, input string what);
        if (ok) begin
            passed++;
        end else begin
            failed++;
            if (failed < 20) $display("FAIL %0t: %s", $time, what);
        end
    endtask

    // strip memory and slot schedule
    logic [63:0] strip_mem [0:2][0:511];
    logic        read_en [0:2];
    logic [8:0]  read_addr [0:2];
    int          slot_count;

    initial slot_count = $urandom(SEED) % 8;
    assign slot = slot_count[2:0];

    always @(posedge clk) begin
        slot_count <= (slot_count + 1) % 8;
        for (int m = 0; m < 3; m++) begin
            // other readers in slots 2 and 3 disturb q
            if (corr_ref_en[m]) begin
                read_en[m] <= 1'b1;
                read_addr[m] <= corr_ref_addr[m];
            end else if (slot == 3'd2 || slot == 3'd3) begin
                read_en[m] <= 1'b1;
                read_addr[m] <= 9'($urandom);
            end else begin
                read_en[m] <= 1'b0;
            end
            if (read_en[m]) ref_q[m] <= strip_mem[m][read_addr[m]];
            if (rst_n && corr_ref_en[m] && slot > 3'd1) check(0, "request outside slots 0 and 1");
        end
    end

    // window readiness seen inside the design
    always @(posedge clk) begin
        if (rst_n && dut.tap_valid && !dut.window_ready && !dut.window_init) check(0, "window not ready for a pixel");
        if (rst_n && dut.load_queue && dut.queue_count == 0) check(0, $sformatf("word queue empty at segment end, frame %0d line %0d", frame_index, current_y));
    end

    // frame content, line count n holds frame line y at strip line n mod 24
    logic [7:0] image [0:23][0:511];
    logic [7:0] tmpl [0:23][0:511];

    function automatic int clampi(int v, int lo, int hi);
        return v < lo ? lo : (v > hi ? hi : v);
    endfunction

    typedef struct {
        logic [671:0] data;
        int col;
        bit first;
        bit last;
        logic [1:0] row3;
        bit first_row;
    } drain_t;

    drain_t expected [$];

    task automatic expect_line(int y, int h, logic [1:0] row3, bit first_row);
        for (int c = 0; c < 64; c++) begin
            drain_t d;
            longint si = 0;
            longint sii = 0;
            d.data = '0;
            for (int u = 0; u < 8; u++) begin
                si += image[y][8*c+u];
                sii += image[y][8*c+u] * image[y][8*c+u];
            end
            d.data[23:0] = 24'(si);
            d.data[47:24] = 24'(sii);
            for (int s = 0; s < SHIFTS; s++) begin
                int dy = s / SPAN_X - RY;
                int dx = s % SPAN_X - RX;
                longint x_sum = 0;
                int t_sum = 0;
                for (int u = 0; u < 8; u++) begin
                    int tv = tmpl[clampi(y + dy, 0, h - 1)][clampi(8*c + u + dx, 0, 511)];
                    x_sum += image[y][8*c+u] * tv;
                    t_sum += tv;
                end
                d.data[24*(s+2) +: 22] = 22'(x_sum);
                d.data[24*(s+2)+22 +: 2] = 2'(t_sum);
            end
            d.col = c;
            d.first = (y % 8 == 0);
            d.last = (y % 8 == 7);
            d.row3 = row3;
            d.first_row = first_row;
            expected.push_back(d);
        end
    endtask

    always @(posedge clk) begin
        drain_t d;
        if (drain_valid) begin
            if (expected.size() == 0) begin
                check(0, "unexpected drain");
            end else begin
                d = expected.pop_front();
                check(drain_data === d.data, $sformatf("drain data col %0d", d.col));
                check(drain_col == d.col && drain_first == d.first && drain_last == d.last
                      && drain_row3 == d.row3 && drain_first_row == d.first_row,
                      $sformatf("drain tags col %0d", d.col));
            end
        end
    end

    int line_count = 0;
    int frame_index = 0;
    int current_y = 0;
    int last_start = -1000;
    int cycle = 0;
    always @(posedge clk) cycle <= cycle + 1;

    // one frame: template lines written to the strip first
    task automatic run_frame(int h, int gap_mode, int pattern);
        repeat (100) @(posedge clk);
        for (int y = 0; y < h; y++) begin
            int strip_line;
            strip_line = (line_count + y) % 24;
            for (int x = 0; x < 512; x++) begin
                case (pattern)
                    0: begin image[y][x] = 8'($urandom); tmpl[y][x] = 8'($urandom); end
                    1: begin image[y][x] = 8'd255; tmpl[y][x] = 8'd255; end
                    default: begin image[y][x] = 8'(x + 7*y); tmpl[y][x] = 8'(3*x ^ y); end
                endcase
            end
            for (int w = 0; w < 64; w++) begin
                logic [63:0] word;
                for (int k = 0; k < 8; k++) word[8*k +: 8] = tmpl[y][8*w+k];
                strip_mem[(strip_line + w) % 3][(64 * strip_line + w) / 3] = word;
            end
        end
        for (int y = 0; y < h; y++) begin
            logic [1:0] row3;
            bit first_row;
            int extra;
            row3 = 2'($urandom);
            first_row = 1'($urandom);
            extra = 0;
            expect_line(y, h, row3, first_row);
            // line start no earlier than 528 cycles after the previous one
            while (cycle < last_start + 528 || (gap_mode == 2 && extra < $urandom % 40)) begin
                @(posedge clk);
                extra++;
            end
            last_start = cycle;
            current_y = y;
            for (int x = 0; x < 512; x++) begin
                // gaps inside the line
                if (x > 0 && ((gap_mode == 1 && (x % 32) == 5) || (gap_mode == 2 && ($urandom % 8) == 0))) begin
                    pix_valid <= 1'b0;
                    img_start <= 1'b0;
                    @(posedge clk);
                end
                pix_valid <= 1'b1;
                pix_data <= image[y][x];
                pix_x <= 9'(x);
                img_start <= (x == 0);
                if (x == 0) begin
                    img_y <= 12'(y);
                    img_h <= 12'(h);
                    img_strip <= 5'((line_count + y) % 24);
                    img_row3 <= row3;
                    img_first_row <= first_row;
                end
                @(posedge clk);
            end
            pix_valid <= 1'b0;
            img_start <= 1'b0;
            img_y <= 12'($urandom);
        end
        line_count += h;
        frame_index++;
    endtask

    int frame_height [0:4] = '{16, 24, 16, 16, 24};
    int frame_gaps [0:4] = '{1, 0, 2, 0, 1};
    int frame_pattern [0:4] = '{0, 1, 0, 2, 0};

    initial begin
        repeat (3) @(posedge clk);
        rst_n <= 1'b1;
        repeat (5) @(posedge clk);
        // height, gap mode (1: back-to-back lines, 2: random gaps), content
        for (int frame = 0; frame < 5; frame++) begin
            run_frame(frame_height[frame], frame_gaps[frame], frame_pattern[frame]);
        end
        repeat (200) @(posedge clk);
        check(expected.size() == 0, "drains missing at the end");
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

    initial begin
        #20ms;
        $display("timeout");
        $display("%0d passed, %0d failed", passed, failed + 1);
        $finish;
    end

endmodule
