// Slip slot and ramp

module cpg_slip_ramp (
    input  wire        clk,
    input  wire        gated_clk,
    input  wire        rst_n,
    input  wire        test_mode,
    input  wire        write_command_a,
    input  wire        write_command_b,
    input  wire [63:0] command,
    input  wire        run,
    input  wire        strobe,
    input  wire        clear,
    input  wire [31:0] counter_next,
    output wire [47:0] ramp_operand,
    output wire        ramp_carry,
    output reg         running,
    output reg         late,
    output reg  [19:0] ambiguity,
    output reg  [7:0]  slip_count,
    output reg         slot_free
);

    reg         slot_full;
    reg         slot_armed;
    reg         slot_now;
    reg         slot_sign;
    reg  [45:0] slot_quotient;
    reg  [15:0] slot_remainder;
    reg  [25:0] slot_offset;
    reg  [15:0] slot_length;
    reg  [10:0] slot_amount;
    reg         reached;

    reg         ramp_sign;
    reg  [45:0] ramp_quotient;
    reg  [15:0] ramp_extra;
    reg  [15:0] ramp_remaining;

    wire [25:0] offset_next;
    wire        due;
    wire        start;
    wire        active;
    wire        operand_sign;
    wire [45:0] operand_quotient;
    wire        operand_extra;
    wire        late_set;
    wire        command_a_clk;
    wire        command_b_clk;

    // Compare counter and offset one edge ahead, to keep the compare off the rover adder path
    assign offset_next = write_command_b ? command[57:32] : slot_offset;

    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            reached <= 1'b0;
        end else begin
            reached <= (counter_next >= {6'd0, offset_next});
        end
    end

    // Decide start and late
    assign due = reached | strobe;
    assign start = run & !clear & slot_armed & !running & due;
    assign late_set = run & !clear & slot_armed & running & due;

    // Select the step of this sample
    assign active = running | start;
    assign operand_sign = running ? ramp_sign : slot_sign;
    assign operand_quotient = running ? ramp_quotient : slot_quotient;
    assign operand_extra = running ? (ramp_extra != 16'd0) : (slot_remainder != 16'd0);

    // Send a negative step as the inverted quotient plus a carry, so that -(q + e) = ~q + (1 - e)
    assign ramp_operand = active ? ({2'b00, operand_quotient} ^ {48{operand_sign}}) : 48'd0;
    assign ramp_carry = active & (operand_sign ^ operand_extra);

    // Gate the slot words from the free-running clock. A bus write opens the
    // pair gate by itself, and a clear on the same edge still blocks the write.
    cpg_clock_gate u_command_a_gate (
        .clk         (clk),
        .enable      (write_command_a & !clear),
        .test_enable (test_mode),
        .gated_clk   (command_a_clk)
    );

    cpg_clock_gate u_command_b_gate (
        .clk         (clk),
        .enable      (write_command_b & !clear),
        .test_enable (test_mode),
        .gated_clk   (command_b_clk)
    );

    // Hold the slip command
    always @(posedge command_a_clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_now <= 1'b0;
            slot_sign <= 1'b0;
            slot_quotient <= 46'd0;
            slot_remainder <= 16'd0;
        end else begin
            slot_now <= command[63];
            slot_sign <= command[62];
            slot_quotient <= command[61:16];
            slot_remainder <= command[15:0];
        end
    end

    always @(posedge command_b_clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_offset <= 26'd0;
            slot_length <= 16'd0;
            slot_amount <= 11'd0;
        end else begin
            slot_offset <= command[57:32];
            slot_length <= command[31:16];
            slot_amount <= command[10:0];
        end
    end

    // Fill and empty the slot
    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_full <= 1'b0;
            slot_armed <= 1'b0;
        end else if (clear) begin
            slot_full <= 1'b0;
            slot_armed <= 1'b0;
        end else if (write_command_b) begin
            slot_full <= 1'b1;
            slot_armed <= slot_now | (strobe & run);
        end else if (start) begin
            slot_full <= 1'b0;
            slot_armed <= 1'b0;
        end else if (strobe & run & slot_full) begin
            slot_armed <= 1'b1;
        end
    end

    // Run the ramp
    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            running <= 1'b0;
            ramp_sign <= 1'b0;
            ramp_quotient <= 46'd0;
            ramp_extra <= 16'd0;
            ramp_remaining <= 16'd0;
            ambiguity <= 20'd0;
            slip_count <= 8'd0;
        end else if (clear) begin
            running <= 1'b0;
            ambiguity <= 20'd0;
            slip_count <= 8'd0;
        end else if (start) begin
            running <= (slot_length != 16'd0);
            ramp_sign <= slot_sign;
            ramp_quotient <= slot_quotient;
            ramp_extra <= (slot_remainder != 16'd0) ? slot_remainder - 16'd1 : 16'd0;
            ramp_remaining <= slot_length;
            ambiguity <= ambiguity + {{9{slot_amount[10]}}, slot_amount};
            slip_count <= slip_count + 8'd1;
        end else if (run & running) begin
            running <= (ramp_remaining != 16'd1);
            ramp_remaining <= ramp_remaining - 16'd1;
            if (ramp_extra != 16'd0) begin
                ramp_extra <= ramp_extra - 16'd1;
            end
        end
    end

    // Clear the late flag on the truth capture
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            late <= 1'b0;
        end else if (late_set) begin
            late <= 1'b1;
        end else if (strobe) begin
            late <= 1'b0;
        end
    end

    // Report the slot state
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_free <= 1'b1;
        end else begin
            slot_free <= !slot_full;
        end
    end

endmodule
