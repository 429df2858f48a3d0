// Latch clock gate for the prover, in place of the kit's cell
module clock_gate (
    input  wire clk,
    input  wire enable,
    input  wire test_enable,
    output wire gclk
);

    reg open;

    always @*
        if (!clk)
            open = enable | test_enable;

    assign gclk = clk & open;

endmodule
