// Outgoing packet mux

module cpg_packet_mux (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        fabric_reset,
    input  wire        record_valid,
    input  wire [31:0] record_data,
    input  wire        record_last,
    output wire        record_ready,
    input  wire        status_valid,
    input  wire [31:0] status_data,
    input  wire        status_last,
    output wire        status_ready,
    output reg         tx_valid,
    output reg  [31:0] tx_data,
    output reg         tx_last,
    input  wire        tx_ready,
    input  wire        test_mode
);

    reg busy;
    reg owner_status;

    // Choose a source at packet boundaries, records first
    wire output_load = (~tx_valid | tx_ready) & ~fabric_reset;
    wire pick_record = busy ? ~owner_status : record_valid;
    wire pick_status = busy ? owner_status : (~record_valid & status_valid);

    assign record_ready = output_load & pick_record;
    assign status_ready = output_load & pick_status;

    wire take_record = record_ready & record_valid;
    wire take_status = status_ready & status_valid;

    // Forward one word
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tx_valid <= 1'b0;
            busy <= 1'b0;
        end else if (fabric_reset) begin
            tx_valid <= 1'b0;
            busy <= 1'b0;
        end else if (output_load) begin
            if (take_record) begin
                tx_valid <= 1'b1;
                busy <= ~record_last;
            end else if (take_status) begin
                tx_valid <= 1'b1;
                busy <= ~status_last;
            end else begin
                tx_valid <= 1'b0;
            end
        end
    end

    wire word_clk;

    cpg_clock_gate u_word_gate (
        .clk         (clk),
        .enable      (take_record | take_status),
        .test_enable (test_mode),
        .gated_clk   (word_clk)
    );

    always @(posedge word_clk or negedge rst_n) begin
        if (!rst_n) begin
            tx_data <= 32'd0;
            tx_last <= 1'b0;
            owner_status <= 1'b0;
        end else if (take_record) begin
            tx_data <= record_data;
            tx_last <= record_last;
            owner_status <= 1'b0;
        end else begin
            tx_data <= status_data;
            tx_last <= status_last;
            owner_status <= 1'b1;
        end
    end

endmodule
