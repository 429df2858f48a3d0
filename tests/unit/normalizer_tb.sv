// Normalizer unit test against the score and peak formulas
`timescale 1ns/1ps

module normalizer_tb;

    parameter int RX = 2;
    parameter int RY = 2;
    parameter int SEED = 1;

    localparam int SPAN_X = 2 * RX + 1;
    localparam int SHIFTS = (2 * RY + 1) * SPAN_X;

    logic         clk = 1'b0;
    logic         rst_n = 1'b0;
    logic         tot_valid = 1'b0;
    logic [2:0]   tot_row = 3'd0;
    logic [5:0]   tot_col = 6'd0;
    logic [1:0]   tot_row3 = 2'd0;
    logic         tot_first_row = 1'b0;
    logic [95:0]  tot_data = '0;
    logic         img_start = 1'b0;
    logic [11:0]  img_y = 12'd0;
    logic [15:0]  img_contrast = 16'd0;
    logic         stats_en;
    logic [8:0]   stats_addr;
    logic [63:0]  stats_q;
    logic         peak_valid;
    logic [5:0]   peak_col;
    logic [1:0]   peak_row3;
    logic         peak_first_row;
    logic [2:0]   peak_dx;
    logic [2:0]   peak_dy;
    logic         peak_low;
    logic         norm_row_done;

    normalizer #(.RX(RX), .RY(RY)) dut (
        .clk(clk), .rst_n(rst_n),
        .tot_valid(tot_valid), .tot_row(tot_row), .tot_col(tot_col), .tot_row3(tot_row3),
        .tot_first_row(tot_first_row), .tot_data(tot_data),
        .img_start(img_start), .img_y(img_y), .img_contrast(img_contrast),
        .stats_en(stats_en), .stats_addr(stats_addr), .stats_q(stats_q),
        .peak_valid(peak_valid), .peak_col(peak_col), .peak_row3(peak_row3), .peak_first_row(peak_first_row),
        .peak_dx(peak_dx), .peak_dy(peak_dy), .peak_low(peak_low), .norm_row_done(norm_row_done)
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

    // statistics memory, q holds the last read word
    logic [63:0] stats_mem [0:511];
    logic        read_pending;
    logic [8:0]  read_addr;
    bit          row_reads [0:511];

    always @(posedge clk) begin
        read_pending <= stats_en;
        read_addr <= stats_addr;
        if (read_pending) stats_q <= stats_mem[read_addr];
        if (stats_en) row_reads[stats_addr] = 1'b1;
    end

    typedef struct {
        int col;
        logic [1:0] row3;
        bit first_row;
        int dx;
        int dy;
        bit low;
    } peak_t;

    peak_t expected [$];
    int row_done_count = 0;

    always @(posedge clk) begin
        peak_t p;
        if (peak_valid) begin
            if (expected.size() == 0) begin
                check(0, "unexpected peak");
            end else begin
                p = expected.pop_front();
                check(peak_col == p.col && peak_row3 == p.row3 && peak_first_row == p.first_row,
                      $sformatf("peak tags col %0d", p.col));
                check(peak_low == p.low && $signed(peak_dx) == p.dx && $signed(peak_dy) == p.dy,
                      $sformatf("peak col %0d: got (%0d, %0d) low %0d, expected (%0d, %0d) low %0d", p.col,
                                $signed(peak_dx), $signed(peak_dy), peak_low, p.dx, p.dy, p.low));
            end
        end
        if (norm_row_done) begin
            row_done_count++;
            for (int a = 0; a < 512; a++) check(row_reads[a], $sformatf("word %0d not read before the row was done", a));
        end
    end

    // one tile: fields 0 to 27 and the statistics bits
    logic [23:0]  fields [0:63][0:27];
    logic [511:0] stats [0:63];

    task automatic make_tile(int col, int mode, int contrast, ref peak_t p);
        longint si = 0;
        longint sii = 0;
        longint best = 0;
        int best_shift = -1;
        longint variance;
        bit flag;
        int pixel_max;
        stats[col] = '0;
        pixel_max = (mode == 1) ? 4 : 256;
        for (int k = 0; k < 64; k++) begin
            int v;
            v = (mode == 2) ? 255 : $urandom % pixel_max;
            si += v;
            sii += v * v;
        end
        fields[col][0] = 24'(si);
        fields[col][1] = 24'(sii);
        for (int s = 0; s < 26; s++) begin
            logic [11:0] mean;
            logic [1:0] low_bits;
            logic [2:0] e;
            logic [4:0] m;
            longint x;
            longint sr;
            longint n;
            longint score;
            x = (mode == 2) ? 4161600 : $urandom % 4161601;
            mean = 12'($urandom);
            low_bits = 2'($urandom);
            e = 3'($urandom);
            m = 5'($urandom);
            // ties between neighbouring shifts
            if (mode == 3 && s > 0 && s % 3 != 0) begin
                x = fields[col][s+1][21:0];
                low_bits = fields[col][s+1][23:22];
                mean = stats[col][20*(s-1)+8 +: 12];
                e = stats[col][20*(s-1)+5 +: 3];
                m = stats[col][20*(s-1) +: 5];
            end
            if (mode == 2) begin
                mean = 12'hfff;
                e = 3'd7;
                m = 5'd31;
            end
            fields[col][s+2] = {low_bits, 22'(x)};
            if (s < SHIFTS) stats[col][20*s +: 20] = {mean, e, m};
            sr = 4 * longint'(mean) + low_bits;
            n = 64 * x - si * sr;
            score = n * (32 + m) * (longint'(1) << e);
            if (s < SHIFTS && (best_shift < 0 || score > best)) begin
                best = score;
                best_shift = s;
            end
        end
        flag = ($urandom % 16 == 0);
        stats[col][500] = flag;
        variance = 64 * sii - si * si;
        p.col = col;
        p.low = ((variance >> 12) < contrast) || flag;
        p.dx = p.low ? 0 : best_shift % SPAN_X - RX;
        p.dy = p.low ? 0 : best_shift / SPAN_X - RY;
        for (int i = 0; i < 8; i++) stats_mem[8*col+i] = stats[col][64*i +: 64];
    endtask

    task automatic tile_row(int row, int spacing_mode);
        int contrast;
        contrast = (row % 2) ? $urandom % 65536 : $urandom % 64;
        for (int a = 0; a < 512; a++) row_reads[a] = 1'b0;
        for (int col = 0; col < 64; col++) begin
            peak_t p;
            int mode;
            mode = (col < 4) ? col : $urandom % 4;
            make_tile(col, mode, contrast, p);
            p.row3 = 2'(row % 3);
            p.first_row = (row == 0);
            expected.push_back(p);
        end
        // line 7 starts, totals follow the correlator's delay
        img_start <= 1'b1;
        img_y <= 12'(8 * row + 7);
        img_contrast <= 16'(contrast);
        @(posedge clk);
        img_start <= 1'b0;
        img_contrast <= 16'($urandom);
        repeat (30 + $urandom % 10) @(posedge clk);
        for (int col = 0; col < 64; col++) begin
            for (int k = 0; k < 7; k++) begin
                tot_valid <= 1'b1;
                tot_row <= 3'(k);
                tot_col <= 6'(col);
                tot_row3 <= 2'(row % 3);
                tot_first_row <= (row == 0);
                for (int j = 0; j < 4; j++) tot_data[24*j +: 24] <= fields[col][4*k+j];
                @(posedge clk);
            end
            tot_valid <= 1'b0;
            tot_data <= 96'($urandom);
            repeat ((spacing_mode == 0 || $urandom % 2) ? 1 : 1 + $urandom % 6) @(posedge clk);
            // the next line may start before the row is finished
            if (col == 62) begin
                img_start <= 1'b1;
                img_y <= 12'(8 * row + 8);
                img_contrast <= 16'($urandom);
            end else begin
                img_start <= 1'b0;
            end
        end
        img_start <= 1'b0;
        repeat (40) @(posedge clk);
    endtask

    initial begin
        void'($urandom(SEED));
        repeat (3) @(posedge clk);
        rst_n <= 1'b1;
        repeat (3) @(posedge clk);
        for (int row = 0; row < 8; row++) tile_row(row, row % 2);
        check(expected.size() == 0, "peaks missing at the end");
        check(row_done_count == 8, "row done pulses");
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

    initial begin
        #5ms;
        $display("timeout");
        $display("%0d passed, %0d failed", passed, failed + 1);
        $finish;
    end

endmodule
