// Channel tile

module cpg_tile (
    clk_sample,
    rst_sample_n,
    epoch_strobe,
    epoch_load,
    par_valid,
    par_pair,
    par_kind,
    par_data,
    psum_base_i,
    psum_base_q,
    psum_rover_i,
    psum_rover_q,
    truth_pair,
    truth_word,
    truth_data,
    nav_req_valid,
    nav_req_pair,
    nav_req_word,
    nav_rsp_valid,
    nav_rsp_pair,
    nav_rsp_word,
    nav_rsp_data,
    slip_free,
    pair_enabled,
    scan_en,
    test_mode,
    scan_in,
    scan_out
);

    `include "cpg_config.vh"

    input  wire                      clk_sample;
    input  wire                      rst_sample_n;
    input  wire                      epoch_strobe;
    input  wire                      epoch_load;
    input  wire                      par_valid;
    input  wire [2:0]                par_pair;
    input  wire [3:0]                par_kind;
    input  wire [63:0]               par_data;
    output wire [18:0]               psum_base_i;
    output wire [18:0]               psum_base_q;
    output wire [18:0]               psum_rover_i;
    output wire [18:0]               psum_rover_q;
    input  wire [2:0]                truth_pair;
    input  wire                      truth_word;
    output wire [63:0]               truth_data;
    output wire                      nav_req_valid;
    output wire [2:0]                nav_req_pair;
    output wire [3:0]                nav_req_word;
    input  wire                      nav_rsp_valid;
    input  wire [2:0]                nav_rsp_pair;
    input  wire [3:0]                nav_rsp_word;
    input  wire [31:0]               nav_rsp_data;
    output wire [PAIRS_PER_TILE-1:0] slip_free;
    output wire [PAIRS_PER_TILE-1:0] pair_enabled;
    input  wire                      scan_en;
    input  wire                      test_mode;
    input  wire [7:0]                scan_in;
    output wire [7:0]                scan_out;

    wire                         port_strobe;
    wire                         port_load;
    wire [31:0]                  counter_next;
    wire [PAIRS_PER_TILE-1:0]    pair_write;
    wire [3:0]                   port_kind;
    wire [63:0]                  port_data;
    wire [PAIRS_PER_TILE-1:0]    pair_response;
    wire [3:0]                   port_response_word;
    wire [31:0]                  port_response_data;
    wire [PAIRS_PER_TILE-1:0]    pair_request;
    wire [4*PAIRS_PER_TILE-1:0]  pair_request_words;
    wire [PAIRS_PER_TILE-1:0]    pair_grant;
    wire [PAIRS_PER_TILE-1:0]    enabled;
    wire [PAIRS_PER_TILE-1:0]    pair_slip_free;
    wire [64*PAIRS_PER_TILE-1:0] truth_words_0;
    wire [64*PAIRS_PER_TILE-1:0] truth_words_1;
    wire [16*PAIRS_PER_TILE-1:0] products_base_i;
    wire [16*PAIRS_PER_TILE-1:0] products_base_q;
    wire [16*PAIRS_PER_TILE-1:0] products_rover_i;
    wire [16*PAIRS_PER_TILE-1:0] products_rover_q;
    wire [18:0]                  sum_base_i;
    wire [18:0]                  sum_base_q;
    wire [18:0]                  sum_rover_i;
    wire [18:0]                  sum_rover_q;

    // Tie off scan out, because the chains are stitched after synthesis
    assign scan_out = 8'd0;

    // Register the ports
    cpg_tile_port u_port (
        .clk                (clk_sample),
        .rst_n              (rst_sample_n),
        .epoch_strobe       (epoch_strobe),
        .epoch_load         (epoch_load),
        .par_valid          (par_valid),
        .par_pair           (par_pair),
        .par_kind           (par_kind),
        .par_data           (par_data),
        .truth_pair         (truth_pair),
        .truth_word         (truth_word),
        .nav_rsp_valid      (nav_rsp_valid),
        .nav_rsp_pair       (nav_rsp_pair),
        .nav_rsp_word       (nav_rsp_word),
        .nav_rsp_data       (nav_rsp_data),
        .port_strobe        (port_strobe),
        .port_load          (port_load),
        .counter_next       (counter_next),
        .pair_write         (pair_write),
        .port_kind          (port_kind),
        .port_data          (port_data),
        .pair_response      (pair_response),
        .port_response_word (port_response_word),
        .port_response_data (port_response_data),
        .pair_request       (pair_request),
        .pair_request_words (pair_request_words),
        .pair_grant         (pair_grant),
        .pair_enabled_in    (enabled),
        .pair_slip_free_in  (pair_slip_free),
        .pair_truth_words_0 (truth_words_0),
        .pair_truth_words_1 (truth_words_1),
        .sum_base_i         (sum_base_i),
        .sum_base_q         (sum_base_q),
        .sum_rover_i        (sum_rover_i),
        .sum_rover_q        (sum_rover_q),
        .psum_base_i        (psum_base_i),
        .psum_base_q        (psum_base_q),
        .psum_rover_i       (psum_rover_i),
        .psum_rover_q       (psum_rover_q),
        .truth_data         (truth_data),
        .nav_req_valid      (nav_req_valid),
        .nav_req_pair       (nav_req_pair),
        .nav_req_word       (nav_req_word),
        .slip_free          (slip_free),
        .pair_enabled       (pair_enabled)
    );

    // Place the pairs
    genvar n;
    generate
        for (n = 0; n < PAIRS_PER_TILE; n = n + 1) begin : g_pair
            cpg_pair u_pair (
                .clk               (clk_sample),
                .rst_n             (rst_sample_n),
                .test_mode         (test_mode),
                .port_strobe       (port_strobe),
                .port_load         (port_load),
                .par_write         (pair_write[n]),
                .par_kind          (port_kind),
                .par_data          (port_data),
                .counter_next      (counter_next),
                .nav_grant         (pair_grant[n]),
                .nav_request       (pair_request[n]),
                .nav_request_word  (pair_request_words[4*n +: 4]),
                .nav_response      (pair_response[n]),
                .nav_response_word (port_response_word),
                .nav_response_data (port_response_data),
                .product_base_i    (products_base_i[16*n +: 16]),
                .product_base_q    (products_base_q[16*n +: 16]),
                .product_rover_i   (products_rover_i[16*n +: 16]),
                .product_rover_q   (products_rover_q[16*n +: 16]),
                .enabled           (enabled[n]),
                .slip_free         (pair_slip_free[n]),
                .truth_word_0      (truth_words_0[64*n +: 64]),
                .truth_word_1      (truth_words_1[64*n +: 64])
            );
        end
    endgenerate

    // Sum the pairs
    cpg_tile_sum u_sum (
        .clk              (clk_sample),
        .rst_n            (rst_sample_n),
        .enabled          (enabled),
        .products_base_i  (products_base_i),
        .products_base_q  (products_base_q),
        .products_rover_i (products_rover_i),
        .products_rover_q (products_rover_q),
        .sum_base_i       (sum_base_i),
        .sum_base_q       (sum_base_q),
        .sum_rover_i      (sum_rover_i),
        .sum_rover_q      (sum_rover_q)
    );

endmodule
