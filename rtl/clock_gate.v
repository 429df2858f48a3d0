// Integrated clock gate
module clock_gate (
    input  wire clk,
    input  wire enable,
    input  wire test_enable,
    output wire gclk
);

    sg13g2_slgcp_1 u_icg (
        .GCLK(gclk),
        .GATE(enable),
        .CLK (clk),
        .SCE (test_enable)
    );

endmodule
