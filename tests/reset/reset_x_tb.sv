// Reset state bench

`timescale 1ns/1ps

module reset_x_tb;

    localparam real SAMPLE_HALF_PERIOD = 3.3335;
    localparam real FABRIC_HALF_PERIOD = 5.0;
    localparam int SETTLE_EDGES = 3;
    localparam int PIPELINE_EDGES = 12;
    localparam int RESET_CYCLES = 40;
    localparam int RUN_CYCLES = 400;
    localparam int ALONE_CYCLES = 120;
    localparam int REPORT_LIMIT = 20;

    logic clk_sample = 1'b0;
    logic clk_fabric = 1'b0;
    logic rst_sample_n = 1'b1;
    logic rst_fabric_n = 1'b1;

    wire        s_axis_tready;
    wire [31:0] m_axis_tdata;
    wire        m_axis_tvalid;
    wire        m_axis_tlast;
    wire [63:0] dac_data;
    wire        dac_valid;
    wire [39:0] scan_out;

    // Checks start once reset has reached the outputs of each domain
    bit sample_checked = 1'b0;
    bit fabric_checked = 1'b0;
    bit data_checked = 1'b0;
    int checks = 0;
    int failures = 0;

    // Clocks, 150 MHz and 100 MHz, unrelated in phase
    always #(SAMPLE_HALF_PERIOD) clk_sample = ~clk_sample;

    initial begin
        #1.7;
        forever #(FABRIC_HALF_PERIOD) clk_fabric = ~clk_fabric;
    end

    // Generator in functional mode, host idle and ready, DAC enabled
    cpg_top dut (
        .clk_sample    (clk_sample),
        .rst_sample_n  (rst_sample_n),
        .clk_fabric    (clk_fabric),
        .rst_fabric_n  (rst_fabric_n),
        .s_axis_tdata  (32'd0),
        .s_axis_tvalid (1'b0),
        .s_axis_tlast  (1'b0),
        .s_axis_tready (s_axis_tready),
        .m_axis_tdata  (m_axis_tdata),
        .m_axis_tvalid (m_axis_tvalid),
        .m_axis_tlast  (m_axis_tlast),
        .m_axis_tready (1'b1),
        .epoch_pulse   (1'b0),
        .dac_data      (dac_data),
        .dac_valid     (dac_valid),
        .dac_enable    (1'b1),
        .scan_en       (1'b0),
        .test_mode     (1'b0),
        .scan_in       (40'd0),
        .scan_out      (scan_out)
    );

    // Count a check and report the first failures
    task automatic expect_true(input bit condition, input string message);
        checks++;
        if (!condition) begin
            failures++;
            if (failures <= REPORT_LIMIT) begin
                $display("reset-x: FAIL at %0t ps, %s", $time, message);
            end
        end
    endtask

    // Sample-domain outputs, between edges
    always @(negedge clk_sample) begin
        if (sample_checked) begin
            expect_true(!$isunknown(dac_valid), "dac_valid is unknown");
            if (!rst_sample_n) begin
                expect_true(dac_valid === 1'b0, "dac_valid is not 0 in sample reset");
            end
        end
        if (data_checked) begin
            expect_true(!$isunknown(dac_data), $sformatf("dac_data is %h", dac_data));
        end
    end

    // Fabric-domain outputs, between edges
    always @(negedge clk_fabric) begin
        if (fabric_checked) begin
            expect_true(!$isunknown(s_axis_tready), "s_axis_tready is unknown");
            expect_true(!$isunknown(m_axis_tvalid), "m_axis_tvalid is unknown");
            expect_true(!$isunknown(m_axis_tlast), "m_axis_tlast is unknown");
            expect_true(!$isunknown(m_axis_tdata), $sformatf("m_axis_tdata is %h", m_axis_tdata));
            if (!rst_fabric_n) begin
                expect_true(s_axis_tready === 1'b0, "s_axis_tready is not 0 in fabric reset");
                expect_true(m_axis_tvalid === 1'b0, "m_axis_tvalid is not 0 in fabric reset");
            end
        end
    end

    initial begin
        // Assert both resets from an unknown start
        #5;
        $display("reset-x: both resets asserted at %0t ps", $time);
        rst_sample_n = 1'b0;
        rst_fabric_n = 1'b0;
        fork
            begin
                repeat (SETTLE_EDGES) @(posedge clk_sample);
                sample_checked = 1'b1;
            end
            begin
                repeat (SETTLE_EDGES) @(posedge clk_fabric);
                fabric_checked = 1'b1;
            end
        join

        // Let the data path flush, because its registers carry no reset
        repeat (PIPELINE_EDGES) @(posedge clk_sample);
        data_checked = 1'b1;
        $display("reset-x: checks on every output from %0t ps", $time);

        // Release the resets apart and off the clock edges
        repeat (RESET_CYCLES) @(posedge clk_sample);
        #1.3 rst_fabric_n = 1'b1;
        $display("reset-x: fabric reset released at %0t ps", $time);
        repeat (7) @(posedge clk_sample);
        #2.1 rst_sample_n = 1'b1;
        $display("reset-x: sample reset released at %0t ps", $time);
        repeat (RUN_CYCLES) @(posedge clk_sample);
        expect_true(dac_valid === 1'b1, "dac_valid is not 1 with dac_enable high");
        expect_true(s_axis_tready === 1'b1, "s_axis_tready is not 1 after both resets");
        $display("reset-x: %0d sample cycles run, %0d checks, %0d failed", RUN_CYCLES, checks, failures);

        // Reset the sample domain alone
        #0.9 rst_sample_n = 1'b0;
        $display("reset-x: sample reset alone at %0t ps", $time);
        repeat (RESET_CYCLES) @(posedge clk_sample);
        #2.6 rst_sample_n = 1'b1;
        repeat (ALONE_CYCLES) @(posedge clk_sample);
        $display("reset-x: %0d checks, %0d failed", checks, failures);

        // Reset the fabric domain alone
        #1.1 rst_fabric_n = 1'b0;
        $display("reset-x: fabric reset alone at %0t ps", $time);
        repeat (RESET_CYCLES) @(posedge clk_fabric);
        #3.2 rst_fabric_n = 1'b1;
        repeat (ALONE_CYCLES) @(posedge clk_sample);

        $display("reset-x: %0d passed, %0d failed", checks - failures, failures);
        if (failures > 0) begin
            $error("reset-x: an output is unknown or wrong after reset");
        end
        $finish;
    end

endmodule
