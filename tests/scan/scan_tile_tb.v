// Tile scan shift bench

`timescale 1ns/1ps

module scan_tile_tb;

    parameter CYCLES = 1024;
    parameter CHAINS = 8;

    reg clk_sample = 1'b0;
    wire [CHAINS-1:0] scan_in;
    wire [CHAINS-1:0] scan_out;
    wire [CHAINS-1:0] done;
    wire [CHAINS-1:0] passed;

    // Shift clock, 25 MHz
    always #20 clk_sample = ~clk_sample;

    // Tile in shift mode, functional inputs at rest
    cpg_tile dut (
        .clk_sample    (clk_sample),
        .rst_sample_n  (1'b1),
        .epoch_strobe  (1'b0),
        .epoch_load    (1'b0),
        .par_valid     (1'b0),
        .par_pair      (3'd0),
        .par_kind      (4'd0),
        .par_data      (64'd0),
        .truth_pair    (3'd0),
        .truth_word    (1'b0),
        .nav_rsp_valid (1'b0),
        .nav_rsp_pair  (3'd0),
        .nav_rsp_word  (4'd0),
        .nav_rsp_data  (32'd0),
        .scan_en       (1'b1),
        .test_mode     (1'b1),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    // One check a chain
    genvar c;
    generate
        for (c = 0; c < CHAINS; c = c + 1) begin : g_chain
            scan_chain_check #(
                .INDEX  (c),
                .CYCLES (CYCLES)
            ) u_check (
                .clk      (clk_sample),
                .scan_out (scan_out[c]),
                .scan_in  (scan_in[c]),
                .done     (done[c]),
                .passed   (passed[c])
            );
        end
    endgenerate

    scan_summary #(
        .CHAINS (CHAINS)
    ) u_summary (
        .done   (done),
        .passed (passed)
    );

endmodule
