// Truth collector

module cpg_truth_collector (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        fabric_reset,
    input  wire        strobe,
    input  wire [31:0] epoch_number,
    input  wire [3:0]  record_status,
    output reg  [2:0]  truth_pair,
    output reg         truth_word,
    input  wire [63:0] truth_data_0,
    input  wire [63:0] truth_data_1,
    input  wire [63:0] truth_data_2,
    input  wire [63:0] truth_data_3,
    output reg         record_valid,
    output reg  [31:0] record_data,
    output reg         record_last,
    input  wire        record_ready,
    output reg  [15:0] truth_dropped,
    output reg  [15:0] truth_incomplete,
    input  wire        test_mode
);

    `include "cpg_config.vh"

    localparam PAIRS = 4 * PAIRS_PER_TILE;
    localparam [1:0] LAST_TILE = 2'd3;
    localparam [2:0] LAST_LOCAL = PAIRS_PER_TILE - 1;

    localparam [11:0] RECORD_LENGTH = 4 * PAIRS + 3;
    localparam [31:0] RECORD_HEADER = {4'hD, 4'h1, 12'h000, RECORD_LENGTH};
    localparam [31:0] TRAILER_WHOLE = 32'hE0D0_0000;
    localparam [31:0] TRAILER_CUT = 32'hE0D0_0001;
    localparam [6:0]  PAIR_WORDS = 4 * PAIRS;

    // Truth data for a select is in the top's capture registers 4 edges after the select
    // changes. The first read of a record waits 4 edges longer, so the tiles have captured
    // the new epoch before it is read.
    localparam [3:0] SELECT_WAIT = 4'd4;
    localparam [3:0] FIRST_WAIT = 4'd8;

    localparam [2:0] STAGE_IDLE = 3'd0;
    localparam [2:0] STAGE_EPOCH = 3'd1;
    localparam [2:0] STAGE_STATUS = 3'd2;
    localparam [2:0] STAGE_PAIRS = 3'd3;
    localparam [2:0] STAGE_TRAILER = 3'd4;

    reg        reading;
    reg [1:0]  truth_tile;
    reg [3:0]  settle;
    reg [63:0] hold;
    reg [1:0]  hold_count;
    reg [2:0]  stage;
    reg        start_pending;
    reg        cut;
    reg [6:0]  pair_words_left;
    reg [31:0] record_epoch;
    reg [3:0]  record_flags;
    reg [3:0]  sent_flags;

    // Accept strobes while the fabric side runs
    wire strobe_taken = strobe & ~fabric_reset;
    wire strobe_dropped = strobe & fabric_reset;

    // Pick the tile of the selected pair
    reg [63:0] tile_data;

    always @* begin
        case (truth_tile)
            2'd0: tile_data = truth_data_0;
            2'd1: tile_data = truth_data_1;
            2'd2: tile_data = truth_data_2;
            default: tile_data = truth_data_3;
        endcase
    end

    // Step through the selects
    wire last_local = (truth_pair == LAST_LOCAL);
    wire last_select = truth_word & last_local & (truth_tile == LAST_TILE);
    wire sample = reading & (settle == 4'd0) & (hold_count == 2'd0);

    // Emit the record words
    // The header is taken on the edge that leaves the epoch stage. A record cut after that
    // still sends its epoch and status words, so the cut trailer waits for the pair stage.
    wire output_load = ~record_valid | record_ready;
    wire header_taken = output_load & (stage == STAGE_EPOCH);
    wire words_done = (stage == STAGE_PAIRS) | (stage == STAGE_TRAILER);
    wire emit_cut = output_load & cut & words_done;
    wire emit_whole = output_load & ~cut & (stage == STAGE_TRAILER);
    wire emit_pair = output_load & ~cut & (stage == STAGE_PAIRS) & (hold_count != 2'd0);
    wire record_alive = ((stage != STAGE_IDLE) & ~emit_cut & ~emit_whole) | start_pending;
    wire record_open = header_taken | (stage == STAGE_STATUS) | (words_done & ~emit_cut & ~emit_whole);

    // A header still waiting, or loaded on this edge, serves the record of a new strobe
    wire header_waiting = ((stage == STAGE_EPOCH) & ~output_load) | ((stage == STAGE_IDLE) & start_pending & output_load);

    // Read the tiles
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reading <= 1'b0;
            truth_pair <= 3'd0;
            truth_word <= 1'b0;
            truth_tile <= 2'd0;
            settle <= 4'd0;
            hold_count <= 2'd0;
        end else if (fabric_reset) begin
            reading <= 1'b0;
            hold_count <= 2'd0;
        end else if (strobe_taken) begin
            reading <= 1'b1;
            truth_pair <= 3'd0;
            truth_word <= 1'b0;
            truth_tile <= 2'd0;
            settle <= FIRST_WAIT;
            hold_count <= 2'd0;
        end else begin
            if (settle != 4'd0) begin
                settle <= settle - 4'd1;
            end

            if (sample) begin
                hold_count <= 2'd2;
                settle <= SELECT_WAIT;
                truth_word <= ~truth_word;
                if (last_select) begin
                    reading <= 1'b0;
                end
                if (truth_word & last_local) begin
                    truth_pair <= 3'd0;
                    truth_tile <= truth_tile + 2'd1;
                end else if (truth_word) begin
                    truth_pair <= truth_pair + 3'd1;
                end
            end else if (emit_pair) begin
                hold_count <= hold_count - 2'd1;
            end
        end
    end

    // Hold the sampled word in record order
    // Word 1 goes out high half first, so its halves are swapped here. The high half loads
    // only on a sample and the low half also on each word sent, so each has its own gate.
    wire hold_high_clk;
    wire hold_low_clk;

    cpg_clock_gate u_hold_high_gate (
        .clk         (clk),
        .enable      (sample),
        .test_enable (test_mode),
        .gated_clk   (hold_high_clk)
    );

    cpg_clock_gate u_hold_low_gate (
        .clk         (clk),
        .enable      (sample | emit_pair),
        .test_enable (test_mode),
        .gated_clk   (hold_low_clk)
    );

    always @(posedge hold_high_clk) begin
        if (truth_word) begin
            hold[63:32] <= tile_data[31:0];
        end else begin
            hold[63:32] <= tile_data[63:32];
        end
    end

    always @(posedge hold_low_clk) begin
        if (sample) begin
            if (truth_word) begin
                hold[31:0] <= tile_data[63:32];
            end else begin
                hold[31:0] <= tile_data[31:0];
            end
        end else begin
            hold[31:0] <= hold[63:32];
        end
    end

    // Build the record
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            record_valid <= 1'b0;
            record_data <= 32'd0;
            record_last <= 1'b0;
            stage <= STAGE_IDLE;
            start_pending <= 1'b0;
            cut <= 1'b0;
            pair_words_left <= 7'd0;
            sent_flags <= 4'd0;
        end else if (fabric_reset) begin
            record_valid <= 1'b0;
            stage <= STAGE_IDLE;
            start_pending <= 1'b0;
            cut <= 1'b0;
        end else begin
            if (emit_cut) begin
                record_valid <= 1'b1;
                record_data <= TRAILER_CUT;
                record_last <= 1'b1;
                stage <= STAGE_IDLE;
                cut <= 1'b0;
            end else if (output_load) begin
                case (stage)
                    STAGE_IDLE: begin
                        record_valid <= start_pending;
                        record_data <= RECORD_HEADER;
                        record_last <= 1'b0;
                        if (start_pending) begin
                            stage <= STAGE_EPOCH;
                            start_pending <= 1'b0;
                        end
                    end
                    STAGE_EPOCH: begin
                        record_valid <= 1'b1;
                        record_data <= record_epoch;
                        sent_flags <= record_flags;
                        stage <= STAGE_STATUS;
                    end
                    STAGE_STATUS: begin
                        record_valid <= 1'b1;
                        record_data <= {28'd0, sent_flags};
                        stage <= STAGE_PAIRS;
                        pair_words_left <= PAIR_WORDS;
                    end
                    STAGE_PAIRS: begin
                        record_valid <= emit_pair;
                        record_data <= hold[31:0];
                        if (emit_pair) begin
                            pair_words_left <= pair_words_left - 7'd1;
                        end
                        if (emit_pair & (pair_words_left == 7'd1)) begin
                            stage <= STAGE_TRAILER;
                        end
                    end
                    default: begin
                        record_valid <= 1'b1;
                        record_data <= TRAILER_WHOLE;
                        record_last <= 1'b1;
                        stage <= STAGE_IDLE;
                    end
                endcase
            end

            // Start a record on each strobe
            // A record whose header was taken is cut. One whose header was not taken is
            // dropped, and a header that waits goes out for the new record.
            if (strobe_taken) begin
                if (~header_waiting) begin
                    start_pending <= 1'b1;
                end
                if (record_open) begin
                    cut <= 1'b1;
                end
            end
        end
    end

    // Take the epoch and status of a new record
    wire record_clk;

    cpg_clock_gate u_record_gate (
        .clk         (clk),
        .enable      (strobe_taken),
        .test_enable (test_mode),
        .gated_clk   (record_clk)
    );

    always @(posedge record_clk or negedge rst_n) begin
        if (!rst_n) begin
            record_epoch <= 32'd0;
            record_flags <= 4'd0;
        end else begin
            record_epoch <= epoch_number;
            record_flags <= record_status;
        end
    end

    // Count records cut or dropped
    wire dropped_clk;
    wire incomplete_clk;

    cpg_clock_gate u_dropped_gate (
        .clk         (clk),
        .enable      (strobe_dropped),
        .test_enable (test_mode),
        .gated_clk   (dropped_clk)
    );

    cpg_clock_gate u_incomplete_gate (
        .clk         (clk),
        .enable      (strobe_taken & record_alive),
        .test_enable (test_mode),
        .gated_clk   (incomplete_clk)
    );

    always @(posedge dropped_clk or negedge rst_n) begin
        if (!rst_n) begin
            truth_dropped <= 16'd0;
        end else begin
            truth_dropped <= truth_dropped + 16'd1;
        end
    end

    always @(posedge incomplete_clk or negedge rst_n) begin
        if (!rst_n) begin
            truth_incomplete <= 16'd0;
        end else begin
            truth_incomplete <= truth_incomplete + 16'd1;
        end
    end

endmodule
