// Self-checking top-level testbench of the Nootka-GTC channel
`timescale 1ns/1ps

module nootka_gtc_tb;

  localparam int PAR_WORDS = 2048;
  localparam int IMG_WORDS = 32768;
  localparam int TPL_BEATS = 16384;
  localparam int TOL_BEATS = 32768;
  localparam int STA_BEATS = 16384;
  localparam int DEF_RECS = 16384;
  localparam int TILE_RECS = 8192;
  localparam int RING_ENTRIES = 256;
  localparam int EDGES = 64;
  localparam int MAX_SEQ = 64;
  localparam int MAX_LINES = 64;
  localparam int LINE_PERIOD = 528;
  localparam logic [31:0] MAGIC = 32'h4E475443;
  localparam logic [31:0] SENTINEL32 = 32'h5A5A5A5A;
  localparam logic [63:0] SENTINEL64 = 64'h5A5A5A5A5A5A5A5A;
  localparam logic [71:0] SENTINEL72 = 72'h5A5A5A5A5A5A5A5A5A;

  // Register addresses
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CTRL = 8'h01;
  localparam logic [7:0] REG_MARGIN = 8'h06;
  localparam logic [7:0] REG_MIN_RUN = 8'h07;
  localparam logic [7:0] REG_COMMIT = 8'h08;
  localparam logic [7:0] REG_STATUS = 8'h10;
  localparam logic [7:0] REG_FRAMES = 8'h11;
  localparam logic [7:0] REG_LOST_LO = 8'h12;
  localparam logic [7:0] REG_LOST_HI = 8'h13;
  localparam logic [7:0] REG_END_LOST = 8'h14;
  localparam logic [7:0] REG_COPY = 8'h18;

  // Ports
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
  logic [7:0] img_tdata = '0;
  logic img_tvalid = 1'b0;
  logic img_tlast = 1'b0;
  logic img_tuser = 1'b0;
  wire img_tready;
  logic [63:0] ref_tdata = '0;
  logic ref_tvalid = 1'b0;
  logic ref_tlast = 1'b0;
  logic [2:0] ref_tuser = '0;
  wire ref_tready;
  wire [2:0] ref_room;
  wire [31:0] defect_tdata;
  wire defect_tvalid;
  wire defect_tlast;
  logic defect_tready = 1'b1;
  logic ring_in_valid = 1'b0;
  logic [7:0] ring_in_data = '0;
  wire ring_out_valid;
  wire [7:0] ring_out_data;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

  nootka_gtc dut (
    .clk(clk),
    .ring_clk(ring_clk),
    .rst_n(rst_n),
    .ring_rst_n(ring_rst_n),
    .img_tdata(img_tdata),
    .img_tvalid(img_tvalid),
    .img_tready(img_tready),
    .img_tlast(img_tlast),
    .img_tuser(img_tuser),
    .ref_tdata(ref_tdata),
    .ref_tvalid(ref_tvalid),
    .ref_tready(ref_tready),
    .ref_tlast(ref_tlast),
    .ref_tuser(ref_tuser),
    .ref_room(ref_room),
    .defect_tdata(defect_tdata),
    .defect_tvalid(defect_tvalid),
    .defect_tready(defect_tready),
    .defect_tlast(defect_tlast),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run state
  string test = "";
  real period_ns = 8.695;
  int errors = 0;

  task automatic fail(input string reason);
    $display("BENCH FAIL %s (at %0.1f ns)", reason, $realtime);
    errors++;
    if (errors >= 10) begin
      $display("BENCH FAIL stopped after %0d errors", errors);
      $fatal(1, "bench failed");
    end
  endtask

  task automatic finish_run();
    if (errors > 0) begin
      $display("BENCH FAIL %0d errors", errors);
      $fatal(1, "bench failed");
    end
    $display("BENCH PASS");
    $finish;
  endtask

  // Clocks
  // Both phases rounded to the picosecond so that they add up to the period
  real high_ns;
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 8.695;
    high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    forever begin
      #(period_ns - high_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  end

  // ring_clk starts at an odd offset so that its edges drift against clk
  initial begin
    #13.1;
    forever #20.0 ring_clk = ~ring_clk;
  end

  int unsigned cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // Case data
  logic [31:0] par [PAR_WORDS];
  logic [63:0] img_mem [IMG_WORDS];
  logic [71:0] tpl_mem [TPL_BEATS];
  logic [71:0] tol_mem [TOL_BEATS];
  logic [71:0] sta_mem [STA_BEATS];
  logic [31:0] def_mem [DEF_RECS];
  logic [31:0] tile_mem [TILE_RECS];
  logic [63:0] ring_mem [RING_ENTRIES];
  logic [63:0] edge_mem [EDGES];
  logic [31:0] leave_mem [DEF_RECS];
  logic [63:0] leave_tile_mem [TILE_RECS];

  function automatic int fc(input int f, input int k);
    return int'(par[64 + 16 * f + k]);
  endfunction

  function automatic int rs(input int s, input int k);
    return int'(par[1024 + 8 * s + k]);
  endfunction

  task automatic load_cases();
    string dir;
    dir = {"tests/cases/", test, "/"};
    par[0] = '0;
    $readmemh({dir, "params.hex"}, par);
    if (par[0] !== MAGIC) begin
      $display("BENCH FAIL cannot read %sparams.hex", dir);
      $fatal(1, "missing case data");
    end
    $readmemh({dir, "image.hex"}, img_mem);
    $readmemh({dir, "ref_template.hex"}, tpl_mem);
    $readmemh({dir, "ref_tolerance.hex"}, tol_mem);
    $readmemh({dir, "ref_stats.hex"}, sta_mem);
    $readmemh({dir, "defects.hex"}, def_mem);
    $readmemh({dir, "tiles.hex"}, tile_mem);
    $readmemh({dir, "ring.hex"}, ring_mem);
    if (img_mem[par[4]] !== SENTINEL64) fail("image.hex incomplete");
    if (def_mem[par[5]] !== SENTINEL32) fail("defects.hex incomplete");
    if (tile_mem[par[6]] !== SENTINEL32) fail("tiles.hex incomplete");
    if (tpl_mem[par[7]] !== SENTINEL72) fail("ref_template.hex incomplete");
    if (tol_mem[par[8]] !== SENTINEL72) fail("ref_tolerance.hex incomplete");
    if (sta_mem[par[9]] !== SENTINEL72) fail("ref_stats.hex incomplete");
    if (ring_mem[par[3]] !== SENTINEL64) fail("ring.hex incomplete");
    if (test == "backpressure" || test == "saturation") begin
      $readmemh({dir, "schedule.hex"}, edge_mem);
      $readmemh({dir, "leave.hex"}, leave_mem);
      $readmemh({dir, "leave_tiles.hex"}, leave_tile_mem);
      if (par[32] == 0 || edge_mem[par[32]] !== SENTINEL64) fail("schedule.hex incomplete");
      if (leave_mem[par[33]] !== SENTINEL32) fail("leave.hex incomplete");
      if (leave_tile_mem[par[34]] !== SENTINEL64) fail("leave_tiles.hex incomplete");
    end
    if (errors > 0) $fatal(1, "case data incomplete");
  endtask

  // ---------------------------------------------------------------------
  // Reset monitor

  // A port may not take a transfer while its logic is in reset. The
  // release goes through two synchronizer stages, so outputs are checked
  // up to the second clock edge after rst_n rises.
  int core_edges_since_release = 100;
  bit reset_checks = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) core_edges_since_release <= 0;
    else if (core_edges_since_release < 100) core_edges_since_release <= core_edges_since_release + 1;
  end

  // In test mode the resets bypass the synchronizers
  function automatic bit core_held();
    return !rst_n || (!test_mode && core_edges_since_release <= 2);
  endfunction

  // ---------------------------------------------------------------------
  // Image sender

  int unsigned line_start [MAX_SEQ][MAX_LINES];
  int seq_case [MAX_SEQ];
  int seq_count = 0;
  int cur_seq = -1;
  int cur_line = -1;
  bit first_pixel_taken = 1'b0;
  int unsigned stall_cycles = 0;
  bit abort_frame = 1'b0;
  int frames_sent = 0;
  int last_sent = -1;

  // Expected frames in flight, oldest first
  int exp_q [$];

  task automatic image_idle();
    img_tvalid = 1'b0;
    img_tuser = 1'b0;
    img_tlast = 1'b0;
  endtask

  task automatic send_frame(input int f, input int gap_before);
    int h;
    int gap;
    int offset;
    int seq;
    bit aborted;
    h = fc(f, 1);
    offset = fc(f, 0);
    gap = fc(f, 9);
    seq = seq_count;
    seq_count++;
    seq_case[seq % MAX_SEQ] = f;
    exp_q.push_back(seq);
    aborted = 1'b0;
    for (int y = 0; y < h && !aborted; y++) begin
      image_idle();
      repeat (y == 0 ? gap_before : gap) @(negedge clk);
      for (int x = 0; x < 512 && !aborted; x++) begin
        logic [63:0] word;
        word = img_mem[offset + 64 * y + x / 8];
        img_tvalid = 1'b1;
        img_tdata = word[8 * (x % 8) +: 8];
        img_tuser = (y == 0 && x == 0) || (fc(f, 11) == y + 1 && x == 100);
        img_tlast = (x == 511);
        if (fc(f, 10) == y + 1) img_tlast = 1'b0;
        if (fc(f, 12) == y + 1) img_tlast = (x == 300);
        forever begin
          if (abort_frame && rst_n) begin
            aborted = 1'b1;
            abort_frame = 1'b0;
            break;
          end
          if (img_tready === 1'b1) begin
            if (x == 0) begin
              line_start[seq % MAX_SEQ][y] = cycle;
              cur_seq = seq;
              cur_line = y;
              first_pixel_taken = 1'b1;
            end
            @(negedge clk);
            break;
          end
          if (x != 0 && !core_held() && !abort_frame) fail($sformatf("img_tready low inside line %0d", y));
          @(negedge clk);
        end
      end
    end
    image_idle();
    if (!aborted) begin
      frames_sent++;
      last_sent = seq;
    end
  endtask

  always @(negedge clk) begin
    #0.05;
    if (img_tvalid && img_tready === 1'b0 && first_pixel_taken && !core_held()) stall_cycles++;
  end

  // ---------------------------------------------------------------------
  // Reference-stream controller

  // Per-kind position: frame of the plan and beat within it
  int plan_frames = 0;
  bit plan_repeat = 1'b0;
  int ref_frame [3] = '{0, 0, 0};
  int ref_beat [3] = '{0, 0, 0};
  int ref_kind = -1;
  int last_kind = 2;
  bit preamble_pending = 1'b1;
  int preamble_beat = 0;
  bit ctrl_enable = 1'b0;
  bit ctrl_hold = 1'b0;
  bit ctrl_in_packet = 1'b0;
  int ctrl_packet_beat = 0;

  function automatic int plan_set(input int p);
    if (p < plan_frames) return int'(par[16 + p]);
    return int'(par[16 + plan_frames - 1]);
  endfunction

  function automatic bit kind_pending(input int k);
    return plan_frames > 0 && (ref_frame[k] < plan_frames || plan_repeat);
  endfunction

  function automatic logic [71:0] kind_beat(input int k);
    int s;
    s = plan_set(ref_frame[k]);
    case (k)
      0: return tpl_mem[rs(s, 0) + ref_beat[k]];
      1: return tol_mem[rs(s, 2) + ref_beat[k]];
      default: return sta_mem[rs(s, 4) + ref_beat[k]];
    endcase
  endfunction

  function automatic int kind_beats(input int k);
    return rs(plan_set(ref_frame[k]), 2 * k + 1);
  endfunction

  task automatic ref_drive();
    logic [71:0] beat;
    if (ref_kind == 3) begin
      ref_tvalid = 1'b1;
      ref_tuser = 3'b011;
      ref_tdata = {32'hA5A5_0000, 32'(preamble_beat)};
      ref_tlast = (preamble_beat == 2);
    end else if (ref_kind >= 0) begin
      beat = kind_beat(ref_kind);
      ref_tvalid = 1'b1;
      ref_tdata = beat[63:0];
      ref_tuser = beat[66:64];
      ref_tlast = beat[67];
    end else begin
      ref_tvalid = 1'b0;
      ref_tlast = 1'b0;
    end
  endtask

  initial begin : controller
    bit take;
    take = 1'b0;
    forever begin
      @(negedge clk);
      if (take) begin
        if (ref_kind == 3) begin
          preamble_beat++;
          if (preamble_beat == 3) begin
            ref_kind = -1;
            preamble_pending = 1'b0;
          end
        end else begin
          ref_beat[ref_kind]++;
          ctrl_packet_beat++;
          if (ref_tlast) begin
            if (ref_beat[ref_kind] >= kind_beats(ref_kind)) begin
              ref_beat[ref_kind] = 0;
              ref_frame[ref_kind]++;
            end
            ref_kind = -1;
          end
        end
      end
      if (ref_kind < 0 && ctrl_enable && !ctrl_hold) begin
        if (preamble_pending) begin
          if (!$isunknown(ref_room) && ref_room != 3'b000 && rst_n) begin
            ref_kind = 3;
            preamble_beat = 0;
          end
        end else begin
          for (int i = 1; i <= 3; i++) begin
            int k;
            k = (last_kind + i) % 3;
            if (ref_kind < 0 && kind_pending(k) && ref_room[k] === 1'b1) begin
              ref_kind = k;
              last_kind = k;
              ctrl_packet_beat = 0;
            end
          end
        end
      end
      ctrl_in_packet = ref_kind >= 0;
      if (ctrl_enable) ref_drive();
      take = ctrl_enable && ref_tvalid && ref_tready === 1'b1;
    end
  end

  // ---------------------------------------------------------------------
  // Output checker

  bit deadline_check = 1'b1;
  bit exact_order = 1'b0;
  int min_margin = 1 << 30;
  int frame_number = 0;
  int frames_done = 0;
  int frames_since_reset = 0;
  int lost_total = 0;
  int end_lost_total = 0;
  int frames_made = -1;
  int def_idx = 0;
  int tile_idx = 0;
  int unsigned tready_low_cycles = 0;
  int unsigned leave_cycle [$];
  int leave_index [$];

  task automatic flush_expected();
    exp_q.delete();
    def_idx = 0;
    tile_idx = 0;
    leave_cycle.delete();
    leave_index.delete();
  endtask

  function automatic int unsigned arrival(input int seq, input logic [31:0] rec);
    int y;
    int last;
    y = int'(rec[29:18]);
    last = int'(rec[17:9]) + int'(rec[8:0]);
    return line_start[seq % MAX_SEQ][y] + last;
  endfunction

  task automatic check_deadlines(input int seq);
    int f;
    int h;
    f = seq_case[seq % MAX_SEQ];
    h = fc(f, 1);
    foreach (leave_index[i]) begin
      logic [31:0] rec;
      int y;
      int periods;
      int margin;
      rec = def_mem[fc(f, 3) + leave_index[i]];
      y = int'(rec[29:18]);
      if (y + 16 <= h - 1) periods = int'(line_start[seq % MAX_SEQ][y + 16] - line_start[seq % MAX_SEQ][y]);
      else periods = int'(line_start[seq % MAX_SEQ][h - 1] - line_start[seq % MAX_SEQ][y]) + LINE_PERIOD * (y + 16 - (h - 1));
      margin = periods + 32 - int'(leave_cycle[i] - arrival(seq, rec));
      if (margin < min_margin) min_margin = margin;
      if (deadline_check && margin < 0)
        fail($sformatf("defect record %08h left %0d cycles late (last pixel in cycle %0d, left in %0d, bound %0d cycles)",
                       rec, -margin, arrival(seq, rec), leave_cycle[i], periods + 32));
    end
    leave_cycle.delete();
    leave_index.delete();
  endtask

  task automatic take_record(input logic [31:0] rec, input logic last);
    int seq;
    int f;
    if (exp_q.size() == 0) begin
      fail($sformatf("record %08h with no frame in flight", rec));
      return;
    end
    seq = exp_q[0];
    f = seq_case[seq % MAX_SEQ];
    if (last !== (rec[31:30] == 2'b11)) fail($sformatf("defect_tlast %b on record %08h", last, rec));
    case (rec[31:30])
      2'b01: begin
        int k;
        k = def_idx;
        if (k >= fc(f, 4) || def_mem[fc(f, 3) + k] !== rec) begin
          if (def_idx < fc(f, 4))
            fail($sformatf("frame %0d: defect record %08h, expected %08h", seq, rec, def_mem[fc(f, 3) + def_idx]));
          else
            fail($sformatf("frame %0d: unexpected defect record %08h", seq, rec));
          def_idx++;
        end else begin
          leave_cycle.push_back(cycle);
          leave_index.push_back(k);
          def_idx = k + 1;
        end
      end
      2'b10: begin
        int k;
        k = tile_idx;
        if (k >= fc(f, 6) || tile_mem[fc(f, 5) + k] !== rec) begin
          if (tile_idx < fc(f, 6))
            fail($sformatf("frame %0d: tile record %08h, expected %08h", seq, rec, tile_mem[fc(f, 5) + tile_idx]));
          else
            fail($sformatf("frame %0d: unexpected tile record %08h", seq, rec));
          tile_idx++;
        end else begin
          tile_idx = k + 1;
        end
      end
      2'b11: begin
        logic [31:0] expected;
        int missing;
        missing = (fc(f, 4) - def_idx) + (fc(f, 6) - tile_idx);
        if (missing > 0)
          fail($sformatf("frame %0d ended with %0d defect and %0d tile records missing", seq, fc(f, 4) - def_idx, fc(f, 6) - tile_idx));
        expected = par[64 + 16 * f + 7];
        expected[23:16] = frame_number[7:0];
        if (rec !== expected) fail($sformatf("frame %0d: frame-end record %08h, expected %08h", seq, rec, expected));
        check_deadlines(seq);
        frame_number++;
        frames_done++;
        frames_since_reset++;
        exp_q.pop_front();
        def_idx = 0;
        tile_idx = 0;
      end
      default: fail($sformatf("record %08h of unknown kind", rec));
    endcase
  endtask

  // Back-pressure: the records that leave, in the model's exact order. Tile
  // records interleave with the others by timing, so they are compared as a
  // sequence of their own, each with the count of frame-end records that
  // must have left before it.
  int leave_idx = 0;
  int leave_tile_idx = 0;
  int ends_taken = 0;

  task automatic take_exact(input logic [31:0] rec, input logic last);
    if (last !== (rec[31:30] == 2'b11)) fail($sformatf("defect_tlast %b on record %08h", last, rec));
    if (rec[31:30] == 2'b10) begin
      if (leave_tile_idx >= int'(par[34])) fail($sformatf("unexpected tile record %08h", rec));
      else if (rec !== leave_tile_mem[leave_tile_idx][31:0])
        fail($sformatf("tile record %0d is %08h, expected %08h", leave_tile_idx, rec, leave_tile_mem[leave_tile_idx][31:0]));
      else if (ends_taken != int'(leave_tile_mem[leave_tile_idx][63:32]))
        fail($sformatf("tile record %08h left after %0d frame-end records, expected %0d", rec, ends_taken,
                       leave_tile_mem[leave_tile_idx][63:32]));
      leave_tile_idx++;
      return;
    end
    if (leave_idx >= int'(par[33])) fail($sformatf("unexpected record %08h", rec));
    else if (rec !== leave_mem[leave_idx])
      fail($sformatf("record %0d is %08h, expected %08h", leave_idx, rec, leave_mem[leave_idx]));
    leave_idx++;

    // A frame-end record closes its own frame and every frame whose
    // frame-end record was dropped before it. Its own frame is the latest
    // frame whose image has been sent with that number, since more than 256
    // frames can be in the queue of expected frames
    if (rec[31:30] == 2'b11) begin
      int target;
      ends_taken++;
      target = -1;
      foreach (exp_q[i]) if (8'(exp_q[i]) == rec[23:16] && exp_q[i] <= last_sent) target = exp_q[i];
      if (target < 0) fail($sformatf("frame-end record %08h of no frame sent", rec));
      while (exp_q.size() > 0 && exp_q[0] <= target) begin
        exp_q.pop_front();
        frames_done++;
        frames_since_reset++;
      end
      frame_number = frames_done;
    end
  endtask

  bit records_on = 1'b0;

  always @(negedge clk) begin
    #0.05;
    if (records_on && defect_tvalid === 1'b1 && defect_tready && !core_held()) begin
      if (exact_order) take_exact(defect_tdata, defect_tlast);
      else take_record(defect_tdata, defect_tlast);
    end
    if (!defect_tready) tready_low_cycles++;
  end

  // No port takes a transfer while its logic is in reset
  always @(negedge clk) begin
    #0.05;
    if (reset_checks && core_held()) begin
      if (img_tready !== 1'b0) fail("img_tready not low in core reset");
      if (ref_tready !== 1'b0) fail("ref_tready not low in core reset");
      if (ref_room !== 3'b000) fail("ref_room not low in core reset");
      if (defect_tvalid !== 1'b0) fail("defect_tvalid not low in core reset");
    end
  end

  always @(negedge ring_clk) begin
    #0.05;
    if (reset_checks && !ring_rst_n && ring_out_valid !== 1'b0) fail("ring_out_valid not low in ring reset");
  end

  // ---------------------------------------------------------------------
  // Ring master

  logic [7:0] shadow [8];
  logic [7:0] committed [8];
  logic [7:0] shadow_at_commit [8];
  logic [7:0] reset_set [8] = '{8'h00, 8'h03, 8'h40, 8'h00, 8'h10, 8'h00, 8'h00, 8'h01};
  bit busy_expected = 1'b0;
  logic [8:0] burst_in [$];
  logic [8:0] burst_out [$];
  event burst_started;

  task automatic ring_burst();
    burst_out.delete();
    for (int i = 0; i <= burst_in.size() + 1; i++) begin
      @(negedge ring_clk);
      if (i == 0) ->burst_started;
      if (i > 0) burst_out.push_back({ring_out_valid, ring_out_data});
      if (i < burst_in.size()) {ring_in_valid, ring_in_data} = burst_in[i];
      else {ring_in_valid, ring_in_data} = 9'h000;
    end
  endtask

  // One message through the node; checks the bytes passed on
  task automatic ring_msg(input logic [1:0] op, input logic [5:0] hop, input logic [7:0] address,
                          input logic [7:0] data, output logic [7:0] value);
    logic [7:0] first;
    burst_in = '{{1'b1, op, hop}, {1'b1, address}, {1'b1, data}};
    ring_burst();
    if (op[1] == 1'b0 && hop == 6'd0) first = {1'b1, op[0], 6'd0};
    else if (op[1] == 1'b0) first = {op, hop - 6'd1};
    else first = {op, hop};
    value = burst_out[2][7:0];
    if (burst_out[0] !== {1'b1, first} || burst_out[1] !== {1'b1, address} || burst_out[2][8] !== 1'b1 ||
        burst_out[3][8] !== 1'b0)
      fail($sformatf("ring message %02h %02h %02h came out as %03h %03h %03h %03h",
                     {op, hop}, address, data, burst_out[0], burst_out[1], burst_out[2], burst_out[3]));
    if ((op[1] || hop != 0) && value !== data)
      fail($sformatf("ring message %02h %02h %02h passed on with data %02h", {op, hop}, address, data, value));
  endtask

  function automatic logic [7:0] reg_expected(input logic [7:0] address);
    if (address == REG_ID) return 8'h4E;
    if (address >= 8'h01 && address <= 8'h07) return shadow[address];
    if (address == REG_COMMIT) return {7'd0, busy_expected};
    if (address >= 8'h19 && address <= 8'h1F) return committed[address - REG_COPY];
    return 8'h00;
  endfunction

  function automatic bit reg_known(input logic [7:0] address);
    return !(address >= 8'h10 && address <= 8'h13);
  endfunction

  task automatic reg_read(input logic [7:0] address, output logic [7:0] value);
    ring_msg(2'b01, 6'd0, address, 8'h00, value);
  endtask

  task automatic reg_check(input logic [7:0] address);
    logic [7:0] value;
    reg_read(address, value);
    if (reg_known(address) && value !== reg_expected(address))
      fail($sformatf("register %02h reads %02h, expected %02h", address, value, reg_expected(address)));
  endtask

  task automatic reg_write(input logic [7:0] address, input logic [7:0] data);
    logic [7:0] value;
    ring_msg(2'b00, 6'd0, address, data, value);
    if (address >= 8'h01 && address <= 8'h07 && !busy_expected) shadow[address] = data;
    if (address == REG_COMMIT && !busy_expected) begin
      busy_expected = 1'b1;
      shadow_at_commit = shadow;
    end
    if (reg_known(address) && value !== reg_expected(address))
      fail($sformatf("write %02h to register %02h replied %02h, expected %02h", data, address, value, reg_expected(address)));
  endtask

  task automatic wait_ring(input int n);
    repeat (n) @(negedge ring_clk);
  endtask

  task automatic wait_not_busy();
    logic [7:0] value;
    int tries;
    tries = 0;
    do begin
      reg_read(REG_COMMIT, value);
      tries++;
      if (tries > 100) begin
        fail("COMMIT stays BUSY");
        break;
      end
    end while (value !== 8'h00);
    busy_expected = 1'b0;
  endtask

  // Status copies lag by up to 16 ring_clk cycles
  task automatic check_copies();
    wait_ring(20);
    for (int a = 8'h19; a <= 8'h1F; a++) reg_check(8'(a));
  endtask

  task automatic commit_and_check();
    reg_write(REG_COMMIT, 8'h01);
    wait_not_busy();
    committed = shadow_at_commit;
    check_copies();
  endtask

  task automatic read_copies(output logic [7:0] set [8]);
    set[0] = 8'h00;
    wait_ring(20);
    for (int a = 1; a <= 7; a++) reg_read(8'(8'h18 + a), set[a]);
  endtask

  // Ring program of the case, triggered by image progress
  int ring_done = 0;

  function automatic bit ring_due(input logic [63:0] entry);
    int frame;
    int line;
    frame = int'(entry[55:48]);
    line = int'(entry[47:40]);
    if (frame == 8'hFF) return 1'b1;
    return cur_seq > frame || (cur_seq == frame && cur_line >= line);
  endfunction

  task automatic run_ring_program();
    for (int i = 0; i < int'(par[3]); i++) begin
      logic [63:0] entry;
      logic [7:0] value;
      entry = ring_mem[i];
      while (!ring_due(entry)) @(negedge ring_clk);
      if (entry[23:22] == 2'b00) begin
        reg_write(entry[15:8], entry[7:0]);
        if (entry[15:8] == REG_COMMIT) begin
          wait_not_busy();
          committed = shadow_at_commit;
          check_copies();
        end
      end else begin
        reg_read(entry[15:8], value);
      end
      ring_done = i + 1;
    end
  endtask

  // Entries due before frame seq starts
  function automatic int ring_gate(input int seq);
    int n;
    n = 0;
    for (int i = 0; i < int'(par[3]); i++)
      if (ring_mem[i][55:48] == 8'hFF || int'(ring_mem[i][55:48]) < seq) n = i + 1;
    return n;
  endfunction

  // ---------------------------------------------------------------------
  // Common sequences

  task automatic power_on_reset();
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    #1;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (3) @(negedge ring_clk);
    reset_checks = 1'b1;
    repeat (2) @(negedge clk);
    rst_n = 1'b1;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (3) @(negedge ring_clk);
    shadow = reset_set;
    committed = reset_set;
    records_on = 1'b1;
  endtask

  task automatic check_status(input bit lost, input bit framing);
    logic [7:0] value;
    wait_ring(20);
    reg_read(REG_STATUS, value);
    if (value !== {3'b000, lost, framing, 3'b100})
      fail($sformatf("STATUS reads %02h, expected %02h", value, {3'b000, lost, framing, 3'b100}));
    reg_read(REG_FRAMES, value);
    if (value !== 8'(frames_made < 0 ? frames_since_reset : frames_made))
      fail($sformatf("FRAMES reads %0d, expected %0d", value, frames_made < 0 ? frames_since_reset : frames_made));
    reg_read(REG_LOST_LO, value);
    if (value !== 8'(lost_total)) fail($sformatf("LOST_LO reads %02h, expected %02h", value, 8'(lost_total)));
    reg_read(REG_LOST_HI, value);
    if (value !== 8'(lost_total >> 8)) fail($sformatf("LOST_HI reads %02h, expected %02h", value, 8'(lost_total >> 8)));
    reg_read(REG_END_LOST, value);
    if (value !== 8'(end_lost_total)) fail($sformatf("END_LOST reads %02h, expected %02h", value, 8'(end_lost_total)));
  endtask

  // Frame numbers, FRAMES and LOST restart after a core reset
  task automatic core_counts_cleared();
    frame_number = 0;
    frames_since_reset = 0;
    lost_total = 0;
    end_lost_total = 0;
  endtask

  task automatic wait_frames_done(input int count);
    while (frames_done < count) @(negedge clk);
    repeat (LINE_PERIOD) @(negedge clk);
    if (exp_q.size() != 0) fail("records still expected after the last frame");
  endtask

  task automatic send_scheduled_frames();
    for (int f = 0; f < int'(par[1]); f++) begin
      int gate;
      gate = ring_gate(f);
      while (ring_done < gate) @(negedge clk);
      send_frame(f, f == 0 ? int'(par[10]) : fc(f, 8));
    end
  endtask

  task automatic start_stream();
    plan_frames = int'(par[11]);
    plan_repeat = par[12] != 0;
    ctrl_enable = 1'b1;
  endtask

  // ---------------------------------------------------------------------
  // Runs

  // workload, frame_end, settings, edges, numerics: frames in order with
  // the case's ring program
  task automatic run_frames();
    power_on_reset();
    start_stream();
    fork
      run_ring_program();
      send_scheduled_frames();
    join
    wait_frames_done(int'(par[1]));
  endtask

  task automatic run_workload();
    run_frames();
    check_status(1'b0, 1'b0);
    $display("FIGURE image_stall_cycles %0d", stall_cycles);
    $display("FIGURE defect_latency_margin_cycles %0d", min_margin);
    if (stall_cycles != 0) fail($sformatf("%0d image stall cycles", stall_cycles));
  endtask

  // backpressure: defect_tready low over the case's schedule, each edge a
  // given number of cycles after an image line starts
  task automatic drive_schedule();
    for (int i = 0; i < int'(par[32]); i++) begin
      int frame;
      int line;
      bit level;
      int unsigned target;
      frame = int'(edge_mem[i][63:32]);
      line = int'(edge_mem[i][31:16]);
      level = edge_mem[i][15];
      while (cur_seq < frame || (cur_seq == frame && cur_line < line)) @(negedge clk);
      if (cur_seq != frame || cur_line != line) begin
        fail($sformatf("edge %0d missed: frame %0d line %0d already started", i, frame, line));
        continue;
      end
      target = line_start[frame % MAX_SEQ][line] + 32'(edge_mem[i][14:0]);
      while (cycle < target) @(negedge clk);

      // The model takes every stall to start with the output register empty
      if (!level && defect_tvalid !== 1'b0) fail($sformatf("defect_tready falls at edge %0d with a record waiting", i));
      defect_tready = level;
    end
  endtask

  task automatic run_backpressure();
    deadline_check = 1'b0;
    exact_order = 1'b1;
    fork
      drive_schedule();
      run_frames();
    join
    lost_total = int'(par[35]);
    end_lost_total = int'(par[36]);
    frames_made = int'(par[37]);
    check_status(lost_total > 0, 1'b0);
    if (leave_idx != int'(par[33]) || leave_tile_idx != int'(par[34]))
      fail($sformatf("%0d of %0d records and %0d of %0d tile records left", leave_idx, par[33], leave_tile_idx, par[34]));
    $display("backpressure: %0d records lost, %0d frame-end records dropped, %0d cycles with defect_tready low",
             lost_total, end_lost_total, tready_low_cycles);
    if (lost_total == 0) fail("backpressure lost no record, so the full queue was never reached");
  endtask

  // saturation: defect_tready low while more than 256 frames pass. The
  // case's frame 0 opens the run, frame 1 is repeated and frame 2 closes it.
  int end_lost_reads = 0;
  int end_lost_full_reads = 0;

  task automatic send_saturation_frames();
    int count;
    count = int'(par[38]);
    while (ring_done < ring_gate(0)) @(negedge clk);
    for (int seq = 0; seq < count; seq++) begin
      int f;
      f = seq == 0 ? 0 : (seq == count - 1 ? 2 : 1);
      send_frame(f, seq == 0 ? int'(par[10]) : fc(f, 8));
    end
  endtask

  // END_LOST may only climb to 255 and stay there
  task automatic watch_end_lost();
    logic [7:0] value;
    logic [7:0] previous;
    previous = 8'd0;
    while (frames_sent < int'(par[38])) begin
      wait_ring(100);
      reg_read(REG_END_LOST, value);
      end_lost_reads++;
      if (value === 8'hFF) end_lost_full_reads++;
      if ($isunknown(value) || value < previous || value > 8'(par[36]))
        fail($sformatf("END_LOST reads %0d after %0d", value, previous));
      else previous = value;
    end
  endtask

  task automatic run_saturation();
    deadline_check = 1'b0;
    exact_order = 1'b1;
    power_on_reset();
    start_stream();
    fork
      drive_schedule();
      begin
        run_ring_program();
        watch_end_lost();
      end
      send_saturation_frames();
    join
    wait_frames_done(int'(par[38]));
    lost_total = int'(par[35]);
    end_lost_total = int'(par[36]);
    frames_made = int'(par[37]);
    check_status(1'b1, 1'b0);
    if (leave_idx != int'(par[33]) || leave_tile_idx != int'(par[34]))
      fail($sformatf("%0d of %0d records and %0d of %0d tile records left", leave_idx, par[33], leave_tile_idx, par[34]));
    if (end_lost_total != 255) fail($sformatf("the case predicts END_LOST %0d, not saturated", end_lost_total));
    if (end_lost_full_reads < 2) fail($sformatf("END_LOST read 255 only %0d times in the stall", end_lost_full_reads));
    $display("saturation: %0d frames, LOST %0d, END_LOST %0d, %0d reads of END_LOST with %0d at 255, %0d cycles with defect_tready low",
             frames_done, lost_total, end_lost_total, end_lost_reads, end_lost_full_reads, tready_low_cycles);
  endtask

  // ring: every register through the ring while frames run
  task automatic run_ring();
    logic [7:0] value;
    power_on_reset();
    start_stream();
    fork
      send_scheduled_frames();
      begin
        run_ring_program();

        // Reads of every address, then of some beyond the map
        for (int a = 0; a < 32; a++) reg_check(8'(a));
        reg_check(8'h20);
        reg_check(8'h7F);
        reg_check(8'hFF);

        // Writes to every address
        for (int a = 0; a < 32; a++) begin
          logic [7:0] data;
          if (a == REG_COMMIT) continue;
          data = 8'(8'hA5 ^ a);
          if (a == REG_CTRL) data = 8'h02;
          if (a == 8'h03) data = 8'h01;
          reg_write(8'(a), data);
          reg_check(8'(a));
        end
        reg_write(8'hC3, 8'h5A);
        reg_check(8'hC3);

        // Hop counts are passed along, and the node does not act
        for (int hop = 1; hop < 64; hop += 13) begin
          ring_msg(2'b00, 6'(hop), REG_MARGIN, 8'h77, value);
          ring_msg(2'b01, 6'(hop), REG_ID, 8'h00, value);
        end
        ring_msg(2'b00, 6'd63, REG_MIN_RUN, 8'h33, value);
        reg_check(REG_MARGIN);
        reg_check(REG_MIN_RUN);

        // Replies pass unchanged
        ring_msg(2'b10, 6'd0, REG_MARGIN, 8'h11, value);
        ring_msg(2'b11, 6'd5, REG_ID, 8'h22, value);
        reg_check(REG_MARGIN);

        // Cut messages have no effect
        burst_in = '{9'h100, {1'b1, REG_MARGIN}};
        ring_burst();
        if (burst_out[1] !== {1'b1, REG_MARGIN} || burst_out[2][8] !== 1'b0)
          fail("cut message of two bytes not passed on as it came");
        burst_in = '{9'h100};
        ring_burst();
        if (burst_out[0][8] !== 1'b1 || burst_out[1][8] !== 1'b0) fail("cut message of one byte not passed on");
        burst_in = '{9'h100, {1'b1, REG_MIN_RUN}, 9'h000, {1'b1, 8'h01}, {1'b1, 8'h00}};
        ring_burst();
        reg_check(REG_MARGIN);
        reg_check(REG_MIN_RUN);

        // Back-to-back messages
        burst_in = '{9'h140, 9'h100, 9'h100, {3'b101, 6'd2}, 9'h106, 9'h1EE};
        ring_burst();
        if (burst_out[0] !== 9'h1C0 || burst_out[1] !== 9'h100 || burst_out[2] !== 9'h14E ||
            burst_out[3] !== {3'b101, 6'd1} || burst_out[4] !== 9'h106 || burst_out[5] !== 9'h1EE || burst_out[6][8])
          fail("back-to-back messages not passed on");

        // Status while the first frame is judged
        while (cur_seq < 1) @(negedge ring_clk);
        wait_ring(20);
        reg_read(REG_STATUS, value);
        if (value[2:0] !== 3'b111) fail($sformatf("STATUS reads %02h during frames", value));

        // Restore the settings of the frames and commit them again
        for (int a = 1; a <= 7; a++) reg_write(8'(a), committed[a]);
        commit_and_check();

        // A write right behind COMMIT may meet BUSY, and its reply tells
        burst_in = '{9'h100, {1'b1, REG_COMMIT}, 9'h101, 9'h100, {1'b1, REG_MARGIN}, 9'h13C};
        ring_burst();
        shadow_at_commit = shadow;
        busy_expected = 1'b1;
        if (burst_out[2] !== 9'h101) fail($sformatf("COMMIT replied %03h", burst_out[2]));
        if (burst_out[5] == 9'h13C) shadow[REG_MARGIN] = 8'h3C;
        else if (burst_out[5] !== {1'b1, committed[REG_MARGIN]}) fail($sformatf("write behind COMMIT replied %03h", burst_out[5]));
        wait_not_busy();
        committed = shadow_at_commit;
        check_copies();
        reg_check(REG_MARGIN);
        reg_write(REG_MARGIN, committed[REG_MARGIN]);
      end
    join
    wait_frames_done(int'(par[1]));
    check_status(1'b0, 1'b1);

    // BUSY held by a core reset: writes are ignored until the commit is done
    @(negedge clk);
    rst_n = 1'b0;
    core_counts_cleared();
    reg_write(REG_MARGIN, 8'h21);
    reg_write(REG_COMMIT, 8'h01);
    reg_check(REG_COMMIT);
    reg_write(REG_MARGIN, 8'h42);
    reg_write(REG_CTRL, 8'h00);
    reg_write(REG_COMMIT, 8'h01);
    reg_check(REG_MARGIN);
    check_copies();
    @(negedge clk);
    rst_n = 1'b1;
    wait_not_busy();
    committed = shadow_at_commit;
    check_copies();
    reg_check(REG_MARGIN);
    reg_check(REG_CTRL);
  endtask

  // core_reset: rst_n alone in mid-frame, once inside a reference packet
  // and once between packets
  task automatic core_reset_pulse(input bit inside_packet);
    logic [7:0] value;
    if (inside_packet) while (!(ctrl_in_packet && ctrl_packet_beat > 4 && ref_kind != 3)) @(negedge clk);
    else begin
      ctrl_hold = 1'b1;
      while (ctrl_in_packet) @(negedge clk);
    end
    #2.1;
    rst_n = 1'b0;
    ctrl_hold = 1'b0;
    abort_frame = 1'b1;
    flush_expected();
    core_counts_cleared();

    // The ring keeps working, and a commit waits for the core
    reg_check(REG_ID);
    reg_read(REG_STATUS, value);
    reg_write(REG_COMMIT, 8'h01);
    reg_check(REG_COMMIT);
    reg_write(REG_MARGIN, 8'h99);
    reg_check(REG_MARGIN);

    // Release so that the next ring byte and the image, reference and
    // output ports all meet the first cycle after the synchronizer
    @(negedge ring_clk);
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    fork
      reg_check(REG_ID);
      begin
        @(negedge clk);
        @(negedge clk);
        abort_frame = 1'b0;
      end
    join
    wait_not_busy();
    committed = shadow_at_commit;
    check_copies();
  endtask

  task automatic run_core_reset();
    power_on_reset();
    start_stream();
    fork
      run_ring_program();
      begin
        while (ring_done < ring_gate(0)) @(negedge clk);
        send_frame(0, int'(par[10]));
        send_frame(1, 0);
        send_frame(2, fc(2, 8));
        send_frame(3, 0);
      end
      begin
        while (!(cur_seq == 0 && cur_line >= 19)) @(negedge clk);
        core_reset_pulse(1'b1);
        while (!(cur_seq == 2 && cur_line >= 19)) @(negedge clk);
        core_reset_pulse(1'b0);
      end
    join
    wait_frames_done(2);
    check_status(1'b0, 1'b0);
    if (frames_since_reset != 1) fail($sformatf("%0d frames after the last reset, expected 1", frames_since_reset));
  endtask

  // ring_reset: ring_rst_n alone while frames run, inside a message
  task automatic run_ring_reset();
    power_on_reset();
    start_stream();
    fork
      send_scheduled_frames();
      begin
        run_ring_program();
        while (!(cur_seq == 1 && cur_line >= 6)) @(negedge ring_clk);
        fork
          begin
            burst_in = '{9'h140, 9'h100, 9'h100};
            ring_burst();
          end
          begin
            @(burst_started);
            @(negedge ring_clk);
            #3.3;
            ring_rst_n = 1'b0;
          end
        join
        wait_ring(2);
        #1.7;
        ring_rst_n = 1'b1;
        shadow = reset_set;
        busy_expected = 1'b0;

        // The first message meets the first cycle after the synchronizer
        @(negedge ring_clk);
        reg_check(REG_ID);
        for (int a = 1; a <= 8; a++) reg_check(8'(a));
        check_copies();
      end
    join
    wait_frames_done(int'(par[1]));
    check_status(1'b0, 1'b0);
  endtask

  // reset_sweep: random start, resets of minimum length, and a commit
  // cut by a reset at every offset
  function automatic bit same_set(input logic [7:0] a [8], input logic [7:0] b [8]);
    for (int i = 1; i <= 7; i++) if (a[i] !== b[i]) return 1'b0;
    return 1'b1;
  endfunction

  function automatic string set_text(input logic [7:0] s [8]);
    return $sformatf("%02h %02h %02h %02h %02h %02h %02h", s[1], s[2], s[3], s[4], s[5], s[6], s[7]);
  endfunction

  logic [7:0] set_a [8];
  logic [7:0] set_b [8];
  logic [7:0] set_0 [8];

  function automatic int case_of_set(input logic [7:0] s [8]);
    if (same_set(s, set_0)) return 0;
    if (same_set(s, set_a)) return 1;
    if (same_set(s, set_b)) return 2;
    return -1;
  endfunction

  task automatic load_set(input logic [7:0] s [8]);
    for (int a = 1; a <= 7; a++) reg_write(8'(a), s[a]);
  endtask

  task automatic send_checked_frame(input int f);
    int target;
    target = frames_done + 1;
    send_frame(f, 16);
    while (frames_done < target) @(negedge clk);
  endtask

  task automatic run_reset_sweep();
    logic [7:0] old_set [8];
    logic [7:0] new_set [8];
    logic [7:0] got [8];
    real commit_ns;
    int steps;
    int f;
    deadline_check = 1'b1;
    for (int a = 1; a <= 7; a++) begin
      set_0[a] = par[32 + a][7:0];
      set_a[a] = par[40 + a][7:0];
      set_b[a] = par[48 + a][7:0];
    end

    // Random inputs from an unknown state, with no reset
    repeat (300) begin
      @(negedge clk);
      {img_tvalid, img_tlast, img_tuser, img_tdata} = 11'($urandom);
      {ref_tvalid, ref_tlast, ref_tuser} = 5'($urandom);
      ref_tdata = {$urandom, $urandom};
      defect_tready = 1'($urandom);
      if (cycle % 5 == 0) {ring_in_valid, ring_in_data} = 9'($urandom);
    end

    // Both resets together, then each alone, at minimum length
    #0.7;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    {img_tvalid, img_tlast, img_tuser} = 3'b000;
    {ref_tvalid, ref_tlast} = 2'b00;
    {ring_in_valid, ring_in_data} = 9'h000;
    defect_tready = 1'b1;
    #(2.0 * period_ns);
    rst_n = 1'b1;
    #(80.0 - 2.0 * period_ns);
    ring_rst_n = 1'b1;
    reset_checks = 1'b1;
    repeat (40) @(negedge clk);
    #1.3;
    rst_n = 1'b0;
    #(2.0 * period_ns);
    rst_n = 1'b1;
    repeat (40) @(negedge clk);
    #2.9;
    ring_rst_n = 1'b0;
    #80.0;
    ring_rst_n = 1'b1;
    shadow = reset_set;
    committed = reset_set;
    records_on = 1'b1;
    wait_ring(20);
    for (int a = 0; a < 32; a++) if (a < 8'h10 || a > 8'h13) reg_check(8'(a));

    // A frame after the resets
    start_stream();
    load_set(set_0);
    commit_and_check();
    send_checked_frame(0);

    // Measure how long a commit takes
    load_set(set_a);
    commit_ns = $realtime;
    reg_write(REG_COMMIT, 8'h01);
    wait_not_busy();
    committed = shadow_at_commit;
    commit_ns = $realtime - commit_ns;
    steps = int'(commit_ns / period_ns) + 8;
    if (steps > 64) steps = 64;
    $display("reset_sweep: commit done within %0.1f ns, %0d offsets", commit_ns, steps);
    check_copies();

    // Ring reset at every offset: the old set or the new one, never a mix
    for (int kind = 0; kind < 2; kind++) begin
      for (int i = 0; i < steps; i++) begin
        real offset;
        old_set = committed;
        new_set = same_set(committed, set_a) ? set_b : set_a;
        load_set(new_set);
        offset = 80.0 + i * period_ns + 0.37;
        fork
          begin
            burst_in = '{9'h100, {1'b1, REG_COMMIT}, 9'h101};
            ring_burst();
          end
          begin
            @(burst_started);
            #(offset);
            if (kind == 0) begin
              ring_rst_n = 1'b0;
              #80.0;
              ring_rst_n = 1'b1;
            end else begin
              rst_n = 1'b0;
              #(2.0 * period_ns);
              rst_n = 1'b1;
            end
          end
        join
        wait_ring(4);
        if (kind == 0) shadow = reset_set;
        else begin
          core_counts_cleared();
        end
        wait_not_busy();
        read_copies(got);
        if (kind == 0 && !same_set(got, old_set) && !same_set(got, new_set))
          fail($sformatf("ring reset at +%0.1f ns: committed set %s, old %s, new %s", offset, set_text(got), set_text(old_set), set_text(new_set)));
        if (kind == 1 && !same_set(got, new_set) && !same_set(got, reset_set))
          fail($sformatf("core reset at +%0.1f ns: committed set %s, new %s", offset, set_text(got), set_text(new_set)));
        committed = got;
        if (same_set(got, reset_set)) begin
          load_set(set_a);
          commit_and_check();
        end
      end

      // The next frame runs with the set read back
      f = case_of_set(committed);
      if (f < 0) fail($sformatf("committed set %s is none of the case's", set_text(committed)));
      else send_checked_frame(f);
    end

    // Test mode: resets reach the flip-flops directly, clock gates open
    @(negedge clk);
    #1.1;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    test_mode = 1'b1;
    #80.0;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    shadow = reset_set;
    committed = reset_set;
    busy_expected = 1'b0;
    core_counts_cleared();
    wait_ring(2);
    load_set(set_b);
    commit_and_check();
    send_checked_frame(2);
    check_status(1'b0, 1'b0);
  endtask

  // ---------------------------------------------------------------------
  // Main

  initial begin : main
    real limit_us;
    if (!$value$plusargs("test=%s", test)) begin
      $display("BENCH FAIL no +test=NAME given");
      $fatal(1, "no test");
    end
    load_cases();
    limit_us = real'(par[13]);
    fork
      begin
        #(limit_us * 1000.0);
        $display("BENCH FAIL watchdog: %s still running after %0.0f us (frames done %0d)", test, limit_us, frames_done);
        $fatal(1, "watchdog");
      end
    join_none
    case (test)
      "workload": run_workload();
      "backpressure": run_backpressure();
      "saturation": run_saturation();
      "ring": run_ring();
      "core_reset": run_core_reset();
      "ring_reset": run_ring_reset();
      "reset_sweep": run_reset_sweep();
      "frame_end", "settings", "edges", "numerics": begin
        if (test == "frame_end") fork
          // The pause before frame 2 must not hold back frame 1's tolerance
          // lines behind frame 2's statistics, which arrive meanwhile
          begin
            while (cur_seq < 2) @(negedge clk);
            if (ref_frame[1] < 2) fail($sformatf("frame 2 started with frame 1's tolerance line %0d not taken", ref_beat[1] / 128));
            if (ref_frame[2] < 2 || (ref_frame[2] == 2 && ref_beat[2] < 512)) fail("frame 2 started without its first statistics row");
          end
        join_none
        run_frames();
        check_status(1'b0, 1'b0);
        if (test == "edges" && stall_cycles != 0) fail($sformatf("%0d image stall cycles", stall_cycles));
        $display("%s: stall cycles %0d, least latency margin %0d", test, stall_cycles, min_margin);
      end
      default: fail($sformatf("unknown test %s", test));
    endcase
    finish_run();
  end

endmodule
