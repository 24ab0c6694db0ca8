// Geometry feeder

module cpg_geometry_feeder (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        strobe,
    input  wire        load,
    input  wire [31:0] epoch_number,
    output wire [3:0]  preload_status,

    input  wire        commit_valid,
    input  wire        commit_bank,
    output reg  [1:0]  bank_in_use,

    input  wire        geo_wr_valid,
    input  wire        geo_wr_bank,
    input  wire [7:0]  geo_wr_address,
    input  wire [63:0] geo_wr_data,
    output wire        geo_wr_ready,

    input  wire        diff_wr_valid,
    input  wire [7:0]  diff_wr_address,
    input  wire [63:0] diff_wr_data,
    output wire        diff_wr_ready,

    output wire        geo_a_enable,
    output wire        geo_a_write,
    output wire [7:0]  geo_a_address,
    output wire [63:0] geo_a_write_data,
    input  wire [63:0] geo_a_read_data,

    output wire        geo_b_enable,
    output wire        geo_b_write,
    output wire [7:0]  geo_b_address,
    output wire [63:0] geo_b_write_data,
    input  wire [63:0] geo_b_read_data,

    output wire        diff_enable,
    output wire        diff_write,
    output wire [7:0]  diff_address,
    output wire [63:0] diff_write_data,
    input  wire [63:0] diff_read_data,

    output wire        preload_valid,
    output wire [4:0]  preload_pair,
    output wire [3:0]  preload_kind,
    output wire [63:0] preload_data,
    input  wire        preload_ready,

    output reg  [15:0] epochs_not_applied,
    output reg  [15:0] preload_cycles,

    input  wire        test_mode
);

    `include "cpg_config.vh"

    localparam PAIRS = 4 * PAIRS_PER_TILE;
    localparam [4:0] LAST_PAIR = PAIRS - 1;

    localparam WAIT_COMMIT  = 3'd0;
    localparam HEADER_WAIT  = 3'd1;
    localparam HEADER_CHECK = 3'd2;
    localparam SENDING      = 3'd3;
    localparam DONE         = 3'd4;
    localparam MISMATCH     = 3'd5;

    reg  [2:0]   state;
    reg  [31:0]  target_epoch;
    reg  [4:0]   read_pair;
    reg  [1:0]   read_step;
    reg  [7:0]   read_address;
    reg          reads_done;

    reg          stage1_valid;
    reg  [1:0]   stage1_kind;
    reg  [4:0]   stage1_pair;
    reg          stage2_valid;
    reg  [1:0]   stage2_kind;
    reg  [4:0]   stage2_pair;

    reg  [255:0] fifo_data;
    reg  [7:0]   fifo_kind;
    reg  [19:0]  fifo_pair;
    reg  [1:0]   fifo_write_pointer;
    reg  [1:0]   fifo_read_pointer;
    reg  [2:0]   fifo_count;
    reg  [2:0]   words_pending;

    reg          counting;
    reg  [15:0]  cycle_count;

    // Target epoch and its bank
    wire        target_bank = target_epoch[2];
    wire        target_committed = bank_in_use[target_bank];
    wire [63:0] geo_read_data = target_bank ? geo_b_read_data : geo_a_read_data;
    wire        header_match = geo_read_data[31:0] == target_epoch;

    // Issue reads while the word buffer has room
    wire        buffer_room = words_pending != 3'd4;
    wire        read_header = (state == WAIT_COMMIT) & target_committed & ~strobe;
    wire        read_word = (state == SENDING) & ~reads_done & buffer_room & ~strobe;
    wire        read_geo = read_header | (read_word & (read_step != 2'd3));
    wire        read_diff = read_word & (read_step == 2'd3);
    wire [7:0]  geo_address = read_header ? {target_epoch[1:0], 6'd0} : read_address;
    wire        read_geo_a = read_geo & ~target_bank;
    wire        read_geo_b = read_geo & target_bank;

    // Share the SRAM ports with host writes
    assign geo_a_enable = read_geo_a | (geo_wr_valid & ~geo_wr_bank);
    assign geo_a_write = ~read_geo_a;
    assign geo_a_address = read_geo_a ? geo_address : geo_wr_address;
    assign geo_a_write_data = geo_wr_data;

    assign geo_b_enable = read_geo_b | (geo_wr_valid & geo_wr_bank);
    assign geo_b_write = ~read_geo_b;
    assign geo_b_address = read_geo_b ? geo_address : geo_wr_address;
    assign geo_b_write_data = geo_wr_data;

    assign geo_wr_ready = geo_wr_bank ? ~read_geo_b : ~read_geo_a;

    assign diff_enable = read_diff | diff_wr_valid;
    assign diff_write = ~read_diff;
    assign diff_address = read_diff ? {target_epoch[2:0], read_pair} : diff_wr_address;
    assign diff_write_data = diff_wr_data;

    assign diff_wr_ready = ~read_diff;

    // Offer the head word to the bus
    wire [1:0]  head_kind = fifo_kind[2*fifo_read_pointer +: 2];
    wire [4:0]  head_pair = fifo_pair[5*fifo_read_pointer +: 5];
    wire        pop = preload_valid & preload_ready;
    wire        push = stage2_valid & ~strobe;
    wire        last_word = pop & (head_pair == LAST_PAIR) & (head_kind == 2'd3);

    assign preload_valid = (fifo_count != 3'd0) & ~strobe;
    assign preload_pair = head_pair;
    assign preload_kind = {2'd0, head_kind};
    assign preload_data = fifo_data[64*fifo_read_pointer +: 64];

    // Report the preload state
    assign preload_status[0] = state == DONE;
    assign preload_status[1] = state == MISMATCH;
    assign preload_status[2] = (state == WAIT_COMMIT) & ~target_committed;
    assign preload_status[3] = ~preload_status[0] & ~preload_status[1] & ~preload_status[2];

    // Aim at the epoch after the current one
    wire target_clk;

    cpg_clock_gate u_target_gate (
        .clk         (clk),
        .enable      (strobe),
        .test_enable (test_mode),
        .gated_clk   (target_clk)
    );

    always @(posedge target_clk or negedge rst_n) begin
        if (!rst_n) begin
            target_epoch <= 32'd0;
        end else begin
            target_epoch <= epoch_number + 32'd1;
        end
    end

    // Step through the slot
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= WAIT_COMMIT;
            read_pair <= 5'd0;
            read_step <= 2'd0;
            reads_done <= 1'b0;
        end else if (strobe) begin
            state <= WAIT_COMMIT;
        end else begin
            case (state)
                WAIT_COMMIT: begin
                    if (target_committed) begin
                        state <= HEADER_WAIT;
                    end
                    read_pair <= 5'd0;
                    read_step <= 2'd0;
                    reads_done <= 1'b0;
                end
                HEADER_WAIT: begin
                    state <= HEADER_CHECK;
                end
                HEADER_CHECK: begin
                    if (header_match) begin
                        state <= SENDING;
                    end else begin
                        state <= MISMATCH;
                    end
                end
                SENDING: begin
                    if (read_word) begin
                        read_step <= read_step + 2'd1;
                        if (read_step == 2'd3) begin
                            read_pair <= read_pair + 5'd1;
                            if (read_pair == LAST_PAIR) begin
                                reads_done <= 1'b1;
                            end
                        end
                    end
                    if (last_word) begin
                        state <= DONE;
                    end
                end
                default: begin
                    state <= state;
                end
            endcase
        end
    end

    // Restart the read address in WAIT_COMMIT and step it while sending
    wire read_address_clk;

    cpg_clock_gate u_read_address_gate (
        .clk         (clk),
        .enable      ((~strobe & (state == WAIT_COMMIT)) | ((state == SENDING) & read_geo)),
        .test_enable (test_mode),
        .gated_clk   (read_address_clk)
    );

    always @(posedge read_address_clk or negedge rst_n) begin
        if (!rst_n) begin
            read_address <= 8'd0;
        end else if (state == WAIT_COMMIT) begin
            read_address <= {target_epoch[1:0], 6'd1};
        end else begin
            read_address <= read_address + 8'd1;
        end
    end

    // Track reads in flight
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage1_valid <= 1'b0;
            stage2_valid <= 1'b0;
        end else begin
            stage1_valid <= read_word;
            stage2_valid <= stage1_valid & ~strobe;
        end
    end

    // Count words read and not yet sent
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            words_pending <= 3'd0;
        end else if (strobe) begin
            words_pending <= 3'd0;
        end else begin
            words_pending <= words_pending + {2'd0, read_word} - {2'd0, pop};
        end
    end

    always @(posedge clk) begin
        stage1_kind <= read_step;
        stage1_pair <= read_pair;
        stage2_kind <= stage1_kind;
        stage2_pair <= stage1_pair;
    end

    // Buffer words for the bus
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fifo_write_pointer <= 2'd0;
            fifo_read_pointer <= 2'd0;
            fifo_count <= 3'd0;
        end else if (strobe) begin
            fifo_write_pointer <= 2'd0;
            fifo_read_pointer <= 2'd0;
            fifo_count <= 3'd0;
        end else begin
            if (push) begin
                fifo_write_pointer <= fifo_write_pointer + 2'd1;
            end
            if (pop) begin
                fifo_read_pointer <= fifo_read_pointer + 2'd1;
            end
            fifo_count <= fifo_count + {2'd0, push} - {2'd0, pop};
        end
    end

    // Write each buffer entry on its own gated clock
    wire [63:0] push_data = (stage2_kind == 2'd3) ? diff_read_data : geo_read_data;

    genvar e;
    generate
        for (e = 0; e < 4; e = e + 1) begin : g_entry
            wire entry_clk;

            cpg_clock_gate u_entry_gate (
                .clk         (clk),
                .enable      (push & (fifo_write_pointer == e)),
                .test_enable (test_mode),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk) begin
                fifo_data[64*e +: 64] <= push_data;
                fifo_kind[2*e +: 2] <= stage2_kind;
                fifo_pair[5*e +: 5] <= stage2_pair;
            end
        end
    endgenerate

    // Count bus cycles of the preload
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            counting <= 1'b0;
        end else if (strobe) begin
            counting <= 1'b0;
        end else begin
            if (~counting & pop) begin
                counting <= 1'b1;
            end
            if (last_word) begin
                counting <= 1'b0;
            end
        end
    end

    wire cycle_count_clk;
    wire preload_cycles_clk;

    cpg_clock_gate u_cycle_count_gate (
        .clk         (clk),
        .enable      (~strobe & (counting | pop)),
        .test_enable (test_mode),
        .gated_clk   (cycle_count_clk)
    );

    cpg_clock_gate u_preload_cycles_gate (
        .clk         (clk),
        .enable      (~strobe & last_word),
        .test_enable (test_mode),
        .gated_clk   (preload_cycles_clk)
    );

    always @(posedge cycle_count_clk or negedge rst_n) begin
        if (!rst_n) begin
            cycle_count <= 16'd0;
        end else if (counting) begin
            cycle_count <= cycle_count + 16'd1;
        end else begin
            cycle_count <= 16'd1;
        end
    end

    always @(posedge preload_cycles_clk or negedge rst_n) begin
        if (!rst_n) begin
            preload_cycles <= 16'd0;
        end else begin
            preload_cycles <= cycle_count + 16'd1;
        end
    end

    // Hold bank commits until release
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bank_in_use <= 2'b00;
        end else begin
            if (strobe & (epoch_number[1:0] == 2'd3)) begin
                bank_in_use[epoch_number[2]] <= 1'b0;
            end
            if (commit_valid) begin
                bank_in_use[commit_bank] <= 1'b1;
            end
        end
    end

    // Count epochs that did not load
    wire not_applied_clk;

    cpg_clock_gate u_not_applied_gate (
        .clk         (clk),
        .enable      (strobe & ~load),
        .test_enable (test_mode),
        .gated_clk   (not_applied_clk)
    );

    always @(posedge not_applied_clk or negedge rst_n) begin
        if (!rst_n) begin
            epochs_not_applied <= 16'd0;
        end else begin
            epochs_not_applied <= epochs_not_applied + 16'd1;
        end
    end

endmodule
