// Register ring node: protocol, commit and status crossings, resets
module ring_tb;

    localparam real CLK_PERIOD = 8.695;
    localparam real RING_PERIOD = 40.0;
    localparam real STATUS_AGE = 16 * RING_PERIOD;
    localparam logic [42:0] SET_RESET = {8'h01, 8'h00, 16'h0010, 9'h040, 2'b11};
    localparam logic [71:0] COPY_RESET = {SET_RESET, 29'd0};
    localparam int BUSY_LIMIT = 12;

    int passed = 0;
    int failed = 0;

    task automatic check(input bit ok, input string what);
        if (ok) begin
            passed++;
        end else begin
            failed++;
            if (failed <= 20)
                $display("FAIL %s at %0t", what, $time);
        end
    endtask

    // Clocks with random phase
    logic clk = 1'b0;
    logic ring_clk = 1'b0;

    initial begin
        #($urandom_range(0, 8695) * 1ps);
        forever #(CLK_PERIOD / 2.0) clk = ~clk;
    end

    initial begin
        #($urandom_range(0, 40000) * 1ps);
        forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
    end

    // Resets through their synchronizers, as in the top
    logic rst_n_pin = 1'b1;
    logic ring_rst_n_pin = 1'b1;
    bit   armed = 1'b0;
    wire  rst_n;
    wire  ring_rst_n;

    reset_sync u_core_reset (
        .clk      (clk),
        .rst_n_in (rst_n_pin),
        .test_mode(1'b0),
        .rst_n_out(rst_n)
    );

    reset_sync u_ring_reset (
        .clk      (ring_clk),
        .rst_n_in (ring_rst_n_pin),
        .test_mode(1'b0),
        .rst_n_out(ring_rst_n)
    );

    // Device under test
    logic        ring_in_valid = 1'b0;
    logic [7:0]  ring_in_data = '0;
    wire         ring_out_valid;
    wire  [7:0]  ring_out_data;
    wire         cfg_warp_en;
    wire         cfg_tile_en;
    wire  [8:0]  cfg_height;
    wire  [15:0] cfg_contrast;
    wire  [7:0]  cfg_margin;
    wire  [7:0]  cfg_min_run;
    logic [28:0] status = '0;

    ring dut (
        .ring_clk      (ring_clk),
        .ring_rst_n    (ring_rst_n),
        .clk           (clk),
        .rst_n         (rst_n),
        .test_mode     (1'b0),
        .ring_in_valid (ring_in_valid),
        .ring_in_data  (ring_in_data),
        .ring_out_valid(ring_out_valid),
        .ring_out_data (ring_out_data),
        .cfg_warp_en   (cfg_warp_en),
        .cfg_tile_en   (cfg_tile_en),
        .cfg_height    (cfg_height),
        .cfg_contrast  (cfg_contrast),
        .cfg_margin    (cfg_margin),
        .cfg_min_run   (cfg_min_run),
        .st_img_active (status[0]),
        .st_jdg_active (status[1]),
        .st_aligned    (status[2]),
        .st_framing    (status[3]),
        .st_lost_flag  (status[4]),
        .st_frames     (status[12:5]),
        .st_lost       (status[28:13])
    );

    wire [42:0] cfg_set = {cfg_min_run, cfg_margin, cfg_contrast, cfg_height, cfg_tile_en, cfg_warp_en};

    function automatic logic [42:0] clamp_height(input logic [42:0] set);
        clamp_height = set;
        if (set[10:2] < 9'd2)
            clamp_height[10:2] = 9'd2;
    endfunction

    // Byte of a register in a status word ({committed set, status})
    function automatic logic [7:0] copy_byte(input logic [7:0] address, input logic [71:0] word);
        logic [42:0] set;
        logic [28:0] state;
        set = word[71:29];
        state = word[28:0];
        case (address)
            8'h10:   copy_byte = {3'd0, state[4:0]};
            8'h11:   copy_byte = state[12:5];
            8'h12:   copy_byte = state[20:13];
            8'h13:   copy_byte = state[28:21];
            8'h19:   copy_byte = {6'd0, set[1:0]};
            8'h1A:   copy_byte = set[9:2];
            8'h1B:   copy_byte = {7'd0, set[10]};
            8'h1C:   copy_byte = set[18:11];
            8'h1D:   copy_byte = set[26:19];
            8'h1E:   copy_byte = set[34:27];
            8'h1F:   copy_byte = set[42:35];
            default: copy_byte = 8'd0;
        endcase
    endfunction

    function automatic logic [7:0] set_byte(input logic [7:0] address, input logic [42:0] set);
        set_byte = copy_byte(address + 8'h18, {set, 29'd0});
    endfunction

    // Reset bookkeeping
    realtime last_core_assert = 0;
    realtime last_core_release = 0;
    realtime last_ring_release = 0;
    bit      ring_reset_fell = 1'b0;
    bit      ring_release_flag = 1'b0;
    bit      core_release_flag = 1'b0;
    bit      reset_since_commit = 1'b0;

    always @(negedge rst_n) begin
        last_core_assert = $realtime;
        last_core_release = 1.0e18;
        reset_since_commit = 1'b1;
    end

    always @(posedge rst_n) begin
        last_core_release = $realtime;
        core_release_flag = 1'b1;
    end

    always @(negedge ring_rst_n) begin
        ring_reset_fell = 1'b1;
        reset_since_commit = 1'b1;
    end

    always @(posedge ring_rst_n) begin
        last_ring_release = $realtime;
        ring_release_flag = 1'b1;
    end

    // Core side: status source, history and the committed set monitor
    bit          status_random = 1'b1;
    realtime     history_time[$];
    logic [71:0] history_value[$];
    logic [42:0] legal_sets[$];
    logic [42:0] watch_set = '0;
    realtime     watch_seen = -1;
    logic [42:0] previous_set = SET_RESET;

    function automatic bit is_legal(input logic [42:0] set);
        foreach (legal_sets[i])
            if (legal_sets[i] == set)
                return 1'b1;
        return 1'b0;
    endfunction

    always @(negedge clk) begin
        if (!armed) begin
            status <= '0;
        end else if (!rst_n) begin
            status <= '0;
            check(cfg_set == SET_RESET, "committed set at reset values during core reset");
        end else if (status_random && $urandom_range(0, 47) == 0) begin
            status <= {$urandom, $urandom};
        end

        if (armed && cfg_set != previous_set) begin
            check(is_legal(cfg_set), $sformatf("committed set %h is not a committed shadow set", cfg_set));
            check(cfg_height >= 9'd2, "committed height at least 2");
            previous_set = cfg_set;
        end
        if (cfg_set == watch_set && watch_seen < 0)
            watch_seen = $realtime;

        if (history_value.size() == 0 || history_value[$] != {cfg_set, status}) begin
            history_time.push_back($realtime);
            history_value.push_back({cfg_set, status});
        end
    end

    // A status read must return a word the core held within the last 16 ring cycles, or the
    // copy from before a core reset, or the reset copy shortly after a ring reset
    function automatic bit status_read_ok(input logic [7:0] address, input logic [7:0] actual,
                                          input realtime read_time);
        realtime window_start;
        realtime interval_end;
        window_start = read_time - STATUS_AGE - 10.0;
        if (last_core_release >= window_start)
            window_start = last_core_assert - STATUS_AGE - 10.0;
        if (read_time - last_ring_release < STATUS_AGE + 2 * RING_PERIOD
            && copy_byte(address, COPY_RESET) == actual)
            return 1'b1;
        interval_end = read_time;
        for (int i = history_time.size() - 1; i >= 0; i--) begin
            if (interval_end < window_start)
                break;
            if (copy_byte(address, history_value[i]) == actual)
                return 1'b1;
            interval_end = history_time[i];
        end
        return 1'b0;
    endfunction

    // Ring model
    typedef enum {EXPECT_IDLE, EXPECT_EXACT, EXPECT_STATUS} expect_kind_t;

    logic [1:0]   model_index = 2'd0;
    bit           model_here = 1'b0;
    bit           model_write = 1'b0;
    logic [7:0]   model_address = '0;
    logic [42:0]  model_shadow = SET_RESET;
    expect_kind_t expect_kind = EXPECT_IDLE;
    logic [7:0]   expect_data = '0;
    logic [7:0]   expect_address = '0;
    realtime      expect_time = 0;

    bit           commit_pending = 1'b0;
    logic [42:0]  commit_set = '0;
    int           busy_cycles = 0;
    bit           busy_before = 1'b0;
    int           commits_accepted = 0;
    int           writes_ignored = 0;
    int           status_reads = 0;

    logic [7:0]   last_out_data = '0;
    bit           last_out_valid = 1'b0;
    logic [8:0]   out_log [$];

    task automatic model_reset();
        model_index = 2'd0;
        model_here = 1'b0;
        model_write = 1'b0;
        model_address = '0;
        model_shadow = SET_RESET;
        commit_pending = 1'b0;
    endtask

    task automatic model_reply(input logic [7:0] data);
        bit busy;
        busy = dut.busy;
        expect_kind = EXPECT_EXACT;
        if (model_write && model_address >= 8'h01 && model_address <= 8'h08 && !busy) begin
            case (model_address)
                8'h01: begin
                    model_shadow[1:0] = data[1:0];
                    expect_data = {6'd0, data[1:0]};
                end
                8'h02: begin
                    model_shadow[9:2] = data;
                    expect_data = data;
                end
                8'h03: begin
                    model_shadow[10] = data[0];
                    expect_data = {7'd0, data[0]};
                end
                8'h04: begin
                    model_shadow[18:11] = data;
                    expect_data = data;
                end
                8'h05: begin
                    model_shadow[26:19] = data;
                    expect_data = data;
                end
                8'h06: begin
                    model_shadow[34:27] = data;
                    expect_data = data;
                end
                8'h07: begin
                    model_shadow[42:35] = data;
                    expect_data = data;
                end
                default: begin
                    expect_data = 8'h01;
                    commit_set = clamp_height(model_shadow);
                    legal_sets.push_back(commit_set);
                    commit_pending = 1'b1;
                    reset_since_commit = 1'b0;
                    commits_accepted++;
                end
            endcase
        end else begin
            if (model_write && model_address >= 8'h01 && model_address <= 8'h08)
                writes_ignored++;
            case (model_address)
                8'h00: expect_data = 8'h4E;
                8'h01, 8'h02, 8'h03, 8'h04, 8'h05, 8'h06, 8'h07:
                       expect_data = set_byte(model_address, model_shadow);
                8'h08: expect_data = {7'd0, busy};
                8'h10, 8'h11, 8'h12, 8'h13, 8'h19, 8'h1A, 8'h1B, 8'h1C, 8'h1D, 8'h1E, 8'h1F: begin
                    expect_kind = EXPECT_STATUS;
                    expect_address = model_address;
                    expect_time = $realtime + RING_PERIOD / 2.0;
                    status_reads++;
                end
                default: expect_data = 8'h00;
            endcase
        end
    endtask

    task automatic model_step(input bit valid, input logic [7:0] data);
        if (!valid) begin
            model_index = 2'd0;
            expect_kind = EXPECT_IDLE;
            return;
        end
        expect_kind = EXPECT_EXACT;
        expect_data = data;
        case (model_index)
            2'd0: begin
                model_here = 1'b0;
                model_write = (data[7:6] == 2'b00);
                if (!data[7]) begin
                    model_here = (data[5:0] == 6'd0);
                    expect_data = model_here ? {1'b1, data[6], 6'd0} : {data[7:6], data[5:0] - 6'd1};
                end
                model_index = 2'd1;
            end
            2'd1: begin
                model_address = data;
                model_index = 2'd2;
            end
            default: begin
                model_index = 2'd0;
                if (model_here)
                    model_reply(data);
            end
        endcase
    endtask

    // Every ring cycle: check the byte that left, then offer the next one from the queue
    logic [8:0] drive_queue [$];

    always @(negedge ring_clk) begin
        bit busy;
        bit valid;
        logic [7:0] data;

        last_out_valid = ring_out_valid;
        last_out_data = ring_out_data;
        out_log.push_back({ring_out_valid, ring_out_data});
        if (out_log.size() > 8)
            void'(out_log.pop_front());

        if (!ring_rst_n || ring_reset_fell) begin
            check(!ring_out_valid, "ring_out_valid low in ring reset");
            model_reset();
        end else begin
            case (expect_kind)
                EXPECT_IDLE:
                    check(!ring_out_valid, "ring_out_valid low after an idle cycle");
                EXPECT_EXACT:
                    check(ring_out_valid && ring_out_data == expect_data,
                          $sformatf("ring out %0b %h expected %h", ring_out_valid, ring_out_data, expect_data));
                default:
                    check(ring_out_valid && status_read_ok(expect_address, ring_out_data, expect_time),
                          $sformatf("status read %h returned %h, not a copy of the last 16 ring cycles",
                                    expect_address, ring_out_data));
            endcase
        end
        ring_reset_fell = 1'b0;

        // Busy period of an accepted commit
        busy = dut.busy;
        if (busy)
            busy_cycles++;
        if (busy_before && !busy) begin
            if (commit_pending && !reset_since_commit) begin
                check(cfg_set == commit_set, $sformatf("committed set %h after BUSY, expected %h", cfg_set, commit_set));
                check(busy_cycles <= BUSY_LIMIT, $sformatf("BUSY lasted %0d ring cycles", busy_cycles));
            end
            commit_pending = 1'b0;
        end
        if (!busy)
            busy_cycles = 0;
        busy_before = busy;

        if (drive_queue.size() != 0) begin
            {valid, data} = drive_queue.pop_front();
        end else begin
            valid = 1'b0;
            data = 8'($urandom);
        end
        ring_in_valid <= valid;
        ring_in_data <= data;
        if (!ring_rst_n)
            expect_kind = EXPECT_IDLE;
        else
            model_step(valid, data);
    end

    task automatic ring_cycle(input bit valid, input logic [7:0] data);
        drive_queue.push_back({valid, data});
        wait (drive_queue.size() == 0);
    endtask

    // Messages
    task automatic idle(input int cycles);
        repeat (cycles)
            ring_cycle(1'b0, 8'($urandom));
    endtask

    task automatic send(input logic [1:0] op, input logic [5:0] hop, input logic [7:0] address,
                        input logic [7:0] data, input int gap);
        ring_cycle(1'b1, {op, hop});
        ring_cycle(1'b1, address);
        ring_cycle(1'b1, data);
        idle(gap);
    endtask

    task automatic write_register(input logic [7:0] address, input logic [7:0] data, output logic [7:0] reply);
        send(2'b00, 6'd0, address, data, 1);
        reply = last_out_data;
    endtask

    task automatic read_register(input logic [7:0] address, output logic [7:0] reply);
        send(2'b01, 6'd0, address, 8'd0, 1);
        reply = last_out_data;
    endtask

    task automatic write_set(input logic [42:0] set);
        logic [7:0] reply;
        for (int address = 1; address <= 7; address++)
            write_register(8'(address), set_byte(8'(address), set), reply);
    endtask

    task automatic wait_not_busy(input string what);
        logic [7:0] reply;
        int polls;
        polls = 0;
        do begin
            read_register(8'h08, reply);
            polls++;
        end while (reply[0] && polls < 40);
        check(!reply[0], {"BUSY clears ", what});
    endtask

    task automatic commit(input string what);
        logic [7:0] reply;
        write_register(8'h08, 8'h00, reply);
        check(reply == 8'h01, {"COMMIT reply shows BUSY ", what});
        wait_not_busy(what);
    endtask

    function automatic logic [42:0] random_set();
        logic [42:0] set;
        set = {$urandom, $urandom};
        set[10:2] = 9'($urandom_range(2, 509));
        return set;
    endfunction

    // Reset pulses of the minimum length
    task automatic pulse_ring_reset(input realtime delay);
        #(delay);
        ring_rst_n_pin = 1'b0;
        #(2 * RING_PERIOD);
        ring_rst_n_pin = 1'b1;
    endtask

    task automatic pulse_core_reset(input realtime delay);
        #(delay);
        rst_n_pin = 1'b0;
        #(2 * CLK_PERIOD);
        rst_n_pin = 1'b1;
    endtask

    // Synchronizer cells on their own
    logic cell_reset = 1'b1;
    logic cell_bypass = 1'b0;
    logic cell_d = 1'b0;
    logic gate_enable = 1'b0;
    logic gate_test = 1'b0;
    wire  cell_reset_out;
    wire  cell_q;
    wire  gated_clk;
    int   gated_edges = 0;

    reset_sync u_cell_reset (
        .clk      (clk),
        .rst_n_in (cell_reset),
        .test_mode(cell_bypass),
        .rst_n_out(cell_reset_out)
    );

    sync_cell u_cell_sync (
        .clk  (clk),
        .rst_n(cell_reset_out),
        .d    (cell_d),
        .q    (cell_q)
    );

    clock_gate u_cell_gate (
        .clk        (clk),
        .enable     (gate_enable),
        .test_enable(gate_test),
        .gclk       (gated_clk)
    );

    always @(posedge gated_clk)
        gated_edges++;

    task automatic test_cells();
        @(negedge clk);
        cell_reset = 1'b0;
        #1;
        check(!cell_reset_out && !cell_q, "reset_sync asserts at once");
        @(negedge clk);
        cell_reset = 1'b1;
        cell_d = 1'b1;
        @(negedge clk);
        check(!cell_reset_out, "reset_sync still low after one edge");
        @(negedge clk);
        check(cell_reset_out, "reset_sync released after two edges");
        check(!cell_q, "sync_cell low one edge after reset release");
        @(negedge clk);
        check(!cell_q, "sync_cell low after one edge with d high");
        @(negedge clk);
        check(cell_q, "sync_cell high after two edges");
        cell_bypass = 1'b1;
        cell_reset = 1'b0;
        #1;
        check(!cell_reset_out, "reset bypass follows the pin low");
        cell_reset = 1'b1;
        #1;
        check(cell_reset_out, "reset bypass follows the pin high");
        cell_bypass = 1'b0;

        @(negedge clk);
        gated_edges = 0;
        repeat (4) @(negedge clk);
        check(gated_edges == 0, "clock gate closed");
        gate_enable = 1'b1;
        repeat (4) @(negedge clk);
        gate_enable = 1'b0;
        check(gated_edges == 4, "clock gate passes four edges");
        gate_test = 1'b1;
        repeat (3) @(negedge clk);
        gate_test = 1'b0;
        repeat (2) @(negedge clk);
        check(gated_edges == 7, "clock gate open in test mode");
    endtask

    // Directed sections
    task automatic test_reset_values();
        logic [7:0] reply;
        logic [7:0] expected [32];
        expected = '{8'h4E, 8'h03, 8'h40, 8'h00, 8'h10, 8'h00, 8'h00, 8'h01,
                     8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00,
                     8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00,
                     8'h00, 8'h03, 8'h40, 8'h00, 8'h10, 8'h00, 8'h00, 8'h01};
        @(negedge clk);
        status <= '0;
        idle(17);
        for (int address = 0; address < 32; address++) begin
            read_register(8'(address), reply);
            check(reply == expected[address], $sformatf("reset value of register %h: %h", address, reply));
        end
        read_register(8'h20, reply);
        check(reply == 8'h00, "unused address 0x20 reads zero");
        read_register(8'hFF, reply);
        check(reply == 8'h00, "unused address 0xFF reads zero");
    endtask

    task automatic test_hops();
        logic [7:0] reply;
        send(2'b00, 6'd3, 8'h06, 8'h99, 2);
        check(out_log[$-3] == 9'h102 && out_log[$-2] == 9'h106 && out_log[$-1] == 9'h199 && out_log[$][8] == 1'b0,
              "write with hop 3 leaves with hop 2 and its bytes unchanged");
        send(2'b01, 6'd1, 8'h00, 8'h00, 2);
        check(out_log[$-3] == 9'h140 && out_log[$-1] == 9'h100, "read with hop 1 leaves as a read with hop 0");
        send(2'b01, 6'd0, 8'h00, 8'h00, 2);
        check(out_log[$-3] == 9'h1C0 && out_log[$-1] == 9'h14E, "read with hop 0 leaves as a read reply");
        send(2'b00, 6'd0, 8'h06, 8'h21, 2);
        check(out_log[$-3] == 9'h180 && out_log[$-1] == 9'h121, "write with hop 0 leaves as a write reply");
        send(2'b10, 6'd0, 8'h06, 8'h77, 2);
        check(out_log[$-3] == 9'h180 && out_log[$-1] == 9'h177, "write reply passes unchanged");
        send(2'b11, 6'd5, 8'h00, 8'h12, 2);
        check(out_log[$-3] == 9'h1C5 && out_log[$-1] == 9'h112, "read reply passes unchanged");
        send(2'b01, 6'd63, 8'h00, 8'h00, 2);
        check(out_log[$-3] == 9'h17E, "hop 63 counts down");
        read_register(8'h06, reply);
        check(reply == 8'h21, "only the hop 0 write reached MARGIN");
        // Back-to-back messages
        send(2'b01, 6'd0, 8'h00, 8'h00, 0);
        send(2'b01, 6'd0, 8'h06, 8'h00, 0);
        send(2'b01, 6'd2, 8'h06, 8'h00, 0);
        send(2'b01, 6'd0, 8'h07, 8'h00, 1);
    endtask

    task automatic test_writes();
        logic [7:0] reply;
        write_register(8'h01, 8'hFF, reply);
        check(reply == 8'h03, "CTRL keeps two bits");
        write_register(8'h03, 8'hFE, reply);
        check(reply == 8'h00, "HEIGHT_HI keeps bit 0");
        write_register(8'h03, 8'hFF, reply);
        check(reply == 8'h01, "HEIGHT_HI bit 0 written");
        for (int address = 2; address <= 7; address++) begin
            if (address == 3)
                continue;
            write_register(8'(address), 8'(address * 37), reply);
            check(reply == 8'(address * 37), $sformatf("write reply of register %0d", address));
            read_register(8'(address), reply);
            check(reply == 8'(address * 37), $sformatf("read back of register %0d", address));
        end
        write_register(8'h00, 8'h12, reply);
        check(reply == 8'h4E, "ID ignores writes");
        write_register(8'h09, 8'h77, reply);
        check(reply == 8'h00, "unused address ignores writes");
        write_register(8'h1C, 8'h77, reply);
        check(reply == 8'h10, "committed copy ignores writes");
        write_set(SET_RESET);
    endtask

    task automatic test_cut_messages();
        logic [7:0] reply;
        ring_cycle(1'b1, 8'h00);
        ring_cycle(1'b1, 8'h06);
        idle(1);
        ring_cycle(1'b1, 8'h5A);
        idle(2);
        check(out_log[$-4] == 9'h180 && out_log[$-3] == 9'h106 && out_log[$-2][8] == 1'b0 && out_log[$-1] == 9'h159,
              "cut message passes on, a lone byte after it counts as a header");
        read_register(8'h06, reply);
        check(reply == 8'h00, "message cut after its address has no effect");
        ring_cycle(1'b1, 8'h00);
        idle(1);
        ring_cycle(1'b1, 8'h06);
        ring_cycle(1'b1, 8'h5A);
        idle(1);
        read_register(8'h06, reply);
        check(reply == 8'h00, "message cut after its header has no effect");
    endtask

    task automatic test_commit_busy();
        logic [42:0] set;
        logic [7:0] reply;
        set = random_set();
        write_set(set);
        send(2'b00, 6'd0, 8'h08, 8'h00, 0);
        send(2'b00, 6'd0, 8'h06, ~set[34:27], 0);
        send(2'b00, 6'd0, 8'h08, 8'h00, 1);
        check(last_out_data == 8'h01, "COMMIT while BUSY replies BUSY");
        read_register(8'h06, reply);
        check(reply == set[34:27], "write while BUSY ignored");
        wait_not_busy("after a commit");
        check(cfg_set == set, "committed set equals the shadow set");
        idle(20);
        for (int address = 1; address <= 7; address++) begin
            read_register(8'(address + 8'h18), reply);
            check(reply == set_byte(8'(address), set), $sformatf("committed copy register %h", address + 8'h18));
        end
        read_register(8'h08, reply);
        check(reply == 8'h00, "no second commit from the write while BUSY");

        // Height below two tile rows
        for (int height = 0; height < 3; height++) begin
            write_register(8'h02, 8'(height), reply);
            write_register(8'h03, 8'h00, reply);
            commit("after a height commit");
            check(cfg_height == 9'd2, $sformatf("height %0d taken as %0d", height, cfg_height));
            idle(20);
            read_register(8'h1A, reply);
            check(reply == 8'h02, "committed copy shows the clamped height");
            read_register(8'h02, reply);
            check(reply == 8'(height), "shadow height keeps the written value");
        end
        write_set(SET_RESET);
        commit("back to the reset set");
    endtask

    task automatic test_status();
        logic [7:0] reply;
        logic [28:0] value;
        status_random = 1'b0;
        for (int round = 0; round < 8; round++) begin
            @(negedge clk);
            value = {$urandom, $urandom};
            status <= value;
            idle(17);
            for (int address = 8'h10; address <= 8'h13; address++) begin
                read_register(8'(address), reply);
                check(reply == copy_byte(8'(address), {SET_RESET, value}),
                      $sformatf("status register %h is %h", address, reply));
            end
        end
        status_random = 1'b1;
        // Status reads against a changing core
        for (int round = 0; round < 200; round++)
            send(2'b01, 6'd0, 8'($urandom_range(8'h10, 8'h13)), 8'h00, $urandom_range(0, 2));
    endtask

    task automatic random_message(input int mode);
        logic [1:0] op;
        logic [5:0] hop;
        logic [7:0] address;
        logic [7:0] data;
        int length;
        op = 2'($urandom_range(0, 9) < 7 ? $urandom_range(0, 1) : $urandom_range(2, 3));
        hop = ($urandom_range(0, 3) != 0) ? 6'd0 : 6'($urandom);
        case ($urandom_range(0, 5))
            0: address = 8'($urandom);
            1: address = 8'h08;
            2, 3: address = 8'($urandom_range(0, 8));
            default: address = 8'($urandom_range(8'h10, 8'h1F));
        endcase
        if (mode == 1 && address == 8'h08)
            address = 8'h09;
        if (mode == 2 && op == 2'b00 && hop == 6'd0)
            op = 2'b01;
        data = ($urandom_range(0, 7) == 0) ? 8'($urandom_range(0, 1)) : 8'($urandom);
        length = ($urandom_range(0, 9) == 0) ? $urandom_range(1, 2) : 3;
        ring_cycle(1'b1, {op, hop});
        if (length > 1)
            ring_cycle(1'b1, address);
        if (length > 2)
            ring_cycle(1'b1, data);
        idle(length < 3 ? 1 + $urandom_range(0, 2) : $urandom_range(0, 3));
    endtask

    task automatic test_resets_mid_traffic();
        logic [7:0] reply;
        logic [42:0] kept_set;
        logic [42:0] shadow_set;

        // Core reset alone
        shadow_set = random_set();
        write_set(shadow_set);
        commit("before the core reset");
        fork
            pulse_core_reset($urandom_range(100, 2000) * 1.0);
        join_none
        repeat (30)
            random_message(1);
        idle(30);
        check(cfg_set == SET_RESET, "core reset returns the committed set to reset values");
        for (int address = 1; address <= 7; address++) begin
            read_register(8'(address), reply);
            check(reply == set_byte(8'(address), model_shadow),
                  $sformatf("shadow register %0d kept across a core reset", address));
        end

        // Ring reset alone
        write_set(shadow_set);
        commit("before the ring reset");
        kept_set = cfg_set;
        fork
            pulse_ring_reset($urandom_range(100, 2000) * 1.0);
        join_none
        repeat (30)
            random_message(2);
        idle(30);
        check(cfg_set == kept_set, "core keeps its set across a ring reset");
        for (int address = 1; address <= 7; address++) begin
            read_register(8'(address), reply);
            check(reply == set_byte(8'(address), SET_RESET), $sformatf("shadow register %0d reset by the ring reset", address));
        end
    endtask

    // One commit with a reset of minimum length at a given offset after the COMMIT byte
    int sweep_old = 0;
    int sweep_new = 0;
    int sweep_reset_set = 0;

    task automatic sweep_trial(input bit ring_kind, input int offset);
        logic [42:0] set_old;
        logic [42:0] set_new;
        logic [7:0] reply;
        realtime delay;
        realtime reset_time;
        int waited;

        set_old = random_set();
        set_new = ~set_old;
        write_set(set_old);
        commit("before a sweep trial");
        check(cfg_set == set_old, "old set taken");
        write_set(set_new);

        watch_set = set_new;
        watch_seen = -1;
        ring_release_flag = 1'b0;
        core_release_flag = 1'b0;
        delay = RING_PERIOD / 2.0 + 0.1 + offset * CLK_PERIOD + $urandom_range(0, 8595) * 0.001;
        ring_cycle(1'b1, 8'h00);
        ring_cycle(1'b1, 8'h08);
        ring_cycle(1'b1, 8'h00);
        reset_time = $realtime + delay;
        if (ring_kind) begin
            fork
                pulse_ring_reset(delay);
            join_none
        end else begin
            fork
                pulse_core_reset(delay);
            join_none
        end

        // First ring cycle after the reset ends
        waited = 0;
        while (!(ring_kind ? ring_release_flag : core_release_flag) && waited < 200) begin
            idle(1);
            waited++;
        end
        send(2'b01, 6'd0, 8'h00, 8'h00, 1);
        check(last_out_data == 8'h4E, "ring answers in the first cycle after the reset");

        wait_not_busy("after a sweep trial");
        idle(20);
        if (ring_kind) begin
            check(cfg_set == set_old || cfg_set == set_new,
                  $sformatf("ring reset at offset %0d: set %h is neither old nor new", offset, cfg_set));
            if (cfg_set == set_old)
                sweep_old++;
            else
                sweep_new++;
        end else if (watch_seen < 0 || watch_seen > reset_time) begin
            check(cfg_set == set_new, $sformatf("core reset at offset %0d: commit did not complete", offset));
            sweep_new++;
        end else begin
            check(cfg_set == set_new || cfg_set == SET_RESET,
                  $sformatf("core reset at offset %0d after the take: set %h", offset, cfg_set));
            if (cfg_set == set_new)
                sweep_new++;
            else
                sweep_reset_set++;
        end
        for (int address = 1; address <= 7; address++) begin
            read_register(8'(address + 8'h18), reply);
            check(reply == set_byte(8'(address), cfg_set), "committed copy shows the outcome");
        end
    endtask

    initial begin
        legal_sets.push_back(SET_RESET);
        // Both resets must fall after time zero for the flops to see them
        repeat (3) @(negedge ring_clk);
        rst_n_pin = 1'b0;
        ring_rst_n_pin = 1'b0;
        armed = 1'b1;
        repeat (3) @(negedge ring_clk);
        rst_n_pin = 1'b1;
        ring_rst_n_pin = 1'b1;
        idle(4);

        test_cells();
        status_random = 1'b0;
        test_reset_values();
        status_random = 1'b1;
        test_hops();
        test_writes();
        test_cut_messages();
        test_commit_busy();
        test_status();
        test_resets_mid_traffic();

        for (int kind = 0; kind < 2; kind++) begin
            sweep_old = 0;
            sweep_new = 0;
            sweep_reset_set = 0;
            for (int offset = 0; offset < 48; offset++)
                sweep_trial(kind == 1, offset);
            $display("%s reset sweep: %0d old, %0d new, %0d reset set", kind ? "ring" : "core",
                     sweep_old, sweep_new, sweep_reset_set);
        end

        // Random traffic with resets of both kinds
        fork
            begin
                repeat (12) begin
                    #($urandom_range(1000, 6000) * 1ns);
                    if ($urandom_range(0, 1))
                        pulse_ring_reset(0);
                    else
                        pulse_core_reset(0);
                end
            end
        join_none
        repeat (3000)
            random_message(0);
        idle(40);

        $display("commits %0d, writes ignored while busy %0d, status reads %0d",
                 commits_accepted, writes_ignored, status_reads);
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

    initial begin
        #20ms;
        $display("FAIL time-out");
        $display("%0d passed, %0d failed", passed, failed + 1);
        $finish;
    end

endmodule
