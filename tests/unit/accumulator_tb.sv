// Accumulator unit test with a two-port memory model and a field-sum model
`timescale 1ns/1ps

module accumulator_tb;

    parameter int SEED = 1;

    logic         clk = 1'b0;
    logic         rst_n = 1'b0;
    logic         drain_valid = 1'b0;
    logic [5:0]   drain_col = 6'd0;
    logic         drain_first = 1'b0;
    logic         drain_last = 1'b0;
    logic [1:0]   drain_row3 = 2'd0;
    logic         drain_first_row = 1'b0;
    logic [671:0] drain_data = '0;
    logic         acc_a_en;
    logic [8:0]   acc_a_addr;
    logic [31:0]  acc_q [0:2];
    logic         acc_b_en;
    logic [8:0]   acc_b_addr;
    logic [95:0]  acc_b_din;
    logic         tot_valid;
    logic [2:0]   tot_row;
    logic [5:0]   tot_col;
    logic [1:0]   tot_row3;
    logic         tot_first_row;
    logic [95:0]  tot_data;

    accumulator dut (
        .clk(clk), .rst_n(rst_n),
        .drain_valid(drain_valid), .drain_col(drain_col), .drain_first(drain_first), .drain_last(drain_last),
        .drain_row3(drain_row3), .drain_first_row(drain_first_row), .drain_data(drain_data),
        .acc_a_en(acc_a_en), .acc_a_addr(acc_a_addr),
        .acc_q0(acc_q[0]), .acc_q1(acc_q[1]), .acc_q2(acc_q[2]),
        .acc_b_en(acc_b_en), .acc_b_addr(acc_b_addr), .acc_b_din(acc_b_din),
        .tot_valid(tot_valid), .tot_row(tot_row), .tot_col(tot_col), .tot_row3(tot_row3),
        .tot_first_row(tot_first_row), .tot_data(tot_data)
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

    // two-port macros, read data two cycles after the request
    logic [31:0] mem [0:2][0:511];
    logic        read_pending;
    logic [8:0]  read_addr;

    initial begin
        for (int m = 0; m < 3; m++) for (int a = 0; a < 512; a++) mem[m][a] = $urandom;
    end

    always @(posedge clk) begin
        read_pending <= acc_a_en;
        read_addr <= acc_a_addr;
        if (read_pending) for (int m = 0; m < 3; m++) acc_q[m] <= mem[m][read_addr];
        else if ($urandom % 2) for (int m = 0; m < 3; m++) acc_q[m] <= $urandom;
        if (acc_b_en) for (int m = 0; m < 3; m++) mem[m][acc_b_addr] = acc_b_din[32*m +: 32];
    end

    // expected totals
    logic [23:0] model [0:63][0:27];

    typedef struct {
        logic [95:0] data;
        int row;
        int col;
        logic [1:0] row3;
        bit first_row;
    } total_t;

    total_t expected [$];
    int line_of_col [0:63];

    always @(posedge clk) begin
        total_t t;
        if (tot_valid) begin
            if (expected.size() == 0) begin
                check(0, "unexpected total");
            end else begin
                t = expected.pop_front();
                check(tot_data === t.data, $sformatf("total data col %0d row %0d", t.col, t.row));
                check(tot_row == t.row && tot_col == t.col && tot_row3 == t.row3 && tot_first_row == t.first_row,
                      $sformatf("total tags col %0d row %0d", t.col, t.row));
            end
        end
        // line 0 never reads, line 7 never writes
        if (acc_a_en) check(line_of_col[acc_a_addr[8:3]] != 0, "read on line 0");
        if (acc_b_en) check(line_of_col[acc_b_addr[8:3]] != 7, "write on line 7");
    end

    task automatic drain(int line, int col, logic [1:0] row3, bit first_row, int spacing, int mode);
        logic [671:0] data;
        for (int f = 0; f < 28; f++) begin
            logic [23:0] value;
            case (mode)
                0: value = 24'($urandom);
                1: value = 24'hffffff;
                default: value = {2'($urandom), 3'd0, 19'($urandom)};
            endcase
            data[24*f +: 24] = value;
            model[col][f] = (line == 0) ? value : model[col][f] + value;
        end
        if (line == 7) begin
            for (int k = 0; k < 7; k++) begin
                total_t t;
                for (int j = 0; j < 4; j++) t.data[24*j +: 24] = model[col][4*k+j];
                t.row = k;
                t.col = col;
                t.row3 = row3;
                t.first_row = first_row;
                expected.push_back(t);
            end
        end
        line_of_col[col] = line;
        drain_valid <= 1'b1;
        drain_col <= 6'(col);
        drain_first <= (line == 0);
        drain_last <= (line == 7);
        drain_row3 <= row3;
        drain_first_row <= first_row;
        drain_data <= data;
        @(posedge clk);
        drain_valid <= 1'b0;
        drain_col <= 6'($urandom);
        drain_first <= 1'($urandom);
        drain_last <= 1'($urandom);
        repeat (spacing - 1) @(posedge clk);
    endtask

    initial begin
        void'($urandom(SEED));
        repeat (3) @(posedge clk);
        rst_n <= 1'b1;
        repeat (3) @(posedge clk);
        for (int row = 0; row < 6; row++) begin
            logic [1:0] row3;
            row3 = 2'(row % 3);
            for (int line = 0; line < 8; line++) begin
                for (int col = 0; col < 64; col++) begin
                    // mostly the shortest spacing, random field content
                    int spacing;
                    spacing = ($urandom % 4 == 0) ? 8 + $urandom % 5 : 8;
                    drain(line, col, row3, row == 0, spacing, row < 2 ? row : 2);
                end
                repeat ($urandom % 20) @(posedge clk);
            end
        end
        repeat (30) @(posedge clk);
        check(expected.size() == 0, "totals missing at the end");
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
