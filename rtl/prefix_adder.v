// Brent-Kung parallel-prefix adder, after "Design of an nMOS Parallel Adder"
// (Brent and Ewin), section "A Variant of the Brent-Kung Parallel Adder".
// The carry network is an up-sweep tree of black cells followed by a down-sweep
// tree that fills in the remaining prefixes. The carry out is dropped.
module prefix_adder #(
    parameter WIDTH = 24
) (
    input  wire [WIDTH-1:0] a,
    input  wire [WIDTH-1:0] b,
    output wire [WIDTH-1:0] sum
);

    localparam LEVELS = (WIDTH <= 2) ? 1 : $clog2(WIDTH);
    localparam LAST = 2 * LEVELS - 1;

    // generate and propagate after each stage
    wire [WIDTH-1:0] gen [0:LAST];
    wire [WIDTH-1:0] prop [0:LAST];

    assign gen[0] = a & b;
    assign prop[0] = a ^ b;

    genvar level;
    genvar bit_index;

    // up-sweep
    generate
        for (level = 1; level <= LEVELS; level = level + 1) begin : up
            for (bit_index = 0; bit_index < WIDTH; bit_index = bit_index + 1) begin : node
                if (((bit_index + 1) % (1 << level)) == 0) begin : black
                    assign gen[level][bit_index] = gen[level-1][bit_index]
                        | (prop[level-1][bit_index] & gen[level-1][bit_index-(1<<(level-1))]);
                    assign prop[level][bit_index] = prop[level-1][bit_index]
                        & prop[level-1][bit_index-(1<<(level-1))];
                end else begin : white
                    assign gen[level][bit_index] = gen[level-1][bit_index];
                    assign prop[level][bit_index] = prop[level-1][bit_index];
                end
            end
        end
    endgenerate

    // down-sweep, stage LEVELS+d works on span 2^(LEVELS-d)
    generate
        for (level = LEVELS - 1; level >= 1; level = level - 1) begin : down
            for (bit_index = 0; bit_index < WIDTH; bit_index = bit_index + 1) begin : node
                if ((((bit_index + 1) % (1 << level)) == (1 << (level - 1))) && (bit_index >= (1 << level))) begin : black
                    assign gen[2*LEVELS-level][bit_index] = gen[2*LEVELS-level-1][bit_index]
                        | (prop[2*LEVELS-level-1][bit_index] & gen[2*LEVELS-level-1][bit_index-(1<<(level-1))]);
                    assign prop[2*LEVELS-level][bit_index] = prop[2*LEVELS-level-1][bit_index]
                        & prop[2*LEVELS-level-1][bit_index-(1<<(level-1))];
                end else begin : white
                    assign gen[2*LEVELS-level][bit_index] = gen[2*LEVELS-level-1][bit_index];
                    assign prop[2*LEVELS-level][bit_index] = prop[2*LEVELS-level-1][bit_index];
                end
            end
        end
    endgenerate

    // sum
    assign sum = prop[0] ^ {gen[LAST][WIDTH-2:0], 1'b0};

endmodule
