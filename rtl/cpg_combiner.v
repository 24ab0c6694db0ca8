// Sample combiner

module cpg_combiner (
    input  wire        clk,
    input  wire        rst_n,
    input  wire [2:0]  scale,

    input  wire [75:0] psum_base_i,
    input  wire [75:0] psum_base_q,
    input  wire [75:0] psum_rover_i,
    input  wire [75:0] psum_rover_q,

    input  wire        dac_enable,
    output reg  [63:0] dac_data,
    output reg         dac_valid
);

    // Carry of three bits
    function [19:0] majority;
        input [19:0] x;
        input [19:0] y;
        input [19:0] z;
        begin
            majority = (x & y) | (x & z) | (y & z);
        end
    endfunction

    // Add four partial sums
    // Two carry-save stages reduce the four operands to two, leaving one carry-propagate adder in
    // the path.
    function [20:0] combine;
        input [75:0] tiles;
        reg   [20:0] a;
        reg   [20:0] b;
        reg   [20:0] c;
        reg   [20:0] d;
        reg   [20:0] sum_1;
        reg   [20:0] carry_1;
        reg   [20:0] sum_2;
        reg   [20:0] carry_2;
        begin
            a = {{2{tiles[18]}}, tiles[18:0]};
            b = {{2{tiles[37]}}, tiles[37:19]};
            c = {{2{tiles[56]}}, tiles[56:38]};
            d = {{2{tiles[75]}}, tiles[75:57]};
            sum_1 = a ^ b ^ c;
            carry_1 = {majority(a[19:0], b[19:0], c[19:0]), 1'b0};
            sum_2 = sum_1 ^ carry_1 ^ d;
            carry_2 = {majority(sum_1[19:0], carry_1[19:0], d[19:0]), 1'b0};
            combine = sum_2 + carry_2;
        end
    endfunction

    // Scale, round half to even and saturate
    // The shift comes as a one-hot select, and the rounding and overflow decisions are taken from
    // the bits before the increment, to keep this stage within one period.
    function [15:0] scale_round;
        input signed [20:0] value;
        input        [7:0]  select;
        reg   signed [20:0] arithmetic;
        reg          [20:0] shifted;
        reg                 sticky;
        reg                 round_up;
        reg                 above;
        reg                 below;
        integer             k;
        begin
            shifted = value & {21{select[0]}};
            round_up = 1'b0;
            for (k = 1; k < 8; k = k + 1) begin
                arithmetic = value >>> k;
                shifted = shifted | (arithmetic & {21{select[k]}});
                sticky = (value & ((21'd1 << (k - 1)) - 21'd1)) != 21'd0;
                round_up = round_up | (select[k] & value[k-1] & (sticky | value[k]));
            end
            above = ~shifted[20] & ((shifted[19:15] != 5'd0) | ((shifted[14:0] == 15'h7FFF) & round_up));
            below = shifted[20] & (shifted[19:15] != 5'h1F);
            if (above) begin
                scale_round = 16'h7FFF;
            end else if (below) begin
                scale_round = 16'h8000;
            end else begin
                scale_round = shifted[15:0] + {15'd0, round_up};
            end
        end
    endfunction

    reg [75:0] capture_base_i;
    reg [75:0] capture_base_q;
    reg [75:0] capture_rover_i;
    reg [75:0] capture_rover_q;
    reg [20:0] sum_base_i;
    reg [20:0] sum_base_q;
    reg [20:0] sum_rover_i;
    reg [20:0] sum_rover_q;
    reg [31:0] shift_select;
    reg [63:0] rounded;
    reg [63:0] transport;
    reg        enable_sample;

    // Decode the scale, one copy for each output
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            shift_select <= {4{8'd1}};
        end else begin
            shift_select <= {4{8'd1 << scale}};
        end
    end

    // Run the sample pipeline
    always @(posedge clk) begin
        capture_base_i <= psum_base_i;
        capture_base_q <= psum_base_q;
        capture_rover_i <= psum_rover_i;
        capture_rover_q <= psum_rover_q;

        sum_base_i <= combine(capture_base_i);
        sum_base_q <= combine(capture_base_q);
        sum_rover_i <= combine(capture_rover_i);
        sum_rover_q <= combine(capture_rover_q);

        rounded[15:0] <= scale_round(sum_base_i, shift_select[7:0]);
        rounded[31:16] <= scale_round(sum_base_q, shift_select[15:8]);
        rounded[47:32] <= scale_round(sum_rover_i, shift_select[23:16]);
        rounded[63:48] <= scale_round(sum_rover_q, shift_select[31:24]);

        transport <= rounded;
        dac_data <= transport;
    end

    // Qualify the samples
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            enable_sample <= 1'b0;
            dac_valid <= 1'b0;
        end else begin
            enable_sample <= dac_enable;
            dac_valid <= enable_sample;
        end
    end

endmodule
