// Gain and wipe-on product

module cpg_product (
    input  wire        clk,
    input  wire        rst_n,
    input  wire [7:0]  amplitude,
    input  wire [7:0]  gain,
    input  wire        negate,
    output reg  [15:0] product
);

    wire signed [7:0]  amplitude_signed;
    wire signed [8:0]  gain_signed;
    wire signed [16:0] scaled;

    reg  [15:0] scaled_delayed;
    reg         negate_delayed;

    // Scale by the unsigned gain
    assign amplitude_signed = amplitude;
    assign gain_signed = {1'b0, gain};
    assign scaled = amplitude_signed * gain_signed;

    // Register the product, which fits 16 bits because |amplitude| is at most 127
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            scaled_delayed <= 16'd0;
            negate_delayed <= 1'b0;
        end else begin
            scaled_delayed <= scaled[15:0];
            negate_delayed <= negate;
        end
    end

    // Negate where chip and data bit differ
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            product <= 16'd0;
        end else if (negate_delayed) begin
            product <= -scaled_delayed;
        end else begin
            product <= scaled_delayed;
        end
    end

endmodule
