// Synchronizer

module cpg_sync #(
    parameter STAGES = 2
) (
    input  wire clk,
    input  wire rst_n,
    input  wire data_in,
    output wire data_out
);

    reg [STAGES-1:0] stage;

    integer i;

    // Shift through the stages
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage <= {STAGES{1'b0}};
        end else begin
            stage[0] <= data_in;
            for (i = 1; i < STAGES; i = i + 1) begin
                stage[i] <= stage[i-1];
            end
        end
    end

    assign data_out = stage[STAGES-1];

endmodule
