// Host input link

module cpg_host_rx (
    input  wire        clk_fabric,
    input  wire        rst_fabric_n_sync,
    input  wire        sample_reset,
    input  wire [31:0] s_axis_tdata,
    input  wire        s_axis_tvalid,
    input  wire        s_axis_tlast,
    output reg         s_axis_tready,
    input  wire        clk_sample,
    input  wire        rst_sample_n_sync,
    input  wire        fabric_reset,
    output wire        rx_valid,
    output wire [31:0] rx_data,
    output wire        rx_last,
    input  wire        rx_ready,
    input  wire        test_mode
);

    reg  [31:0] input_data;
    reg         input_valid;
    reg         input_last;
    reg         input_ready;
    reg         packet_open;
    reg         discarding;
    wire [3:0]  fifo_count;

    // Capture the link pins
    always @(posedge clk_fabric) begin
        input_data <= s_axis_tdata;
    end

    always @(posedge clk_fabric or negedge rst_fabric_n_sync) begin
        if (!rst_fabric_n_sync) begin
            input_valid <= 1'b0;
            input_last <= 1'b0;
            input_ready <= 1'b0;
        end else begin
            input_valid <= s_axis_tvalid;
            input_last <= s_axis_tlast;
            input_ready <= s_axis_tready;
        end
    end

    // Track packet framing
    wire accepted = input_valid & input_ready;
    wire open_now = accepted ? ~input_last : packet_open;
    wire holding = sample_reset | discarding;
    wire write_word = accepted & ~holding;

    // Count the FIFO entries, the captured word and the next capture
    wire [4:0] committed = {1'b0, fifo_count} + {4'd0, accepted} + {4'd0, s_axis_tready};
    wire       room = (committed < 5'd8);

    // Drive ready
    // While a cut packet is discarded, ready falls on the handshake of its tlast, seen at the
    // pins, because the captured words are judged a cycle later.
    always @(posedge clk_fabric or negedge rst_fabric_n_sync) begin
        if (!rst_fabric_n_sync) begin
            packet_open <= 1'b0;
            discarding <= 1'b0;
            s_axis_tready <= 1'b0;
        end else begin
            packet_open <= open_now;
            discarding <= open_now & holding;
            if (holding) begin
                s_axis_tready <= open_now & ~(s_axis_tvalid & s_axis_tready & s_axis_tlast);
            end else begin
                s_axis_tready <= room;
            end
        end
    end

    // Cross to the sample domain
    cpg_async_fifo u_fifo (
        .wr_clk    (clk_fabric),
        .wr_rst_n  (rst_fabric_n_sync),
        .wr_clear  (sample_reset),
        .wr_valid  (write_word),
        .wr_data   ({input_last, input_data}),
        .wr_full   (),
        .wr_count  (fifo_count),
        .rd_clk    (clk_sample),
        .rd_rst_n  (rst_sample_n_sync),
        .rd_clear  (fabric_reset),
        .rd_valid  (rx_valid),
        .rd_data   ({rx_last, rx_data}),
        .rd_ready  (rx_ready),
        .test_mode (test_mode)
    );

endmodule
