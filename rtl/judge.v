// The judge compares every judged pixel with its warped template pixel and
// turns runs of defects into records. Records go through a 16-entry queue to
// the defect stream: defect runs first, then the frame-end record, then tile
// records of the current tile row, which the judge reads from the smoother.
//
// Image-delay word g is read while the judged line is at pixels 8g to 8g+7,
// before the image line that shares the storage can overwrite it. The frame-end
// record waits for the tile records of the frame's last tile row, which are cut
// off when the next frame's first line starts. The queue holds 16 records
// besides the output register.
module judge (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_mode,
    input  wire [2:0]  slot,

    input  wire        jdg_start,
    input  wire [11:0] jdg_y,
    input  wire [11:0] jdg_h,
    input  wire [3:0]  jdg_dline,
    input  wire        jdg_tol_buf,
    input  wire [1:0]  jdg_row3,
    input  wire [7:0]  jdg_frame,
    input  wire        jdg_tile_en,
    input  wire [7:0]  jdg_margin,
    input  wire [7:0]  jdg_min_run,
    input  wire [3:0]  jdg_next_dline,
    input  wire        jdg_next_valid,

    input  wire        warp_valid,
    input  wire [7:0]  warp_data,
    input  wire        warp_ready,

    output reg         judge_imgd_en,
    output reg         judge_imgd_sel,
    output reg  [8:0]  judge_imgd_addr,
    input  wire [63:0] imgd_q0,
    input  wire [63:0] imgd_q1,

    output reg         tol_a_en,
    output reg  [8:0]  tol_a_addr,
    input  wire [31:0] tol_a_q,

    output reg         tile_req,
    output reg  [1:0]  tile_row3,
    output reg  [5:0]  tile_col,
    input  wire        tile_valid,
    input  wire [5:0]  tile_sx,
    input  wire [5:0]  tile_sy,
    input  wire        tile_low,

    output reg  [31:0] defect_tdata,
    output reg         defect_tvalid,
    output reg         defect_tlast,
    input  wire        defect_tready,

    output reg  [15:0] st_lost,
    output reg         st_lost_flag,
    output reg  [7:0]  st_frames,
    output reg  [7:0]  st_end_lost,
    output reg         st_jdg_active,

    output reg         jdg_ready,
    output reg         jdg_line_done,
    output reg         jdg_frame_done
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

    // Image-delay fetch
    localparam [1:0] FETCH_LINE = 2'd0;
    localparam [1:0] FETCH_NEXT = 2'd1;
    localparam [1:0] FETCH_DONE = 2'd2;

    reg  [1:0] fetch_state;
    reg  [5:0] fetch_word;
    reg        fetch_last;
    reg  [1:0] capture_delay;
    reg        capture_last;
    reg        capture_pos;
    reg        image_ready;

    // Read in slot 4 only, at pixels 8w to 8w+7 of the line. The count is
    // taken without the line start, which never meets a pending read.
    wire [10:0] request_count = {1'b0, count} + 11'd1;
    reg         release_read;

    always @* begin
        release_read = 1'b0;
        if (slot == 3'd3) begin
            case (fetch_state)
                FETCH_LINE: release_read = (request_count >= {2'b00, fetch_word, 3'd0});
                FETCH_NEXT: release_read = jdg_next_valid && (count >= 10'd511);
                default:    release_read = 1'b0;
            endcase
        end
    end

    wire [3:0] read_dline = (fetch_state == FETCH_LINE) ? jdg_dline : jdg_next_dline;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fetch_state     <= FETCH_NEXT;
            fetch_word      <= 6'd0;
            fetch_last      <= 1'b0;
            judge_imgd_en   <= 1'b0;
            judge_imgd_sel  <= 1'b0;
            judge_imgd_addr <= 9'd0;
        end else begin
            judge_imgd_en <= release_read;
            if (release_read) begin
                judge_imgd_sel  <= read_dline[3];
                judge_imgd_addr <= {read_dline[2:0], fetch_word};
                fetch_last      <= (fetch_state == FETCH_NEXT);
            end

            if (jdg_start) begin
                fetch_state <= FETCH_LINE;
                fetch_word  <= 6'd1;
            end else if (release_read) begin
                if (fetch_state == FETCH_NEXT) begin
                    fetch_state <= FETCH_DONE;
                end else if (fetch_word == 6'd63) begin
                    fetch_state <= FETCH_NEXT;
                    fetch_word  <= 6'd0;
                end else begin
                    fetch_word <= fetch_word + 6'd1;
                end
            end
        end
    end

    // Image words, word g at position g mod 2
    reg  [63:0] image_even;
    reg  [63:0] image_odd;
    wire [63:0] image_q = capture_pos ? imgd_q1 : imgd_q0;
    wire        even_clk;
    wire        odd_clk;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            capture_delay <= 2'd0;
            capture_last  <= 1'b0;
            capture_pos   <= 1'b0;
            image_ready   <= 1'b0;
        end else begin
            capture_delay <= {capture_delay[0], judge_imgd_en};
            if (judge_imgd_en) begin
                capture_last <= fetch_last;
                capture_pos  <= judge_imgd_sel;
            end

            if (jdg_start)
                image_ready <= 1'b0;
            else if (capture_delay[1] && capture_last)
                image_ready <= 1'b1;
        end
    end

    clock_gate u_even_gate (
        .clk        (clk),
        .enable     (capture_delay[1] && !judge_imgd_addr[0]),
        .test_enable(test_mode),
        .gclk       (even_clk)
    );

    clock_gate u_odd_gate (
        .clk        (clk),
        .enable     (capture_delay[1] && judge_imgd_addr[0]),
        .test_enable(test_mode),
        .gclk       (odd_clk)
    );

    always @(posedge even_clk or negedge rst_n) begin
        if (!rst_n)
            image_even <= 64'd0;
        else if (capture_delay[1] && !judge_imgd_addr[0])
            image_even <= image_q;
    end

    always @(posedge odd_clk or negedge rst_n) begin
        if (!rst_n)
            image_odd <= 64'd0;
        else if (capture_delay[1] && judge_imgd_addr[0])
            image_odd <= image_q;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            jdg_ready <= 1'b0;
        else
            jdg_ready <= image_ready && warp_ready && !jdg_start;
    end

    // Tolerance reads, pixel x requested at count x + 8
    wire [9:0] tol_count = xs - 10'd7;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tol_a_en   <= 1'b0;
            tol_a_addr <= 9'd0;
        end else begin
            tol_a_en   <= (xs >= 10'd7) && (xs <= 10'd518);
            tol_a_addr <= {jdg_tol_buf, tol_count[8:1]};
        end
    end

    // Stage 1 at count x + 10: difference and bounds
    reg  [7:0] warp_q;
    reg        warp_valid_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            warp_q       <= 8'd0;
            warp_valid_q <= 1'b0;
        end else begin
            warp_q       <= warp_data;
            warp_valid_q <= warp_valid;
        end
    end

    // Low bits of the pixel in stage 1, counted from the line start
    reg  [3:0]  stage1_x;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            stage1_x <= 4'd0;
        else if (jdg_start)
            stage1_x <= 4'd0;
        else if (warp_valid_q)
            stage1_x <= stage1_x + 4'd1;
    end

    wire [63:0] image_word   = stage1_x[3] ? image_odd : image_even;
    wire [7:0]  image_pixel  = image_word[{stage1_x[2:0], 3'd0} +: 8];
    wire [7:0]  below        = stage1_x[0] ? tol_a_q[23:16] : tol_a_q[7:0];
    wire [7:0]  above        = stage1_x[0] ? tol_a_q[31:24] : tol_a_q[15:8];
    wire [8:0]  below_sum    = {1'b0, below} + {1'b0, jdg_margin};
    wire [8:0]  above_sum    = {1'b0, above} + {1'b0, jdg_margin};

    reg        s1_valid;
    reg  [9:0] s1_diff;
    reg  [7:0] s1_low;
    reg  [7:0] s1_high;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s1_valid <= 1'b0;
            s1_diff  <= 10'd0;
            s1_low   <= 8'd0;
            s1_high  <= 8'd0;
        end else begin
            s1_valid <= warp_valid_q;
            s1_diff  <= {2'b00, image_pixel} - {2'b00, warp_q};
            s1_low   <= below_sum[8] ? 8'd255 : below_sum[7:0];
            s1_high  <= above_sum[8] ? 8'd255 : above_sum[7:0];
        end
    end

    // Stage 2: defect flag
    wire [9:0] diff_plus_low  = s1_diff + {2'b00, s1_low};
    wire [9:0] diff_minus_high = s1_diff - {2'b00, s1_high};

    reg  s2_valid;
    reg  s2_defect;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s2_valid  <= 1'b0;
            s2_defect <= 1'b0;
        end else begin
            s2_valid  <= s1_valid;
            s2_defect <= diff_plus_low[9] ||
                         (!diff_minus_high[9] && diff_minus_high != 10'd0);
        end
    end

    // Stage 3: runs
    reg  [8:0] stage3_x;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            stage3_x <= 9'd0;
        else if (jdg_start)
            stage3_x <= 9'd0;
        else if (s2_valid)
            stage3_x <= stage3_x + 9'd1;
    end

    wire       line_end     = s2_valid && (stage3_x == 9'd511);

    reg        run_open;
    reg  [8:0] run_first;
    reg  [8:0] run_length;

    wire       run_close  = s2_valid && ((run_open && !s2_defect) || (s2_defect && line_end));
    wire [8:0] close_first  = (s2_defect && !run_open) ? stage3_x : run_first;
    wire [8:0] close_length = (s2_defect && run_open) ? run_length + 9'd1 :
                              (s2_defect) ? 9'd0 : run_length;
    wire       run_report = run_close && ({1'b0, close_length} >= {2'b00, jdg_min_run} - 10'd1 ||
                                          jdg_min_run == 8'd0);

    reg        record_valid;
    reg [31:0] record_data;

    wire unused_bits = &{1'b0, tol_count[9], tol_count[0], diff_plus_low[8:0]};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            run_open   <= 1'b0;
            run_first  <= 9'd0;
            run_length <= 9'd0;
        end else if (s2_valid) begin
            if (s2_defect && !line_end) begin
                if (!run_open) begin
                    run_open   <= 1'b1;
                    run_first  <= stage3_x;
                    run_length <= 9'd0;
                end else begin
                    run_length <= run_length + 9'd1;
                end
            end else begin
                run_open <= 1'b0;
            end
        end
    end

    // Output queue
    reg  [3:0]  queue_write;
    reg  [3:0]  queue_read;
    reg  [4:0]  queue_count;
    wire        queue_full  = (queue_count == 5'd16);
    wire        queue_empty = (queue_count == 5'd0);

    // Frame-end record
    reg        end_pending;
    reg        end_wait_tile;
    reg        end_lost;
    reg  [7:0] end_frame;
    reg [15:0] end_runs;
    reg        end_arm;
    reg [15:0] frame_runs;
    reg        frame_lost;

    // Tile sender
    reg        tile_busy;
    reg        tile_outstanding;
    reg        tile_stale;
    reg        tile_record_valid;
    reg [31:0] tile_record;
    reg  [8:0] tile_row;

    // Queue input in order of precedence
    wire end_go    = end_pending && !end_wait_tile && !queue_full;
    wire record_go = record_valid && !queue_full && !end_go;
    wire record_lost = record_valid && queue_full;
    wire tile_go   = tile_record_valid && !queue_full && !end_go && !record_valid &&
                     (!end_pending || end_wait_tile);
    wire tile_last = tile_go && (tile_col == 6'd63);

    // A frame-end record made while the last one still waits replaces it
    wire end_drop  = end_arm && end_pending && !end_go;

    // Tile records cut off at the start of the next tile row
    wire       row_start  = jdg_start && (jdg_y[2:0] == 3'd0);
    wire [6:0] tile_unsent = 7'd64 - {1'b0, tile_col};
    wire [6:0] tile_cut    = (row_start && tile_busy) ? tile_unsent : 7'd0;
    wire       cut_old_frame = (jdg_y == 12'd0);
    wire [6:0] lost_add = tile_cut + {6'd0, record_lost} + {6'd0, end_drop};

    // Lost records reach the status count a cycle late
    reg  [6:0] lost_pending;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            lost_pending <= 7'd0;
        else
            lost_pending <= lost_add;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            record_valid <= 1'b0;
            record_data  <= 32'd0;
        end else if (run_report) begin
            record_valid <= 1'b1;
            record_data  <= {2'b01, jdg_y, close_first, close_length};
        end else if (record_go || record_lost) begin
            record_valid <= 1'b0;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tile_busy         <= 1'b0;
            tile_outstanding  <= 1'b0;
            tile_stale        <= 1'b0;
            tile_record_valid <= 1'b0;
            tile_row          <= 9'd0;
            tile_req          <= 1'b0;
            tile_row3         <= 2'd0;
            tile_col          <= 6'd0;
        end else begin
            tile_req <= 1'b0;

            if (tile_valid) begin
                tile_outstanding <= 1'b0;
                tile_stale       <= 1'b0;
                if (!tile_stale)
                    tile_record_valid <= 1'b1;
            end

            if (tile_go) begin
                tile_record_valid <= 1'b0;
                if (tile_last)
                    tile_busy <= 1'b0;
                else
                    tile_col <= tile_col + 6'd1;
            end

            if (tile_busy && !tile_outstanding && !tile_record_valid && !tile_req && !row_start) begin
                tile_req         <= 1'b1;
                tile_outstanding <= 1'b1;
            end

            if (row_start) begin
                tile_busy         <= jdg_tile_en;
                tile_record_valid <= 1'b0;
                tile_row          <= jdg_y[11:3];
                tile_row3         <= jdg_row3;
                tile_col          <= 6'd0;
                if (tile_outstanding && !tile_valid)
                    tile_stale <= 1'b1;
            end
        end
    end

    wire tile_record_clk;

    clock_gate u_tile_record_gate (
        .clk        (clk),
        .enable     (tile_valid && !tile_stale),
        .test_enable(test_mode),
        .gclk       (tile_record_clk)
    );

    always @(posedge tile_record_clk or negedge rst_n) begin
        if (!rst_n)
            tile_record <= 32'd0;
        else if (tile_valid && !tile_stale)
            tile_record <= {2'b10, tile_row, tile_col, tile_low, 2'b00, tile_sx, tile_sy};
    end

    // Queue entries, one gate each
    wire        queue_push = end_go || record_go || tile_go;
    wire [32:0] queue_data = end_go    ? {1'b1, 2'b11, end_lost, 5'd0, end_frame, end_runs} :
                             record_go ? {1'b0, record_data} : {1'b0, tile_record};
    wire [16*33-1:0] queue_entries;

    genvar e;
    generate
        for (e = 0; e < 16; e = e + 1) begin : entry
            reg  [32:0] value;
            wire        entry_clk;
            wire        load = queue_push && queue_write == e;

            clock_gate u_gate (
                .clk        (clk),
                .enable     (load),
                .test_enable(test_mode),
                .gclk       (entry_clk)
            );

            always @(posedge entry_clk)
                if (load)
                    value <= queue_data;

            assign queue_entries[33*e +: 33] = value;
        end
    endgenerate

    wire [32:0] queue_head = queue_entries[33*queue_read +: 33];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            queue_write <= 4'd0;
            queue_read  <= 4'd0;
            queue_count <= 5'd0;
            defect_tvalid <= 1'b0;
            defect_tdata  <= 32'd0;
            defect_tlast  <= 1'b0;
        end else begin
            if (queue_push)
                queue_write <= queue_write + 4'd1;

            if ((!defect_tvalid || defect_tready) && !queue_empty) begin
                defect_tvalid <= 1'b1;
                {defect_tlast, defect_tdata} <= queue_head;
                queue_read <= queue_read + 4'd1;
            end else if (defect_tready) begin
                defect_tvalid <= 1'b0;
            end

            case ({queue_push, (!defect_tvalid || defect_tready) && !queue_empty})
                2'b10:   queue_count <= queue_count + 5'd1;
                2'b01:   queue_count <= queue_count - 5'd1;
                default: queue_count <= queue_count;
            endcase
        end
    end

    // Frame bookkeeping, with each report counted a cycle late. No report
    // falls in the cycle of end_arm, so the frame-end count misses none.
    reg         report_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            report_q <= 1'b0;
        else
            report_q <= run_report;
    end

    wire [15:0] runs_next = (report_q && frame_runs != 16'hFFFF) ? frame_runs + 16'd1 : frame_runs;
    wire        last_line = (jdg_y == jdg_h - 12'd1);
    wire        end_clk;

    clock_gate u_end_gate (
        .clk        (clk),
        .enable     (end_arm),
        .test_enable(test_mode),
        .gclk       (end_clk)
    );

    always @(posedge end_clk or negedge rst_n) begin
        if (!rst_n) begin
            end_frame <= 8'd0;
            end_runs  <= 16'd0;
        end else if (end_arm) begin
            end_frame <= jdg_frame;
            end_runs  <= runs_next;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            end_arm       <= 1'b0;
            end_pending   <= 1'b0;
            end_wait_tile <= 1'b0;
            end_lost      <= 1'b0;
            frame_runs    <= 16'd0;
            frame_lost    <= 1'b0;
            jdg_line_done <= 1'b0;
            jdg_frame_done <= 1'b0;
            st_jdg_active <= 1'b0;
            st_frames     <= 8'd0;
            st_end_lost   <= 8'd0;
            st_lost       <= 16'd0;
            st_lost_flag  <= 1'b0;
        end else begin
            frame_runs     <= runs_next;
            jdg_line_done  <= line_end;
            jdg_frame_done <= end_go;
            end_arm        <= line_end && last_line;

            if (record_lost || (tile_cut != 7'd0 && !cut_old_frame))
                frame_lost <= 1'b1;

            if (end_go)
                end_pending <= 1'b0;

            if (end_arm) begin
                end_pending   <= 1'b1;
                end_wait_tile <= tile_busy;
                end_lost      <= frame_lost || record_lost || end_drop;
                frame_runs    <= 16'd0;
                frame_lost    <= 1'b0;
            end

            if (tile_last)
                end_wait_tile <= 1'b0;
            if (row_start && cut_old_frame) begin
                end_wait_tile <= 1'b0;
                if (tile_cut != 7'd0)
                    end_lost <= 1'b1;
            end

            if (end_go || end_drop)
                st_frames <= st_frames + 8'd1;

            if (end_drop && st_end_lost != 8'hFF)
                st_end_lost <= st_end_lost + 8'd1;

            if (jdg_start)
                st_jdg_active <= 1'b1;
            else if (end_arm)
                st_jdg_active <= 1'b0;

            if (lost_pending != 7'd0) begin
                st_lost_flag <= 1'b1;
                st_lost <= ({1'b0, st_lost} + {10'd0, lost_pending} > 17'h0FFFF) ? 16'hFFFF
                           : st_lost + {9'd0, lost_pending};
            end
        end
    end

endmodule
