// Judges of two releases side by side on the same inputs: 1.0 and 1.1, or
// 1.1 and 1.2 with JUDGE_PAIR_1_2 defined
`timescale 1ns / 1ps

module judge_eco_tb;

    localparam int MAX_FRAMES = 64;

    // Cycles from jdg_start to the cycle T in which the line's pixel 511 is judged
    localparam int LINE_END_DELAY = 523;

    int cyc = 0;

    // Plan
    int frame_count;
    int height [MAX_FRAMES];
    bit tile_en [MAX_FRAMES];
    int min_run [MAX_FRAMES];
    int first_line_start [MAX_FRAMES];
    int line_start [MAX_FRAMES][64];
    int line_gap [MAX_FRAMES][64];
    bit [511:0] defects [MAX_FRAMES][64];
    int last_line_end [MAX_FRAMES];
    bit ready_plan [];
    int cycle_count;
    int reset_at = -1;
    int reset_frame = -1;
    string scenario;
    int seed;
    bit allow_double;

    // Trigger named by +trigger, with T and the room of directed scenarios
    string trigger;
    int trigger_at = -1;
    int trigger_column = -1;
    bit [3:0] room_bits;

    function automatic bit [511:0] random_line();
        bit [511:0] line = '0;
        int kind = $urandom_range(0, 9);
        int x;
        if (kind < 3) return line;

        x = $urandom_range(0, 40);
        while (x < 500) begin
            int length = $urandom_range(1, 6);
            for (int i = 0; i < length && x + i < 512; i++) line[x + i] = 1'b1;
            x += length + $urandom_range(1, 60);
        end
        for (int i = 500; i < 512; i++) line[i] = 1'b0;

        // Line end
        case ($urandom_range(0, 5))
            0: ;
            1: begin line[509] = 1; line[510] = 1; line[511] = 1; end
            2: line[511] = 1;
            3: begin line[508] = 1; line[509] = 1; line[510] = 1; end
            4: if (allow_double) begin line[508] = 1; line[509] = 1; line[511] = 1; end
               else begin line[510] = 1; line[511] = 1; end
            5: begin line[506] = 1; line[507] = 1; end
        endcase
        return line;
    endfunction

    // Expected records
    function automatic void line_runs(input bit [511:0] line, input int y, input int shortest,
                                      ref logic [31:0] records [$]);
        int x = 0;
        while (x < 512) begin
            if (line[x]) begin
                int first = x;
                while (x < 512 && line[x]) x++;
                if (x - first >= shortest || shortest == 0)
                    records.push_back({2'b01, y[11:0], first[8:0], 9'(x - first - 1)});
            end else x++;
        end
    endfunction

    logic [31:0] expected_defects [MAX_FRAMES][$];
    logic [31:0] expected_tiles [MAX_FRAMES][$];
    int expected_runs [MAX_FRAMES];

    task automatic build_expected();
        for (int f = 0; f < frame_count; f++) begin
            expected_defects[f].delete();
            expected_tiles[f].delete();
            for (int y = 0; y < height[f]; y++) line_runs(defects[f][y], y, min_run[f], expected_defects[f]);
            expected_runs[f] = expected_defects[f].size();
            if (tile_en[f])
                for (int r = 0; r < height[f] / 8; r++)
                    for (int c = 0; c < 64; c++)
                        expected_tiles[f].push_back({2'b10, 9'(r), 6'(c), c[0], 2'b00, 6'(c), 4'd0, 2'(r % 3)});
        end
    endtask

    task automatic place_lines();
        int c = 20;
        for (int f = 0; f < frame_count; f++)
            for (int y = 0; y < height[f]; y++) begin
                c += (f == 0 && y == 0) ? 0 : line_gap[f][y];
                line_start[f][y] = c;
                if (y == 0) first_line_start[f] = c;
                if (y == height[f] - 1) last_line_end[f] = c + LINE_END_DELAY;
            end
        cycle_count = last_line_end[frame_count - 1] + 40000;
        ready_plan = new[cycle_count];
        foreach (ready_plan[i]) ready_plan[i] = 1'b1;
    endtask

    // Directed: frame 0 fills the queue in a stall so that its frame-end
    // record waits, and a line of frame 1 (+line, its last by default) ends
    // in the pattern of +close. Bit k of +room is defect_tready in cycle
    // T-1+k of that line. With +hold, defect_tready falls again from T+3 for
    // 3000 cycles.
    task automatic directed();
        int room, tile, close, shortest, y_close, t;
        if (!$value$plusargs("room=%d", room)) room = 6;
        if (!$value$plusargs("tile=%d", tile)) tile = 0;
        if (!$value$plusargs("close=%d", close)) close = 0;
        if (!$value$plusargs("mr=%d", shortest)) shortest = 1;
        if (!$value$plusargs("line=%d", y_close)) y_close = 15;
        frame_count = 4;
        for (int f = 0; f < frame_count; f++) begin
            height[f] = 16;
            tile_en[f] = (f == 1) ? tile : 0;
            min_run[f] = (f == 1) ? shortest : 1;
            for (int y = 0; y < 64; y++) begin
                line_gap[f][y] = 528;
                defects[f][y] = '0;
            end
        end

        for (int y = 0; y < 16; y++)
            for (int k = 0; k < 4; k++) defects[0][y][40 * k + 3] = 1'b1;

        // Frame 1: a run lost in the stall with +early_loss, and the end of the line
        if ($test$plusargs("early_loss")) defects[1][2][100] = 1'b1;
        case (close)
            0: begin defects[1][y_close][509] = 1; defects[1][y_close][510] = 1; defects[1][y_close][511] = 1; end
            1: begin defects[1][y_close][508] = 1; defects[1][y_close][509] = 1; defects[1][y_close][510] = 1; end
            2: defects[1][y_close][511] = 1;
            3: begin defects[1][y_close][508] = 1; defects[1][y_close][509] = 1; defects[1][y_close][511] = 1; end
            4: begin defects[1][y_close][509] = 1; defects[1][y_close][511] = 1; end
        endcase

        for (int y = 0; y < 16; y += 5) defects[2][y][200] = 1'b1;
        defects[3][3][300] = 1'b1;
        place_lines();
        t = line_start[1][y_close] + LINE_END_DELAY;

        // Stall from frame 0's line 2 to T-2
        for (int i = first_line_start[0] + 2 * 528; i < t - 1; i++) ready_plan[i] = 1'b0;
        for (int k = 0; k < 4; k++) ready_plan[t - 1 + k] = room[k];
        for (int i = t + 3; i < t + 3000; i++)
            ready_plan[i] = !$test$plusargs("hold");
        trigger_at = t;
        room_bits = room;

        if (scenario == "reset") begin
            int offset;
            if (!$value$plusargs("resetat=%d", offset)) offset = 2;
            reset_at = t + offset;
            reset_frame = 2;
        end
    endtask

    // Cut: frame 0 is stalled from its start until +offset cycles before its
    // first tile row is cut. In cut, frame 0 is that tile row alone and frame
    // 1's first line cuts it. In cut_in_frame, frame 0 has two tile rows and
    // its own line 8 cuts the first.
    task automatic cut_plan();
        int offset, cut_at;
        if (!$value$plusargs("offset=%d", offset)) offset = 450;
        frame_count = 3;
        for (int f = 0; f < frame_count; f++) begin
            height[f] = (f == 0 && scenario == "cut") ? 8 : 16;
            tile_en[f] = (f == 0);
            min_run[f] = 1;
            for (int y = 0; y < 64; y++) begin
                line_gap[f][y] = 528;
                defects[f][y] = '0;
            end
        end
        defects[1][5][300] = 1'b1;
        defects[2][3][100] = 1'b1;
        place_lines();
        cut_at = (scenario == "cut") ? first_line_start[1] : line_start[0][8];
        for (int i = first_line_start[0]; i < cut_at - offset; i++) ready_plan[i] = 1'b0;
    endtask

    task automatic random_plan();
        frame_count = $urandom_range(8, 14);
        for (int f = 0; f < frame_count; f++) begin
            height[f] = ($urandom_range(0, 3) == 0) ? 24 : 16;
            tile_en[f] = $urandom_range(0, 1);
            min_run[f] = $urandom_range(0, 3);
            for (int y = 0; y < height[f]; y++) begin
                line_gap[f][y] = ($urandom_range(0, 9) == 0) ? 528 + $urandom_range(0, 3000) : 528 + $urandom_range(0, 3);
                defects[f][y] = random_line();
            end
        end
        place_lines();

        // Back-pressure of each frame
        for (int f = 0; f < frame_count; f++) begin
            int from = first_line_start[f];
            int to = (f + 1 < frame_count) ? first_line_start[f + 1] : cycle_count - 30000;
            int kind = $urandom_range(0, 4);
            for (int i = from; i < to; i++)
                case (kind)
                    0: ready_plan[i] = 1'b1;
                    1: ready_plan[i] = ($urandom_range(0, 99) < 3);
                    2: ready_plan[i] = ($urandom_range(0, 99) < 50);
                    3: ready_plan[i] = 1'b0;
                    4: ready_plan[i] = ($urandom_range(0, 99) < 97);
                endcase
        end

        // Stalls with random pulses around T
        for (int f = 0; f < frame_count; f++)
            if ($urandom_range(0, 3) != 0) begin
                int from = last_line_end[f] - $urandom_range(2, 20000);
                if (from < 0) from = 0;
                for (int i = from; i < last_line_end[f] - 2; i++) ready_plan[i] = 1'b0;
                for (int i = last_line_end[f] - 2; i <= last_line_end[f] + 3; i++) ready_plan[i] = $urandom_range(0, 1);
                for (int i = last_line_end[f] + 4; i < last_line_end[f] + 4 + $urandom_range(0, 2000); i++)
                    ready_plan[i] = 1'b0;
            end

        // Drain
        for (int i = cycle_count - 30000; i < cycle_count; i++) ready_plan[i] = 1'b1;
    endtask

    // Clock, reset and inputs
    logic clk = 1'b0;
    logic rst_n = 1'b0;
    always #4 clk = ~clk;
    logic [2:0] slot = 3'd0;
    always @(posedge clk) slot <= slot + 3'd1;

    logic        jdg_start = 0;
    logic [11:0] jdg_y = 0;
    logic [11:0] jdg_h = 16;
    logic [7:0]  jdg_frame = 0;
    logic        jdg_tile_en = 0;
    logic [7:0]  jdg_min_run = 1;
    logic [1:0]  jdg_row3 = 0;
    logic        warp_valid = 0;
    logic [7:0]  warp_data = 0;
    logic        defect_tready = 1;

    // Outputs, index 0 for the older release and 1 for the newer
    logic        tile_req [2];
    logic [1:0]  tile_row3 [2];
    logic [5:0]  tile_col [2];
    logic        tile_valid [2];
    logic [5:0]  tile_sx [2];
    logic [5:0]  tile_sy [2];
    logic        tile_low [2];
    logic [31:0] defect_tdata [2];
    logic        defect_tvalid [2];
    logic        defect_tlast [2];
    logic [15:0] st_lost [2];
    logic        st_lost_flag [2];
    logic [7:0]  st_frames [2];
    logic [7:0]  st_end_lost [2];
    logic        st_jdg_active [2];
    logic        jdg_ready [2];
    logic        jdg_line_done [2];
    logic        jdg_frame_done [2];
    logic        imgd_en [2];
    logic        imgd_sel [2];
    logic        tol_en [2];
    logic [8:0]  imgd_addr [2];
    logic [8:0]  tol_addr [2];

`define JUDGE_PORTS(I) \
        .clk(clk), .rst_n(rst_n), .test_mode(1'b0), .slot(slot), \
        .jdg_start(jdg_start), .jdg_y(jdg_y), .jdg_h(jdg_h), .jdg_dline(4'd0), .jdg_tol_buf(1'b0), \
        .jdg_row3(jdg_row3), .jdg_frame(jdg_frame), .jdg_tile_en(jdg_tile_en), .jdg_margin(8'd0), \
        .jdg_min_run(jdg_min_run), .jdg_next_dline(4'd0), .jdg_next_valid(1'b1), \
        .warp_valid(warp_valid), .warp_data(warp_data), .warp_ready(1'b1), \
        .judge_imgd_en(imgd_en[I]), .judge_imgd_sel(imgd_sel[I]), .judge_imgd_addr(imgd_addr[I]), \
        .imgd_q0(64'd0), .imgd_q1(64'd0), .tol_a_en(tol_en[I]), .tol_a_addr(tol_addr[I]), .tol_a_q(32'd0), \
        .tile_req(tile_req[I]), .tile_row3(tile_row3[I]), .tile_col(tile_col[I]), \
        .tile_valid(tile_valid[I]), .tile_sx(tile_sx[I]), .tile_sy(tile_sy[I]), .tile_low(tile_low[I]), \
        .defect_tdata(defect_tdata[I]), .defect_tvalid(defect_tvalid[I]), .defect_tlast(defect_tlast[I]), \
        .defect_tready(defect_tready), .st_lost(st_lost[I]), .st_lost_flag(st_lost_flag[I]), \
        .st_frames(st_frames[I]), .st_end_lost(st_end_lost[I]), .st_jdg_active(st_jdg_active[I]), \
        .jdg_ready(jdg_ready[I]), .jdg_line_done(jdg_line_done[I]), .jdg_frame_done(jdg_frame_done[I])

