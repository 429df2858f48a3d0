// Accumulator update: for each drain, rows 0 to 6 of the tile column are read
// on port A one a cycle, added to the drained fields and written back on port B
// (line 0 writes without reading, line 7 sends the sums to the normalizer
// instead). Each drained row is copied out while the drain register still holds
// it, since the next drain can replace it before the last rows are added. The
// write comes three cycles after the read request, because the sum is registered
// before it reaches the macro.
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

    wire [95:0] drain_row = drain_data[96*read_row +: 96];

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

    // Field adds
    wire [95:0] stored = add_first ? 96'd0 : {acc_q2, acc_q1, acc_q0};
    wire [95:0] sum;

    genvar field;

    generate
        for (field = 0; field < 4; field = field + 1) begin : adder
            prefix_adder #(.WIDTH(24)) u_add (
                .a(add_data[24*field +: 24]),
                .b(stored[24*field +: 24]),
                .sum(sum[24*field +: 24])
            );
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
            acc_b_en <= add_valid && !add_last;
            acc_b_addr <= {add_col, add_row};
            tot_valid <= add_valid && add_last;
            tot_row <= add_row;
            tot_col <= add_col;
            tot_row3 <= add_row3;
            tot_first_row <= add_first_row;
            if (add_valid) begin
                sum_reg <= sum;
            end
        end
    end

    assign acc_b_din = sum_reg;
    assign tot_data = sum_reg;

endmodule
