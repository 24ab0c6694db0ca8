// Navigation window

module cpg_nav_window (
    input  wire        clk,
    input  wire        gated_clk,
    input  wire        rst_n,
    input  wire        restart,
    input  wire [3:0]  first_word,
    input  wire        move,
    input  wire        allow_request,
    input  wire        grant,
    input  wire        response,
    input  wire [3:0]  response_word,
    input  wire [31:0] response_data,
    input  wire [5:0]  base_index,
    input  wire [5:0]  rover_index,
    output wire        base_bit,
    output wire        rover_bit,
    output wire        request,
    output wire [3:0]  request_word,
    output wire        full
);

    reg  [31:0] early_word;
    reg  [31:0] late_word;
    reg         early_valid;
    reg         late_valid;
    reg  [3:0]  early_index;
    reg         awaiting;
    reg  [3:0]  awaited_word;

    wire [3:0]  late_index;
    wire        taken;
    wire        fill_early;
    wire        fill_late;
    wire [63:0] window;

    // Ask for the missing word
    assign late_index = early_index + 4'd1;
    assign full = early_valid & late_valid;
    assign request_word = early_valid ? late_index : early_index;
    assign request = allow_request & !full & !(awaiting & (awaited_word == request_word));

    // Match the response
    assign taken = response & awaiting & (response_word == awaited_word);
    assign fill_early = taken & (response_word == early_index);
    assign fill_late = taken & (response_word == late_index);

    // Fill and move the window
    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            early_word <= 32'd0;
            late_word <= 32'd0;
            early_valid <= 1'b0;
            late_valid <= 1'b0;
            early_index <= 4'd0;
        end else if (restart) begin
            early_valid <= 1'b0;
            late_valid <= 1'b0;
            early_index <= first_word;
        end else if (move) begin
            early_word <= fill_late ? response_data : late_word;
            early_valid <= fill_late | late_valid;
            late_valid <= 1'b0;
            early_index <= late_index;
        end else begin
            if (fill_early) begin
                early_word <= response_data;
                early_valid <= 1'b1;
            end
            if (fill_late) begin
                late_word <= response_data;
                late_valid <= 1'b1;
            end
        end
    end

    // Track the open request on the free-running clock, because grants also reach a pair whose clock is stopped
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            awaiting <= 1'b0;
            awaited_word <= 4'd0;
        end else if (restart) begin
            awaiting <= 1'b0;
        end else if (grant) begin
            awaiting <= 1'b1;
            awaited_word <= request_word;
        end else if (taken) begin
            awaiting <= 1'b0;
        end
    end

    // Read data bits, zero until a word arrives
    assign window[31:0] = early_valid ? early_word : 32'd0;
    assign window[63:32] = late_valid ? late_word : 32'd0;
    assign base_bit = window[base_index];
    assign rover_bit = window[rover_index];

endmodule
