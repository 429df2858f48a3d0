// Accumulator update: for each drain, rows 0 to 6 of the tile column are read
// on port A one a cycle, added to the drained fields and written back on port B
// (line 0 writes without reading, line 7 sends the sums to the normalizer
// instead). Each drained row is copied out while the drain register still holds
// it, since the next drain can replace it before the last rows are added. Each
// 24-bit field is added in two 12-bit halves on consecutive cycles, so the write
// comes four cycles after the read request. A row is read again only a line
// later, so the longer loop needs no bypass.
module accumulator (
    input  wire         clk,
    input  wire         rst_n,

    input  wire         drain_valid,
    input  wire [5:0]   drain_col,
    input  wire         drain_first,
    input  wire         drain_last,
    input  wire [1:0]   drain_row3,
    input  wire         drain_first_row,
    input  wire [671:0] drain_data,

    output reg          acc_a_en,
    output reg  [8:0]   acc_a_addr,
    input  wire [31:0]  acc_q0,
    input  wire [31:0]  acc_q1,
    input  wire [31:0]  acc_q2,
    output reg          acc_b_en,
    output reg  [8:0]   acc_b_addr,
    output wire [95:0]  acc_b_din,

    output reg          tot_valid,
    output reg  [2:0]   tot_row,
    output reg  [5:0]   tot_col,
    output reg  [1:0]   tot_row3,
    output reg          tot_first_row,
    output wire [95:0]  tot_data
);

    // Row sequence
    reg       seq_busy;
    reg [2:0] seq_row;
    reg [5:0] seq_col;
    reg       seq_first;
    reg       seq_last;
    reg [1:0] seq_row3;
    reg       seq_first_row;

    wire       issue = drain_valid || seq_busy;
    wire [2:0] issue_row = drain_valid ? 3'd0 : seq_row;
    wire [5:0] issue_col = drain_valid ? drain_col : seq_col;
    wire       issue_first = drain_valid ? drain_first : seq_first;
    wire       issue_last = drain_valid ? drain_last : seq_last;
    wire [1:0] issue_row3 = drain_valid ? drain_row3 : seq_row3;
    wire       issue_first_row = drain_valid ? drain_first_row : seq_first_row;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            seq_busy <= 1'b0;
            seq_row <= 3'd0;
            seq_col <= 6'd0;
            seq_first <= 1'b0;
            seq_last <= 1'b0;
            seq_row3 <= 2'd0;
            seq_first_row <= 1'b0;
        end else begin
            if (drain_valid) begin
                seq_busy <= 1'b1;
                seq_row <= 3'd1;
                seq_col <= drain_col;
                seq_first <= drain_first;
                seq_last <= drain_last;
                seq_row3 <= drain_row3;
                seq_first_row <= drain_first_row;
            end else if (seq_busy) begin
                seq_row <= seq_row + 3'd1;
                seq_busy <= (seq_row != 3'd6);
            end
        end
    end

    // Read request and row tags, three stages to the adder
    reg       read_valid;
    reg [2:0] read_row;
    reg [5:0] read_col;
    reg       read_first;
    reg       read_last;
    reg [1:0] read_row3;
    reg       read_first_row;

    reg       wait_valid;
    reg [2:0] wait_row;
    reg [5:0] wait_col;
    reg       wait_first;
    reg       wait_last;
    reg [1:0] wait_row3;
    reg       wait_first_row;
    reg [95:0] wait_data;

    reg       add_valid;
    reg [2:0] add_row;
    reg [5:0] add_col;
    reg       add_first;
    reg       add_last;
    reg [1:0] add_row3;
    reg       add_first_row;
    reg [95:0] add_data;

    // Row 7 does not exist and reads as zero
    reg  [95:0] drain_row;
    integer     drain_entry;

    always @(*) begin
        drain_row = 96'd0;
        for (drain_entry = 0; drain_entry < 7; drain_entry = drain_entry + 1)
            if (read_row == drain_entry)
                drain_row = drain_data[96*drain_entry +: 96];
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            acc_a_en <= 1'b0;
            acc_a_addr <= 9'd0;
            read_valid <= 1'b0;
            read_row <= 3'd0;
            read_col <= 6'd0;
            read_first <= 1'b0;
            read_last <= 1'b0;
            read_row3 <= 2'd0;
            read_first_row <= 1'b0;
            wait_valid <= 1'b0;
            wait_row <= 3'd0;
            wait_col <= 6'd0;
            wait_first <= 1'b0;
            wait_last <= 1'b0;
            wait_row3 <= 2'd0;
            wait_first_row <= 1'b0;
            wait_data <= 96'd0;
            add_valid <= 1'b0;
            add_row <= 3'd0;
            add_col <= 6'd0;
            add_first <= 1'b0;
            add_last <= 1'b0;
            add_row3 <= 2'd0;
            add_first_row <= 1'b0;
            add_data <= 96'd0;
        end else begin
            acc_a_en <= issue && !issue_first;
            acc_a_addr <= {issue_col, issue_row};
            read_valid <= issue;
            read_row <= issue_row;
            read_col <= issue_col;
            read_first <= issue_first;
            read_last <= issue_last;
            read_row3 <= issue_row3;
            read_first_row <= issue_first_row;

            wait_valid <= read_valid;
            wait_row <= read_row;
            wait_col <= read_col;
            wait_first <= read_first;
            wait_last <= read_last;
            wait_row3 <= read_row3;
            wait_first_row <= read_first_row;
            if (read_valid) begin
                wait_data <= drain_row;
            end

            add_valid <= wait_valid;
            add_row <= wait_row;
            add_col <= wait_col;
            add_first <= wait_first;
            add_last <= wait_last;
            add_row3 <= wait_row3;
            add_first_row <= wait_first_row;
            if (wait_valid) begin
                add_data <= wait_data;
            end
        end
    end

    // Field adds in two halves, the low half's carry registered between them
    wire [95:0] stored = add_first ? 96'd0 : {acc_q2, acc_q1, acc_q0};
    wire [51:0] low_sum;

    reg        half_valid;
    reg [2:0]  half_row;
    reg [5:0]  half_col;
    reg        half_last;
    reg [1:0]  half_row3;
    reg        half_first_row;
    reg [51:0] half_low;
    reg [47:0] half_data;
    reg [47:0] half_stored;

    genvar field;

    generate
        for (field = 0; field < 4; field = field + 1) begin : low_adder
            prefix_adder #(.WIDTH(13)) u_add (
                .a({1'b0, add_data[24*field +: 12]}),
                .b({1'b0, stored[24*field +: 12]}),
                .sum(low_sum[13*field +: 13])
            );
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            half_valid <= 1'b0;
            half_row <= 3'd0;
            half_col <= 6'd0;
            half_last <= 1'b0;
            half_row3 <= 2'd0;
            half_first_row <= 1'b0;
            half_low <= 52'd0;
            half_data <= 48'd0;
            half_stored <= 48'd0;
        end else begin
            half_valid <= add_valid;
            half_row <= add_row;
            half_col <= add_col;
            half_last <= add_last;
            half_row3 <= add_row3;
            half_first_row <= add_first_row;
            if (add_valid) begin
                half_low <= low_sum;
                half_data <= {add_data[84 +: 12], add_data[60 +: 12], add_data[36 +: 12], add_data[12 +: 12]};
                half_stored <= {stored[84 +: 12], stored[60 +: 12], stored[36 +: 12], stored[12 +: 12]};
            end
        end
    end

    // The carry enters both operands at bit 0, so it reaches bit 1 of the sum.
    wire [95:0] sum;

    generate
        for (field = 0; field < 4; field = field + 1) begin : high_adder
            wire        carry = half_low[13*field + 12];
            // bit 0 is twice the carry's, always zero
            /* verilator lint_off UNUSEDSIGNAL */
            wire [12:0] high_sum;
            /* verilator lint_on UNUSEDSIGNAL */

            prefix_adder #(.WIDTH(13)) u_add (
                .a({half_data[12*field +: 12], carry}),
                .b({half_stored[12*field +: 12], carry}),
                .sum(high_sum)
            );

            assign sum[24*field +: 24] = {high_sum[12:1], half_low[13*field +: 12]};
        end
    endgenerate

    // Write back or totals, one register for both
    reg [95:0] sum_reg;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            acc_b_en <= 1'b0;
            acc_b_addr <= 9'd0;
            tot_valid <= 1'b0;
            tot_row <= 3'd0;
            tot_col <= 6'd0;
            tot_row3 <= 2'd0;
            tot_first_row <= 1'b0;
            sum_reg <= 96'd0;
        end else begin
            acc_b_en <= half_valid && !half_last;
            acc_b_addr <= {half_col, half_row};
            tot_valid <= half_valid && half_last;
            tot_row <= half_row;
            tot_col <= half_col;
            tot_row3 <= half_row3;
            tot_first_row <= half_first_row;
            if (half_valid) begin
                sum_reg <= sum;
            end
        end
    end

    assign acc_b_din = sum_reg;
    assign tot_data = sum_reg;

endmodule
