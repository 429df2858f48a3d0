// Single-port 512x64 SRAM with registered read data
module sram_sp_512x64 (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_mode,
    input  wire        en,
    input  wire        we,
    input  wire [8:0]  addr,
    input  wire [63:0] din,
    output reg  [63:0] q
);

    wire [63:0] macro_dout;
    reg         read_pending;
    wire        read_clk;

    RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
        .A_CLK      (clk),
        .A_MEN      (en),
        .A_WEN      (en & we),
        .A_REN      (en & ~we),
        .A_ADDR     (addr),
        .A_DIN      (din),
        .A_DLY      (1'b1),
        .A_DOUT     (macro_dout),
        .A_BM       ({64{1'b1}}),
        .A_BIST_CLK (1'b0),
        .A_BIST_EN  (1'b0),
        .A_BIST_MEN (1'b0),
        .A_BIST_WEN (1'b0),
        .A_BIST_REN (1'b0),
        .A_BIST_ADDR(9'd0),
        .A_BIST_DIN (64'd0),
        .A_BIST_BM  (64'd0)
    );

    // Read capture
    // The capture register sits on a clock gate rather than behind an enable
    // multiplexer: the macro's clock-to-output leaves almost no time before
    // the capture edge at the slow corner.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            read_pending <= 1'b0;
        else
            read_pending <= en & ~we;
    end

    clock_gate u_read_gate (
        .clk         (clk),
        .enable      (read_pending),
        .test_enable (test_mode),
        .gclk        (read_clk)
    );

    always @(posedge read_clk or negedge rst_n) begin
        if (!rst_n)
            q <= 64'd0;
        else
            q <= macro_dout;
    end

endmodule
