// Host output link

module cpg_host_tx (
    input  wire        clk_sample,
    input  wire        rst_sample_n_sync,
    input  wire        fabric_reset,
    input  wire        tx_valid,
    input  wire [31:0] tx_data,
    input  wire        tx_last,
    output wire        tx_ready,
    input  wire        clk_fabric,
    input  wire        rst_fabric_n_sync,
    input  wire        sample_reset,
    output reg  [31:0] m_axis_tdata,
    output reg         m_axis_tvalid,
    output reg         m_axis_tlast,
    input  wire        m_axis_tready,
    input  wire        test_mode
);

    localparam [31:0] TRAILER_ABORTED = 32'hE0D0_0002;

    wire        fifo_full;
    wire        fifo_valid;
    wire [31:0] fifo_data;
    wire        fifo_last;
    wire        output_load;
    wire        fifo_take;
    reg         packet_open;
    reg         trailer_due;

    // Take words while the fabric side runs
    assign tx_ready = ~fifo_full & ~fabric_reset;

    // Cross to the fabric domain
    cpg_async_fifo u_fifo (
        .wr_clk    (clk_sample),
        .wr_rst_n  (rst_sample_n_sync),
        .wr_clear  (fabric_reset),
        .wr_valid  (tx_valid & tx_ready),
        .wr_data   ({tx_last, tx_data}),
        .wr_full   (fifo_full),
        .wr_count  (),
        .rd_clk    (clk_fabric),
        .rd_rst_n  (rst_fabric_n_sync),
        .rd_clear  (sample_reset),
        .rd_valid  (fifo_valid),
        .rd_data   ({fifo_last, fifo_data}),
        .rd_ready  (fifo_take),
        .test_mode (test_mode)
    );

    // Load the link register when it is free or taken
    assign output_load = ~m_axis_tvalid | m_axis_tready;

    // Drive the link
    // A sample-domain reset empties the FIFO, so a packet that it cut gets an aborted trailer
    // once the word on the bus has been taken. The trailer stays due after the flag clears,
    // and it goes out ahead of any word of the next packet.
    wire cut_seen = sample_reset & packet_open;
    wire send_trailer = trailer_due | cut_seen;

    assign fifo_take = output_load & ~send_trailer;

    always @(posedge clk_fabric or negedge rst_fabric_n_sync) begin
        if (!rst_fabric_n_sync) begin
            m_axis_tvalid <= 1'b0;
            m_axis_tdata <= 32'd0;
            m_axis_tlast <= 1'b0;
            packet_open <= 1'b0;
            trailer_due <= 1'b0;
        end else if (output_load) begin
            if (send_trailer) begin
                m_axis_tvalid <= 1'b1;
                m_axis_tdata <= TRAILER_ABORTED;
                m_axis_tlast <= 1'b1;
                packet_open <= 1'b0;
                trailer_due <= 1'b0;
            end else if (fifo_valid & ~sample_reset) begin
                m_axis_tvalid <= 1'b1;
                m_axis_tdata <= fifo_data;
                m_axis_tlast <= fifo_last;
                packet_open <= ~fifo_last;
            end else begin
                m_axis_tvalid <= 1'b0;
            end
        end else if (cut_seen) begin
            trailer_due <= 1'b1;
        end
    end

endmodule
