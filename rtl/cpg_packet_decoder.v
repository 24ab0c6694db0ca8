// Packet decoder

module cpg_packet_decoder (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        fabric_reset,
    input  wire        rx_valid,
    input  wire [31:0] rx_data,
    input  wire        rx_last,
    output wire        rx_ready,
    output reg         geo_wr_valid,
    output wire        geo_wr_bank,
    output wire [7:0]  geo_wr_address,
    output wire [63:0] geo_wr_data,
    input  wire        geo_wr_ready,
    output reg         diff_wr_valid,
    output wire [7:0]  diff_wr_address,
    output wire [63:0] diff_wr_data,
    input  wire        diff_wr_ready,
    output reg         slip_wr_valid,
    output wire [7:0]  slip_wr_address,
    output wire [31:0] slip_wr_data,
    input  wire        slip_wr_ready,
    output reg  [7:0]  slip_write_pointer,
    input  wire [7:0]  slip_read_pointer,
    output reg         nav_wr_valid,
    output wire [8:0]  nav_wr_address,
    output wire [31:0] nav_wr_data,
    input  wire        nav_wr_ready,
    output reg         config_valid,
    output wire [4:0]  config_pair,
    output reg  [3:0]  config_kind,
    output wire [63:0] config_data,
    input  wire        config_ready,
    output reg         commit_valid,
    output wire        commit_bank,
    input  wire [1:0]  bank_in_use,
    output reg  [2:0]  scale,
    input  wire [31:0] epoch_number,
    input  wire [15:0] epochs_not_applied,
    input  wire [15:0] slips_late,
    input  wire [15:0] slips_dropped,
    input  wire [15:0] truth_dropped,
    input  wire [15:0] truth_incomplete,
    input  wire [15:0] preload_cycles,
    output reg         status_valid,
    output reg  [31:0] status_data,
    output reg         status_last,
    input  wire        status_ready,
    input  wire        strobe_pending,
    input  wire        pairs_disabled,
    input  wire        slips_idle,
    input  wire        bus_idle,
    input  wire        fetcher_idle,
    output wire        test_start,
    input  wire        test_running,
    input  wire [5:0]  test_fail_flags,
    input  wire [12:0] test_cycles,
    input  wire [191:0] test_memory_words,
    input  wire        test_mode
);

    `include "cpg_config.vh"

    localparam PAIRS = 4 * PAIRS_PER_TILE;

    localparam [3:0] OP_WRITE_REG = 4'd1;
    localparam [3:0] OP_WRITE_GEO = 4'd2;
    localparam [3:0] OP_WRITE_DIFF = 4'd3;
    localparam [3:0] OP_WRITE_SLIP = 4'd4;
    localparam [3:0] OP_WRITE_NAV = 4'd5;
    localparam [3:0] OP_PAIR_CONFIG = 4'd6;
    localparam [3:0] OP_COMMIT = 4'd7;
    localparam [3:0] OP_READ_STATUS = 4'd8;
    localparam [3:0] OP_UNLISTED = 4'd9;
    localparam [3:0] OP_MEM_TEST = 4'd10;

    localparam [2:0] ERROR_HEADER = 3'd1;
    localparam [2:0] ERROR_LENGTH = 3'd2;
    localparam [2:0] ERROR_ADDRESS = 3'd3;
    localparam [2:0] ERROR_BANK = 3'd4;
    localparam [2:0] ERROR_ROOM = 3'd5;
    localparam [2:0] ERROR_TEST = 3'd6;

    localparam [3:0] KIND_CONFIG_A = 4'd6;
    localparam [3:0] KIND_CONFIG_C = 4'd8;

    localparam [31:0] STATUS_HEADER = {4'hD, 4'h2, 12'h000, 12'd10};
    localparam [31:0] ERROR_PACKET_HEADER = {4'hD, 4'h3, 12'h000, 12'd2};
    localparam [31:0] RESULT_HEADER = {4'hD, 4'h4, 12'h000, 12'd8};

    localparam [1:0] RESPONSE_ERROR = 2'd0;
    localparam [1:0] RESPONSE_STATUS = 2'd1;
    localparam [1:0] RESPONSE_RESULT = 2'd2;

    localparam [2:0] ST_HEADER = 3'd0;
    localparam [2:0] ST_CHECK = 3'd1;
    localparam [2:0] ST_PAYLOAD = 3'd2;
    localparam [2:0] ST_DROP = 3'd3;
    localparam [2:0] ST_FINISH = 3'd4;
    localparam [2:0] ST_CONFIG = 3'd5;
    localparam [2:0] ST_RESPOND = 3'd6;
    localparam [2:0] ST_TEST = 3'd7;

    reg  [2:0]   state;
    reg  [31:0]  header;
    reg          header_last;
    reg  [2:0]   error_code;
    reg          count_error;
    reg  [11:0]  remaining;
    reg          high_half;
    reg  [31:0]  held_word;
    reg  [8:0]   word_address;
    reg  [8:0]   write_address;
    reg  [63:0]  write_data;
    reg  [191:0] config_words;
    reg  [1:0]   response_kind;
    reg  [3:0]   response_index;
    reg  [15:0]  packet_errors;
    reg  [15:0]  bank_rejects;
    reg          config_sent;
    reg          config_waiting;
    reg  [1:0]   config_load_wait;

    // Header fields
    wire [3:0]  opcode = header[27:24];
    wire [11:0] address = header[23:12];
    wire [11:0] length = header[11:0];

    wire op_reg = (opcode == OP_WRITE_REG);
    wire op_geo = (opcode == OP_WRITE_GEO);
    wire op_diff = (opcode == OP_WRITE_DIFF);
    wire op_slip = (opcode == OP_WRITE_SLIP);
    wire op_nav = (opcode == OP_WRITE_NAV);
    wire op_config = (opcode == OP_PAIR_CONFIG);
    wire op_commit = (opcode == OP_COMMIT);
    wire op_status = (opcode == OP_READ_STATUS);
    wire op_test = (opcode == OP_MEM_TEST);
    wire op_wide = op_geo | op_diff;

    // Check the opcode
    wire header_bad = (header[31:28] != 4'hC) | (opcode == 4'd0) | (opcode == OP_UNLISTED) | (opcode > OP_MEM_TEST);

    // Check the length and where tlast fell
    wire length_zero = (length == 12'd0);
    wire length_odd = length[0];
    wire length_bad = (op_reg & (length != 12'd1))
                    | (op_wide & (length_zero | length_odd))
                    | (op_slip & (length_zero | length_odd | (length > 12'd256)))
                    | (op_nav & length_zero)
                    | (op_config & (length != 12'd6))
                    | ((op_commit | op_status | op_test) & ~length_zero);
    wire tlast_bad = (header_last != length_zero);

    // Check the address range
    wire [11:0] table_end = {4'd0, address[7:0]} + {1'b0, length[11:1]};
    wire [12:0] nav_end = {4'd0, address[8:0]} + {1'b0, length};
    wire        address_bad = ((op_reg | op_slip | op_status | op_test) & (address != 12'd0))
                            | (op_geo & ((address[11:9] != 3'd0) | (table_end > 12'd256)))
                            | (op_diff & ((address[11:8] != 4'd0) | (table_end > 12'd256)))
                            | (op_nav & ((address[11:9] != 3'd0) | (nav_end > 13'd512)))
                            | (op_config & ((address[11:5] != 7'd0) | (address[4:0] >= PAIRS)))
                            | (op_commit & (address[11:1] != 11'd0));

    // Check the bank
    wire bank_bad = (op_geo & bank_in_use[address[8]])
                  | (op_diff & bank_in_use[address[7]])
                  | (op_commit & bank_in_use[address[0]]);

    // Check the slip queue room
    wire [7:0] queue_used = slip_write_pointer - slip_read_pointer;
    wire [8:0] queue_room = 9'd128 - {1'b0, queue_used};
    wire       room_bad = op_slip & ({1'b0, length[11:1]} > {3'd0, queue_room});

    // Check that the memories are free for a self-test
    wire config_pending = config_sent | config_waiting | (config_load_wait != 2'd0);
    wire slips_empty = (queue_used == 8'd0) & slips_idle;
    wire memories_free = pairs_disabled & ~config_pending & (bank_in_use == 2'b00) & slips_empty & bus_idle & fetcher_idle;
    wire test_bad = op_test & ~memories_free;

    // Take the lowest code that applies
    reg [2:0] check_code;

    always @* begin
        if (header_bad) begin
            check_code = ERROR_HEADER;
        end else if (length_bad | tlast_bad) begin
            check_code = ERROR_LENGTH;
        end else if (address_bad) begin
            check_code = ERROR_ADDRESS;
        end else if (bank_bad) begin
            check_code = ERROR_BANK;
        end else if (room_bad) begin
            check_code = ERROR_ROOM;
        end else if (test_bad) begin
            check_code = ERROR_TEST;
        end else begin
            check_code = 3'd0;
        end
    end

    // SRAM write handshake
    wire write_pending = geo_wr_valid | diff_wr_valid | slip_wr_valid | nav_wr_valid;
    wire write_busy = (geo_wr_valid & ~geo_wr_ready)
                    | (diff_wr_valid & ~diff_wr_ready)
                    | (slip_wr_valid & ~slip_wr_ready)
                    | (nav_wr_valid & ~nav_wr_ready);
    wire word_writes = op_slip | op_nav | (op_wide & high_half);

    // Accept words
    reg ready_by_state;

    always @* begin
        case (state)
            ST_HEADER: ready_by_state = ~write_pending;
            ST_PAYLOAD: ready_by_state = ~(word_writes & write_busy);
            ST_DROP: ready_by_state = 1'b1;
            default: ready_by_state = 1'b0;
        endcase
    end

    assign rx_ready = ready_by_state & ~fabric_reset;

    wire word_taken = rx_valid & rx_ready;

    // Judge each payload word
    wire expected_last = (remaining == 12'd1);
    wire position_bad = (rx_last != expected_last);
    wire value_bad = op_reg & (rx_data[31:3] != 29'd0);
    wire payload_word = (state == ST_PAYLOAD) & word_taken & ~position_bad & ~value_bad;
    wire write_start = payload_word & word_writes;

    // Response framing
    wire response_load = ~status_valid | status_ready;
    reg  response_final;

    always @* begin
        case (response_kind)
            RESPONSE_STATUS: response_final = (response_index == 4'd10);
            RESPONSE_RESULT: response_final = (response_index == 4'd8);
            default: response_final = (response_index == 4'd2);
        endcase
    end

    // Start the self-test once the packet is complete
    assign test_start = (state == ST_FINISH) & ~write_pending & op_test;

    // Step through the packet
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= ST_HEADER;
            error_code <= 3'd0;
            count_error <= 1'b0;
            high_half <= 1'b0;
            response_kind <= RESPONSE_ERROR;
            scale <= 3'd0;
            commit_valid <= 1'b0;
            config_valid <= 1'b0;
            config_kind <= KIND_CONFIG_A;
        end else begin
            count_error <= 1'b0;
            commit_valid <= 1'b0;

            case (state)
                ST_HEADER: begin
                    if (word_taken) begin
                        state <= ST_CHECK;
                    end
                end

                // Check the header and set up the payload
                ST_CHECK: begin
                    high_half <= 1'b0;

                    if (fabric_reset) begin
                        state <= ST_HEADER;
                    end else if (check_code != 3'd0) begin
                        error_code <= check_code;
                        if (header_last) begin
                            count_error <= 1'b1;
                            response_kind <= RESPONSE_ERROR;
                            state <= ST_RESPOND;
                        end else begin
                            state <= ST_DROP;
                        end
                    end else if (header_last) begin
                        state <= ST_FINISH;
                    end else begin
                        state <= ST_PAYLOAD;
                    end
                end

                // Take payload words up to tlast
                ST_PAYLOAD: begin
                    if (fabric_reset) begin
                        state <= ST_HEADER;
                    end else if (word_taken & position_bad) begin
                        error_code <= ERROR_LENGTH;
                        if (rx_last) begin
                            count_error <= 1'b1;
                            response_kind <= RESPONSE_ERROR;
                            state <= ST_RESPOND;
                        end else begin
                            state <= ST_DROP;
                        end
                    end else if (word_taken & value_bad) begin
                        error_code <= ERROR_ADDRESS;
                        count_error <= 1'b1;
                        response_kind <= RESPONSE_ERROR;
                        state <= ST_RESPOND;
                    end else if (word_taken) begin
                        if (op_wide) begin
                            high_half <= ~high_half;
                        end
                        if (rx_last) begin
                            state <= ST_FINISH;
                        end
                    end
                end

                // Drop the rest of a packet in error
                ST_DROP: begin
                    if (fabric_reset) begin
                        state <= ST_HEADER;
                    end else if (word_taken & rx_last) begin
                        count_error <= 1'b1;
                        response_kind <= RESPONSE_ERROR;
                        state <= ST_RESPOND;
                    end
                end

                // Apply the packet once its last SRAM write is done
                ST_FINISH: begin
                    if (~write_pending) begin
                        if (op_reg) begin
                            scale <= held_word[2:0];
                        end
                        if (op_commit) begin
                            commit_valid <= 1'b1;
                        end

                        if (op_config) begin
                            config_valid <= 1'b1;
                            config_kind <= KIND_CONFIG_A;
                            state <= ST_CONFIG;
                        end else if (op_status & ~fabric_reset) begin
                            response_kind <= RESPONSE_STATUS;
                            state <= ST_RESPOND;
                        end else if (op_test) begin
                            state <= ST_TEST;
                        end else begin
                            state <= ST_HEADER;
                        end
                    end
                end

                // Wait for the self-test, which a fabric reset does not stop
                // The result goes out only if the fabric domain is running when the test
                // ends, as a truth record would.
                ST_TEST: begin
                    if (~test_running) begin
                        if (fabric_reset) begin
                            state <= ST_HEADER;
                        end else begin
                            response_kind <= RESPONSE_RESULT;
                            state <= ST_RESPOND;
                        end
                    end
                end

                // Send configuration words A, B and C
                ST_CONFIG: begin
                    if (config_ready) begin
                        config_kind <= config_kind + 4'd1;
                        if (config_kind == KIND_CONFIG_C) begin
                            config_valid <= 1'b0;
                            state <= ST_HEADER;
                        end
                    end
                end

                // Wait for the last response word
                ST_RESPOND: begin
                    if (fabric_reset) begin
                        state <= ST_HEADER;
                    end else if (response_load & response_final) begin
                        state <= ST_HEADER;
                    end
                end
            endcase
        end
    end

    // Track a configuration until its load edge
    // Only a strobe whose edge 0 comes after word C was granted ends the wait, so
    // config_waiting is set one cycle after the grant and a strobe in that cycle is ignored.
    wire config_granted = (state == ST_CONFIG) & config_ready & (config_kind == KIND_CONFIG_C);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            config_sent <= 1'b0;
            config_waiting <= 1'b0;
            config_load_wait <= 2'd0;
        end else begin
            config_sent <= config_granted;

            if (config_sent) begin
                config_waiting <= 1'b1;
            end else if (strobe_pending) begin
                config_waiting <= 1'b0;
            end

            // Count edges 1 to 4 of the strobe
            if (strobe_pending & config_waiting) begin
                config_load_wait <= 2'd3;
            end else if (config_load_wait != 2'd0) begin
                config_load_wait <= config_load_wait - 2'd1;
            end
        end
    end

    // Take the header
    wire header_clk;

    cpg_clock_gate u_header_gate (
        .clk         (clk),
        .enable      ((state == ST_HEADER) & word_taken),
        .test_enable (test_mode),
        .gated_clk   (header_clk)
    );

    always @(posedge header_clk or negedge rst_n) begin
        if (!rst_n) begin
            header <= 32'd0;
            header_last <= 1'b0;
        end else begin
            header <= rx_data;
            header_last <= rx_last;
        end
    end

    // Count the payload words left
    wire remaining_clk;

    cpg_clock_gate u_remaining_gate (
        .clk         (clk),
        .enable      ((state == ST_CHECK) | payload_word),
        .test_enable (test_mode),
        .gated_clk   (remaining_clk)
    );

    always @(posedge remaining_clk or negedge rst_n) begin
        if (!rst_n) begin
            remaining <= 12'd0;
        end else if (state == ST_CHECK) begin
            remaining <= length;
        end else begin
            remaining <= remaining - 12'd1;
        end
    end

    // Step the word address
    wire word_address_clk;

    cpg_clock_gate u_word_address_gate (
        .clk         (clk),
        .enable      ((state == ST_CHECK) | write_start),
        .test_enable (test_mode),
        .gated_clk   (word_address_clk)
    );

    always @(posedge word_address_clk or negedge rst_n) begin
        if (!rst_n) begin
            word_address <= 9'd0;
        end else if (state == ST_CHECK) begin
            if (op_slip) begin
                word_address <= {1'b0, slip_write_pointer[6:0], 1'b0};
            end else if (op_diff) begin
                word_address <= {1'b0, address[7:0]};
            end else begin
                word_address <= address[8:0];
            end
        end else begin
            word_address <= word_address + 9'd1;
        end
    end

    // Publish the slip events of a finished packet
    wire slip_pointer_clk;

    cpg_clock_gate u_slip_pointer_gate (
        .clk         (clk),
        .enable      ((state == ST_FINISH) & ~write_pending & op_slip),
        .test_enable (test_mode),
        .gated_clk   (slip_pointer_clk)
    );

    always @(posedge slip_pointer_clk or negedge rst_n) begin
        if (!rst_n) begin
            slip_write_pointer <= 8'd0;
        end else begin
            slip_write_pointer <= slip_write_pointer + length[8:1];
        end
    end

    // Hold payload words
    // The low half of a 64-bit word waits here for its high half, and a register word waits
    // here for tlast.
    wire held_word_clk;

    cpg_clock_gate u_held_word_gate (
        .clk         (clk),
        .enable      (payload_word & ~high_half),
        .test_enable (test_mode),
        .gated_clk   (held_word_clk)
    );

    always @(posedge held_word_clk) begin
        held_word <= rx_data;
    end

    // Collect and send the configuration words
    wire config_shift_in = payload_word & op_config;
    wire config_shift_out = (state == ST_CONFIG) & config_ready;
    wire config_clk;

    cpg_clock_gate u_config_gate (
        .clk         (clk),
        .enable      (config_shift_in | config_shift_out),
        .test_enable (test_mode),
        .gated_clk   (config_clk)
    );

    always @(posedge config_clk) begin
        if (config_shift_in) begin
            config_words <= {rx_data, config_words[191:32]};
        end else begin
            config_words <= {64'd0, config_words[191:64]};
        end
    end

    assign config_pair = address[4:0];
    assign config_data = config_words[63:0];
    assign commit_bank = address[0];

    // Request SRAM writes
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            geo_wr_valid <= 1'b0;
            diff_wr_valid <= 1'b0;
            slip_wr_valid <= 1'b0;
            nav_wr_valid <= 1'b0;
        end else begin
            if (geo_wr_ready) begin
                geo_wr_valid <= 1'b0;
            end
            if (diff_wr_ready) begin
                diff_wr_valid <= 1'b0;
            end
            if (slip_wr_ready) begin
                slip_wr_valid <= 1'b0;
            end
            if (nav_wr_ready) begin
                nav_wr_valid <= 1'b0;
            end
            if (write_start) begin
                geo_wr_valid <= op_geo;
                diff_wr_valid <= op_diff;
                slip_wr_valid <= op_slip;
                nav_wr_valid <= op_nav;
            end
        end
    end

    // Assemble the write address and data
    wire write_clk;

    cpg_clock_gate u_write_gate (
        .clk         (clk),
        .enable      (write_start),
        .test_enable (test_mode),
        .gated_clk   (write_clk)
    );

    always @(posedge write_clk or negedge rst_n) begin
        if (!rst_n) begin
            write_address <= 9'd0;
        end else begin
            write_address <= word_address;
        end
    end

    always @(posedge write_clk) begin
        write_data[63:32] <= rx_data;
        write_data[31:0] <= op_wide ? held_word : rx_data;
    end

    // Bit 8 of a geometry address carries the bank. It never takes a carry on a
    // written word, because the first word plus the word count is at most 256.
    assign geo_wr_bank = write_address[8];
    assign geo_wr_address = write_address[7:0];
    assign geo_wr_data = write_data;
    assign diff_wr_address = write_address[7:0];
    assign diff_wr_data = write_data;
    assign slip_wr_address = write_address[7:0];
    assign slip_wr_data = write_data[31:0];
    assign nav_wr_address = write_address;
    assign nav_wr_data = write_data[31:0];

    // Pick the response word
    reg [31:0] response_word;

    always @* begin
        if (response_kind == RESPONSE_RESULT) begin
            case (response_index)
                4'd0: response_word = RESULT_HEADER;
                4'd1: response_word = {26'd0, test_fail_flags};
                4'd2: response_word = {19'd0, test_cycles};
                4'd3: response_word = test_memory_words[31:0];
                4'd4: response_word = test_memory_words[63:32];
                4'd5: response_word = test_memory_words[95:64];
                4'd6: response_word = test_memory_words[127:96];
                4'd7: response_word = test_memory_words[159:128];
                default: response_word = test_memory_words[191:160];
            endcase
        end else if (response_kind == RESPONSE_STATUS) begin
            case (response_index)
                4'd0: response_word = STATUS_HEADER;
                4'd1: response_word = epoch_number;
                // A full slip queue holds 128 events, so the count also takes bit 11
                4'd2: response_word = {20'd0, queue_used, 2'd0, bank_in_use};
                4'd3: response_word = {16'd0, packet_errors};
                4'd4: response_word = {16'd0, bank_rejects};
                4'd5: response_word = {16'd0, epochs_not_applied};
                4'd6: response_word = {16'd0, slips_late};
                4'd7: response_word = {16'd0, slips_dropped};
                4'd8: response_word = {16'd0, truth_dropped};
                4'd9: response_word = {16'd0, truth_incomplete};
                default: response_word = {16'd0, preload_cycles};
            endcase
        end else begin
            case (response_index)
                4'd0: response_word = ERROR_PACKET_HEADER;
                4'd1: response_word = {29'd0, error_code};
                default: response_word = header;
            endcase
        end
    end

    // Send status, error and result packets
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            status_valid <= 1'b0;
            response_index <= 4'd0;
        end else if (fabric_reset) begin
            status_valid <= 1'b0;
            response_index <= 4'd0;
        end else if (response_load) begin
            if (state == ST_RESPOND) begin
                status_valid <= 1'b1;
                if (response_final) begin
                    response_index <= 4'd0;
                end else begin
                    response_index <= response_index + 4'd1;
                end
            end else begin
                status_valid <= 1'b0;
            end
        end
    end

    // Register the response word
    wire status_clk;

    cpg_clock_gate u_status_gate (
        .clk         (clk),
        .enable      (~fabric_reset & response_load & (state == ST_RESPOND)),
        .test_enable (test_mode),
        .gated_clk   (status_clk)
    );

    always @(posedge status_clk or negedge rst_n) begin
        if (!rst_n) begin
            status_data <= 32'd0;
            status_last <= 1'b0;
        end else begin
            status_data <= response_word;
            status_last <= response_final;
        end
    end

    // Count errors
    wire error_clk;
    wire bank_reject_clk;

    cpg_clock_gate u_error_gate (
        .clk         (clk),
        .enable      (count_error),
        .test_enable (test_mode),
        .gated_clk   (error_clk)
    );

    cpg_clock_gate u_bank_reject_gate (
        .clk         (clk),
        .enable      (count_error & (error_code == ERROR_BANK)),
        .test_enable (test_mode),
        .gated_clk   (bank_reject_clk)
    );

    always @(posedge error_clk or negedge rst_n) begin
        if (!rst_n) begin
            packet_errors <= 16'd0;
        end else begin
            packet_errors <= packet_errors + 16'd1;
        end
    end

    always @(posedge bank_reject_clk or negedge rst_n) begin
        if (!rst_n) begin
            bank_rejects <= 16'd0;
        end else begin
            bank_rejects <= bank_rejects + 16'd1;
        end
    end

endmodule
