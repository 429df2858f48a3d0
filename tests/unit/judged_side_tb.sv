// Judged side (smoother, warp, judge) against a behavioural model
`timescale 1ns / 1ps

module judged_side_tb;

    localparam int FRAMES = 5;
    localparam int MAX_LINES = 128;
    localparam int MAX_ROWS = MAX_LINES / 8;

    int frame_height [FRAMES] = '{16, 24, 16, 32, 16};
    bit frame_warp   [FRAMES] = '{1, 1, 0, 1, 1};
    bit frame_tile   [FRAMES] = '{1, 1, 0, 1, 1};
    int frame_margin [FRAMES] = '{0, 5, 250, 2, 1};
    int frame_minrun [FRAMES] = '{1, 3, 0, 1, 2};
    bit frame_stall  [FRAMES] = '{0, 0, 0, 1, 1};
    int frame_base   [FRAMES];
    int total_lines;
    int total_rows;

    int passed = 0;
    int failed = 0;
    bit inject_error;
    bit wide_x;
    logic test_mode = 1'b0;

    task automatic check(input bit ok, input string what);
        if (ok) passed++;
        else begin
            failed++;
            if (failed < 20) $display("FAIL %s", what);
        end
    endtask

    // Clock, reset and slot counter
    logic clk = 1'b0;
    logic rst_n = 1'b0;
    logic [2:0] slot;
    always #4 clk = ~clk;

    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n) slot <= 3'd0;
        else slot <= slot + 3'd1;

    // Reference data
    byte unsigned template_px [MAX_LINES + 8][512];
    byte unsigned image_px    [MAX_LINES + 24][512];
    byte unsigned tol_below   [MAX_LINES + 8][512];
    byte unsigned tol_above   [MAX_LINES + 8][512];
    int  peak_x [MAX_ROWS][64];
    int  peak_y [MAX_ROWS][64];
    bit  peak_l [MAX_ROWS][64];
    int  smooth_x [MAX_ROWS][64];
    int  smooth_y [MAX_ROWS][64];
    int  expect_dx [MAX_LINES][512];
    int  expect_dy [MAX_LINES][512];
    int  expect_w  [MAX_LINES][512];
    logic [39:0] expect_defects_all [$];
    logic [39:0] expect_tiles_all [$];
    int  line_frame [MAX_LINES];

    function automatic int clampi(int v, int lo, int hi);
        return v < lo ? lo : (v > hi ? hi : v);
    endfunction

    function automatic int floor_div(int a, int b);
        int q = a / b;
        if ((a % b != 0) && ((a < 0) != (b < 0))) q--;
        return q;
    endfunction

    function automatic int sext6(int v);
        return (v >= 32) ? v - 64 : v;
    endfunction

    task automatic build_reference();
        int n, f, y, r, v, x, u, c, h, rt, rb, wt, wb, cl, cr, wl, wr, base_row;
        int p [64];
        int fx, fy, x0, y0, a, b, cc, e, dx, dy;
        int lo, hi, d;
        total_lines = 0;
        for (f = 0; f < FRAMES; f++) begin
            frame_base[f] = total_lines;
            for (y = 0; y < frame_height[f]; y++) line_frame[total_lines + y] = f;
            total_lines += frame_height[f];
        end
        total_rows = total_lines / 8;

        for (n = 0; n < MAX_LINES + 8; n++)
            for (x = 0; x < 512; x++) begin
                template_px[n][x] = 8'($urandom_range(0, 255));
                tol_below[n][x] = 8'($urandom_range(0, 20));
                tol_above[n][x] = 8'($urandom_range(0, 20));
            end
        // Edge bounds: zero tolerance on some lines, full on others
        for (x = 0; x < 512; x++) begin
            tol_below[3][x] = 0;
            tol_above[3][x] = 0;
            tol_below[5][x] = 255;
            tol_above[5][x] = 255;
        end

        // Peaks, with saturated rows to reach the largest displacements
        for (r = 0; r < total_rows; r++)
            for (c = 0; c < 64; c++) begin
                peak_x[r][c] = wide_x ? $urandom_range(0, 6) - 3 : $urandom_range(0, 4) - 2;
                peak_y[r][c] = $urandom_range(0, 4) - 2;
                peak_l[r][c] = ($urandom_range(0, 9) == 0);
                if (r == 3 || r == 8) begin peak_x[r][c] = wide_x ? 3 : 2; peak_y[r][c] = 2; peak_l[r][c] = 0; end
                if (r == 4 || r == 9) begin peak_x[r][c] = wide_x ? -3 : -2; peak_y[r][c] = -2; peak_l[r][c] = 0; end
            end

        // Smoothing per frame
        for (f = 0; f < FRAMES; f++) begin
            base_row = frame_base[f] / 8;
            for (r = base_row; r < base_row + frame_height[f] / 8; r++) begin
                for (int axis = 0; axis < 2; axis++) begin
                    for (c = 0; c < 64; c++)
                        p[c] = peak_l[r][c] ? 0 : 8 * (axis == 0 ? peak_x[r][c] : peak_y[r][c]);
                    for (c = 0; c < 64; c++) begin
                        int fv, sv;
                        fv = (p[c == 0 ? 0 : c - 1] + 2 * p[c] + p[c == 63 ? 63 : c + 1]) / 4;
                        if (r == base_row) sv = fv;
                        else sv = floor_div(fv + (axis == 0 ? smooth_x[r-1][c] : smooth_y[r-1][c]) + 1, 2);
                        if (axis == 0) smooth_x[r][c] = sv;
                        else smooth_y[r][c] = sv;
                    end
                end
            end
        end

        // Interpolation, warp and judging of every line
        for (n = 0; n < total_lines; n++) begin
            int runs_start, run_len;
            bit open;
            f = line_frame[n];
            y = n - frame_base[f];
            h = frame_height[f];
            base_row = frame_base[f] / 8;
            r = y / 8;
            v = y % 8;
            if (v < 4) begin rt = (r > 0) ? r - 1 : 0; wt = 7 - 2 * v; rb = r; wb = 2 * v + 9; end
            else begin rt = r; wt = 23 - 2 * v; rb = (r < h / 8 - 1) ? r + 1 : r; wb = 2 * v - 7; end
            for (x = 0; x < 512; x++) begin
                u = x % 8;
                c = x / 8;
                if (u < 4) begin cl = (c > 0) ? c - 1 : 0; wl = 7 - 2 * u; cr = c; wr = 2 * u + 9; end
                else begin cl = c; wl = 23 - 2 * u; cr = (c < 63) ? c + 1 : 63; wr = 2 * u - 7; end
                dx = (wt * (wl * smooth_x[base_row + rt][cl] + wr * smooth_x[base_row + rt][cr]) +
                      wb * (wl * smooth_x[base_row + rb][cl] + wr * smooth_x[base_row + rb][cr]) + 128) >>> 8;
                dy = (wt * (wl * smooth_y[base_row + rt][cl] + wr * smooth_y[base_row + rt][cr]) +
                      wb * (wl * smooth_y[base_row + rb][cl] + wr * smooth_y[base_row + rb][cr]) + 128) >>> 8;
                if (!frame_warp[f]) begin dx = 0; dy = 0; end
                expect_dx[n][x] = dx;
                expect_dy[n][x] = dy;
                x0 = (8 * x + dx) >>> 3;
                fx = (8 * x + dx) & 7;
                y0 = (8 * y + dy) >>> 3;
                fy = (8 * y + dy) & 7;
                a  = template_px[frame_base[f] + clampi(y0, 0, h - 1)][clampi(x0, 0, 511)];
                b  = template_px[frame_base[f] + clampi(y0, 0, h - 1)][clampi(x0 + 1, 0, 511)];
                cc = template_px[frame_base[f] + clampi(y0 + 1, 0, h - 1)][clampi(x0, 0, 511)];
                e  = template_px[frame_base[f] + clampi(y0 + 1, 0, h - 1)][clampi(x0 + 1, 0, 511)];
                expect_w[n][x] = ((8 - fx) * (8 - fy) * a + fx * (8 - fy) * b +
                                  (8 - fx) * fy * cc + fx * fy * e + 32) >> 6;
            end

            // Image: within bounds except for planted runs
            for (x = 0; x < 512; x++) begin
                int w;
                w = expect_w[n][x];
                lo = clampi(tol_below[n][x] + frame_margin[f], 0, 255);
                hi = clampi(tol_above[n][x] + frame_margin[f], 0, 255);
                image_px[n][x] = 8'(clampi(w + $urandom_range(0, lo + hi) - lo, 0, 255));
            end
            for (int k = 0; k < 8; k++) begin
                int first, len;
                first = (k == 0 && n % 3 == 0) ? 0 : $urandom_range(0, 511);
                len = $urandom_range(1, 5);
                if (k == 1 && n % 4 == 1) first = 512 - len;
                for (x = first; x < first + len && x < 512; x++) begin
                    int w;
                    w = expect_w[n][x];
                    lo = clampi(tol_below[n][x] + frame_margin[f], 0, 255);
                    hi = clampi(tol_above[n][x] + frame_margin[f], 0, 255);
                    if (w + hi + 1 <= 255) image_px[n][x] = 8'(w + hi + 1 + $urandom_range(0, clampi(254 - w - hi, 0, 5)));
                    else if (w - lo - 1 >= 0) image_px[n][x] = 8'(w - lo - 1 - $urandom_range(0, clampi(w - lo - 1, 0, 5)));
                end
            end

            // Runs
            open = 0;
            runs_start = 0;
            run_len = 0;
            for (x = 0; x <= 512; x++) begin
                bit defect;
                defect = 0;
                if (x < 512) begin
                    lo = clampi(tol_below[n][x] + frame_margin[f], 0, 255);
                    hi = clampi(tol_above[n][x] + frame_margin[f], 0, 255);
                    d = int'(image_px[n][x]) - expect_w[n][x];
                    defect = (d < -lo) || (d > hi);
                end
                if (defect) begin
                    if (!open) begin open = 1; runs_start = x; run_len = 0; end
                    run_len++;
                end else if (open) begin
                    open = 0;
                    if (run_len >= frame_minrun[f])
                        expect_defects_all.push_back({8'(f), 2'b01, 12'(y), 9'(runs_start), 9'(run_len - 1)});
                end
            end
        end

        // Tile records
        for (f = 0; f < FRAMES; f++) begin
            base_row = frame_base[f] / 8;
            if (frame_tile[f])
                for (r = 0; r < frame_height[f] / 8; r++)
                    for (c = 0; c < 64; c++)
                        expect_tiles_all.push_back({8'(f), 2'b10, 9'(r), 6'(c), peak_l[base_row + r][c], 2'b00,
                                                   6'(smooth_x[base_row + r][c]), 6'(smooth_y[base_row + r][c])});
        end
    endtask

    // Memories
    logic [63:0] ref_mem  [3][512];
    logic [63:0] imgd_mem [2][512];
    logic [31:0] tol_mem  [512];

    task automatic write_strip(input int n);
        int line, m, a;
        for (int w = 0; w < 64; w++) begin
            line = n % 24;
            m = (line + w) % 3;
            a = (64 * line + w) / 3;
            for (int k = 0; k < 8; k++) ref_mem[m][a][8*k +: 8] = template_px[n][8*w + k];
        end
    endtask

    task automatic write_image_word(input int n, input int g);
        for (int k = 0; k < 8; k++)
            imgd_mem[(n / 8) % 2][64 * (n % 8) + g][8*k +: 8] = image_px[n][8*g + k];
    endtask

    task automatic write_tolerance(input int n);
        for (int k = 0; k < 256; k++)
            tol_mem[256 * (n % 2) + k] = {tol_above[n][2*k+1], tol_below[n][2*k+1],
                                          tol_above[n][2*k], tol_below[n][2*k]};
    endtask

    // Device under test
    logic        peak_valid = 0;
    logic [5:0]  peak_col = 0;
    logic [1:0]  peak_row3 = 0;
    logic        peak_first_row = 0;
    logic [2:0]  peak_dx = 0;
    logic [2:0]  peak_dy = 0;
    logic        peak_low = 0;

    logic        jdg_start = 0;
    logic [11:0] jdg_y = 0;
    logic [11:0] jdg_h = 16;
    logic [4:0]  jdg_strip = 0;
    logic [3:0]  jdg_dline = 0;
    logic        jdg_tol_buf = 0;
    logic [1:0]  jdg_row3 = 0;
    logic [7:0]  jdg_frame = 0;
    logic        jdg_warp_en = 0;
    logic        jdg_tile_en = 0;
    logic [7:0]  jdg_margin = 0;
    logic [7:0]  jdg_min_run = 0;
    logic [4:0]  jdg_next_strip = 0;
    logic [3:0]  jdg_next_dline = 0;
    logic        jdg_next_valid = 0;

    logic        tile_req;
    logic [1:0]  tile_row3;
    logic [5:0]  tile_col;
    logic        tile_valid;
    logic [5:0]  tile_sx;
    logic [5:0]  tile_sy;
    logic        tile_low;
    logic        disp_valid;
    logic [5:0]  disp_dx;
    logic [5:0]  disp_dy;
    logic [2:0]  warp_ref_en;
    logic [8:0]  warp_ref_addr [3];
    logic [63:0] ref_q [3];
    logic        warp_valid;
    logic [7:0]  warp_data;
    logic        warp_ready;
    logic        judge_imgd_en;
    logic        judge_imgd_sel;
    logic [8:0]  judge_imgd_addr;
    logic [63:0] imgd_q [2];
    logic        tol_a_en;
    logic [8:0]  tol_a_addr;
    logic [31:0] tol_a_q;
    logic [31:0] defect_tdata;
    logic        defect_tvalid;
    logic        defect_tlast;
    logic        defect_tready = 1;
    logic [15:0] st_lost;
    logic        st_lost_flag;
    logic [7:0]  st_frames;
    logic        st_jdg_active;
    logic        jdg_ready;
    logic        jdg_line_done;
    logic        jdg_frame_done;

    smoother u_smoother (
        .clk(clk), .rst_n(rst_n), .test_mode(test_mode),
        .peak_valid(peak_valid), .peak_col(peak_col), .peak_row3(peak_row3),
        .peak_first_row(peak_first_row), .peak_dx(peak_dx), .peak_dy(peak_dy), .peak_low(peak_low),
        .jdg_start(jdg_start), .jdg_y(jdg_y), .jdg_h(jdg_h), .jdg_row3(jdg_row3),
        .jdg_warp_en(jdg_warp_en),
        .tile_req(tile_req), .tile_row3(tile_row3), .tile_col(tile_col),
        .tile_valid(tile_valid), .tile_sx(tile_sx), .tile_sy(tile_sy), .tile_low(tile_low),
        .disp_valid(disp_valid), .disp_dx(disp_dx), .disp_dy(disp_dy));

    warp u_warp (
        .clk(clk), .rst_n(rst_n), .test_mode(test_mode), .slot(slot),
        .jdg_start(jdg_start), .jdg_y(jdg_y), .jdg_h(jdg_h), .jdg_strip(jdg_strip),
        .jdg_next_strip(jdg_next_strip), .jdg_next_valid(jdg_next_valid),
        .disp_valid(disp_valid), .disp_dx(disp_dx), .disp_dy(disp_dy),
        .warp_ref_en(warp_ref_en), .warp_ref_addr0(warp_ref_addr[0]),
        .warp_ref_addr1(warp_ref_addr[1]), .warp_ref_addr2(warp_ref_addr[2]),
        .ref_q0(ref_q[0]), .ref_q1(ref_q[1]), .ref_q2(ref_q[2]),
        .warp_valid(warp_valid), .warp_data(warp_data), .warp_ready(warp_ready));

    judge u_judge (
        .clk(clk), .rst_n(rst_n), .test_mode(test_mode), .slot(slot),
        .jdg_start(jdg_start), .jdg_y(jdg_y), .jdg_h(jdg_h), .jdg_dline(jdg_dline),
        .jdg_tol_buf(jdg_tol_buf), .jdg_row3(jdg_row3), .jdg_frame(jdg_frame),
        .jdg_tile_en(jdg_tile_en), .jdg_margin(jdg_margin), .jdg_min_run(jdg_min_run),
        .jdg_next_dline(jdg_next_dline), .jdg_next_valid(jdg_next_valid),
        .warp_valid(warp_valid), .warp_data(warp_data), .warp_ready(warp_ready),
        .judge_imgd_en(judge_imgd_en), .judge_imgd_sel(judge_imgd_sel),
        .judge_imgd_addr(judge_imgd_addr), .imgd_q0(imgd_q[0]), .imgd_q1(imgd_q[1]),
        .tol_a_en(tol_a_en), .tol_a_addr(tol_a_addr), .tol_a_q(tol_a_q),
        .tile_req(tile_req), .tile_row3(tile_row3), .tile_col(tile_col),
        .tile_valid(tile_valid), .tile_sx(tile_sx), .tile_sy(tile_sy), .tile_low(tile_low),
        .defect_tdata(defect_tdata), .defect_tvalid(defect_tvalid), .defect_tlast(defect_tlast),
        .defect_tready(defect_tready),
        .st_lost(st_lost), .st_lost_flag(st_lost_flag), .st_frames(st_frames),
        .st_jdg_active(st_jdg_active),
        .jdg_ready(jdg_ready), .jdg_line_done(jdg_line_done), .jdg_frame_done(jdg_frame_done));

    // Macro models: q from two cycles after the request. Other readers of the
    // strip replace q in their own slots, so late captures are caught.
    logic        ref_pending [3];
    logic [63:0] ref_data [3];
    int slot_errors = 0;

    always_ff @(posedge clk) begin
        for (int m = 0; m < 3; m++) begin
            if (ref_pending[m]) ref_q[m] <= ref_data[m];
            ref_pending[m] <= 1'b1;
            if (warp_ref_en[m]) begin
                if (slot != 3'd2 && slot != 3'd3) slot_errors++;
                ref_data[m] <= ref_mem[m][warp_ref_addr[m]];
            end else begin
                ref_data[m] <= {$urandom, $urandom};
            end
        end
    end

    logic        imgd_pending;
    logic        imgd_pending_sel;
    logic [63:0] imgd_data;

    always_ff @(posedge clk) begin
        if (imgd_pending) imgd_q[imgd_pending_sel] <= imgd_data;
        imgd_pending <= judge_imgd_en;
        if (judge_imgd_en) begin
            if (slot != 3'd4) slot_errors++;
            imgd_pending_sel <= judge_imgd_sel;
            imgd_data <= imgd_mem[judge_imgd_sel][judge_imgd_addr];
        end
    end

    logic        tol_pending;
    logic [31:0] tol_data;

    always_ff @(posedge clk) begin
        if (tol_pending) tol_a_q <= tol_data;
        tol_pending <= tol_a_en;
        if (tol_a_en) tol_data <= tol_mem[tol_a_addr];
    end

    // Line starts
    int line = -1;
    int since_start = 0;
    int line_gap = 528;
    int ready_late = 0;
    int image_word = 64;
    bit running = 0;

    task automatic set_line(input int n);
        int f;
        f = line_frame[n];
        jdg_y       <= 12'(n - frame_base[f]);
        jdg_h       <= 12'(frame_height[f]);
        jdg_strip   <= 5'(n % 24);
        jdg_dline   <= 4'(n % 16);
        jdg_tol_buf <= 1'(n % 2);
        jdg_row3    <= 2'((n / 8) % 3);
        jdg_frame   <= 8'(f);
        jdg_warp_en <= frame_warp[f];
        jdg_tile_en <= frame_tile[f];
        jdg_margin  <= 8'(frame_margin[f]);
        jdg_min_run <= 8'(frame_minrun[f]);
        jdg_next_strip <= 5'((n + 1) % 24);
        jdg_next_dline <= 4'((n + 1) % 16);
    endtask

    int peak_row = -1;
    int peak_count = 0;
    int peak_timer = 0;

    always @(posedge clk) begin
        if (running) begin
            jdg_start <= 1'b0;
            peak_valid <= 1'b0;
            since_start++;
            if (line >= 0 && since_start == 528 && !jdg_ready) ready_late++;
            if (line + 1 < total_lines && since_start >= line_gap && jdg_ready) begin
                line++;
                since_start = 0;
                jdg_start <= 1'b1;
                set_line(line);
                write_strip(line + 5);
                write_tolerance(line + 1);
                image_word = 0;
                if (line % 8 == 0 && line / 8 + 1 < total_rows) begin
                    peak_row = line / 8 + 1;
                    peak_count = 0;
                    peak_timer = 0;
                end
                line_gap = 528 + (($urandom_range(0, 9) == 0) ? $urandom_range(0, 90) : $urandom_range(0, 3));
            end

            // Image side: line + 16 written in slot 0 once its word has arrived
            if (slot == 3'd0 && image_word < 64 && since_start >= 8 * image_word + 8) begin
                if (line + 16 < total_lines + 16) write_image_word(line + 16, image_word);
                image_word++;
            end

            // Peaks of the next tile row, eight cycles apart
            if (peak_row >= 0 && peak_count < 64) begin
                peak_timer++;
                if (peak_timer >= 8 + (peak_row % 3)) begin
                    int f;
                    peak_timer = 0;
                    f = line_frame[peak_row * 8];
                    peak_valid     <= 1'b1;
                    peak_col       <= 6'(peak_count);
                    peak_row3      <= 2'(peak_row % 3);
                    peak_first_row <= (peak_row * 8 == frame_base[f]);
                    peak_dx        <= 3'(peak_x[peak_row][peak_count]);
                    peak_dy        <= 3'(peak_y[peak_row][peak_count]);
                    peak_low       <= peak_l[peak_row][peak_count];
                    peak_count++;
                end
            end
        end
    end

    // Per-pixel checks of displacement and warped template
    int disp_x = 0;
    int warp_x = 0;
    int disp_bad = 0;
    int warp_bad = 0;
    int disp_line_bad = 0;
    int warp_line_bad = 0;

    always @(posedge clk) begin
        if (jdg_start) begin
            if (line > 0) begin
                check(disp_line_bad == 0 && disp_x == 512, $sformatf("displacement of line %0d", line - 1));
                check(warp_line_bad == 0 && warp_x == 512, $sformatf("warp of line %0d", line - 1));
            end
            disp_x = 0;
            warp_x = 0;
            disp_line_bad = 0;
            warp_line_bad = 0;
        end
        if (disp_valid && line >= 0) begin
            int ex, ey;
            ex = expect_dx[line][disp_x];
            ey = expect_dy[line][disp_x];
            if (inject_error && line == 20 && disp_x == 100) ex++;
            if (sext6(disp_dx) != ex || sext6(disp_dy) != ey) begin
                disp_line_bad++;
                if (disp_bad++ < 5)
                    $display("disp line %0d x %0d: got %0d,%0d want %0d,%0d", line, disp_x,
                             sext6(disp_dx), sext6(disp_dy), ex, ey);
            end
            disp_x++;
        end
        if (warp_valid && line >= 0) begin
            if (int'(warp_data) != expect_w[line][warp_x]) begin
                warp_line_bad++;
                if (warp_bad++ < 5)
                    $display("warp line %0d x %0d: got %0d want %0d", line, warp_x, warp_data,
                             expect_w[line][warp_x]);
            end
            warp_x++;
        end
    end

    // Output stream
    logic [32:0] received [$];
    int line_done_count = 0;
    int frame_done_count = 0;
    int frame_now = 0;

    always @(posedge clk) begin
        if (defect_tvalid && defect_tready) received.push_back({defect_tlast, defect_tdata});
        if (jdg_line_done) line_done_count++;
        if (jdg_frame_done) frame_done_count++;
        // Reader stalls during the stall frame
        // Long stops inside frame 3 and across its end into frame 4
        if (running && line >= 0) begin
            if ((line >= frame_base[3] + 8 && line < frame_base[3] + 17) ||
                (line >= frame_base[3] + 24 && line < frame_base[4] + 2))
                defect_tready <= 1'b0;
            else if (frame_stall[line_frame[line]])
                defect_tready <= ($urandom_range(0, 1) == 0);
            else
                defect_tready <= ($urandom_range(0, 7) != 0);
        end
    end

    // Latency of defect records against the judged line start
    int latency_worst = 0;
    int latency_cycle = 0;
    always @(posedge clk) begin
        latency_cycle = since_start;
        if (u_judge.record_go || u_judge.record_lost) begin
            int x_last;
            x_last = int'(u_judge.record_data[17:9]) + int'(u_judge.record_data[8:0]);
            if (latency_cycle - x_last > latency_worst) latency_worst = latency_cycle - x_last;
        end
    end

    function automatic bit subsequence(ref logic [31:0] part [$], ref logic [31:0] whole [$]);
        int k = 0;
        foreach (whole[i]) if (k < part.size() && part[k] == whole[i]) k++;
        return k == part.size();
    endfunction

    initial begin
        int f, missing;
        logic [31:0] got_defects [$];
        logic [31:0] got_tiles [$];
        logic [32:0] record;
        logic [31:0] expect_defects [$];
        logic [31:0] expect_tiles [$];
        inject_error = $test$plusargs("inject_error");
        // Clock gates held open, as in test mode
        test_mode = $test$plusargs("test_mode");
        wide_x = $test$plusargs("rx3");

        build_reference();
        for (int n = 0; n < 6; n++) write_strip(n);
        for (int n = 0; n < 16; n++)
            for (int g = 0; g < 64; g++) write_image_word(n, g);
        write_tolerance(0);

        repeat (4) @(posedge clk);
        rst_n <= 1'b1;
        repeat (3) @(posedge clk);
        set_line(0);
        jdg_next_strip <= 5'd0;
        jdg_next_dline <= 4'd0;

        // Row 0 before the first line
        for (int c = 0; c < 64; c++) begin
            repeat (8) @(posedge clk);
            peak_valid     <= 1'b1;
            peak_col       <= 6'(c);
            peak_row3      <= 2'd0;
            peak_first_row <= 1'b1;
            peak_dx        <= 3'(peak_x[0][c]);
            peak_dy        <= 3'(peak_y[0][c]);
            peak_low       <= peak_l[0][c];
            @(posedge clk);
            peak_valid     <= 1'b0;
        end
        jdg_next_valid <= 1'b1;
        repeat (20) @(posedge clk);
        running = 1;

        wait (st_frames == FRAMES || line_done_count > total_lines + 1);
        repeat (200) @(posedge clk);
        check(line_done_count == total_lines, $sformatf("line done pulses %0d", line_done_count));
        check(frame_done_count == FRAMES, "frame done pulses");
        check(st_frames == FRAMES, "frame count");
        check(slot_errors == 0, $sformatf("requests outside their slots: %0d", slot_errors));
        check(ready_late == 0, $sformatf("jdg_ready late on %0d lines", ready_late));
        check(latency_worst <= 22, $sformatf("record latency %0d", latency_worst));
        $display("worst record latency x_last + %0d", latency_worst);

        // Split the stream at frame-end records
        missing = 0;
        f = 0;
        while (received.size() > 0 && f < FRAMES) begin
            record = received.pop_front();
            if (record[32]) begin
                int exp_runs;
                bit lost;
                expect_defects.delete();
                expect_tiles.delete();
                foreach (expect_defects_all[i])
                    if (expect_defects_all[i][39:32] == 8'(f)) expect_defects.push_back(expect_defects_all[i][31:0]);
                foreach (expect_tiles_all[i])
                    if (expect_tiles_all[i][39:32] == 8'(f)) expect_tiles.push_back(expect_tiles_all[i][31:0]);
                exp_runs = expect_defects.size();
                if (!frame_stall[f]) begin
                    check(got_defects == expect_defects,
                          $sformatf("defect records of frame %0d (%0d of %0d)", f, got_defects.size(), exp_runs));
                    check(got_tiles == expect_tiles,
                          $sformatf("tile records of frame %0d (%0d of %0d)", f, got_tiles.size(), expect_tiles.size()));
                    lost = 0;
                end else begin
                    check(subsequence(got_defects, expect_defects), $sformatf("defect subsequence of frame %0d", f));
                    check(subsequence(got_tiles, expect_tiles), $sformatf("tile subsequence of frame %0d", f));
                    lost = (got_defects.size() + got_tiles.size() < exp_runs + expect_tiles.size());
                    check(lost, "stall frame loses records");
                    missing += exp_runs + expect_tiles.size() - got_defects.size() - got_tiles.size();
                end
                check(record[31:0] == {2'b11, lost, 5'd0, 8'(f), 16'(exp_runs)},
                      $sformatf("frame-end record %0d: %h", f, record[31:0]));
                $display("frame %0d: %0d runs, %0d tiles received", f, got_defects.size(), got_tiles.size());
                got_defects.delete();
                got_tiles.delete();
                f++;
            end else if (record[31:30] == 2'b01) got_defects.push_back(record[31:0]);
            else if (record[31:30] == 2'b10) got_tiles.push_back(record[31:0]);
            else check(0, "record kind");
        end
        check(f == FRAMES && received.size() == 0, "records after the last frame end");
        check(int'(st_lost) == missing && st_lost_flag == (missing > 0),
              $sformatf("lost count %0d, missing %0d", st_lost, missing));

        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0) $fatal(1, "judged side test failed");
        $finish;
    end

    initial begin
        #20ms;
        $display("timeout");
        $display("%0d passed, %0d failed", passed, failed + 1);
        $fatal(1, "judged side test timed out");
    end

endmodule
