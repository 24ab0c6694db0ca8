// Channel pair

module cpg_pair (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_mode,
    input  wire        port_strobe,
    input  wire        port_load,
    input  wire        par_write,
    input  wire [3:0]  par_kind,
    input  wire [63:0] par_data,
    input  wire [31:0] counter_next,
    input  wire        nav_grant,
    output wire        nav_request,
    output wire [3:0]  nav_request_word,
    input  wire        nav_response,
    input  wire [3:0]  nav_response_word,
    input  wire [31:0] nav_response_data,
    output wire [15:0] product_base_i,
    output wire [15:0] product_base_q,
    output wire [15:0] product_rover_i,
    output wire [15:0] product_rover_q,
    output reg         enabled,
    output wire        slip_free,
    output reg  [63:0] truth_word_0,
    output reg  [63:0] truth_word_1
);

    // Free-running control
    reg         strobe;
    reg         load_flag;
    reg         config_pending;
    reg         config_enable;

    // Shadow parameters
    reg  [47:0] shadow_phase;
    reg  [7:0]  shadow_gain_base;
    reg  [7:0]  shadow_gain_rover;
    reg  [55:0] shadow_frequency;
    reg  [23:0] shadow_rate;
    reg  [31:0] shadow_code_rate;
    reg  [31:0] shadow_diff_rate;
    reg  [31:0] shadow_diff_code_rate;

    // Held configuration
    reg  [47:0] config_rover_offset;
    reg  [3:0]  config_first_word;
    reg  [61:0] config_base_code;
    reg  [61:0] config_rover_code;

    // Active parameters and accumulators
    reg  [47:0] phase;
    reg  [55:0] frequency;
    reg  [23:0] rate;
    reg  [7:0]  gain_base;
    reg  [7:0]  gain_rover;
    reg  [31:0] code_rate;
    reg  [31:0] rover_code_rate;
    reg  [31:0] diff_rate;
    reg  [47:0] rover_offset;

    // Table address stage
    reg  [8:0]  base_address;
    reg  [8:0]  rover_address;
    reg         base_negate_1;
    reg         rover_negate_1;
    reg  [7:0]  base_gain_1;
    reg  [7:0]  rover_gain_1;

    // Table output stage
    reg  [7:0]  base_cos;
    reg  [7:0]  base_sin;
    reg  [7:0]  rover_cos;
    reg  [7:0]  rover_sin;
    reg         base_negate_2;
    reg         rover_negate_2;
    reg  [7:0]  base_gain_2;
    reg  [7:0]  rover_gain_2;

    wire        gated_clk;
    wire        gate_enable;
    wire        geometry_0_clk;
    wire        geometry_1_clk;
    wire        geometry_2_clk;
    wire        differential_clk;
    wire        config_a_clk;
    wire        config_b_clk;
    wire        config_c_clk;
    wire        parameter_clk;
    wire        truth_clk;
    wire        write_geometry_0;
    wire        write_geometry_1;
    wire        write_geometry_2;
    wire        write_differential;
    wire        write_slip_a;
    wire        write_slip_b;
    wire        write_config_a;
    wire        write_config_b;
    wire        write_config_c;
    wire        window_full;
    wire        apply_config;
    wire        run;
    wire        configure;
    wire        epoch_load;
    wire        window_move;

    wire [47:0] phase_sum;
    wire [55:0] frequency_sum;
    wire [47:0] diff_rate_extended;
    wire [47:0] ramp_operand;
    wire        ramp_carry;
    wire [47:0] rover_partial_sum;
    wire [47:0] rover_partial_carry;
    wire [47:0] rover_sum;
    wire [31:0] rover_phase;

    wire        base_chip;
    wire        rover_chip;
    wire [5:0]  base_bit_index;
    wire [5:0]  rover_bit_index;
    wire        base_data_bit;
    wire        rover_data_bit;

    wire        ramp_running;
    wire        late;
    wire [19:0] ambiguity;
    wire [7:0]  slip_count;

    wire [8:0]  base_cos_address;
    wire [8:0]  rover_cos_address;
    wire [7:0]  base_cos_table;
    wire [7:0]  base_sin_table;
    wire [7:0]  rover_cos_table;
    wire [7:0]  rover_sin_table;

    // Decode the bus kind
    assign write_geometry_0 = par_write & (par_kind == 4'd0);
    assign write_geometry_1 = par_write & (par_kind == 4'd1);
    assign write_geometry_2 = par_write & (par_kind == 4'd2);
    assign write_differential = par_write & (par_kind == 4'd3);
    assign write_slip_a = par_write & (par_kind == 4'd4);
    assign write_slip_b = par_write & (par_kind == 4'd5);
    assign write_config_a = par_write & (par_kind == 4'd6);
    assign write_config_b = par_write & (par_kind == 4'd7);
    assign write_config_c = par_write & (par_kind == 4'd8);

    // Decide the load edge actions
    assign apply_config = strobe & config_pending & window_full;
    assign run = apply_config ? config_enable : enabled;
    assign configure = apply_config & config_enable;
    assign epoch_load = strobe & load_flag & run;
    assign window_move = run & !config_pending & base_bit_index[5] & rover_bit_index[5];

    // Gate the pair clock
    assign gate_enable = enabled | (strobe & config_pending & config_enable) | par_write | nav_response;

    cpg_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (gate_enable),
        .test_enable (test_mode),
        .gated_clk   (gated_clk)
    );

    // Gate each seldom-loaded group from the free-running clock, never from
    // gated_clk, so that no register sits behind two gates. A bus write opens
    // the pair gate by itself, so its decode alone is the group enable.
    cpg_clock_gate u_geometry_0_gate (
        .clk         (clk),
        .enable      (write_geometry_0),
        .test_enable (test_mode),
        .gated_clk   (geometry_0_clk)
    );

    cpg_clock_gate u_geometry_1_gate (
        .clk         (clk),
        .enable      (write_geometry_1),
        .test_enable (test_mode),
        .gated_clk   (geometry_1_clk)
    );

    cpg_clock_gate u_geometry_2_gate (
        .clk         (clk),
        .enable      (write_geometry_2),
        .test_enable (test_mode),
        .gated_clk   (geometry_2_clk)
    );

    cpg_clock_gate u_differential_gate (
        .clk         (clk),
        .enable      (write_differential),
        .test_enable (test_mode),
        .gated_clk   (differential_clk)
    );

    cpg_clock_gate u_config_a_gate (
        .clk         (clk),
        .enable      (write_config_a),
        .test_enable (test_mode),
        .gated_clk   (config_a_clk)
    );

    cpg_clock_gate u_config_b_gate (
        .clk         (clk),
        .enable      (write_config_b),
        .test_enable (test_mode),
        .gated_clk   (config_b_clk)
    );

    cpg_clock_gate u_config_c_gate (
        .clk         (clk),
        .enable      (write_config_c),
        .test_enable (test_mode),
        .gated_clk   (config_c_clk)
    );

    // An epoch load needs run, which holds the pair gate open, so it is the
    // whole enable
    cpg_clock_gate u_parameter_gate (
        .clk         (clk),
        .enable      (epoch_load),
        .test_enable (test_mode),
        .gated_clk   (parameter_clk)
    );

    cpg_clock_gate u_truth_gate (
        .clk         (clk),
        .enable      (strobe),
        .test_enable (test_mode),
        .gated_clk   (truth_clk)
    );

    // Register the strobe
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            strobe <= 1'b0;
            load_flag <= 1'b0;
        end else begin
            strobe <= port_strobe;
            load_flag <= port_load;
        end
    end

    // Apply a pending configuration
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            enabled <= 1'b0;
            config_pending <= 1'b0;
            config_enable <= 1'b0;
        end else begin
            if (apply_config) begin
                enabled <= config_enable;
            end
            // Withdraw a waiting configuration when word A of the next one arrives, so
            // that no strobe applies words of two packets
            if (write_config_c) begin
                config_pending <= 1'b1;
                config_enable <= par_data[0];
            end else if (apply_config | write_config_a) begin
                config_pending <= 1'b0;
            end
        end
    end

    // Write the shadow registers
    always @(posedge geometry_0_clk or negedge rst_n) begin
        if (!rst_n) begin
            shadow_phase <= 48'd0;
            shadow_gain_base <= 8'd0;
            shadow_gain_rover <= 8'd0;
        end else begin
            shadow_phase <= par_data[47:0];
            shadow_gain_base <= par_data[55:48];
            shadow_gain_rover <= par_data[63:56];
        end
    end

    always @(posedge geometry_1_clk or negedge rst_n) begin
        if (!rst_n) begin
            shadow_frequency <= 56'd0;
        end else begin
            shadow_frequency <= par_data[55:0];
        end
    end

    always @(posedge geometry_2_clk or negedge rst_n) begin
        if (!rst_n) begin
            shadow_rate <= 24'd0;
            shadow_code_rate <= 32'd0;
        end else begin
            shadow_rate <= par_data[23:0];
            shadow_code_rate <= par_data[55:24];
        end
    end

    always @(posedge differential_clk or negedge rst_n) begin
        if (!rst_n) begin
            shadow_diff_rate <= 32'd0;
            shadow_diff_code_rate <= 32'd0;
        end else begin
            shadow_diff_rate <= par_data[31:0];
            shadow_diff_code_rate <= par_data[63:32];
        end
    end

    // Hold the configuration words
    always @(posedge config_a_clk or negedge rst_n) begin
        if (!rst_n) begin
            config_rover_offset <= 48'd0;
            config_first_word <= 4'd0;
        end else begin
            config_rover_offset <= par_data[63:16];
            config_first_word <= par_data[5:2];
        end
    end

    always @(posedge config_b_clk or negedge rst_n) begin
        if (!rst_n) begin
            config_base_code <= 62'd0;
        end else begin
            config_base_code <= par_data[63:2];
        end
    end

    always @(posedge config_c_clk or negedge rst_n) begin
        if (!rst_n) begin
            config_rover_code <= 62'd0;
        end else begin
            config_rover_code <= par_data[63:2];
        end
    end

    // Load rates and gains
    always @(posedge parameter_clk or negedge rst_n) begin
        if (!rst_n) begin
            rate <= 24'd0;
            gain_base <= 8'd0;
            gain_rover <= 8'd0;
            code_rate <= 32'd0;
            rover_code_rate <= 32'd0;
            diff_rate <= 32'd0;
        end else begin
            rate <= shadow_rate;
            gain_base <= shadow_gain_base;
            gain_rover <= shadow_gain_rover;
            code_rate <= shadow_code_rate;
            rover_code_rate <= shadow_code_rate + shadow_diff_code_rate;
            diff_rate <= shadow_diff_rate;
        end
    end

    // Step phase and frequency
    cpg_prefix_adder #(
        .WIDTH (48)
    ) u_phase_adder (
        .a         (phase),
        .b         ({{16{frequency[55]}}, frequency[55:24]}),
        .carry_in  (1'b0),
        .sum       (phase_sum),
        .carry_out ()
    );

    cpg_prefix_adder #(
        .WIDTH (56)
    ) u_frequency_adder (
        .a         (frequency),
        .b         ({{32{rate[23]}}, rate}),
        .carry_in  (1'b0),
        .sum       (frequency_sum),
        .carry_out ()
    );

    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            phase <= 48'd0;
            frequency <= 56'd0;
        end else if (epoch_load) begin
            phase <= shadow_phase;
            frequency <= shadow_frequency;
        end else if (run) begin
            phase <= phase_sum;
            frequency <= frequency_sum;
        end
    end

    // Schedule the slip ramp
    cpg_slip_ramp u_slip_ramp (
        .clk             (clk),
        .gated_clk       (gated_clk),
        .rst_n           (rst_n),
        .test_mode       (test_mode),
        .write_command_a (write_slip_a),
        .write_command_b (write_slip_b),
        .command         (par_data),
        .run             (run),
        .strobe          (strobe),
        .clear           (configure),
        .counter_next    (counter_next),
        .ramp_operand    (ramp_operand),
        .ramp_carry      (ramp_carry),
        .running         (ramp_running),
        .late            (late),
        .ambiguity       (ambiguity),
        .slip_count      (slip_count),
        .slot_free       (slip_free)
    );

    // Add rate and ramp step to the rover offset
    assign diff_rate_extended = {{16{diff_rate[31]}}, diff_rate};
    assign rover_partial_sum = rover_offset ^ diff_rate_extended ^ ramp_operand;
    assign rover_partial_carry = (rover_offset & diff_rate_extended) | (rover_offset & ramp_operand) | (diff_rate_extended & ramp_operand);

    // Put the ramp carry into bit 0 of the shifted carry row, which is always free
    cpg_prefix_adder #(
        .WIDTH (48)
    ) u_rover_adder (
        .a         (rover_partial_sum),
        .b         ({rover_partial_carry[46:0], ramp_carry}),
        .carry_in  (1'b0),
        .sum       (rover_sum),
        .carry_out ()
    );

    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            rover_offset <= 48'd0;
        end else if (configure) begin
            rover_offset <= config_rover_offset;
        end else if (run) begin
            rover_offset <= rover_sum;
        end
    end

    // Generate base and rover codes
    cpg_gold_code u_base_code (
        .clk            (gated_clk),
        .rst_n          (rst_n),
        .run            (run),
        .load           (configure),
        .load_g1        (config_base_code[61:52]),
        .load_g2        (config_base_code[51:42]),
        .load_fraction  (config_base_code[41:10]),
        .load_period    (config_base_code[9:5]),
        .load_bit_index (config_base_code[4:0]),
        .rate           (code_rate),
        .window_move    (window_move),
        .chip           (base_chip),
        .bit_index      (base_bit_index)
    );

    cpg_gold_code u_rover_code (
        .clk            (gated_clk),
        .rst_n          (rst_n),
        .run            (run),
        .load           (configure),
        .load_g1        (config_rover_code[61:52]),
        .load_g2        (config_rover_code[51:42]),
        .load_fraction  (config_rover_code[41:10]),
        .load_period    (config_rover_code[9:5]),
        .load_bit_index (config_rover_code[4:0]),
        .rate           (rover_code_rate),
        .window_move    (window_move),
        .chip           (rover_chip),
        .bit_index      (rover_bit_index)
    );

    // Keep the navigation window
    cpg_nav_window u_nav_window (
        .clk           (clk),
        .gated_clk     (gated_clk),
        .rst_n         (rst_n),
        .restart       (write_config_c),
        .first_word    (config_first_word),
        .move          (window_move),
        .allow_request (enabled | config_pending),
        .grant         (nav_grant),
        .response      (nav_response),
        .response_word (nav_response_word),
        .response_data (nav_response_data),
        .base_index    (base_bit_index),
        .rover_index   (rover_bit_index),
        .base_bit      (base_data_bit),
        .rover_bit     (rover_data_bit),
        .request       (nav_request),
        .request_word  (nav_request_word),
        .full          (window_full)
    );

    // Register the table addresses
    assign rover_phase = phase[31:0] + rover_offset[31:0];

    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            base_address <= 9'd0;
            rover_address <= 9'd0;
            base_negate_1 <= 1'b0;
            rover_negate_1 <= 1'b0;
            base_gain_1 <= 8'd0;
            rover_gain_1 <= 8'd0;
        end else begin
            base_address <= phase[31:23];
            rover_address <= rover_phase[31:23];
            base_negate_1 <= base_chip ^ base_data_bit;
            rover_negate_1 <= rover_chip ^ rover_data_bit;
            base_gain_1 <= gain_base;
            rover_gain_1 <= gain_rover;
        end
    end

    // Look up the tables, cosine a quarter cycle ahead
    assign base_cos_address = {base_address[8:7] + 2'd1, base_address[6:0]};
    assign rover_cos_address = {rover_address[8:7] + 2'd1, rover_address[6:0]};

    cpg_sine_table u_base_cos_table (
        .address   (base_cos_address),
        .amplitude (base_cos_table)
    );

    cpg_sine_table u_base_sin_table (
        .address   (base_address),
        .amplitude (base_sin_table)
    );

    cpg_sine_table u_rover_cos_table (
        .address   (rover_cos_address),
        .amplitude (rover_cos_table)
    );

    cpg_sine_table u_rover_sin_table (
        .address   (rover_address),
        .amplitude (rover_sin_table)
    );

    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            base_cos <= 8'd0;
            base_sin <= 8'd0;
            rover_cos <= 8'd0;
            rover_sin <= 8'd0;
            base_negate_2 <= 1'b0;
            rover_negate_2 <= 1'b0;
            base_gain_2 <= 8'd0;
            rover_gain_2 <= 8'd0;
        end else begin
            base_cos <= base_cos_table;
            base_sin <= base_sin_table;
            rover_cos <= rover_cos_table;
            rover_sin <= rover_sin_table;
            base_negate_2 <= base_negate_1;
            rover_negate_2 <= rover_negate_1;
            base_gain_2 <= base_gain_1;
            rover_gain_2 <= rover_gain_1;
        end
    end

    // Scale and wipe on
    cpg_product u_base_i_product (
        .clk       (gated_clk),
        .rst_n     (rst_n),
        .amplitude (base_cos),
        .gain      (base_gain_2),
        .negate    (base_negate_2),
        .product   (product_base_i)
    );

    cpg_product u_base_q_product (
        .clk       (gated_clk),
        .rst_n     (rst_n),
        .amplitude (base_sin),
        .gain      (base_gain_2),
        .negate    (base_negate_2),
        .product   (product_base_q)
    );

    cpg_product u_rover_i_product (
        .clk       (gated_clk),
        .rst_n     (rst_n),
        .amplitude (rover_cos),
        .gain      (rover_gain_2),
        .negate    (rover_negate_2),
        .product   (product_rover_i)
    );

    cpg_product u_rover_q_product (
        .clk       (gated_clk),
        .rst_n     (rst_n),
        .amplitude (rover_sin),
        .gain      (rover_gain_2),
        .negate    (rover_negate_2),
        .product   (product_rover_q)
    );

    // Capture truth before the load edge
    always @(posedge truth_clk or negedge rst_n) begin
        if (!rst_n) begin
            truth_word_0 <= 64'd0;
            truth_word_1 <= 64'd0;
        end else begin
            truth_word_0 <= {rover_offset[47:32], phase};
            truth_word_1 <= {rover_offset[31:0], enabled, epoch_load, ramp_running, late, slip_count, ambiguity};
        end
    end

endmodule
