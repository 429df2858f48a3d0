// Read and write timing of the SRAM wrappers against the kit models
module wrappers_tb;

    localparam real CLK_PERIOD = 8.695;

    logic clk = 1'b0;
    logic rst_n = 1'b0;

    always #(CLK_PERIOD / 2.0) clk = ~clk;

    int passed = 0;
    int failed = 0;

    // Single-port wrapper
    logic        sp_en = 1'b0;
    logic        sp_we = 1'b0;
    logic [8:0]  sp_addr = '0;
    logic [63:0] sp_din = '0;
    wire  [63:0] sp_q;

    sram_sp_512x64 u_sp (
        .clk  (clk),
        .rst_n(rst_n),
        .test_mode (1'b0),
        .en   (sp_en),
        .we   (sp_we),
        .addr (sp_addr),
        .din  (sp_din),
        .q    (sp_q)
    );

    // Two-port wrapper
    logic        tp_a_en = 1'b0;
    logic [8:0]  tp_a_addr = '0;
    wire  [31:0] tp_a_q;
    logic        tp_b_en = 1'b0;
    logic [8:0]  tp_b_addr = '0;
    logic [31:0] tp_b_din = '0;

    sram_tp_512x32 u_tp (
        .clk   (clk),
        .rst_n (rst_n),
        .test_mode (1'b0),
        .a_en  (tp_a_en),
        .a_addr(tp_a_addr),
        .a_q   (tp_a_q),
        .b_en  (tp_b_en),
        .b_addr(tp_b_addr),
        .b_din (tp_b_din)
    );

    // Reference contents and expected outputs
    logic [63:0] sp_memory [512];
    logic [31:0] tp_memory [512];
    logic [63:0] sp_expected = '0;
    logic        sp_pending = 1'b0;
    logic [63:0] sp_pending_data = '0;
    logic [31:0] tp_expected = '0;
    logic        tp_pending = 1'b0;
    logic [31:0] tp_pending_data = '0;

    task automatic check(input bit ok, input string what);
        if (ok) begin
            passed++;
        end else begin
            failed++;
            if (failed <= 10)
                $display("FAIL %s at %0t", what, $time);
        end
    endtask

    // The model advances at the rising edge with the requests the testbench set up before it
    always @(posedge clk) begin
        if (rst_n) begin
            if (sp_pending)
                sp_expected = sp_pending_data;
            sp_pending = sp_en & ~sp_we;
            if (sp_pending)
                sp_pending_data = sp_memory[sp_addr];
            if (sp_en & sp_we)
                sp_memory[sp_addr] = sp_din;

            if (tp_pending)
                tp_expected = tp_pending_data;
            tp_pending = tp_a_en;
            if (tp_pending)
                tp_pending_data = tp_memory[tp_a_addr];
            if (tp_b_en)
                tp_memory[tp_b_addr] = tp_b_din;
        end
    end

    // One cycle: check the outputs, then set up the next requests
    task automatic cycle(input bit check_sp, input bit check_tp);
        @(negedge clk);
        if (check_sp)
            check(sp_q === sp_expected, $sformatf("sp q %h expected %h", sp_q, sp_expected));
        if (check_tp)
            check(tp_a_q === tp_expected, $sformatf("tp a_q %h expected %h", tp_a_q, tp_expected));
    endtask

    task automatic idle_requests();
        sp_en = 1'b0;
        sp_we = 1'b0;
        tp_a_en = 1'b0;
        tp_b_en = 1'b0;
    endtask

    logic [63:0] first_word;

    initial begin
        repeat (3) @(negedge clk);
        check(sp_q === 64'd0 && tp_a_q === 32'd0, "reset value of q");
        rst_n = 1'b1;

        // Fill both memories
        for (int address = 0; address < 512; address++) begin
            cycle(0, 0);
            sp_en = 1'b1;
            sp_we = 1'b1;
            sp_addr = address[8:0];
            sp_din = {$urandom, $urandom};
            tp_b_en = 1'b1;
            tp_b_addr = address[8:0];
            tp_b_din = $urandom;
        end
        cycle(0, 0);
        idle_requests();

        // Exact latency of a single read
        cycle(1, 1);
        sp_en = 1'b1;
        sp_we = 1'b0;
        sp_addr = 9'd17;
        tp_a_en = 1'b1;
        tp_a_addr = 9'd23;
        first_word = sp_memory[17];
        cycle(1, 1);
        idle_requests();
        check(sp_q !== first_word, "sp q not valid one cycle after the request");
        cycle(1, 1);
        check(sp_q === first_word, "sp q valid two cycles after the request");
        check(tp_a_q === tp_memory[23], "tp a_q valid two cycles after the request");
        repeat (5)
            cycle(1, 1);
        check(sp_q === first_word, "sp q holds until the next read");

        // Write followed at once by a read of the same word
        cycle(1, 1);
        sp_en = 1'b1;
        sp_we = 1'b1;
        sp_addr = 9'd511;
        sp_din = 64'hDEAD_BEEF_0123_4567;
        cycle(1, 1);
        sp_we = 1'b0;
        cycle(1, 1);
        idle_requests();
        cycle(1, 1);
        cycle(1, 1);
        check(sp_q === 64'hDEAD_BEEF_0123_4567, "sp read after write");

        // Random traffic, back-to-back reads included
        for (int step = 0; step < 20000; step++) begin
            cycle(1, 1);
            sp_en = ($urandom_range(0, 3) != 0);
            sp_we = ($urandom_range(0, 2) == 0);
            sp_addr = (step % 97 == 0) ? 9'd0 : (step % 89 == 0) ? 9'd511 : 9'($urandom);
            sp_din = {$urandom, $urandom};
            tp_a_en = ($urandom_range(0, 2) != 0);
            tp_a_addr = 9'($urandom);
            tp_b_en = ($urandom_range(0, 1) != 0);
            tp_b_addr = 9'($urandom);
            tp_b_din = $urandom;
            // Same-word read and write on the two ports are left out because the macro leaves them undefined
            if (tp_a_en && tp_b_en && tp_a_addr == tp_b_addr)
                tp_b_en = 1'b0;
        end
        cycle(1, 1);
        idle_requests();
        repeat (3)
            cycle(1, 1);

        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

    initial begin
        #5ms;
        $display("FAIL time-out");
        $display("%0d passed, %0d failed", passed, failed + 1);
        $finish;
    end

endmodule
