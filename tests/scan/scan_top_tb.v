// Top scan shift bench

`timescale 1ns/1ps

module scan_top_tb;

    parameter CYCLES = 1024;
    parameter CHAINS = 40;
    parameter FABRIC_CHAIN = 7;

    reg clk_sample = 1'b0;
    reg clk_fabric = 1'b0;
    wire [CHAINS-1:0] scan_in;
    wire [CHAINS-1:0] scan_out;
    wire [CHAINS-1:0] done;
    wire [CHAINS-1:0] passed;

    // Shift clocks, both 25 MHz, the fabric clock a quarter period behind
    always #20 clk_sample = ~clk_sample;

    initial begin
        #10;
        forever #20 clk_fabric = ~clk_fabric;
    end

    // Top in shift mode, resets held released, functional inputs at rest
    cpg_top dut (
        .clk_sample    (clk_sample),
        .rst_sample_n  (1'b1),
        .clk_fabric    (clk_fabric),
        .rst_fabric_n  (1'b1),
        .s_axis_tdata  (32'd0),
        .s_axis_tvalid (1'b0),
        .s_axis_tlast  (1'b0),
        .m_axis_tready (1'b0),
        .epoch_pulse   (1'b0),
        .dac_enable    (1'b0),
        .scan_en       (1'b1),
        .test_mode     (1'b1),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    // One check a chain, each on the clock of its chain
    genvar c;
    generate
        for (c = 0; c < CHAINS; c = c + 1) begin : g_chain
            scan_chain_check #(
                .INDEX  (c),
                .CYCLES (CYCLES)
            ) u_check (
                .clk      (c == FABRIC_CHAIN ? clk_fabric : clk_sample),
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
