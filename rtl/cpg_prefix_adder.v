// Parallel-prefix adder

module cpg_prefix_adder #(
    parameter WIDTH = 48
) (
    input  wire [WIDTH-1:0] a,
    input  wire [WIDTH-1:0] b,
    input  wire             carry_in,
    output wire [WIDTH-1:0] sum,
    output wire             carry_out
);

    function integer ceiling_log2;
        input integer value;
        integer remaining;
        begin
            ceiling_log2 = 0;
            remaining = value - 1;
            while (remaining > 0) begin
                ceiling_log2 = ceiling_log2 + 1;
                remaining = remaining >> 1;
            end
        end
    endfunction

    localparam LEVELS = ceiling_log2(WIDTH);

    wire [WIDTH-1:0] bit_propagate;
    wire [WIDTH-1:0] bit_generate;

    // Index level l, bit i as l * WIDTH + i
    wire [(LEVELS+1)*WIDTH-1:0] group_generate;
    wire [(LEVELS+1)*WIDTH-1:0] group_propagate;

    // Form bit propagate and generate
    assign bit_propagate = a ^ b;
    assign bit_generate = a & b;

    // Fold the carry in into bit 0
    assign group_generate[0] = bit_generate[0] | (bit_propagate[0] & carry_in);
    assign group_generate[WIDTH-1:1] = bit_generate[WIDTH-1:1];
    assign group_propagate[WIDTH-1:0] = bit_propagate;

    // Combine groups, Sklansky style
    genvar level;
    genvar i;
    generate
        for (level = 0; level < LEVELS; level = level + 1) begin : g_level
            for (i = 0; i < WIDTH; i = i + 1) begin : g_bit
                if (((i >> level) & 1) == 1) begin : g_node
                    localparam SOURCE = ((i >> level) << level) - 1;

                    assign group_generate[(level+1)*WIDTH+i] = group_generate[level*WIDTH+i] | (group_propagate[level*WIDTH+i] & group_generate[level*WIDTH+SOURCE]);
                    assign group_propagate[(level+1)*WIDTH+i] = group_propagate[level*WIDTH+i] & group_propagate[level*WIDTH+SOURCE];
                end else begin : g_pass
                    assign group_generate[(level+1)*WIDTH+i] = group_generate[level*WIDTH+i];
                    assign group_propagate[(level+1)*WIDTH+i] = group_propagate[level*WIDTH+i];
                end
            end
        end
    endgenerate

    // Form sum and carry out
    assign sum = bit_propagate ^ {group_generate[LEVELS*WIDTH+WIDTH-2:LEVELS*WIDTH], carry_in};
    assign carry_out = group_generate[LEVELS*WIDTH+WIDTH-1];

endmodule
