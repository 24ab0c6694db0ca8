// Radix-4 divider

module cpg_divider #(
    parameter DIVIDEND_WIDTH = 42,
    parameter DIVISOR_WIDTH = 17
) (
    input  wire                      clk,
    input  wire                      rst_n,
    input  wire                      start,
    input  wire [DIVIDEND_WIDTH-1:0] dividend,
    input  wire [DIVISOR_WIDTH-1:0]  divisor,
    output reg                       done,
    output reg  [DIVIDEND_WIDTH-1:0] quotient,
    output reg  [DIVISOR_WIDTH-1:0]  remainder,
    input  wire                      test_mode
);

    localparam [5:0] STEPS = DIVIDEND_WIDTH / 2;
    localparam WIDE = DIVISOR_WIDTH + 2;

    reg  [5:0]           steps_left;
    reg  [WIDE-1:0]      divisor_single;
    reg  [WIDE-1:0]      divisor_triple;
    wire                 busy = steps_left != 6'd0;

    // Try three multiples of the divisor
    wire [WIDE-1:0]      partial = {remainder, quotient[DIVIDEND_WIDTH-1:DIVIDEND_WIDTH-2]};
    wire [WIDE-1:0]      divisor_double = {divisor_single[WIDE-2:0], 1'b0};
    wire [WIDE:0]        difference_1 = {1'b0, partial} - {1'b0, divisor_single};
    wire [WIDE:0]        difference_2 = {1'b0, partial} - {1'b0, divisor_double};
    wire [WIDE:0]        difference_3 = {1'b0, partial} - {1'b0, divisor_triple};

    // Pick the largest digit that fits
    reg  [1:0]           digit;
    reg  [WIDE-1:0]      next_remainder;

    always @(*) begin
        if (!difference_3[WIDE]) begin
            digit = 2'd3;
            next_remainder = difference_3[WIDE-1:0];
        end else if (!difference_2[WIDE]) begin
            digit = 2'd2;
            next_remainder = difference_2[WIDE-1:0];
        end else if (!difference_1[WIDE]) begin
            digit = 2'd1;
            next_remainder = difference_1[WIDE-1:0];
        end else begin
            digit = 2'd0;
            next_remainder = partial;
        end
    end

    // Flag the last step
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            done <= 1'b0;
        end else begin
            done <= steps_left == 6'd1;
        end
    end

    // Load the operands and shift two quotient bits a step
    wire divisor_clk;
    wire step_clk;

    cpg_clock_gate u_divisor_gate (
        .clk         (clk),
        .enable      (start),
        .test_enable (test_mode),
        .gated_clk   (divisor_clk)
    );

    cpg_clock_gate u_step_gate (
        .clk         (clk),
        .enable      (start | busy),
        .test_enable (test_mode),
        .gated_clk   (step_clk)
    );

    always @(posedge divisor_clk) begin
        divisor_single <= {2'b00, divisor};
        divisor_triple <= {2'b00, divisor} + {1'b0, divisor, 1'b0};
    end

    always @(posedge step_clk or negedge rst_n) begin
        if (!rst_n) begin
            steps_left <= 6'd0;
        end else if (start) begin
            steps_left <= STEPS;
        end else begin
            steps_left <= steps_left - 6'd1;
        end
    end

    always @(posedge step_clk) begin
        if (start) begin
            quotient <= dividend;
            remainder <= {DIVISOR_WIDTH{1'b0}};
        end else begin
            quotient <= {quotient[DIVIDEND_WIDTH-3:0], digit};
            remainder <= next_remainder[DIVISOR_WIDTH-1:0];
        end
    end

endmodule
