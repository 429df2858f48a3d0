// Image and reference ports of stream_in against a model of the port rules
`timescale 1ns / 1ps
module stream_in_tb;

    localparam real CLK_PERIOD = 8.695;
    localparam int REF_HEIGHT = 16;

    logic clk = 1'b0;
    logic rst_n = 1'b0;

    always #(CLK_PERIOD / 2.0) clk = ~clk;

    int passed = 0;
    int failed = 0;
    int error_prints = 0;
    int cycle = 0;

    task automatic check(input bit ok, input string what);
        if (ok) begin
            passed++;
        end else begin
            failed++;
            if (error_prints < 40) begin
                $display("FAIL cycle %0d: %s", cycle, what);
                error_prints++;
            end
        end
    endtask

    // Device under test

    logic [2:0]  slot = 3'd0;
    logic [7:0]  img_tdata = 8'd0;
    logic        img_tvalid = 1'b0;
    logic        img_tlast = 1'b0;
    logic        img_tuser = 1'b0;
    logic [63:0] ref_tdata = 64'd0;
    logic        ref_tvalid = 1'b0;
    logic        ref_tlast = 1'b0;
    logic [2:0]  ref_tuser = 3'd0;
    logic        img_go = 1'b0;
    logic        img_cont = 1'b0;
    logic [3:0]  img_dline = 4'd0;
    logic [2:0]  room_ok = 3'b000;

    wire        img_tready;
    wire        ref_tready;
    wire [2:0]  ref_room;
    wire        line_take;
    wire        frame_take;
    wire        img_line_end;
    wire        tmpl_start;
    wire        tol_start;
    wire        stats_start;
    wire        tmpl_done;
    wire        tol_done;
    wire        stats_row_done;
    wire        pix_valid;
    wire [7:0]  pix_data;
    wire [8:0]  pix_x;
    wire [1:0]  imgd_wr_en;
    wire [8:0]  imgd_wr_addr;
    wire [63:0] imgd_wr_data;
    wire [2:0]  ref_wr_en;
    wire        tol_wr_en;
    wire        stats_wr_en;
    wire [8:0]  wr_addr;
    wire [63:0] wr_data;
    wire        st_framing;
    wire        st_aligned;

    stream_in dut (.*);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            slot <= 3'd0;
        else
            slot <= slot + 3'd1;
    end

    // Test controls

    int  img_valid_pct = 90;
    int  img_go_pct = 70;
    int  ref_valid_pct = 80;
    int  room_delay_max = 300;
    int  junk_max = 5;
    bit  kind3_allowed = 1;
    bit  bad_lines = 1;
    bit  camera_on = 1;
    bit  reference_on = 1;

    // Camera

    int  cam_frame = 0;
    int  cam_line = 0;
    int  cam_x = 0;
    int  cam_junk = 3;
    int  cam_bad_x = -1;
    bit  cam_in_frame = 0;

    function automatic int frame_lines(int f);
        return 16 + 8 * (f % 3);
    endfunction

    task automatic camera_next();
        if (!cam_in_frame) begin
            if (cam_junk > 0) begin
                cam_junk--;
                img_tuser <= 1'b0;
                img_tlast <= ($urandom % 8 == 0);
                img_tdata <= 8'($urandom);
                return;
            end
            cam_in_frame = 1;
            cam_line = 0;
            cam_x = 0;
        end
        if (cam_x == 0)
            cam_bad_x = (bad_lines && $urandom % 10 == 0) ? $urandom % 512 : -1;
        img_tdata <= 8'($urandom);
        img_tuser <= (cam_line == 0 && cam_x == 0) || (bad_lines && cam_x != 0 && $urandom % 20000 == 0);
        img_tlast <= (cam_x == 511) ^ (cam_x == cam_bad_x);
        cam_x++;
        if (cam_x == 512) begin
            cam_x = 0;
            cam_line++;
            if (cam_line == frame_lines(cam_frame)) begin
                cam_in_frame = 0;
                cam_frame++;
                cam_junk = $urandom % (junk_max + 1);
            end
        end
    endtask

    always @(posedge clk) begin
        if (camera_on && (!img_tvalid || img_tready)) begin
            if ($urandom % 100 < img_valid_pct) begin
                img_tvalid <= 1'b1;
                camera_next();
            end else begin
                img_tvalid <= 1'b0;
            end
        end else if (!camera_on && img_tready) begin
            img_tvalid <= 1'b0;
        end
    end

    // line control stand-in
    int lc_left = 0;
    int lc_frame = 0;
    int lc_lines = 0;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            img_cont <= 1'b0;
            img_dline <= 4'd0;
            img_go <= 1'b0;
            lc_left = 0;
            lc_lines = 0;
        end else begin
            img_go <= ($urandom % 100 < img_go_pct);
            if (frame_take) begin
                lc_left = frame_lines(lc_frame) - 1;
                lc_frame++;
            end else if (line_take) begin
                lc_left--;
            end
            if (line_take) begin
                img_cont <= (lc_left != 0);
                img_dline <= 4'(lc_lines);
                lc_lines++;
            end
        end
    end

    // Image model and checks

    int          model_x = 0;
    bit          expect_ready = 0;
    bit          expect_pix = 0;
    logic [7:0]  expect_data;
    int          expect_x;
    bit          expect_framing = 0;
    bit          expect_line_end = 0;
    logic [63:0] group_word;
    int          line_dline = 0;
    int          lines_seen = 0;
    int          writes_seen = 0;
    int          pixels_dropped = 0;
    int          model_lines = 0;

    typedef struct {
        int          macro;
        int          addr;
        logic [63:0] data;
        int          deadline;
    } imgd_write_t;

    imgd_write_t imgd_queue [$];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            model_x = 0;
            model_lines = 0;
            expect_ready = 0;
            expect_pix = 0;
            expect_framing = 0;
            expect_line_end = 0;
            imgd_queue.delete();
        end else begin
            bit accepted;
            bit take;
            cycle++;

            check(img_tready == expect_ready, $sformatf("img_tready %0d at x %0d", img_tready, model_x));
            check(pix_valid == expect_pix, "pix_valid");
            if (expect_pix && pix_valid)
                check(pix_data == expect_data && pix_x == 9'(expect_x), "pixel bus data and x");
            check(st_framing == expect_framing, "FRAMING status");
            check(img_line_end == expect_line_end, "line end pulse");

            // image delay writes only in slot 0, in order and in time
            if (imgd_wr_en != 2'b00) begin
                check(slot == 3'd0, $sformatf("image delay write in slot %0d", slot));
                check(imgd_wr_en != 2'b11, "one image delay macro a write");
                if (imgd_queue.size() == 0) begin
                    check(0, "unexpected image delay write");
                end else begin
                    imgd_write_t w;
                    w = imgd_queue.pop_front();
                    check(imgd_wr_en == (w.macro ? 2'b10 : 2'b01) && imgd_wr_addr == 9'(w.addr) &&
                          imgd_wr_data == w.data,
                          $sformatf("image delay write macro %0d addr %0d", w.macro, w.addr));
                    writes_seen++;
                end
            end
            if (imgd_queue.size() > 0)
                check(cycle <= imgd_queue[0].deadline, "image delay write later than 16 cycles");

            take = img_tvalid && img_tready;
            accepted = take && (model_x != 0 || img_cont || img_tuser);
            if (take && !accepted)
                pixels_dropped++;
            check(line_take == (accepted && model_x == 0), "line_take");
            check(frame_take == (accepted && model_x == 0 && !img_cont), "frame_take");

            expect_pix = accepted;
            expect_data = img_tdata;
            expect_x = model_x;
            expect_line_end = accepted && model_x == 511;
            if (accepted) begin
                if (img_tlast != (model_x == 511) || (img_tuser && !(model_x == 0 && !img_cont)))
                    expect_framing = 1;
                if (model_x == 0) begin
                    line_dline = model_lines % 16;
                    model_lines++;
                    lines_seen++;
                end
                group_word = {img_tdata, group_word[63:8]};
                if (model_x % 8 == 7) begin
                    imgd_write_t w;
                    w.macro = (line_dline / 8) % 2;
                    w.addr = 64 * (line_dline % 8) + model_x / 8;
                    w.data = group_word;
                    w.deadline = cycle + 16;
                    imgd_queue.push_back(w);
                end
                model_x = (model_x + 1) % 512;
            end
            expect_ready = (model_x != 0) || img_go;
        end
    end

    // Reference controller

    int          ctl_pos [4] = '{0, 0, 0, 0};
    bit          ctl_busy = 0;
    int          ctl_kind;
    int          ctl_beat;
    int          ctl_length;
    bit          ctl_first;

    function automatic int packet_length(int kind);
        case (kind)
            0: return 64;
            1: return 128;
            2: return 64;
            default: return 1 + $urandom % 70;
        endcase
    endfunction

    function automatic int packets_a_frame(int kind);
        return (kind == 3) ? 5 : REF_HEIGHT;
    endfunction

    task automatic present_beat();
        ref_tvalid <= 1'b1;
        ref_tdata <= {$urandom, $urandom};
        ref_tlast <= (ctl_beat == ctl_length - 1);
        ref_tuser <= {ctl_first, 2'(ctl_kind)};
    endtask

    always @(posedge clk) begin
        if (ref_tvalid && ref_tready) begin
            ctl_beat++;
            if (ctl_beat == ctl_length)
                ctl_busy = 0;
        end
        if (!ctl_busy && reference_on) begin
            int k;
            k = $urandom % (kind3_allowed ? 4 : 3);
            if (k == 3 || ref_room[k]) begin
                ctl_busy = 1;
                ctl_kind = k;
                ctl_beat = 0;
                ctl_length = packet_length(k);
                ctl_first = (ctl_pos[k] == 0);
                ctl_pos[k] = (ctl_pos[k] + 1) % packets_a_frame(k);
            end
        end
        if (ctl_busy && (!ref_tvalid || ref_tready)) begin
            if ($urandom % 100 < ref_valid_pct)
                present_beat();
            else
                ref_tvalid <= 1'b0;
        end else if (!ctl_busy) begin
            ref_tvalid <= 1'b0;
        end
    end

    // line control stand-in: room comes back some time after each start
    int room_wait [3] = '{0, 0, 0};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            room_ok <= 3'b000;
            room_wait = '{5, 5, 5};
        end else begin
            for (int k = 0; k < 3; k++) begin
                bit start;
                start = (k == 0) ? tmpl_start : (k == 1) ? tol_start : stats_start;
                if (start) begin
                    room_ok[k] <= 1'b0;
                    room_wait[k] = $urandom % (room_delay_max + 1);
                end else if (room_wait[k] > 0) begin
                    room_wait[k]--;
                end else begin
                    room_ok[k] <= 1'b1;
                end
            end
        end
    end

    // Reference model and checks

    logic [63:0] ref_memory [3][512];
    logic [31:0] tol_memory [512];
    logic [63:0] stats_memory [512];

    bit          m_synced;
    bit          m_in_packet;
    bit          m_keep;
    int          m_kind;
    bit          m_aligned [3];
    logic [2:0]  expect_room;
    bit          expect_aligned;
    logic [63:0] m_beats [$];
    logic [63:0] expect_tmpl [$];
    logic [63:0] expect_tol [$];
    logic [63:0] expect_stats [$];
    int          tmpl_lines;
    int          tol_lines;
    int          stats_rows;
    int          writes [3];
    int          kept [4];
    int          dropped;
    int          packet_begin;
    int          throughput_worst [3];

    task automatic reset_reference_model();
        m_synced = 0;
        m_in_packet = 0;
        m_keep = 0;
        for (int k = 0; k < 3; k++) begin
            m_aligned[k] = 0;
            writes[k] = 0;
        end
        expect_tmpl.delete();
        expect_tol.delete();
        expect_stats.delete();
        expect_room = 3'b000;
        expect_aligned = 0;
        tmpl_lines = 0;
        tol_lines = 0;
        stats_rows = 0;
    endtask

    initial begin
        reset_reference_model();
        kept = '{0, 0, 0, 0};
        dropped = 0;
        throughput_worst = '{0, 0, 0};
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reset_reference_model();
        end else begin
            bit take;
            bit first;
            bit keep;
            bit [2:0] starts;
            bit [2:0] start_now;

            check(ref_room == expect_room, $sformatf("ref_room %b, expected %b", ref_room, expect_room));
            check(st_aligned == expect_aligned, "ALIGNED status");
            expect_aligned = m_aligned[0] && m_aligned[1] && m_aligned[2];

            // writes of this cycle
            check((ref_wr_en != 3'b000) + tol_wr_en + stats_wr_en <= 1, "one reference write a cycle");
            if (ref_wr_en != 3'b000) begin
                check(slot >= 3'd4, $sformatf("template write in slot %0d", slot));
                check(ref_wr_en == 3'b001 || ref_wr_en == 3'b010 || ref_wr_en == 3'b100, "one strip macro");
                for (int m = 0; m < 3; m++)
                    if (ref_wr_en[m])
                        ref_memory[m][wr_addr] = wr_data;
                writes[0]++;
            end
            if (tol_wr_en) begin
                tol_memory[wr_addr] = wr_data[31:0];
                writes[1]++;
            end
            if (stats_wr_en) begin
                stats_memory[wr_addr] = wr_data;
                writes[2]++;
            end

            // completed packets against the memories
            if (tmpl_done) begin
                int line;
                check(expect_tmpl.size() >= 64, "template line done without a packet");
                if (expect_tmpl.size() >= 64) begin
                    line = tmpl_lines % 24;
                    check(writes[0] == 64, $sformatf("template line %0d took %0d writes", tmpl_lines, writes[0]));
                    for (int w = 0; w < 64; w++)
                        check(ref_memory[(line + w) % 3][(64 * line + w) / 3] == expect_tmpl.pop_front(),
                              $sformatf("template line %0d word %0d", tmpl_lines, w));
                end
                writes[0] = 0;
                tmpl_lines++;
            end
            if (tol_done) begin
                int base;
                logic [63:0] beat;
                check(expect_tol.size() >= 128, "tolerance line done without a packet");
                if (expect_tol.size() >= 128) begin
                    base = 256 * (tol_lines % 2);
                    check(writes[1] == 256, $sformatf("tolerance line %0d took %0d writes", tol_lines, writes[1]));
                    for (int b = 0; b < 128; b++) begin
                        beat = expect_tol.pop_front();
                        check(tol_memory[base + 2 * b] == beat[31:0] && tol_memory[base + 2 * b + 1] == beat[63:32],
                              $sformatf("tolerance line %0d beat %0d", tol_lines, b));
                    end
                end
                writes[1] = 0;
                tol_lines++;
            end
            if (stats_row_done) begin
                check(expect_stats.size() >= 512, "statistics row done early");
                if (expect_stats.size() >= 512) begin
                    check(writes[2] == 512, $sformatf("statistics row %0d took %0d writes", stats_rows, writes[2]));
                    for (int p = 0; p < 8; p++)
                        for (int b = 0; b < 64; b++)
                            check(stats_memory[64 * p + b] == expect_stats.pop_front(),
                                  $sformatf("statistics row %0d tile %0d word %0d", stats_rows, 8 * p + b / 8, b % 8));
                end
                writes[2] = 0;
                stats_rows++;
            end

            // port beats and alignment
            take = ref_tvalid && ref_tready;
            first = m_synced && !m_in_packet;
            keep = 0;
            starts = 3'b000;
            if (take) begin
                if (!m_synced) begin
                    m_synced = ref_tlast;
                    dropped++;
                end else begin
                    if (first) begin
                        m_kind = ref_tuser[1:0];
                        m_keep = m_kind != 3 && (m_aligned[m_kind] || ref_tuser[2]);
                        if (m_keep) begin
                            starts[m_kind] = 1;
                            m_beats.delete();
                            packet_begin = cycle;
                        end
                        kept[m_kind] += m_keep;
                    end
                    keep = m_keep;
                    m_in_packet = !ref_tlast;
                    if (keep)
                        m_beats.push_back(ref_tdata);
                    else
                        dropped++;
                    if (keep && ref_tlast) begin
                        foreach (m_beats[i]) begin
                            if (m_kind == 0)
                                expect_tmpl.push_back(m_beats[i]);
                            else if (m_kind == 1)
                                expect_tol.push_back(m_beats[i]);
                            else
                                expect_stats.push_back(m_beats[i]);
                        end
                        if (cycle - packet_begin > throughput_worst[m_kind])
                            throughput_worst[m_kind] = cycle - packet_begin;
                    end
                end
            end
            start_now = {stats_start, tol_start, tmpl_start};
            check(start_now == starts, $sformatf("packet start pulses %b, expected %b", start_now, starts));
            for (int k = 0; k < 3; k++) begin
                expect_room[k] = !starts[k] && (!m_aligned[k] || room_ok[k]);
                if (starts[k])
                    m_aligned[k] = 1;
            end
        end
    end

    // Sequence

    task automatic pulse_reset(input int cycles);
        @(negedge clk);
        rst_n = 1'b0;
        repeat (cycles) begin
            @(posedge clk);
            #1;
            check(!img_tready && !ref_tready && ref_room == 3'b000, "ports closed in reset");
        end
        @(negedge clk);
        rst_n = 1'b1;
    endtask

    initial begin
        repeat (3) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;

        // random traffic of every kind
        repeat (200000) @(posedge clk);

        // reset in the middle of a reference packet and of an image line
        wait (ctl_busy && ctl_beat > 10 && ctl_beat < ctl_length - 5);
        pulse_reset(3);
        repeat (100000) @(posedge clk);
        wait (ctl_busy && ctl_first && ctl_kind != 3 && ctl_beat > 2 && ctl_beat < ctl_length - 5);
        pulse_reset(2);
        repeat (100000) @(posedge clk);

        // full rate: both ports always valid, room always given
        img_valid_pct = 100;
        ref_valid_pct = 100;
        room_delay_max = 0;
        kind3_allowed = 0;
        bad_lines = 0;
        throughput_worst = '{0, 0, 0};
        repeat (100000) @(posedge clk);
        check(throughput_worst[0] <= 2 * 64 + 8, $sformatf("template packet took %0d cycles", throughput_worst[0]));
        check(throughput_worst[1] <= 2 * 128 + 4, $sformatf("tolerance packet took %0d cycles", throughput_worst[1]));
        check(throughput_worst[2] <= 64 + 4, $sformatf("statistics packet took %0d cycles", throughput_worst[2]));

        // drain
        camera_on = 0;
        reference_on = 0;
        repeat (2000) @(posedge clk);
        check(imgd_queue.size() == 0, "image delay writes left over");
        check(expect_tmpl.size() == 0 && expect_tol.size() == 0 &&
              expect_stats.size() < 512, "reference packets left over");
        check(m_aligned[0] && m_aligned[1] && m_aligned[2], "all kinds aligned");
        check(lines_seen > 100 && writes_seen > 6000, "enough image traffic");
        check(tmpl_lines > 50 && tol_lines > 20 && stats_rows > 2, "enough reference traffic");

        $display("image: %0d lines, %0d delay writes, %0d pixels dropped; reference: kept %0d/%0d/%0d/%0d, %0d beats dropped",
                 lines_seen, writes_seen, pixels_dropped, kept[0], kept[1], kept[2], kept[3], dropped);
        $display("packet cycles at full rate: template %0d, tolerance %0d, statistics %0d",
                 throughput_worst[0], throughput_worst[1], throughput_worst[2]);
        $display("stream_in_tb: %0d passed, %0d failed", passed, failed);
        $finish;
    end

    // time-out
    initial begin
        #(CLK_PERIOD * 2000000);
        $display("stream_in_tb: time-out");
        $display("stream_in_tb: %0d passed, %0d failed", passed, failed + 1);
        $finish;
    end

endmodule
