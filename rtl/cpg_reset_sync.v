// Reset synchronizer

module cpg_reset_sync (
    input  wire clk,
    input  wire rst_n,
    input  wire test_mode,
    output wire rst_n_out
);

    reg [1:0] stage;

    // Assert at once, release on the second edge
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage <= 2'b00;
        end else begin
            stage <= {stage[0], 1'b1};
        end
    end

    // Pass the pin through during scan shift
    assign rst_n_out = test_mode ? rst_n : stage[1];

endmodule
