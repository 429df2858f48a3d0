// Line starts, frame settings and room of line_control against a cycle model
`timescale 1ns / 1ps
module line_control_tb;

    parameter int RY = 2;

    localparam real CLK_PERIOD = 8.695;
    localparam int MAX_LINES = 16384;
    localparam int MAX_FRAMES = 1024;
    localparam int LINE_CYCLES = 528;

    logic clk = 1'b0;
    logic rst_n = 1'b0;

    always #(CLK_PERIOD / 2.0) clk = ~clk;

    int passed = 0;
    int failed = 0;

    // Device under test

    logic        cfg_warp_en = 1'b1;
    logic        cfg_tile_en = 1'b1;
    logic [8:0]  cfg_height = 9'd2;
    logic [15:0] cfg_contrast = 16'd16;
    logic [7:0]  cfg_margin = 8'd0;
    logic [7:0]  cfg_min_run = 8'd1;
    logic        line_take = 1'b0;
    logic        frame_take = 1'b0;
    logic        img_line_end = 1'b0;
    logic        tmpl_start = 1'b0;
    logic        tol_start = 1'b0;
    logic        stats_start = 1'b0;
    logic        tmpl_done = 1'b0;
    logic        tol_done = 1'b0;
    logic        stats_row_done = 1'b0;
    logic        norm_row_done = 1'b0;
    logic        jdg_ready = 1'b0;

    wire [2:0]  slot;
    wire        img_go;
    wire        img_cont;
    wire [2:0]  room_ok;
    wire        img_start;
    wire [11:0] img_y;
    wire [11:0] img_h;
    wire [4:0]  img_strip;
    wire [3:0]  img_dline;
    wire [15:0] img_contrast;
    wire [1:0]  img_row3;
    wire        img_first_row;
    wire        jdg_start;
    wire [11:0] jdg_y;
    wire [11:0] jdg_h;
    wire [4:0]  jdg_strip;
    wire [3:0]  jdg_dline;
    wire        jdg_tol_buf;
    wire [1:0]  jdg_row3;
    wire [7:0]  jdg_frame;
    wire        jdg_warp_en;
    wire        jdg_tile_en;
    wire [7:0]  jdg_margin;
    wire [7:0]  jdg_min_run;
    wire        jdg_next_valid;
    wire [4:0]  jdg_next_strip;
    wire [3:0]  jdg_next_dline;
    wire        st_img_active;

    line_control #(.RY(RY)) dut (.*);

    // Checking

    int error_prints = 0;
    int cycle;

    task automatic check(input bit ok, input string what);
        if (ok) begin
            passed++;
        end else begin
            failed++;
            if (error_prints < 30) begin
                $display("FAIL cycle %0d: %s", cycle, what);
                error_prints++;
            end
        end
    endtask

    // Scenario settings

    int gap_min;
    int gap_max;
    int pause_max;
    int pause_chance;
    int tmpl_delay_min;
    int tmpl_delay_max;
    int tol_delay_min;
    int tol_delay_max;
    int stats_delay_min;
    int stats_delay_max;
    int idle_max;
    int norm_delay_min;
    int norm_delay_max;
    int ready_min;
    int ready_max;
    bit cfg_random;
    bit expect_no_stall;
    int rows_choice [$];

    // Model state

    int image_take [MAX_LINES];
    int image_frame [MAX_LINES];
    int image_y [MAX_LINES];
    int image_height [MAX_LINES];
    int judged_take [MAX_LINES];
    int frame_last [MAX_FRAMES];
    int frame_height [MAX_FRAMES];
    bit frame_warp [MAX_FRAMES];
    bit frame_tile [MAX_FRAMES];
    int frame_contrast [MAX_FRAMES];
    int frame_margin [MAX_FRAMES];
    int frame_min_run [MAX_FRAMES];

    int images;
    int judged;
    int image_pulses;
    int frames;
    int cur_y;
    int cur_height;
    bit in_frame;
    int line_busy;
    int request;
    int stall_cycles;
    bit tready;
    int last_judged;

    int tmpl_started_count;
    int tmpl_done_count;
    int tol_started_count;
    int tol_done_count;
    int stats_started_count;
    int stats_rows_count;
    int rows_read_count;
    int stats_in_row;

    int tmpl_busy;
    int tol_busy;
    int stats_busy;
    int tmpl_idle;
    int tol_idle;
    int stats_idle;
    int norm_due [$];
    int norm_last;
    int ready_wait;
    int line_end_due;

    int pend_judged_check [$];

    // next judged line as last announced
    bit        seen_next;
    logic [4:0]  seen_strip;
    logic [3:0]  seen_dline;

    bit image_ok_previous;
    bit timer_ok_previous;
    bit change_height;

    function automatic int rand_range(int low, int high);
        if (high <= low)
            return low;
        return low + ($urandom % (high - low + 1));
    endfunction

    function automatic int min_int(int a, int b);
        return (a < b) ? a : b;
    endfunction

    // Conditions of the interface specification for the next image line,
    // with the counts as they stand in this cycle
    function automatic bit image_allowed();
        int n;
        int y;
        int h;
        int need;
        bit shares;
        n = images;
        y = in_frame ? cur_y : 0;
        h = in_frame ? cur_height : 16;
        if (images > 0 && cycle - image_take[images - 1] < LINE_CYCLES)
            return 0;
        need = n - y + min_int(y + RY, h - 1) + 1;
        if (tmpl_done_count < need)
            return 0;
        if (y % 8 == 7 && stats_rows_count < n / 8 + 1)
            return 0;
        shares = (judged > n - 16);
        if (!shares && judged == n - 16)
            shares = jdg_ready && tol_done_count >= judged + 1 &&
                     (judged == 0 || cycle - last_judged >= LINE_CYCLES);
        return shares;
    endfunction

    // A judged line on the frame-end timer may start in this cycle
    function automatic bit timer_allowed();
        int f;
        int j;
        j = judged;
        if (j >= images)
            return 0;
        f = image_frame[j];
        if (image_y[j] <= image_height[j] - 17)
            return 0;
        if (frame_last[f] < 0 || cycle - frame_last[f] < LINE_CYCLES)
            return 0;
        if (j > 0 && cycle - last_judged < LINE_CYCLES)
            return 0;
        return jdg_ready && tol_done_count >= j + 1;
    endfunction

    task automatic reset_model();
        images = 0;
        judged = 0;
        image_pulses = 0;
        frames = 0;
        cur_y = 0;
        cur_height = 16;
        in_frame = 0;
        line_busy = 0;
        request = 20;
        stall_cycles = 0;
        tready = 0;
        last_judged = -100000;
        tmpl_started_count = 0;
        tmpl_done_count = 0;
        tol_started_count = 0;
        tol_done_count = 0;
        stats_started_count = 0;
        stats_rows_count = 0;
        rows_read_count = 0;
        stats_in_row = 0;
        tmpl_busy = 0;
        tol_busy = 0;
        stats_busy = 0;
        tmpl_idle = 0;
        tol_idle = 0;
        stats_idle = 0;
        norm_due.delete();
        norm_last = 0;
        ready_wait = -1;
        line_end_due = -1;
        pend_judged_check.delete();
        seen_next = 0;
        image_ok_previous = 0;
        timer_ok_previous = 0;
        change_height = 0;
        for (int f = 0; f < MAX_FRAMES; f++)
            frame_last[f] = -1;
    endtask

    // One cycle of the environment, run at the falling edge

    task automatic step();
        int n;
        int j;
        int f;
        bit take;
        bit timer_ok;
        bit image_ok;

        cycle++;

        // registered outputs of the previous decisions
        if (img_start) begin
            n = image_pulses;
            check(n < images, "image start pulse without a take");
            check(image_take[n] == cycle - 1, $sformatf("image line %0d pulse a cycle after its take", n));
            check(img_y == image_y[n][11:0], $sformatf("img_y %0d, expected %0d", img_y, image_y[n]));
            check(img_h == image_height[n][11:0], $sformatf("img_h %0d, expected %0d", img_h, image_height[n]));
            check(img_strip == n % 24, "img_strip");
            check(img_dline == n % 16, "img_dline");
            check(img_row3 == (n / 8) % 3, "img_row3");
            check(img_first_row == (image_y[n] < 8), "img_first_row");
            check(img_contrast == frame_contrast[image_frame[n]][15:0], "img_contrast");
            image_pulses++;
        end

        if (jdg_start) begin
            j = judged;
            f = image_frame[j];
            check(j < images, "judged line before its image line");
            if (image_y[j] <= image_height[j] - 17) begin
                check(images > j + 16 && image_take[j + 16] == cycle - 1,
                      $sformatf("judged line %0d not in step with image line %0d", j, j + 16));
            end else begin
                check(frame_last[f] >= 0 && cycle - 1 - frame_last[f] >= LINE_CYCLES,
                      $sformatf("timer line %0d before 528 cycles after the frame end", j));
            end
            check(j == 0 || cycle - 1 - last_judged >= LINE_CYCLES, $sformatf("judged line %0d spacing", j));
            check(tol_done_count >= j + 1, $sformatf("judged line %0d without its tolerance line", j));
            check(jdg_y == image_y[j][11:0], $sformatf("jdg_y %0d, expected %0d", jdg_y, image_y[j]));
            check(jdg_h == image_height[j][11:0], "jdg_h");
            check(jdg_strip == j % 24, "jdg_strip");
            check(jdg_dline == j % 16, "jdg_dline");
            check(jdg_tol_buf == j % 2, "jdg_tol_buf");
            check(jdg_row3 == (j / 8) % 3, "jdg_row3");
            check(jdg_frame == f % 256, "jdg_frame");
            check(jdg_warp_en == frame_warp[f] && jdg_tile_en == frame_tile[f] &&
                  jdg_margin == frame_margin[f][7:0] && jdg_min_run == frame_min_run[f][7:0],
                  "judged line settings from its own frame");
            check(seen_next && seen_strip == jdg_strip && seen_dline == jdg_dline,
                  $sformatf("prefetch parameters of judged line %0d", j));
            judged_take[j] = cycle - 1;
            last_judged = cycle - 1;
            judged++;
            seen_next = 0;
            ready_wait = -1;
        end

        // a timer line allowed in the previous cycle has started
        if (timer_ok_previous)
            check(last_judged == cycle - 1, $sformatf("timer line %0d late", judged));

        // every image line's judged partner has started by its start cycle
        while (pend_judged_check.size() > 0 && pend_judged_check[0] <= cycle - 1) begin
            n = pend_judged_check.pop_front();
            check(judged > n - 16, $sformatf("image line %0d before judged line %0d", n, n - 16));
        end

        // room for each kind
        check(room_ok[0] == (tmpl_started_count <= judged - 1 + 21), "template room");
        check(room_ok[1] == (tol_started_count <= judged - 1 + 1), "tolerance room");
        check(room_ok[2] == (stats_started_count / 8 <= rows_read_count), "statistics room");

        // prefetch parameters, taken when valid
        if (jdg_next_valid) begin
            seen_next = 1;
            seen_strip = jdg_next_strip;
            seen_dline = jdg_next_dline;
        end

        // judged side ready some time after the prefetch parameters arrive
        if (jdg_start)
            jdg_ready = 1'b0;
        if (!jdg_ready && jdg_next_valid) begin
            if (ready_wait < 0)
                ready_wait = rand_range(ready_min, ready_max);
            else if (ready_wait > 0)
                ready_wait--;
            if (ready_wait == 0)
                jdg_ready = 1'b1;
        end

        // random commits, one of them right after each frame start
        if (change_height)
            cfg_height = 9'(rows_choice[$urandom % rows_choice.size()]);
        change_height = 0;
        if (cfg_random && $urandom % 2000 == 0) begin
            cfg_height = 9'(rows_choice[$urandom % rows_choice.size()]);
            cfg_warp_en = 1'($urandom);
            cfg_tile_en = 1'($urandom);
            cfg_contrast = 16'($urandom);
            cfg_margin = 8'($urandom);
            cfg_min_run = 8'($urandom);
        end

        #1;

        // liveness: a line whose conditions held in the previous cycle starts now
        image_ok = image_allowed();
        timer_ok = timer_allowed();

        // camera
        take = 0;
        if (line_busy == 0 && cycle >= request && tready) begin
            take = 1;
            check(img_cont == in_frame, "img_cont matches the frame state");
        end
        if (line_busy == 0 && cycle > request && image_ok_previous)
            check(take, $sformatf("image line %0d late", images));
        image_ok_previous = (line_busy == 0) && image_ok;

        line_take = take;
        frame_take = take && !in_frame;
        if (take) begin
            n = images;
            if (n > 0)
                stall_cycles += cycle - request;
            if (!in_frame) begin
                f = frames;
                frame_height[f] = ((cfg_height < 2) ? 2 : cfg_height) * 8;
                frame_warp[f] = cfg_warp_en;
                frame_tile[f] = cfg_tile_en;
                frame_contrast[f] = cfg_contrast;
                frame_margin[f] = cfg_margin;
                frame_min_run[f] = cfg_min_run;
                frames++;
                in_frame = 1;
                cur_y = 0;
                cur_height = frame_height[f];
                change_height = cfg_random;
            end
            f = frames - 1;
            check(n == 0 || cycle - image_take[n - 1] >= LINE_CYCLES, $sformatf("image line %0d spacing", n));
            check(tmpl_done_count >= n - cur_y + min_int(cur_y + RY, cur_height - 1) + 1,
                  $sformatf("image line %0d before its template lines", n));
            if (cur_y % 8 == 7)
                check(stats_rows_count >= n / 8 + 1, $sformatf("image line %0d before its statistics", n));
            if (cur_y >= 16)
                check(tol_done_count >= n - 16 + 1, $sformatf("image line %0d before tolerance line %0d", n, n - 16));
            image_take[n] = cycle;
            image_frame[n] = f;
            image_y[n] = cur_y;
            image_height[n] = cur_height;
            pend_judged_check.push_back(n);
            images++;
            if (n % 8 == 7) begin
                norm_last = (cycle + rand_range(norm_delay_min, norm_delay_max) > norm_last) ?
                            cycle + rand_range(norm_delay_min, norm_delay_max) : norm_last + 1;
                norm_due.push_back(norm_last);
            end
            line_busy = 512;
            line_end_due = cycle + 512;
            request = cycle + rand_range(gap_min, gap_max) + 512;
            cur_y++;
            if (cur_y == cur_height) begin
                in_frame = 0;
                frame_last[f] = cycle;
                if ($urandom % 100 < pause_chance)
                    request += rand_range(0, pause_max);
            end
        end

        timer_ok_previous = timer_ok;

        // image port ready: held low at pixel 0 until line control allows
        if (line_busy > 0)
            line_busy--;
        tready = (line_busy > 0) ? 1'b1 : img_go;
        img_line_end = (cycle == line_end_due);

        // reference packets by kind, within the room
        tmpl_start = 0;
        tmpl_done = 0;
        if (tmpl_busy > 0) begin
            tmpl_busy--;
            if (tmpl_busy == 0) begin
                tmpl_done = 1;
                tmpl_idle = rand_range(0, idle_max);
            end
        end else if (tmpl_idle > 0) begin
            tmpl_idle--;
        end else if (room_ok[0]) begin
            tmpl_start = 1;
            tmpl_busy = rand_range(tmpl_delay_min, tmpl_delay_max);
        end

        tol_start = 0;
        tol_done = 0;
        if (tol_busy > 0) begin
            tol_busy--;
            if (tol_busy == 0) begin
                tol_done = 1;
                tol_idle = rand_range(0, idle_max);
            end
        end else if (tol_idle > 0) begin
            tol_idle--;
        end else if (room_ok[1]) begin
            tol_start = 1;
            tol_busy = rand_range(tol_delay_min, tol_delay_max);
        end

        stats_start = 0;
        stats_row_done = 0;
        if (stats_busy > 0) begin
            stats_busy--;
            if (stats_busy == 0) begin
                stats_in_row++;
                if (stats_in_row == 8) begin
                    stats_in_row = 0;
                    stats_row_done = 1;
                end
                stats_idle = rand_range(0, idle_max);
            end
        end else if (stats_idle > 0) begin
            stats_idle--;
        end else if (room_ok[2]) begin
            stats_start = 1;
            stats_busy = rand_range(stats_delay_min, stats_delay_max);
        end

        norm_row_done = 0;
        if (norm_due.size() > 0 && norm_due[0] == cycle) begin
            void'(norm_due.pop_front());
            norm_row_done = 1;
        end

        // counts as line control sees them from the next cycle
        tmpl_started_count += tmpl_start;
        tmpl_done_count += tmpl_done;
        tol_started_count += tol_start;
        tol_done_count += tol_done;
        stats_started_count += stats_start;
        stats_rows_count += stats_row_done;
        rows_read_count += norm_row_done;
    endtask

    task automatic run(input string name, input int lines);
        int start_fail;
        int start_pass;
        start_fail = failed;
        start_pass = passed;
        rst_n = 1'b0;
        line_take = 0;
        frame_take = 0;
        tmpl_start = 0;
        tol_start = 0;
        stats_start = 0;
        tmpl_done = 0;
        tol_done = 0;
        stats_row_done = 0;
        norm_row_done = 0;
        jdg_ready = 0;
        img_line_end = 0;
        repeat (3) @(negedge clk);
        cycle = 0;
        reset_model();
        rst_n = 1'b1;
        while (images < lines || in_frame) begin
            @(negedge clk);
            step();
            if (cycle > lines * 2000) begin
                error_prints = 0;
                check(0, $sformatf("%s: stuck at image line %0d, judged line %0d", name, images, judged));
                break;
            end
        end
        // let the last frame's timer lines run
        request = 1 << 30;
        while (judged < images && cycle < (1 << 29)) begin
            @(negedge clk);
            step();
            if (cycle > lines * 2000 + 20 * LINE_CYCLES)
                break;
        end
        if (judged != images)
            $display("end state: judged %0d images %0d ready %0d next_valid %0d tol %0d/%0d lag %0d cont %0d pending %0d img_cont %0d gap %0d",
                     judged, images, jdg_ready, jdg_next_valid, tol_started_count, tol_done_count, dut.lag, dut.judged_cont, dut.pending, dut.img_cont, dut.judged_gap);
        if (expect_no_stall)
            check(stall_cycles == 0, $sformatf("%s: camera stalled %0d cycles", name, stall_cycles));
        check(judged == images, $sformatf("%s: judged lines %0d of %0d", name, judged, images));
        $display("%s: %0d image lines, %0d frames, %0d judged, %0d stall cycles, %0d checks failed",
                 name, images, frames, judged, stall_cycles, failed - start_fail);
    endtask

    initial begin
        rows_choice = '{2, 3, 5};

        // steady stream, frames of 2, 3 and 5 tile rows back to back, past the count wrap
        gap_min = 16; gap_max = 16; pause_max = 0; pause_chance = 0;
        tmpl_delay_min = 128; tmpl_delay_max = 130;
        tol_delay_min = 256; tol_delay_max = 260;
        stats_delay_min = 64; stats_delay_max = 66;
        idle_max = 0;
        norm_delay_min = 600; norm_delay_max = 700;
        ready_min = 10; ready_max = 60;
        cfg_random = 1; expect_no_stall = 1;
        run("steady", 4600);

        // camera pauses at frame ends, the next frame arrives during the timer lines
        gap_min = 16; gap_max = 80; pause_max = 20 * LINE_CYCLES; pause_chance = 70;
        run("pauses", 1500);

        // slow and bursty reference stream, slow prefetch
        gap_min = 16; gap_max = 40; pause_max = 6 * LINE_CYCLES; pause_chance = 50;
        tmpl_delay_min = 100; tmpl_delay_max = 700;
        tol_delay_min = 200; tol_delay_max = 900;
        stats_delay_min = 60; stats_delay_max = 300;
        idle_max = 400;
        norm_delay_min = 100; norm_delay_max = 1200;
        ready_min = 1; ready_max = 700;
        expect_no_stall = 0;
        run("slow reference", 1500);

        // camera faster than the line rhythm, statistics late
        rows_choice = '{2, 3, 5};
        gap_min = 0; gap_max = 8; pause_max = 2 * LINE_CYCLES; pause_chance = 30;
        tmpl_delay_min = 128; tmpl_delay_max = 130;
        tol_delay_min = 256; tol_delay_max = 260;
        stats_delay_min = 300; stats_delay_max = 700;
        idle_max = 0;
        norm_delay_min = 100; norm_delay_max = 600;
        ready_min = 10; ready_max = 60;
        expect_no_stall = 0;
        run("eager camera", 1500);

        // heights below two tile rows
        rows_choice = '{0, 1, 2};
        gap_min = 16; gap_max = 16; pause_max = 0; pause_chance = 0;
        tmpl_delay_min = 128; tmpl_delay_max = 130;
        tol_delay_min = 256; tol_delay_max = 260;
        stats_delay_min = 64; stats_delay_max = 66;
        idle_max = 0;
        norm_delay_min = 600; norm_delay_max = 700;
        ready_min = 10; ready_max = 60;
        expect_no_stall = 1;
        run("short frames", 400);

        $display("line_control_tb: %0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule
