// Two-port 512x32 SRAM, port A reads and port B writes
module sram_tp_512x32 (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_mode,
    input  wire        a_en,
    input  wire [8:0]  a_addr,
    output reg  [31:0] a_q,
    input  wire        b_en,
    input  wire [8:0]  b_addr,
    input  wire [31:0] b_din
);

    wire [31:0] macro_a_dout;
    reg         read_pending;
    wire        read_clk;

    RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
        .A_CLK      (clk),
        .A_MEN      (a_en),
        .A_WEN      (1'b0),
        .A_REN      (a_en),
        .A_ADDR     (a_addr),
        .A_DIN      (32'd0),
        .A_DLY      (1'b1),
        .A_DOUT     (macro_a_dout),
        .A_BM       ({32{1'b1}}),
        .A_BIST_CLK (1'b0),
        .A_BIST_EN  (1'b0),
        .A_BIST_MEN (1'b0),
        .A_BIST_WEN (1'b0),
        .A_BIST_REN (1'b0),
        .A_BIST_ADDR(9'd0),
        .A_BIST_DIN (32'd0),
        .A_BIST_BM  (32'd0),
        .B_CLK      (clk),
        .B_MEN      (b_en),
        .B_WEN      (b_en),
        .B_REN      (1'b0),
        .B_ADDR     (b_addr),
        .B_DIN      (b_din),
        .B_DLY      (1'b1),
        .B_DOUT     (),
        .B_BM       ({32{1'b1}}),
        .B_BIST_CLK (1'b0),
        .B_BIST_EN  (1'b0),
        .B_BIST_MEN (1'b0),
        .B_BIST_WEN (1'b0),
        .B_BIST_REN (1'b0),
        .B_BIST_ADDR(9'd0),
        .B_BIST_DIN (32'd0),
        .B_BIST_BM  (32'd0)
    );

    // Read capture
    // The capture register sits on a clock gate rather than behind an enable
    // multiplexer: the macro's clock-to-output leaves almost no time before
    // the capture edge at the slow corner.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            read_pending <= 1'b0;
        else
            read_pending <= a_en;
    end

    clock_gate u_read_gate (
        .clk         (clk),
        .enable      (read_pending),
        .test_enable (test_mode),
        .gclk        (read_clk)
    );

    always @(posedge read_clk or negedge rst_n) begin
        if (!rst_n)
            a_q <= 32'd0;
        else
            a_q <= macro_a_dout;
    end

endmodule
