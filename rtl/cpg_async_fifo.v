// Asynchronous FIFO

module cpg_async_fifo (
    input  wire        wr_clk,
    input  wire        wr_rst_n,
    input  wire        wr_clear,
    input  wire        wr_valid,
    input  wire [32:0] wr_data,
    output wire        wr_full,
    output wire [3:0]  wr_count,
    input  wire        rd_clk,
    input  wire        rd_rst_n,
    input  wire        rd_clear,
    output reg         rd_valid,
    output reg  [32:0] rd_data,
    input  wire        rd_ready,
    input  wire        test_mode
);

    reg  [263:0] memory;
    reg          write_running;
    reg  [3:0]   write_binary;
    reg  [3:0]   write_gray;
    reg  [3:0]   read_binary;
    reg  [3:0]   read_gray;
    wire [3:0]   write_gray_sync;
    wire [3:0]   read_gray_sync;

    function [3:0] gray_to_binary;
        input [3:0] gray;
        integer k;
        begin
            gray_to_binary[3] = gray[3];
            for (k = 2; k >= 0; k = k - 1) begin
                gray_to_binary[k] = gray_to_binary[k+1] ^ gray[k];
            end
        end
    endfunction

    // Pointer synchronizers
    genvar b;
    generate
        for (b = 0; b < 4; b = b + 1) begin : g_pointer_sync
            cpg_sync #(
                .STAGES (3)
            ) u_read_sync (
                .clk      (wr_clk),
                .rst_n    (wr_rst_n),
                .data_in  (read_gray[b]),
                .data_out (read_gray_sync[b])
            );

            cpg_sync #(
                .STAGES (3)
            ) u_write_sync (
                .clk      (rd_clk),
                .rst_n    (rd_rst_n),
                .data_in  (write_gray[b]),
                .data_out (write_gray_sync[b])
            );
        end
    endgenerate

    // Hold off writes in reset
    // The entries have no reset, and the read side may still take published entries until
    // the cleared pointer arrives, so no write may reach them while this side is in reset.
    always @(posedge wr_clk or negedge wr_rst_n) begin
        if (!wr_rst_n) begin
            write_running <= 1'b0;
        end else begin
            write_running <= 1'b1;
        end
    end

    // Write side state
    wire [3:0] read_binary_sync = gray_to_binary(read_gray_sync);
    wire [3:0] write_next = write_binary + 4'd1;
    wire       pointer_full = (write_gray == {~read_gray_sync[3:2], read_gray_sync[1:0]});
    wire       write_accept = wr_valid & ~wr_full & ~wr_clear;

    assign wr_full = pointer_full | ~write_running;
    assign wr_count = write_binary - read_binary_sync;

    // Advance the write pointer
    always @(posedge wr_clk or negedge wr_rst_n) begin
        if (!wr_rst_n) begin
            write_binary <= 4'd0;
            write_gray <= 4'd0;
        end else if (wr_clear) begin
            write_binary <= 4'd0;
            write_gray <= 4'd0;
        end else if (write_accept) begin
            write_binary <= write_next;
            write_gray <= write_next ^ {1'b0, write_next[3:1]};
        end
    end

    // Store the word, each entry on its own gated write clock
    genvar w;
    generate
        for (w = 0; w < 8; w = w + 1) begin : g_entry
            wire entry_clk;

            cpg_clock_gate u_entry_gate (
                .clk         (wr_clk),
                .enable      (write_accept & (write_binary[2:0] == w)),
                .test_enable (test_mode),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk) begin
                memory[33*w +: 33] <= wr_data;
            end
        end
    endgenerate

    // Read side state
    wire       empty = (read_gray == write_gray_sync);
    wire [3:0] read_next = read_binary + 4'd1;
    wire       read_load = ~rd_valid | rd_ready;
    wire       read_accept = read_load & ~empty & ~rd_clear;

    // Advance the read pointer
    always @(posedge rd_clk or negedge rd_rst_n) begin
        if (!rd_rst_n) begin
            read_binary <= 4'd0;
            read_gray <= 4'd0;
            rd_valid <= 1'b0;
        end else if (rd_clear) begin
            read_binary <= 4'd0;
            read_gray <= 4'd0;
            rd_valid <= 1'b0;
        end else begin
            if (read_accept) begin
                read_binary <= read_next;
                read_gray <= read_next ^ {1'b0, read_next[3:1]};
            end
            if (read_load) begin
                rd_valid <= ~empty;
            end
        end
    end

    // Register the head word
    always @(posedge rd_clk or negedge rd_rst_n) begin
        if (!rd_rst_n) begin
            rd_data <= 33'd0;
        end else if (read_accept) begin
            rd_data <= memory[33*read_binary[2:0] +: 33];
        end
    end

endmodule
