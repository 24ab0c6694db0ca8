// Tile port registers

module cpg_tile_port (
    clk,
    rst_n,
    epoch_strobe,
    epoch_load,
    par_valid,
    par_pair,
    par_kind,
    par_data,
    truth_pair,
    truth_word,
    nav_rsp_valid,
    nav_rsp_pair,
    nav_rsp_word,
    nav_rsp_data,
    port_strobe,
    port_load,
    counter_next,
    pair_write,
    port_kind,
    port_data,
    pair_response,
    port_response_word,
    port_response_data,
    pair_request,
    pair_request_words,
    pair_grant,
    pair_enabled_in,
    pair_slip_free_in,
    pair_truth_words_0,
    pair_truth_words_1,
    sum_base_i,
    sum_base_q,
    sum_rover_i,
    sum_rover_q,
    psum_base_i,
    psum_base_q,
    psum_rover_i,
    psum_rover_q,
    truth_data,
    nav_req_valid,
    nav_req_pair,
    nav_req_word,
    slip_free,
    pair_enabled
);

    `include "cpg_config.vh"

    input  wire                         clk;
    input  wire                         rst_n;

    // Tile inputs
    input  wire                         epoch_strobe;
    input  wire                         epoch_load;
    input  wire                         par_valid;
    input  wire [2:0]                   par_pair;
    input  wire [3:0]                   par_kind;
    input  wire [63:0]                  par_data;
    input  wire [2:0]                   truth_pair;
    input  wire                         truth_word;
    input  wire                         nav_rsp_valid;
    input  wire [2:0]                   nav_rsp_pair;
    input  wire [3:0]                   nav_rsp_word;
    input  wire [31:0]                  nav_rsp_data;

    // Towards the pairs
    output reg                          port_strobe;
    output reg                          port_load;
    output wire [31:0]                  counter_next;
    output wire [PAIRS_PER_TILE-1:0]    pair_write;
    output reg  [3:0]                   port_kind;
    output reg  [63:0]                  port_data;
    output wire [PAIRS_PER_TILE-1:0]    pair_response;
    output reg  [3:0]                   port_response_word;
    output reg  [31:0]                  port_response_data;
    input  wire [PAIRS_PER_TILE-1:0]    pair_request;
    input  wire [4*PAIRS_PER_TILE-1:0]  pair_request_words;
    output wire [PAIRS_PER_TILE-1:0]    pair_grant;
    input  wire [PAIRS_PER_TILE-1:0]    pair_enabled_in;
    input  wire [PAIRS_PER_TILE-1:0]    pair_slip_free_in;
    input  wire [64*PAIRS_PER_TILE-1:0] pair_truth_words_0;
    input  wire [64*PAIRS_PER_TILE-1:0] pair_truth_words_1;
    input  wire [18:0]                  sum_base_i;
    input  wire [18:0]                  sum_base_q;
    input  wire [18:0]                  sum_rover_i;
    input  wire [18:0]                  sum_rover_q;

    // Tile outputs
    output reg  [18:0]                  psum_base_i;
    output reg  [18:0]                  psum_base_q;
    output reg  [18:0]                  psum_rover_i;
    output reg  [18:0]                  psum_rover_q;
    output reg  [63:0]                  truth_data;
    output reg                          nav_req_valid;
    output reg  [2:0]                   nav_req_pair;
    output reg  [3:0]                   nav_req_word;
    output reg  [PAIRS_PER_TILE-1:0]    slip_free;
    output reg  [PAIRS_PER_TILE-1:0]    pair_enabled;

    reg                                 counter_strobe;
    reg  [31:0]                         counter;
    reg                                 port_valid;
    reg  [2:0]                          port_pair;
    reg                                 port_response_valid;
    reg  [2:0]                          port_response_pair;
    reg  [2:0]                          port_truth_pair;
    reg                                 port_truth_word;

    reg  [63:0]                         truth_selected;
    reg                                 request_any;
    reg  [2:0]                          request_pair;
    reg  [3:0]                          request_word;
    reg  [PAIRS_PER_TILE-1:0]           grant;

    // Register the inputs
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            port_strobe <= 1'b0;
            port_load <= 1'b0;
            port_valid <= 1'b0;
            port_pair <= 3'd0;
            port_kind <= 4'd0;
            port_data <= 64'd0;
            port_response_valid <= 1'b0;
            port_response_pair <= 3'd0;
            port_response_word <= 4'd0;
            port_response_data <= 32'd0;
            port_truth_pair <= 3'd0;
            port_truth_word <= 1'b0;
        end else begin
            port_strobe <= epoch_strobe;
            port_load <= epoch_load;
            port_valid <= par_valid;
            port_pair <= par_pair;
            port_kind <= par_kind;
            port_data <= par_data;
            port_response_valid <= nav_rsp_valid;
            port_response_pair <= nav_rsp_pair;
            port_response_word <= nav_rsp_word;
            port_response_data <= nav_rsp_data;
            port_truth_pair <= truth_pair;
            port_truth_word <= truth_word;
        end
    end

    // Decode the pair
    genvar n;
    generate
        for (n = 0; n < PAIRS_PER_TILE; n = n + 1) begin : g_select
            assign pair_write[n] = port_valid & (port_pair == n);
            assign pair_response[n] = port_response_valid & (port_response_pair == n);
        end
    endgenerate

    // Clear the sample counter on the load edge, through a strobe stage of its own
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            counter_strobe <= 1'b0;
        end else begin
            counter_strobe <= port_strobe;
        end
    end

    assign counter_next = counter_strobe ? 32'd0 : counter + 32'd1;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            counter <= 32'd0;
        end else begin
            counter <= counter_next;
        end
    end

    // Select the truth word, zero for a missing pair
    always @(*) begin : truth_mux
        integer p;
        truth_selected = 64'd0;
        for (p = 0; p < PAIRS_PER_TILE; p = p + 1) begin
            if (port_truth_pair == p[2:0]) begin
                truth_selected = port_truth_word ? pair_truth_words_1[64*p +: 64] : pair_truth_words_0[64*p +: 64];
            end
        end
    end

    // Grant the lowest requesting pair
    always @(*) begin : request_arbiter
        integer p;
        request_any = 1'b0;
        request_pair = 3'd0;
        request_word = 4'd0;
        grant = {PAIRS_PER_TILE{1'b0}};
        for (p = PAIRS_PER_TILE - 1; p >= 0; p = p - 1) begin
            if (pair_request[p]) begin
                request_any = 1'b1;
                request_pair = p[2:0];
                request_word = pair_request_words[4*p +: 4];
                grant = {PAIRS_PER_TILE{1'b0}};
                grant[p] = 1'b1;
            end
        end
    end

    assign pair_grant = grant;

    // Register the outputs
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            psum_base_i <= 19'd0;
            psum_base_q <= 19'd0;
            psum_rover_i <= 19'd0;
            psum_rover_q <= 19'd0;
            truth_data <= 64'd0;
            nav_req_valid <= 1'b0;
            nav_req_pair <= 3'd0;
            nav_req_word <= 4'd0;
            slip_free <= {PAIRS_PER_TILE{1'b1}};
            pair_enabled <= {PAIRS_PER_TILE{1'b0}};
        end else begin
            psum_base_i <= sum_base_i;
            psum_base_q <= sum_base_q;
            psum_rover_i <= sum_rover_i;
            psum_rover_q <= sum_rover_q;
            truth_data <= truth_selected;
            nav_req_valid <= request_any;
            nav_req_pair <= request_pair;
            nav_req_word <= request_word;
            slip_free <= pair_slip_free_in;
            pair_enabled <= pair_enabled_in;
        end
    end

endmodule
