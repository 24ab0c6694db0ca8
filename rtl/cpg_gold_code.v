// Gold code generator

module cpg_gold_code (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        run,
    input  wire        load,
    input  wire [9:0]  load_g1,
    input  wire [9:0]  load_g2,
    input  wire [31:0] load_fraction,
    input  wire [4:0]  load_period,
    input  wire [4:0]  load_bit_index,
    input  wire [31:0] rate,
    input  wire        window_move,
    output wire        chip,
    output reg  [5:0]  bit_index
);

    reg  [9:0]  g1;
    reg  [9:0]  g2;
    reg  [31:0] fraction;
    reg  [4:0]  period;

    wire [31:0] fraction_sum;
    wire        chip_step;
    wire [9:0]  g1_shifted;
    wire [9:0]  g2_shifted;
    wire        period_end;
    wire        last_period;
    wire        bit_step;
    wire [5:0]  bit_index_stepped;

    // Step the chip fraction
    cpg_prefix_adder #(
        .WIDTH (32)
    ) u_fraction_adder (
        .a         (fraction),
        .b         (rate),
        .carry_in  (1'b0),
        .sum       (fraction_sum),
        .carry_out (chip_step)
    );

    // Shift G1 and G2, stage 1 in bit 0
    assign g1_shifted = {g1[8:0], g1[2] ^ g1[9]};
    assign g2_shifted = {g2[8:0], g2[1] ^ g2[2] ^ g2[5] ^ g2[7] ^ g2[8] ^ g2[9]};
    assign chip = g1[9] ^ g2[9];

    // Count code periods and navigation bits
    assign period_end = chip_step & (g1_shifted == 10'h3ff);
    assign last_period = (period == 5'd19);
    assign bit_step = period_end & last_period;
    assign bit_index_stepped = bit_index + {5'd0, bit_step};

    // Update the code state
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            g1 <= 10'd0;
            g2 <= 10'd0;
            fraction <= 32'd0;
            period <= 5'd0;
            bit_index <= 6'd0;
        end else if (load) begin
            g1 <= load_g1;
            g2 <= load_g2;
            fraction <= load_fraction;
            period <= load_period;
            bit_index <= {1'b0, load_bit_index};
        end else if (run) begin
            fraction <= fraction_sum;
            if (chip_step) begin
                g1 <= g1_shifted;
                g2 <= g2_shifted;
            end
            if (period_end) begin
                period <= last_period ? 5'd0 : period + 5'd1;
            end
            bit_index <= bit_index_stepped - {window_move, 5'd0};
        end
    end

endmodule