`ifdef JUDGE_PAIR_1_2
    judge_release_1_1 u_older (`JUDGE_PORTS(0));
    judge_release_1_2 u_newer (`JUDGE_PORTS(1));
`else
    judge_release_1_0 u_older (`JUDGE_PORTS(0));
    judge_release_1_1 u_newer (`JUDGE_PORTS(1));
`endif

    // Tile source of each judge, answering 4 to 6 cycles after a request.
    // The core reset clears it, as it clears the smoother.
    for (genvar d = 0; d < 2; d++) begin : tiles
        int wait_count = -1;
        logic [5:0] column;
        logic [1:0] row3;
        always @(posedge clk) begin
            tile_valid[d] <= 1'b0;
            if (!rst_n) begin
                wait_count = -1;
            end else if (tile_req[d]) begin
                wait_count = 3 + (tile_col[d] * 7 + tile_row3[d]) % 3;
                column = tile_col[d];
                row3 = tile_row3[d];
            end else if (wait_count > 0) begin
                wait_count--;
            end else if (wait_count == 0) begin
                tile_valid[d] <= 1'b1;
                tile_sx[d] <= column;
                tile_sy[d] <= {4'd0, row3};
                tile_low[d] <= column[0];
                wait_count = -1;
            end
        end
    end

    // Probes
    logic       end_arm [2];
    logic       end_go [2];
    logic       end_drop [2];
    logic       end_pending [2];
    logic       end_wait_tile [2];
    logic [7:0] end_frame [2];
    logic       record_valid [2];
    logic       record_go [2];
    logic       record_lost [2];
    logic       run_report [2];
    logic       tile_go [2];
    logic [6:0] tile_cut [2];
    logic [8:0] tile_row [2];
    logic       cut_old_frame [2];
    logic       row_start [2];
    logic       tile_busy [2];
    logic [4:0] queue_count [2];

`define PROBE(NAME) \
    assign NAME[0] = u_older.NAME; \
    assign NAME[1] = u_newer.NAME;

    `PROBE(end_arm)
    `PROBE(end_go)
    `PROBE(end_drop)
    `PROBE(end_pending)
    `PROBE(end_wait_tile)
    `PROBE(end_frame)
    `PROBE(record_valid)
    `PROBE(record_go)
    `PROBE(record_lost)
    `PROBE(run_report)
    `PROBE(tile_go)
    `PROBE(tile_cut)
    `PROBE(tile_row)
    `PROBE(cut_old_frame)
    `PROBE(row_start)
    `PROBE(tile_busy)
    `PROBE(queue_count)

    // Failures by kind. The fault fixed by 1.1 shows as order or bit29, and
    // only where a frame's last defect record was held back at its end. F3
    // and F4 are the two defects that 1.1 leaves open and 1.2 fixes, and a
    // failure counts as theirs only when their events account for it exactly.
    typedef enum int {ORDER, BIT29, F3, F4, F3_F4, OTHER, KINDS} kind_t;
    string kind_name [KINDS] = '{"order", "bit29", "F3", "F4", "F3+F4", "other"};
`ifdef JUDGE_PAIR_1_2
    string release_name [2] = '{"1.1", "1.2"};
`else
    string release_name [2] = '{"1.0", "1.1"};
`endif
    int failures [2][KINDS];
    int failures_shown [2] = '{0, 0};
    int bench_errors = 0;
    int lockstep_errors = 0;

    task automatic fail(int d, kind_t kind, string what);
        failures[d][kind]++;
        failures_shown[d]++;
        if (failures_shown[d] <= 12) $display("FAIL %s %s @%0d: %s", release_name[d], kind_name[kind], cyc, what);
    endtask

    // Checker state per judge
    int next_frame [2];
    int defect_next [2][MAX_FRAMES];
    int tile_next [2][MAX_FRAMES];
    int skipped [2][MAX_FRAMES];
    bit dropped [2][MAX_FRAMES];
    int lost_expected [2];
    int dropped_count [2];
    int end_records [2];

    // Events per judge and frame
    bit held_at_end [2][MAX_FRAMES];
    int overwritten [2][MAX_FRAMES];
    int cut_entered [2][MAX_FRAMES];
    int overwritten_total [2];
    int cut_entered_total [2];

    task automatic checker_reset(int d);
        next_frame[d] = 0;
        lost_expected[d] = 0;
        dropped_count[d] = 0;
        end_records[d] = 0;
        overwritten_total[d] = 0;
        cut_entered_total[d] = 0;
        for (int f = 0; f < MAX_FRAMES; f++) begin
            defect_next[d][f] = 0;
            tile_next[d][f] = 0;
            skipped[d][f] = 0;
            dropped[d][f] = 0;
            held_at_end[d][f] = 0;
            overwritten[d][f] = 0;
            cut_entered[d][f] = 0;
        end
    endtask

    function automatic int find(ref logic [31:0] records [$], input int from, input logic [31:0] record);
        for (int k = from; k < records.size(); k++) if (records[k] === record) return k;
        return -1;
    endfunction

    // A mismatch is put down to F3 or F4 only when the judge's value equals
    // the expected one less each overwritten record (F3), plus each tile
    // record that entered as its row was cut (F4), or both
    function automatic kind_t known_kind(int given, int with_f3, int with_f4, int with_both,
                                         int f3_events, int f4_events, kind_t otherwise);
        if (f3_events > 0 && given == with_f3) return F3;
        if (f4_events > 0 && given == with_f4) return F4;
        if (f3_events > 0 && f4_events > 0 && given == with_both) return F3_F4;
        return otherwise;
    endfunction

    bit verbose;

    task automatic take_end(int d, logic [31:0] record, logic last);
        int frame = record[23:16];
        int g = next_frame[d];
        int missing;
        bit lost_bit;
        bit dropped_before;
        kind_t kind;
        if (!last) fail(d, OTHER, "frame-end record without tlast");

        while (g < frame_count && g[7:0] != frame[7:0]) g++;
        if (g >= frame_count) begin
            fail(d, OTHER, $sformatf("frame-end record %08h of no expected frame (next frame %0d)", record, next_frame[d]));
            return;
        end

        // Frames skipped on the way were dropped
        for (int h = next_frame[d]; h < g; h++) begin
            if (!dropped[d][h]) fail(d, OTHER, $sformatf("frame %0d has no frame-end record", h));
            lost_expected[d] += skipped[d][h] + (expected_defects[h].size() - defect_next[d][h]) +
                                (expected_tiles[h].size() - tile_next[d][h]) + 1;
            dropped_count[d]++;
        end

        missing = skipped[d][g] + (expected_defects[g].size() - defect_next[d][g]) +
                  (expected_tiles[g].size() - tile_next[d][g]);
        lost_expected[d] += missing;
        dropped_before = g > next_frame[d];
        lost_bit = missing != 0 || dropped_before;
        if (record[29] !== lost_bit) begin
            bit fault = held_at_end[d][g] || (g > 0 && held_at_end[d][g - 1]);
            kind = known_kind(record[29],
                              (missing - overwritten[d][g]) != 0 || dropped_before,
                              (missing + cut_entered[d][g]) != 0 || dropped_before,
                              (missing - overwritten[d][g] + cut_entered[d][g]) != 0 || dropped_before,
                              overwritten[d][g], cut_entered[d][g], fault ? BIT29 : OTHER);
            fail(d, kind, $sformatf("frame %0d: bit 29 is %0d, expected %0d (%0d of its records missing, %0d frame-end records dropped before)",
                                    g, record[29], lost_bit, missing, g - next_frame[d]));
        end
        if (record[15:0] !== 16'(expected_runs[g]))
            fail(d, OTHER, $sformatf("frame %0d: %0d runs, expected %0d", g, record[15:0], expected_runs[g]));
        if (record[28:24] !== 5'd0) fail(d, OTHER, "frame-end bits 28:24 not zero");
        next_frame[d] = g + 1;
        end_records[d]++;
    endtask

    task automatic take_record(int d, logic [31:0] record, logic last);
        bit tile = record[31:30] == 2'b10;
        string what = $sformatf("%s record %08h (y %0d, x %0d)", tile ? "tile" : "defect", record, record[29:18], record[17:9]);
        int g = next_frame[d];
        int k;
        if (last) fail(d, OTHER, "tlast on a record that is not a frame-end record");

        forever begin
            if (g < frame_count) begin
                k = tile ? find(expected_tiles[g], tile_next[d][g], record) : find(expected_defects[g], defect_next[d][g], record);
                if (k >= 0) break;
                if (dropped[d][g]) begin
                    g++;
                    continue;
                end
            end

            // A record of a frame whose frame-end record has left. Its frame
            // counted it as missing, so it comes off the expected LOST.
            for (int h = next_frame[d] - 1; h >= 0; h--) begin
                k = tile ? find(expected_tiles[h], tile_next[d][h], record) : find(expected_defects[h], defect_next[d][h], record);
                if (k >= 0) begin
                    fail(d, held_at_end[d][h] ? ORDER : OTHER,
                         $sformatf("%s of frame %0d after that frame's frame-end record", what, h));
                    if (tile) tile_next[d][h] = k + 1;
                    else defect_next[d][h] = k + 1;
                    lost_expected[d]--;
                    return;
                end
            end
            fail(d, OTHER, $sformatf("%s is not among the remaining records of frame %0d", what, next_frame[d]));
            return;
        end

        if (tile) begin
            skipped[d][g] += k - tile_next[d][g];
            tile_next[d][g] = k + 1;
        end else begin
            skipped[d][g] += k - defect_next[d][g];
            defect_next[d][g] = k + 1;
        end
    endtask

    task automatic take(int d, logic [31:0] record, logic last);
        if (verbose) $display("%s @%0d out %08h last %0d next frame %0d", release_name[d], cyc, record, last, next_frame[d]);
        if (record[31:30] == 2'b11) take_end(d, record, last);
        else take_record(d, record, last);
    endtask

    // Events of F3, F4 and the fixed fault
    task automatic note_events(int d);
        if (end_drop[d]) dropped[d][end_frame[d]] = 1;

        if (end_arm[d] && record_valid[d] && end_go[d]) held_at_end[d][jdg_frame] = 1;

        if (record_valid[d] && run_report[d] && !record_go[d] && !record_lost[d]) begin
            overwritten[d][jdg_frame]++;
            overwritten_total[d]++;
            $display("NOTE %s F3 @%0d: the held record of frame %0d is overwritten by the run at pixel 511",
                     release_name[d], cyc, jdg_frame);
        end

        // The entering record is F4's only when its own cut counts it, since
        // 1.2 still cuts the records behind it in that cycle
        if (tile_go[d] && tile_cut[d] != 0 && tile_cut[d] == 7'd64 - tile_col[d]) begin
            int frame = cut_old_frame[d] ? int'(jdg_frame) - 1 : int'(jdg_frame);
            if (frame >= 0) cut_entered[d][frame]++;
            cut_entered_total[d]++;
            $display("NOTE %s F4 @%0d: tile record (row %0d, column %0d) of frame %0d enters as its row is cut, %0d counted lost",
                     release_name[d], cyc, tile_row[d], tile_col[d], frame, tile_cut[d]);
        end
    endtask

    // Lockstep while the two states agree
`define SAME(NAME) (u_older.NAME === u_newer.NAME)

    function automatic bit same_state();
        return `SAME(queue_write) && `SAME(queue_read) && `SAME(queue_count) && `SAME(queue_entries) &&
               `SAME(defect_tdata) && `SAME(defect_tvalid) && `SAME(defect_tlast) &&
               `SAME(record_valid) && `SAME(record_data) &&
               `SAME(end_pending) && `SAME(end_wait_tile) && `SAME(end_lost) && `SAME(end_frame) &&
               `SAME(end_runs) && `SAME(end_arm) && `SAME(frame_runs) && `SAME(frame_lost) &&
               `SAME(tile_busy) && `SAME(tile_outstanding) && `SAME(tile_stale) &&
               `SAME(tile_record_valid) && `SAME(tile_record) && `SAME(tile_col) && `SAME(tile_row) &&
               `SAME(lost_pending) && `SAME(report_q) && `SAME(st_lost) && `SAME(st_lost_flag) &&
               `SAME(st_frames) && `SAME(st_end_lost) && `SAME(jdg_frame_done) &&
`ifdef JUDGE_PAIR_1_2
               `SAME(tile_req) && `SAME(end_wait_record);
`else
               `SAME(tile_req) && u_newer.end_wait_record === 1'b0;
`endif
    endfunction

    // Where the newer judge may part from the older: the cycle of the fault
    // it fixes, which for 1.2 is the held record overwritten (F3) or a tile
    // record entering as its row is cut (F4)
    function automatic bit parting_trigger();
`ifdef JUDGE_PAIR_1_2
        return (record_valid[0] && run_report[0] && end_go[0]) || (tile_go[0] && row_start[0] && tile_busy[0]);
`else
        return end_arm[0] && record_valid[0] && end_go[0];
`endif
    endfunction

    bit was_same = 0;
    bit was_trigger = 0;
    int same_cycles = 0;
    int apart_cycles = 0;
    int regained = 0;

    // Coverage of 1.1
    int cover_held = 0;
    int cover_held_entered = 0;
    int cover_held_lost = 0;
    int cover_held_tiles = 0;
    int cover_arm_with_record = 0;
    int cover_arm_older_waiting = 0;
    int cover_arm_older_tiles = 0;
    int cover_arm_drop = 0;

    task automatic compare();
        bit now_same = same_state();
        if (was_same && !was_trigger && !now_same) begin
            lockstep_errors++;
            if (lockstep_errors < 5) $display("FAIL lockstep @%0d: the states parted without the fault's trigger", cyc);
        end
        if (now_same) same_cycles++;
        else apart_cycles++;
        if (!was_same && now_same) regained++;
        was_same = now_same;
        was_trigger = parting_trigger();

        if (end_arm[1] && record_valid[1]) cover_arm_with_record++;
        if (end_arm[1] && end_pending[1]) cover_arm_older_waiting++;
        if (end_arm[1] && end_pending[1] && end_wait_tile[1]) cover_arm_older_tiles++;
        if (end_arm[1] && end_drop[1]) cover_arm_drop++;
        if (end_arm[1] && record_valid[1] && !record_go[1] && !record_lost[1]) cover_held++;
        if (u_newer.end_wait_record) begin
            if (end_go[1]) fail(1, OTHER, "frame-end record entered while it waits for the held record");
            if (!record_valid[1]) fail(1, OTHER, "frame-end record waits with no record held");
            if (record_go[1]) cover_held_entered++;
            if (record_lost[1]) cover_held_lost++;
            if (end_wait_tile[1]) cover_held_tiles++;
        end
    endtask

    // T of every frame where the plan puts it
    int ends_seen = 0;

    task automatic check_plan();
        if (u_newer.line_end && u_newer.last_line) begin
            if (reset_at == -1 && cyc != last_line_end[ends_seen]) begin
                bench_errors++;
                $display("FAIL bench @%0d: T of frame %0d, planned at %0d", cyc, ends_seen, last_line_end[ends_seen]);
            end
            ends_seen++;
        end
    endtask

    // The trigger must occur exactly once, and f3 and full exactly at T:
    //   f3    the held record and the run at pixel 511 while an older frame-end
    //         record takes the free entry of a 15-record queue
    //   full  the same pair while the older record waits at a full queue
    //   f4    a tile record of column +column entering in the cycle its row is
    //         cut, at the frame's start in cut and inside it in cut_in_frame
    // With f3 and full, the queue must be full at T+1 and T+2 exactly where
    // bits 1 and 2 of +room are low, so that the name says what was run.
    int trigger_hits = 0;

    function automatic bit trigger_now(int d);
        case (trigger)
            "f3":   return cyc == trigger_at && record_valid[d] && run_report[d] && end_pending[d] && end_go[d] &&
                           queue_count[d] == 5'd15;
            "full": return cyc == trigger_at && record_valid[d] && run_report[d] && end_pending[d] &&
                           queue_count[d] == 5'd16;
            "f4":   return tile_go[d] && row_start[d] && tile_busy[d] && tile_col[d] == 6'(trigger_column) &&
                           cut_old_frame[d] == (scenario == "cut");
            default: return 1'b0;
        endcase
    endfunction

    task automatic check_trigger();
        int k = cyc - trigger_at;
        if (trigger == "" || reset_at != -1) return;
        if (trigger_now(0) && trigger_now(1)) trigger_hits++;
        if ((trigger == "f3" || trigger == "full") && trigger_at >= 0 && (k == 1 || k == 2))
            for (int d = 0; d < 2; d++)
                if ((queue_count[d] == 5'd16) === room_bits[k]) begin
                    bench_errors++;
                    $display("FAIL bench @%0d: queue of %s %s at T+%0d, against bit %0d of +room",
                             cyc, release_name[d], room_bits[k] ? "full" : "not full", k, k);
                end
    endtask

    // Trace around T of frame +tracef
    int trace_frame = -1;

    task automatic trace();
        string at;
        if (trace_frame < 0 || reset_at != -1) return;
        if (cyc < last_line_end[trace_frame] - 2 || cyc > last_line_end[trace_frame] + 5) return;
        at = cyc < last_line_end[trace_frame] ? $sformatf("T-%0d", last_line_end[trace_frame] - cyc)
                                              : $sformatf("T+%0d", cyc - last_line_end[trace_frame]);
        for (int d = 0; d < 2; d++)
            $display("%s %s: report %b arm %b pending %b tiles %b go %b drop %b | record %b go %b lost %b | count %0d ready %b",
                     at, release_name[d], run_report[d], end_arm[d], end_pending[d], end_wait_tile[d], end_go[d],
                     end_drop[d], record_valid[d], record_go[d], record_lost[d],
                     queue_count[d], defect_tready);
        $display("%s %s: waits for record %b", at, release_name[1], u_newer.end_wait_record);
    endtask

    // Stimulus
    int line_frame = 0;
    int line_y = 0;
    int next_start = -1;
    int pixel = -1;
    bit [511:0] line_defects;
    int reset_wait = 0;

    task automatic drive();
        if (next_start < 0 && rst_n) next_start = first_line_start[0];
        jdg_start <= 1'b0;
        if (rst_n && line_frame < frame_count && cyc == next_start) begin
            jdg_start <= 1'b1;
            jdg_y <= line_y;
            jdg_h <= height[line_frame];
            jdg_frame <= line_frame;
            jdg_tile_en <= tile_en[line_frame];
            jdg_min_run <= min_run[line_frame];
            jdg_row3 <= (line_y / 8) % 3;
            line_defects = defects[line_frame][line_y];
            pixel = 0;
            line_y++;
            if (line_y == height[line_frame]) begin
                line_y = 0;
                line_frame++;
            end
            if (line_frame < frame_count) next_start = cyc + line_gap[line_frame][line_y];
        end else if (pixel >= 0) begin
            pixel++;
        end

        if (pixel >= 9 && pixel < 9 + 512) begin
            warp_valid <= 1'b1;
            warp_data <= line_defects[pixel - 9] ? 8'd1 : 8'd0;
        end else begin
            warp_valid <= 1'b0;
            warp_data <= 8'd0;
        end
        defect_tready <= (cyc < cycle_count) ? ready_plan[cyc] : 1'b1;

        if (reset_at >= 0 && cyc == reset_at) begin
            $display("reset at cycle %0d: %s waits for record %0d, record held %0d, frame-end record waits %0d",
                     cyc, release_name[1], u_newer.end_wait_record, record_valid[1], end_pending[1]);
            rst_n <= 1'b0;
            reset_at = -2;
            reset_wait = 3;
        end
        if (cyc >= cycle_count + 10) finish_run();
    endtask

    // After the core reset the plan goes on from frame reset_frame, renumbered
    // as frame 0, and the frames before it are left unchecked
    task automatic release_reset();
        for (int f = reset_frame; f < frame_count; f++) begin
            height[f - reset_frame] = height[f];
            tile_en[f - reset_frame] = tile_en[f];
            min_run[f - reset_frame] = min_run[f];
            for (int y = 0; y < height[f]; y++) defects[f - reset_frame][y] = defects[f][y];
            expected_defects[f - reset_frame] = expected_defects[f];
            expected_tiles[f - reset_frame] = expected_tiles[f];
            expected_runs[f - reset_frame] = expected_runs[f];
        end
        frame_count -= reset_frame;
        checker_reset(0);
        checker_reset(1);
        line_frame = 0;
        line_y = 0;
        pixel = -1;
        next_start = cyc + 2000;
        rst_n <= 1'b1;
    endtask

    // One block for checks and stimulus, so that the cycle count is read in
    // a fixed order. The checks see the values of cycle cyc, before the edge.
    always @(posedge clk) begin
        if (rst_n) begin
            for (int d = 0; d < 2; d++) begin
                note_events(d);
                if (defect_tvalid[d] && defect_tready) take(d, defect_tdata[d], defect_tlast[d]);
            end
            compare();
            check_plan();
            check_trigger();
            trace();
            cyc++;
        end else if (reset_wait > 0) begin
            reset_wait--;
            if (reset_wait == 0) release_reset();
        end
        drive();
    end

    initial begin
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        void'($urandom(seed));
        if (!$value$plusargs("scen=%s", scenario)) scenario = "random";
        if (!$value$plusargs("tracef=%d", trace_frame)) trace_frame = -1;
        if (!$value$plusargs("trigger=%s", trigger)) trigger = "";
        if (!$value$plusargs("column=%d", trigger_column)) trigger_column = -1;
        if (!(trigger inside {"", "f3", "full", "f4"})) begin
            $display("FAIL bench: unknown trigger %s", trigger);
            $finish;
        end
        verbose = $test$plusargs("verbose");
        allow_double = $test$plusargs("double");
        if (scenario == "random") random_plan();
        else if (scenario == "directed" || scenario == "reset") directed();
        else if (scenario == "cut" || scenario == "cut_in_frame") cut_plan();
        else begin
            $display("FAIL bench: unknown scenario %s", scenario);
            $finish;
        end
        build_expected();
        checker_reset(0);
        checker_reset(1);
        $display("scenario %s seed %0d: %0d frames, %0d cycles", scenario, seed, frame_count, cycle_count);
        repeat (3) @(posedge clk);
        rst_n <= 1'b1;
    end

    task automatic finish_run();
        for (int d = 0; d < 2; d++) begin
            int saturated = lost_expected[d] > 65535 ? 65535 : lost_expected[d];
            int with_f3 = lost_expected[d] - overwritten_total[d];
            int with_f4 = lost_expected[d] + cut_entered_total[d];
            int with_both = lost_expected[d] - overwritten_total[d] + cut_entered_total[d];
            with_f3 = with_f3 > 65535 ? 65535 : with_f3;
            with_f4 = with_f4 > 65535 ? 65535 : with_f4;
            with_both = with_both > 65535 ? 65535 : with_both;

            if (next_frame[d] != frame_count)
                fail(d, OTHER, $sformatf("%0d frame-end records seen for %0d frames", next_frame[d], frame_count));
            if (st_lost[d] !== 16'(saturated))
                fail(d, known_kind(st_lost[d], with_f3, with_f4, with_both, overwritten_total[d], cut_entered_total[d], OTHER),
                     $sformatf("LOST %0d, expected %0d (%0d records overwritten, %0d tile records entered as cut)",
                               st_lost[d], saturated, overwritten_total[d], cut_entered_total[d]));
            if (st_lost_flag[d] !== (saturated != 0))
                fail(d, known_kind(st_lost_flag[d], with_f3 != 0, with_f4 != 0, with_both != 0,
                                   overwritten_total[d], cut_entered_total[d], OTHER),
                     $sformatf("lost flag %0d, expected %0d", st_lost_flag[d], saturated != 0));
            if (st_end_lost[d] !== 8'(dropped_count[d]))
                fail(d, OTHER, $sformatf("END_LOST %0d, expected %0d", st_end_lost[d], dropped_count[d]));
            if (st_frames[d] !== 8'(frame_count))
                fail(d, OTHER, $sformatf("FRAMES %0d, expected %0d", st_frames[d], frame_count));
            $display("%s: LOST %0d, END_LOST %0d, FRAMES %0d, frame-end records %0d",
                     release_name[d], st_lost[d], st_end_lost[d], st_frames[d], end_records[d]);
        end

        $display("coverage %s: held at end %0d (entered %0d, lost %0d, tiles pending %0d), end_arm with record %0d, with an older frame-end record %0d (waiting for tiles %0d, dropped %0d)",
                 release_name[1], cover_held, cover_held_entered, cover_held_lost, cover_held_tiles, cover_arm_with_record,
                 cover_arm_older_waiting, cover_arm_older_tiles, cover_arm_drop);
        $display("lockstep: %0d cycles alike, %0d apart, regained %0d times", same_cycles, apart_cycles, regained);
        if (trigger != "") begin
            string at = (trigger_at >= 0) ? $sformatf(" (T at %0d)", trigger_at) : "";
            if (trigger_hits == 1) begin
                $display("trigger %s seen once%s", trigger, at);
            end else begin
                bench_errors++;
                $display("FAIL bench: trigger %s seen %0d times%s", trigger, trigger_hits, at);
            end
        end
        for (int d = 0; d < 2; d++) begin
            string counts = "";
            for (int k = 0; k < KINDS; k++) counts = {counts, $sformatf(" %s=%0d", kind_name[k], failures[d][k])};
            $display("RESULT %s%s", release_name[d], counts);
        end
        $display("RESULT bench=%0d lockstep=%0d", bench_errors, lockstep_errors);
        $finish;
    endtask

endmodule
