// Line control keeps the free-running line counts of both sides, decides when
// an image line and a judged line may start, and carries each frame's settings
// from the image side to the judged side. A judged line starts either together
// with image line J+16 or, at a frame end, on its own 528-cycle timer. Starts are
// decided in the cycle pixel 0 is taken and announced one cycle later, in step
// with pixel 0 on the pixel bus.
module line_control #(
    parameter RY = 2
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_mode,

    output reg  [2:0]  slot,

    // committed set
    input  wire        cfg_warp_en,
    input  wire        cfg_tile_en,
    input  wire [8:0]  cfg_height,
    input  wire [15:0] cfg_contrast,
    input  wire [7:0]  cfg_margin,
    input  wire [7:0]  cfg_min_run,

    // input unit
    input  wire        line_take,
    input  wire        frame_take,
    input  wire        img_line_end,
    output wire        img_go,
    output reg         img_cont,
    input  wire        tmpl_start,
    input  wire        tol_start,
    input  wire        stats_start,
    input  wire        tmpl_done,
    input  wire        tol_done,
    input  wire        stats_row_done,
    output wire [2:0]  room_ok,

    // normalizer and judged side
    input  wire        norm_row_done,
    input  wire        jdg_ready,

    // image line
    output reg         img_start,
    output reg  [11:0] img_y,
    output reg  [11:0] img_h,
    output reg  [4:0]  img_strip,
    output reg  [3:0]  img_dline,
    output reg  [15:0] img_contrast,
    output reg  [1:0]  img_row3,
    output reg         img_first_row,

    // judged line
    output reg         jdg_start,
    output reg  [11:0] jdg_y,
    output reg  [11:0] jdg_h,
    output reg  [4:0]  jdg_strip,
    output reg  [3:0]  jdg_dline,
    output reg         jdg_tol_buf,
    output reg  [1:0]  jdg_row3,
    output reg  [7:0]  jdg_frame,
    output reg         jdg_warp_en,
    output reg         jdg_tile_en,
    output reg  [7:0]  jdg_margin,
    output reg  [7:0]  jdg_min_run,

    // next judged line, for prefetch
    output reg         jdg_next_valid,
    output reg  [4:0]  jdg_next_strip,
    output reg  [3:0]  jdg_next_dline,

    output reg         st_img_active
);

    localparam [9:0] LINE_CYCLES = 10'd528;
    localparam [2:0] REACH = RY;

    // free-running counts
    reg [11:0] image_next;
    reg [11:0] judged_next;
    reg [4:0]  lag;

    // Differences between counts are kept instead of the counts themselves,
    // so each start condition is a compare on a few bits.
    reg signed [7:0] tmpl_ahead;
    reg signed [7:0] tmpl_room;
    reg signed [3:0] tol_ahead;
    reg signed [3:0] tol_room;
    reg signed [3:0] stats_ahead;
    reg signed [3:0] stats_room;
    reg [2:0]        stats_packet;

    // image side state
    reg [11:0] image_y_next;
    reg [11:0] image_left;
    reg [4:0]  image_strip_next;
    reg [1:0]  image_row3_next;
    reg [9:0]  image_gap;
    reg [7:0]  frame_count;
    reg        pending;

    // image frame settings
    reg [11:0] iset_h;
    reg        iset_warp_en;
    reg        iset_tile_en;
    reg [7:0]  iset_margin;
    reg [7:0]  iset_min_run;
    reg [7:0]  iset_frame;

    // judged side state
    reg        judged_cont;
    reg [11:0] judged_y_next;
    reg [11:0] judged_left;
    reg [4:0]  judged_strip_next;
    reg [1:0]  judged_row3_next;
    reg [9:0]  judged_gap;

    // judged frame settings
    reg [11:0] jset_h;
    reg        jset_warp_en;
    reg        jset_tile_en;
    reg [7:0]  jset_margin;
    reg [7:0]  jset_min_run;
    reg [7:0]  jset_frame;

    // frame height from the committed set
    wire [8:0]  cfg_rows = (cfg_height < 9'd2) ? 9'd2 : cfg_height;
    wire [11:0] cfg_h = {cfg_rows, 3'b000};

    // room for each kind
    assign room_ok[0] = (tmpl_room <= 8'sd20);
    assign room_ok[1] = (tol_room <= 4'sd0);
    assign room_ok[2] = (stats_room <= 4'sd0);

    // template lines needed by the next image line
    wire [2:0]  image_reach = (img_cont && image_left < {9'd0, REACH}) ? image_left[2:0] : REACH;
    wire        tmpl_ok = (tmpl_ahead > $signed({5'd0, image_reach}));

    // statistics on line 7 of a tile row
    wire        stats_ok = (image_next[2:0] != 3'd7) || (stats_ahead >= 4'sd1);

    // next judged line
    wire        tol_ok = (tol_ahead >= 4'sd1);
    wire        image_done = judged_cont ? (pending || !img_cont) : (pending && !img_cont);
    wire        judged_ok = jdg_ready && tol_ok;

    // The permission is registered by the input unit, so it is given one cycle
    // early (527). Every condition only becomes true over time, so it still
    // holds in the cycle pixel 0 is taken.
    wire        image_gap_ok = (image_gap >= LINE_CYCLES - 10'd1);
    wire        judged_gap_early = (judged_gap >= LINE_CYCLES - 10'd1);
    wire        judged_gap_ok = (judged_gap >= LINE_CYCLES);
    wire        shares_ok = (lag < 5'd16) || (judged_ok && judged_gap_early);

    assign img_go = image_gap_ok && tmpl_ok && stats_ok && shares_ok;

    // start decisions
    wire timer_fire = image_done && judged_ok && judged_gap_ok;
    wire judged_take = timer_fire || (line_take && lag == 5'd16);
    wire judged_new_frame = judged_take && !judged_cont;
    wire image_last = line_take && img_cont && image_left == 12'd0;

    // next judged line parameters
    wire [11:0] nx_y = judged_cont ? judged_y_next : 12'd0;
    wire [11:0] nx_h = judged_cont ? jset_h : iset_h;
    wire [7:0]  nx_frame = judged_cont ? jset_frame : iset_frame;
    wire        nx_warp_en = judged_cont ? jset_warp_en : iset_warp_en;
    wire        nx_tile_en = judged_cont ? jset_tile_en : iset_tile_en;
    wire [7:0]  nx_margin = judged_cont ? jset_margin : iset_margin;
    wire [7:0]  nx_min_run = judged_cont ? jset_min_run : iset_min_run;
    wire        nx_valid = (judged_cont || pending) && (lag == 5'd16 || image_done);

    // slot counter
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot <= 3'd0;
        end else begin
            slot <= slot + 3'd1;
        end
    end

    // reference counts against the line counts
    wire row_taken = line_take && image_next[2:0] == 3'd7;
    wire row_started = stats_start && stats_packet == 3'd7;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tmpl_ahead <= 8'sd0;
            tmpl_room <= 8'sd0;
            tol_ahead <= 4'sd0;
            tol_room <= 4'sd0;
            stats_ahead <= 4'sd0;
            stats_room <= 4'sd0;
            stats_packet <= 3'd0;
        end else begin
            tmpl_ahead <= tmpl_ahead + {7'd0, tmpl_done} - {7'd0, line_take};
            tmpl_room <= tmpl_room + {7'd0, tmpl_start} - {7'd0, judged_take};
            tol_ahead <= tol_ahead + {3'd0, tol_done} - {3'd0, judged_take};
            tol_room <= tol_room + {3'd0, tol_start} - {3'd0, judged_take};
            stats_ahead <= stats_ahead + {3'd0, stats_row_done} - {3'd0, row_taken};
            stats_room <= stats_room + {3'd0, row_started} - {3'd0, norm_row_done};
            if (stats_start)
                stats_packet <= stats_packet + 3'd1;
        end
    end

    // image line starts
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            image_gap <= LINE_CYCLES;
            img_start <= 1'b0;
        end else begin
            img_start <= line_take;

            if (line_take) begin
                image_gap <= 10'd1;
            end else if (image_gap < LINE_CYCLES) begin
                image_gap <= image_gap + 10'd1;
            end
        end
    end

    // Image line counts and settings, loaded once a line
    wire image_clk;

    clock_gate u_image_gate (
        .clk         (clk),
        .enable      (line_take || frame_take),
        .test_enable (test_mode),
        .gclk        (image_clk)
    );

    always @(posedge image_clk or negedge rst_n) begin
        if (!rst_n) begin
            image_next <= 12'd0;
            image_y_next <= 12'd0;
            image_left <= 12'd0;
            image_strip_next <= 5'd0;
            image_row3_next <= 2'd0;
            img_cont <= 1'b0;
            frame_count <= 8'd0;
            iset_h <= 12'd16;
            iset_warp_en <= 1'b0;
            iset_tile_en <= 1'b0;
            iset_margin <= 8'd0;
            iset_min_run <= 8'd0;
            iset_frame <= 8'd0;
            img_y <= 12'd0;
            img_h <= 12'd16;
            img_strip <= 5'd0;
            img_dline <= 4'd0;
            img_contrast <= 16'd0;
            img_row3 <= 2'd0;
            img_first_row <= 1'b0;
        end else begin
            if (frame_take) begin
                iset_h <= cfg_h;
                iset_warp_en <= cfg_warp_en;
                iset_tile_en <= cfg_tile_en;
                iset_margin <= cfg_margin;
                iset_min_run <= cfg_min_run;
                iset_frame <= frame_count;
                frame_count <= frame_count + 8'd1;
                image_y_next <= 12'd1;
                image_left <= cfg_h - 12'd2;
                img_cont <= 1'b1;
                img_y <= 12'd0;
                img_h <= cfg_h;
                img_contrast <= cfg_contrast;
                img_first_row <= 1'b1;
            end else if (line_take) begin
                image_y_next <= image_y_next + 12'd1;
                image_left <= image_left - 12'd1;
                img_cont <= (image_left != 12'd0);
                img_y <= image_y_next;
                img_first_row <= (image_y_next < 12'd8);
            end

            if (line_take) begin
                image_next <= image_next + 12'd1;
                image_strip_next <= (image_strip_next == 5'd23) ? 5'd0 : image_strip_next + 5'd1;
                if (image_next[2:0] == 3'd7)
                    image_row3_next <= (image_row3_next == 2'd2) ? 2'd0 : image_row3_next + 2'd1;
                img_strip <= image_strip_next;
                img_dline <= image_next[3:0];
                img_row3 <= image_row3_next;
            end
        end
    end

    // frames the image side has started ahead of the judged side
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending <= 1'b0;
            lag <= 5'd0;
        end else begin
            if (frame_take)
                pending <= 1'b1;
            else if (judged_new_frame)
                pending <= 1'b0;

            if (line_take && !judged_take)
                lag <= lag + 5'd1;
            else if (judged_take && !line_take)
                lag <= lag - 5'd1;
        end
    end

    // judged line starts
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            judged_gap <= LINE_CYCLES;
            jdg_start <= 1'b0;
        end else begin
            jdg_start <= judged_take;

            // H = 16 has no lock-step line, so the frame's first judged line
            // also waits 528 cycles after the frame's last image line.
            if (judged_take || image_last) begin
                judged_gap <= 10'd1;
            end else if (judged_gap < LINE_CYCLES) begin
                judged_gap <= judged_gap + 10'd1;
            end
        end
    end

    // Judged line counts and settings, loaded once a line
    wire judged_clk;

    clock_gate u_judged_gate (
        .clk         (clk),
        .enable      (judged_take || judged_new_frame),
        .test_enable (test_mode),
        .gclk        (judged_clk)
    );

    always @(posedge judged_clk or negedge rst_n) begin
        if (!rst_n) begin
            judged_next <= 12'd0;
            judged_cont <= 1'b0;
            judged_y_next <= 12'd0;
            judged_left <= 12'd0;
            judged_strip_next <= 5'd0;
            judged_row3_next <= 2'd0;
            jset_h <= 12'd16;
            jset_warp_en <= 1'b0;
            jset_tile_en <= 1'b0;
            jset_margin <= 8'd0;
            jset_min_run <= 8'd0;
            jset_frame <= 8'd0;
            jdg_y <= 12'd0;
            jdg_h <= 12'd16;
            jdg_strip <= 5'd0;
            jdg_dline <= 4'd0;
            jdg_tol_buf <= 1'b0;
            jdg_row3 <= 2'd0;
            jdg_frame <= 8'd0;
            jdg_warp_en <= 1'b0;
            jdg_tile_en <= 1'b0;
            jdg_margin <= 8'd0;
            jdg_min_run <= 8'd0;
        end else begin
            if (judged_new_frame) begin
                jset_h <= iset_h;
                jset_warp_en <= iset_warp_en;
                jset_tile_en <= iset_tile_en;
                jset_margin <= iset_margin;
                jset_min_run <= iset_min_run;
                jset_frame <= iset_frame;
                judged_y_next <= 12'd1;
                judged_left <= iset_h - 12'd2;
                judged_cont <= 1'b1;
            end else if (judged_take) begin
                judged_y_next <= judged_y_next + 12'd1;
                judged_left <= judged_left - 12'd1;
                judged_cont <= (judged_left != 12'd0);
            end

            if (judged_take) begin
                judged_next <= judged_next + 12'd1;
                judged_strip_next <= (judged_strip_next == 5'd23) ? 5'd0 : judged_strip_next + 5'd1;
                if (judged_next[2:0] == 3'd7)
                    judged_row3_next <= (judged_row3_next == 2'd2) ? 2'd0 : judged_row3_next + 2'd1;
                jdg_y <= nx_y;
                jdg_h <= nx_h;
                jdg_strip <= judged_strip_next;
                jdg_dline <= judged_next[3:0];
                jdg_tol_buf <= judged_next[0];
                jdg_row3 <= judged_row3_next;
                jdg_frame <= nx_frame;
                jdg_warp_en <= nx_warp_en;
                jdg_tile_en <= nx_tile_en;
                jdg_margin <= nx_margin;
                jdg_min_run <= nx_min_run;
            end
        end
    end

    // Prefetch parameters. Valid drops for the cycle after a start, since the
    // registers then still describe the line that has just started.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            jdg_next_valid <= 1'b0;
            jdg_next_strip <= 5'd0;
            jdg_next_dline <= 4'd0;
        end else begin
            jdg_next_valid <= nx_valid && !judged_take && !frame_take;
            jdg_next_strip <= judged_strip_next;
            jdg_next_dline <= judged_next[3:0];
        end
    end

    // image frame status
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            st_img_active <= 1'b0;
        end else if (frame_take) begin
            st_img_active <= 1'b1;
        end else if (img_line_end && !img_cont) begin
            st_img_active <= 1'b0;
        end
    end

endmodule
