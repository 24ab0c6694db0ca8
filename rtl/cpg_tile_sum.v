// Tile partial sums

module cpg_tile_sum (
    clk,
    rst_n,
    enabled,
    products_base_i,
    products_base_q,
    products_rover_i,
    products_rover_q,
    sum_base_i,
    sum_base_q,
    sum_rover_i,
    sum_rover_q
);

    `include "cpg_config.vh"

    input  wire                         clk;
    input  wire                         rst_n;
    input  wire [PAIRS_PER_TILE-1:0]    enabled;
    input  wire [16*PAIRS_PER_TILE-1:0] products_base_i;
    input  wire [16*PAIRS_PER_TILE-1:0] products_base_q;
    input  wire [16*PAIRS_PER_TILE-1:0] products_rover_i;
    input  wire [16*PAIRS_PER_TILE-1:0] products_rover_q;
    output reg  [18:0]                  sum_base_i;
    output reg  [18:0]                  sum_base_q;
    output reg  [18:0]                  sum_rover_i;
    output reg  [18:0]                  sum_rover_q;

    reg  [PAIRS_PER_TILE-1:0] enabled_delay_1;
    reg  [PAIRS_PER_TILE-1:0] enabled_delay_2;
    reg  [PAIRS_PER_TILE-1:0] enabled_delay_3;
    reg  [PAIRS_PER_TILE-1:0] enabled_delay_4;

    wire [PAIRS_PER_TILE-1:0] mask;

    function [18:0] masked_total;
        input [16*PAIRS_PER_TILE-1:0] products;
        input [PAIRS_PER_TILE-1:0]    select;
        integer p;
        begin
            masked_total = 19'd0;
            for (p = 0; p < PAIRS_PER_TILE; p = p + 1) begin
                if (select[p]) begin
                    masked_total = masked_total + {{3{products[16*p+15]}}, products[16*p +: 16]};
                end
            end
        end
    endfunction

    // Delay the enables by four edges
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            enabled_delay_1 <= {PAIRS_PER_TILE{1'b0}};
            enabled_delay_2 <= {PAIRS_PER_TILE{1'b0}};
            enabled_delay_3 <= {PAIRS_PER_TILE{1'b0}};
            enabled_delay_4 <= {PAIRS_PER_TILE{1'b0}};
        end else begin
            enabled_delay_1 <= enabled;
            enabled_delay_2 <= enabled_delay_1;
            enabled_delay_3 <= enabled_delay_2;
            enabled_delay_4 <= enabled_delay_3;
        end
    end

    // Mask a pair from the edge it is disabled until its first new product arrives
    assign mask = enabled & enabled_delay_4;

    // Sum the pairs
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sum_base_i <= 19'd0;
            sum_base_q <= 19'd0;
            sum_rover_i <= 19'd0;
            sum_rover_q <= 19'd0;
        end else begin
            sum_base_i <= masked_total(products_base_i, mask);
            sum_base_q <= masked_total(products_base_q, mask);
            sum_rover_i <= masked_total(products_rover_i, mask);
            sum_rover_q <= masked_total(products_rover_q, mask);
        end
    end

endmodule
