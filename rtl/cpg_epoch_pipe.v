// Epoch pipe

module cpg_epoch_pipe (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        epoch_pulse,
    input  wire [3:0]  preload_status,
    output wire        strobe_pending,
    output reg  [3:0]  tile_strobe,
    output reg  [3:0]  tile_load,
    output reg         strobe,
    output reg         load,
    output reg  [3:0]  record_status,
    output reg  [31:0] epoch_number,
    input  wire        test_mode
);

    reg pulse_sample;
    reg pulse_previous;

    // Sample the pin
    // Start both registers high, to avoid taking a pulse that is already high at reset release
    // as an epoch.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pulse_sample <= 1'b1;
            pulse_previous <= 1'b1;
        end else begin
            pulse_sample <= epoch_pulse;
            pulse_previous <= pulse_sample;
        end
    end

    assign strobe_pending = pulse_sample & ~pulse_previous;

    // Repeat strobe and load to each tile
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tile_strobe <= 4'd0;
            tile_load <= 4'd0;
        end else begin
            tile_strobe <= {4{strobe_pending}};
            tile_load <= {4{strobe_pending & preload_status[0]}};
        end
    end

    // Start the new epoch
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            strobe <= 1'b0;
            load <= 1'b0;
        end else begin
            strobe <= strobe_pending;
            load <= strobe_pending & preload_status[0];
        end
    end

    wire epoch_clk;

    cpg_clock_gate u_epoch_gate (
        .clk         (clk),
        .enable      (strobe_pending),
        .test_enable (test_mode),
        .gated_clk   (epoch_clk)
    );

    always @(posedge epoch_clk or negedge rst_n) begin
        if (!rst_n) begin
            record_status <= 4'd0;
            epoch_number <= 32'hFFFF_FFFF;
        end else begin
            record_status <= preload_status;
            epoch_number <= epoch_number + 32'd1;
        end
    end

endmodule
