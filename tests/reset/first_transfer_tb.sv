// First transfer after reset bench

`timescale 1ns/1ps

module first_transfer_tb #(
    parameter real FABRIC_START = 1.7,
    parameter real SAMPLE_PERIOD = 6.667,
    parameter int M_AXIS_EDGE = 17
);

    localparam real SAMPLE_HALF_PERIOD = SAMPLE_PERIOD / 2.0;
    localparam real FABRIC_HALF_PERIOD = 5.0;
    localparam real FABRIC_PERIOD = 2.0 * FABRIC_HALF_PERIOD;
    localparam real RELEASE_MARGIN = 2.0;
    localparam int RESET_CYCLES = 20;
    localparam int SEARCH_EDGES = 12;
    localparam int ANSWER_EDGES = 200;
    localparam int RECORD_EDGES = 400;
    localparam int LAST_EPOCH_EDGE = 8;
    localparam logic [31:0] READ_STATUS = 32'hC800_0000;
    localparam logic [31:0] STATUS_HEADER = 32'hD200_000A;

    // Cases and ports
    localparam int FABRIC_ALONE = 0;
    localparam int SAMPLE_ALONE = 1;
    localparam int BOTH = 2;
    localparam int S_AXIS = 0;
    localparam int M_AXIS = 1;
    localparam int DAC_VALID = 2;
    localparam int EPOCH_PULSE = 3;

    // Expected first edges, as the specification states them
    // Only the m_axis figure depends on the sample period. From its input FIFO write on
    // clk_fabric edge 5 to its output FIFO write, a request takes up to one clk_sample period
    // plus nine more, which ends in the seventh fabric period at 6.667 ns (60.0 to 66.7 ns) and
    // in the sixth at 5.714 ns (51.4 to 57.1 ns), at every phase.
    function automatic int expected_edge(input int reset_case, input int port);
        case (port)
            S_AXIS: return 4;
            M_AXIS: return M_AXIS_EDGE;
            DAC_VALID: return (reset_case == FABRIC_ALONE) ? 1 : 5;
            default: return (reset_case == FABRIC_ALONE) ? 1 : 4;
        endcase
    endfunction

    logic clk_sample = 1'b0;
    logic clk_fabric = 1'b0;
    logic rst_sample_n = 1'b1;
    logic rst_fabric_n = 1'b1;
    logic [31:0] s_axis_tdata = 32'd0;
    logic s_axis_tvalid = 1'b0;
    logic s_axis_tlast = 1'b0;
    logic epoch_pulse = 1'b0;

    wire        s_axis_tready;
    wire [31:0] m_axis_tdata;
    wire        m_axis_tvalid;
    wire        m_axis_tlast;
    wire [63:0] dac_data;
    wire        dac_valid;
    wire [39:0] scan_out;

    // Edge counts since the release, and the first edge of each port
    bit counting = 1'b0;
    bit in_reset = 1'b0;
    int sample_edge = 0;
    int fabric_edge = 0;
    int s_axis_first = 0;
    int m_axis_first = 0;
    int dac_first = 0;
    int epoch_taken = -1;
    int dac_low_in_reset = 0;
    int early_words = 0;
    int records_seen = 0;
    bit at_header = 1'b1;
    real sample_last = 0.0;
    real sample_period = 0.0;
    real fabric_last = 0.0;
    real released_at = 0.0;
    int failures = 0;
    string case_names [3] = '{"rst_fabric_n alone", "rst_sample_n alone", "both resets"};

    // Clocks, unrelated in phase
    always #(SAMPLE_HALF_PERIOD) clk_sample = ~clk_sample;

    initial begin
        #(FABRIC_START);
        forever #(FABRIC_HALF_PERIOD) clk_fabric = ~clk_fabric;
    end

    // Generator in functional mode, host ready, DAC enabled
    cpg_top dut (
        .clk_sample    (clk_sample),
        .rst_sample_n  (rst_sample_n),
        .clk_fabric    (clk_fabric),
        .rst_fabric_n  (rst_fabric_n),
        .s_axis_tdata  (s_axis_tdata),
        .s_axis_tvalid (s_axis_tvalid),
        .s_axis_tlast  (s_axis_tlast),
        .s_axis_tready (s_axis_tready),
        .m_axis_tdata  (m_axis_tdata),
        .m_axis_tvalid (m_axis_tvalid),
        .m_axis_tlast  (m_axis_tlast),
        .m_axis_tready (1'b1),
        .epoch_pulse   (epoch_pulse),
        .dac_data      (dac_data),
        .dac_valid     (dac_valid),
        .dac_enable    (1'b1),
        .scan_en       (1'b0),
        .test_mode     (1'b0),
        .scan_in       (40'd0),
        .scan_out      (scan_out)
    );

    // Distance from a time to the nearest fabric edge
    function automatic real fabric_margin(input real at);
        real offset;
        offset = at - fabric_last;
        offset = offset - FABRIC_PERIOD * $floor(offset / FABRIC_PERIOD);
        return (offset < FABRIC_PERIOD - offset) ? offset : FABRIC_PERIOD - offset;
    endfunction

    // Sample-domain ports, seen as each edge samples them
    // The values read here are those before the edge, because the design updates its
    // registers after the bench has read them.
    always @(posedge clk_sample) begin
        sample_period = $realtime - sample_last;
        sample_last = $realtime;
        if (in_reset && !dac_valid) begin
            dac_low_in_reset++;
        end
        if (counting) begin
            sample_edge++;
            if (dac_valid && dac_first == 0) begin
                dac_first = sample_edge;
            end
            if (dut.u_epoch_pipe.strobe_pending && epoch_taken < 0) begin
                epoch_taken = sample_edge - 1;
            end
        end
    end

    // Fabric-domain ports, seen as each edge samples them
    always @(posedge clk_fabric) begin
        fabric_last = $realtime;
        if (counting) begin
            fabric_edge++;
        end

        // Take the word on the handshake and drop valid after it
        if (s_axis_tvalid && s_axis_tready) begin
            if (!counting) begin
                early_words++;
            end else if (s_axis_first == 0) begin
                s_axis_first = fabric_edge;
            end
            s_axis_tvalid <= 1'b0;
        end

        // Follow packet boundaries on the outgoing link
        if (m_axis_tvalid) begin
            if (at_header) begin
                if (m_axis_tdata == STATUS_HEADER && counting && m_axis_first == 0) begin
                    m_axis_first = fabric_edge;
                end
                if (m_axis_tdata[31:24] == 8'hD1) begin
                    records_seen++;
                end
            end
            at_header = m_axis_tlast;
        end
    end

    // Assert the resets of one case, off the clock edges
    task automatic assert_resets(input int reset_case);
        @(posedge clk_sample);
        #1.1;
        if (reset_case != SAMPLE_ALONE) begin
            rst_fabric_n = 1'b0;
            at_header = 1'b1;
        end
        if (reset_case != FABRIC_ALONE) begin
            rst_sample_n = 1'b0;
        end
        counting = 1'b0;
        in_reset = 1'b1;
        dac_low_in_reset = 0;
        early_words = 0;
        repeat (RESET_CYCLES) @(posedge clk_fabric);
    endtask

    // Release the resets a quarter sample period after edge 0 and clear of fabric edges
    // Edge 0 is chosen one edge ahead, so that a pulse can be set up for it.
    task automatic release_resets(input int reset_case, input bit pulse_at_zero);
        int tries;
        real margin;

        // Find an edge 0 whose release point is clear of the fabric edges
        tries = 0;
        do begin
            @(posedge clk_sample);
            margin = fabric_margin($realtime + 1.25 * sample_period);
            tries++;
            if (tries > SEARCH_EDGES) begin
                $fatal(1, "reset-first: no release point %0.1f ns clear of the fabric edges", RELEASE_MARGIN);
            end
        end while (margin < RELEASE_MARGIN);

        // Raise the pulse for edge 0
        if (pulse_at_zero) begin
            @(negedge clk_sample);
            epoch_pulse = 1'b1;
        end
        @(posedge clk_sample);

        // Release the pins between edges
        #(0.25 * sample_period);
        sample_edge = 0;
        fabric_edge = 0;
        s_axis_first = 0;
        m_axis_first = 0;
        dac_first = 0;
        epoch_taken = -1;
        counting = 1'b1;
        in_reset = 1'b0;
        released_at = $realtime;
        if (reset_case != SAMPLE_ALONE) begin
            rst_fabric_n = 1'b1;
        end
        if (reset_case != FABRIC_ALONE) begin
            rst_sample_n = 1'b1;
        end
        $display("reset-first: %s released at %0.3f ns, %0.3f ns after a clk_sample edge, %0.3f ns from the nearest clk_fabric edge",
                 case_names[reset_case], released_at, 0.25 * sample_period, fabric_margin(released_at));
    endtask

    // Compare one figure with the specification
    task automatic report(input int reset_case, input int port, input int measured, input string text);
        int expected;
        expected = expected_edge(reset_case, port);
        if (measured == expected) begin
            $display("reset-first: %s, %s edge %0d", case_names[reset_case], text, measured);
        end else begin
            failures++;
            $display("reset-first: FAIL %s, %s edge %0d, expected %0d", case_names[reset_case], text, measured, expected);
        end
    endtask

    // Measure s_axis, m_axis and dac_valid for one case
    task automatic measure_ports(input int reset_case);
        assert_resets(reset_case);

        // Present a status read, held until it is taken
        @(negedge clk_fabric);
        s_axis_tdata = READ_STATUS;
        s_axis_tlast = 1'b1;
        s_axis_tvalid = 1'b1;
        repeat (RESET_CYCLES) @(posedge clk_fabric);
        release_resets(reset_case, 1'b0);

        // Wait for the answer
        repeat (ANSWER_EDGES) begin
            @(posedge clk_fabric);
            if (m_axis_first != 0 && dac_first != 0) begin
                break;
            end
        end
        repeat (ANSWER_EDGES) @(posedge clk_fabric);

        if (early_words != 0) begin
            failures++;
            $display("reset-first: FAIL %s, %0d words taken on s_axis in reset", case_names[reset_case], early_words);
        end
        if (reset_case == FABRIC_ALONE && dac_low_in_reset != 0) begin
            failures++;
            $display("reset-first: FAIL %s, dac_valid low on %0d edges in reset", case_names[reset_case], dac_low_in_reset);
        end else if (reset_case == FABRIC_ALONE) begin
            $display("reset-first: %s, dac_valid high on every clk_sample edge in reset", case_names[reset_case]);
        end
        report(reset_case, S_AXIS, s_axis_first, "s_axis: first word taken on clk_fabric");
        report(reset_case, M_AXIS, m_axis_first, "m_axis: first word of the status answer taken on clk_fabric");
        report(reset_case, DAC_VALID, dac_first, "dac_valid: first sample taken on clk_sample");
    endtask

    // Find the first edge on which a pulse starts an epoch that has a truth record
    task automatic measure_epoch(input int reset_case);
        int records_before;
        int first;

        first = -1;
        for (int pulse_edge = 0; pulse_edge <= LAST_EPOCH_EDGE && first < 0; pulse_edge++) begin
            assert_resets(reset_case);
            records_before = records_seen;
            release_resets(reset_case, pulse_edge == 0);

            // Drive a pulse that only edge pulse_edge samples high
            if (pulse_edge == 0) begin
                @(negedge clk_sample);
                epoch_pulse = 1'b0;
            end else begin
                repeat (pulse_edge - 1) @(posedge clk_sample);
                @(negedge clk_sample);
                epoch_pulse = 1'b1;
                @(negedge clk_sample);
                epoch_pulse = 1'b0;
            end
            repeat (RECORD_EDGES) @(posedge clk_fabric);

            if (epoch_taken < 0) begin
                $display("reset-first: %s, pulse on clk_sample edge %0d, no epoch", case_names[reset_case], pulse_edge);
            end else begin
                $display("reset-first: %s, pulse on clk_sample edge %0d, epoch from edge %0d, %0d truth records",
                         case_names[reset_case], pulse_edge, epoch_taken, records_seen - records_before);
            end
            if (records_seen > records_before) begin
                first = pulse_edge;
                if (epoch_taken != pulse_edge) begin
                    failures++;
                    $display("reset-first: FAIL %s, record sent but the epoch started on edge %0d", case_names[reset_case], epoch_taken);
                end
            end
        end
        report(reset_case, EPOCH_PULSE, first, "epoch_pulse: first epoch with a truth record starts on clk_sample");
    endtask

    initial begin
        $display("reset-first: clk_sample period %0.3f ns, clk_fabric starts %0.3f ns after clk_sample", SAMPLE_PERIOD, FABRIC_START);

        // Start both domains from reset
        rst_sample_n = 1'b0;
        rst_fabric_n = 1'b0;
        repeat (RESET_CYCLES) @(posedge clk_fabric);
        #2.3;
        rst_sample_n = 1'b1;
        rst_fabric_n = 1'b1;
        repeat (RESET_CYCLES) @(posedge clk_fabric);

        // Measure each case
        for (int reset_case = FABRIC_ALONE; reset_case <= BOTH; reset_case++) begin
            measure_ports(reset_case);
            measure_epoch(reset_case);
        end

        if (failures > 0) begin
            $error("reset-first: %0d figures differ from the specification", failures);
        end else begin
            $display("reset-first: every figure as specified");
        end
        $finish;
    end

endmodule
