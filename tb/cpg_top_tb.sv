// Generator top-level testbench

`timescale 1ns/1ps

module cpg_top_tb;

  import cpg_model_pkg::*;

  `include "cpg_config.vh"

  localparam int PAIRS = 4 * PAIRS_PER_TILE;
  localparam int RECORD_LENGTH = 4 * PAIRS + 3;
  localparam int LATENCY = 11;
  localparam int LOAD_EDGE = 4;
  localparam int EPOCH = 1024;
  localparam real FABRIC_PERIOD = 10.0;

  // Opcodes
  localparam bit [3:0] OP_WRITE_REG = 4'd1;
  localparam bit [3:0] OP_WRITE_GEO = 4'd2;
  localparam bit [3:0] OP_WRITE_DIFF = 4'd3;
  localparam bit [3:0] OP_WRITE_SLIP = 4'd4;
  localparam bit [3:0] OP_WRITE_NAV = 4'd5;
  localparam bit [3:0] OP_PAIR_CONFIG = 4'd6;
  localparam bit [3:0] OP_COMMIT = 4'd7;
  localparam bit [3:0] OP_READ_STATUS = 4'd8;
  localparam bit [3:0] OP_MEM_TEST = 4'd10;

  typedef bit [31:0] word_queue_t[$];
  typedef bit [63:0] long_queue_t[$];
  typedef slip_event_t slip_queue_t[$];

  // Run settings
  string test_name;
  string then_name;
  int seed;
  real sample_period;
  int edge_limit;
  cpg_random rng;
  cpg_random link_rng;

  // Ports
  logic clk_sample;
  logic clk_fabric;
  logic rst_sample_n;
  logic rst_fabric_n;
  logic [31:0] s_axis_tdata;
  logic s_axis_tvalid;
  logic s_axis_tlast;
  wire s_axis_tready;
  wire [31:0] m_axis_tdata;
  wire m_axis_tvalid;
  wire m_axis_tlast;
  logic m_axis_tready;
  logic epoch_pulse;
  wire [63:0] dac_data;
  wire dac_valid;
  logic dac_enable;
  logic scan_en;
  logic test_mode;
  logic [39:0] scan_in;
  wire [39:0] scan_out;

  cpg_top dut (
    .clk_sample    (clk_sample),
    .rst_sample_n  (rst_sample_n),
    .clk_fabric    (clk_fabric),
    .rst_fabric_n  (rst_fabric_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (m_axis_tready),
    .epoch_pulse   (epoch_pulse),
    .dac_data      (dac_data),
    .dac_valid     (dac_valid),
    .dac_enable    (dac_enable),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Models, one for each load delay tried
  cpg_model main;
  cpg_model models[$];
  int model_delay[$];

  // Models of the outcomes of one load edge that the main model cannot decide
  cpg_model candidates[$];
  int candidate_compared[$];
  int candidate_mismatches[$];

  // Errors
  int error_count;

  function void fail(string message);
    error_count++;
    if (error_count <= 40)
      $display("ERROR edge %0d: %s", sample_edge, message);
    else if (error_count == 41)
      $display("ERROR more errors follow, not printed");
  endfunction

  //--------------------------------------------------------------------------
  // Clocks
  //--------------------------------------------------------------------------

  initial begin
    if (!$value$plusargs("period_ns=%f", sample_period))
      sample_period = 6.667;
    clk_sample = 1'b0;
    forever #(sample_period / 2.0) clk_sample = ~clk_sample;
  end

  // Start the fabric clock away from the sample clock's edges
  initial begin
    clk_fabric = 1'b0;
    #(1.37);
    forever #(FABRIC_PERIOD / 2.0) clk_fabric = ~clk_fabric;
  end

  //--------------------------------------------------------------------------
  // Sample domain: pulses, DAC checks and the models
  //--------------------------------------------------------------------------

  int sample_edge;
  bit enable_sampled[256];
  int dac_check_from;
  int valid_check_from;
  int reset_judged_from;
  bit fabric_reset_judged;
  int dac_compared;
  int dac_mismatches;
  int dac_skipped;
  bit measuring;
  int measure_cycles;
  int measure_valid;

  // Scale register as seen at the output
  int scale_now;
  int scale_next;
  bit scale_pending;
  int scale_deadline;

  // Latency search
  bit search_latency;
  int latency_compared[7:16];
  int latency_mismatches[7:16];
  int load_window_compared[$];
  int load_window_mismatches[$];
  int applied_edge0[$];

  // Coverage of rounding and saturation
  int half_down[8];
  int half_up[8];
  int saturate_high[8];
  int saturate_low[8];

  // Epoch pulse plan
  int pulse_start[$];
  int pulse_width[$];
  int pulse_period;
  int next_auto_pulse;
  int load_edge_of[int];

  // DAC enable pattern
  bit dac_enable_value;
  int dac_toggle_percent;

  function automatic bit [63:0] expected_word(cpg_model m, int s, int scale);
    int r;
    r = s & (RING - 1);
    return {16'(round_to_output(m.out_sum[r][3], scale)), 16'(round_to_output(m.out_sum[r][2], scale)),
            16'(round_to_output(m.out_sum[r][1], scale)), 16'(round_to_output(m.out_sum[r][0], scale))};
  endfunction

  function automatic bit [63:0] known_mask(cpg_model m, int s);
    int r;
    r = s & (RING - 1);
    return {m.out_unknown[r][1] ? 32'h0 : 32'hFFFF_FFFF, m.out_unknown[r][0] ? 32'h0 : 32'hFFFF_FFFF};
  endfunction

  function automatic bit sample_available(cpg_model m, int s);
    return s <= m.out_sample && s > m.out_sample - RING + 8;
  endfunction

  // Rounding and saturation cases seen at the output
  function void note_coverage(int s, int scale);
    int r;
    int sum;
    int q;
    r = s & (RING - 1);
    for (int k = 0; k < 4; k++) begin
      sum = main.out_sum[r][k];
      if (scale > 0 && ((sum & ((1 << scale) - 1)) == (1 << (scale - 1)))) begin
        q = sum >>> scale;
        if (q > -32768 && q < 32767) begin
          if (q[0])
            half_up[scale]++;
          else
            half_down[scale]++;
        end
      end
      if (((sum >>> scale) + 1) > 32767)
        saturate_high[scale]++;
      if ((sum >>> scale) < -32768)
        saturate_low[scale]++;
    end
  endfunction

  function automatic bit in_load_window(int s);
    foreach (applied_edge0[i])
      if (s >= applied_edge0[i] - 2 && s <= applied_edge0[i] + 12)
        return 1'b1;
    return 1'b0;
  endfunction

  function void compare_dac(int observed);
    int s;
    bit [63:0] seen;
    bit [63:0] mask;
    bit [63:0] expect_now;
    bit [63:0] expect_next;
    bit match_now;
    bit match_next;
    s = observed - LATENCY;
    if (candidates.size() > 0) begin
      compare_candidates(s);
      return;
    end
    if (!sample_available(main, s)) begin
      fail($sformatf("model has no sample %0d", s));
      return;
    end
    seen = dac_data;
    mask = known_mask(main, s);
    if (mask != 64'hFFFF_FFFF_FFFF_FFFF)
      dac_skipped++;
    expect_now = expected_word(main, s, scale_now);
    match_now = ((seen ^ expect_now) & mask) == 64'h0 && !$isunknown(seen & mask);
    if (scale_pending) begin
      expect_next = expected_word(main, s, scale_next);
      match_next = ((seen ^ expect_next) & mask) == 64'h0 && !$isunknown(seen & mask);
      if (match_next && !match_now) begin
        scale_now = scale_next;
        scale_pending = 0;
        match_now = 1;
        expect_now = expect_next;
      end else if (observed > scale_deadline) begin
        if (!match_next)
          fail($sformatf("scale %0d written but the output still follows scale %0d", scale_next, scale_now));
        scale_now = scale_next;
        scale_pending = 0;
        match_now = match_next;
        expect_now = expect_next;
      end
    end
    dac_compared++;
    if (!match_now) begin
      dac_mismatches++;
      if (dac_mismatches <= 12)
        fail($sformatf("dac_data after edge %0d (sample %0d, scale %0d): expected %016h seen %016h mask %016h sums %0d %0d %0d %0d",
                       observed, s, scale_now, expect_now, seen, mask,
                       main.out_sum[s & (RING - 1)][0], main.out_sum[s & (RING - 1)][1],
                       main.out_sum[s & (RING - 1)][2], main.out_sum[s & (RING - 1)][3]));
    end else if (!scale_pending && mask == 64'hFFFF_FFFF_FFFF_FFFF) begin
      note_coverage(s, scale_now);
    end

    // Latency search over the output pipeline and the epoch path
    if (search_latency && !scale_pending && mask == 64'hFFFF_FFFF_FFFF_FFFF) begin
      for (int d = 7; d <= 16; d++) begin
        int other;
        other = observed - d;
        if (sample_available(main, other) && known_mask(main, other) == 64'hFFFF_FFFF_FFFF_FFFF) begin
          latency_compared[d]++;
          if (seen !== expected_word(main, other, scale_now))
            latency_mismatches[d]++;
        end
      end
      if (in_load_window(s)) begin
        foreach (models[i]) begin
          if (sample_available(models[i], s)) begin
            load_window_compared[i]++;
            if (seen !== expected_word(models[i], s, scale_now))
              load_window_mismatches[i]++;
          end
        end
      end
    end
  endfunction

  // Count each open outcome's mismatches, to judge them once the outputs have diverged
  function void compare_candidates(int s);
    bit [63:0] seen;
    seen = dac_data;
    dac_compared++;
    foreach (candidates[i]) begin
      bit [63:0] mask;
      bit [63:0] expected;
      if (!sample_available(candidates[i], s)) begin
        candidate_mismatches[i]++;
        continue;
      end
      mask = known_mask(candidates[i], s);
      expected = expected_word(candidates[i], s, scale_now);
      candidate_compared[i]++;
      if (((seen ^ expected) & mask) != 64'h0 || $isunknown(seen & mask))
        candidate_mismatches[i]++;
    end
  endfunction

  function void check_sample_outputs();
    int observed;
    observed = sample_edge - 1;
    if (rst_sample_n !== 1'b1) begin
      if (sample_edge >= reset_judged_from && dac_valid !== 1'b0)
        fail("dac_valid is not 0 while rst_sample_n is asserted");
    end else if (observed >= valid_check_from) begin
      if (dac_valid !== enable_sampled[(observed - 1) & 255])
        fail($sformatf("dac_valid %b after edge %0d does not follow dac_enable %b sampled at edge %0d",
                       dac_valid, observed, enable_sampled[(observed - 1) & 255], observed - 1));
      if (measuring) begin
        measure_cycles++;
        if (dac_valid === 1'b1)
          measure_valid++;
      end
    end
    if (rst_sample_n === 1'b1 && observed >= dac_check_from) begin
      compare_dac(observed);
      if (scan_out !== 40'h0)
        fail($sformatf("scan_out is %010h in functional mode", scan_out));
    end
  endfunction

  function void drive_sample_inputs();
    int next_edge;
    bit level;
    next_edge = sample_edge + 1;
    if (pulse_period > 0 && next_edge >= next_auto_pulse) begin
      pulse_start.push_back(next_edge);
      pulse_width.push_back(link_rng.range(1, 8));
      next_auto_pulse = next_edge + pulse_period;
    end
    level = 1'b0;
    for (int i = pulse_start.size() - 1; i >= 0; i--) begin
      if (next_edge >= pulse_start[i] && next_edge < pulse_start[i] + pulse_width[i])
        level = 1'b1;
      if (next_edge >= pulse_start[i] + pulse_width[i]) begin
        pulse_start.delete(i);
        pulse_width.delete(i);
      end
    end
    epoch_pulse <= level;
    if (dac_toggle_percent > 0 && link_rng.chance(dac_toggle_percent))
      dac_enable_value = !dac_enable_value;
    dac_enable <= dac_enable_value;
  endfunction

  always @(posedge clk_sample) begin
    sample_edge = sample_edge + 1;
    check_sample_outputs();
    enable_sampled[sample_edge & 255] = (dac_enable === 1'b1);
    foreach (models[i])
      models[i].step(epoch_pulse === 1'b1);
    if (main.last_load_edge == sample_edge) begin
      load_edge_of[int'(main.loaded_epoch)] = sample_edge;
      held_at_load[int'(main.loaded_epoch)] = m_hold;
      if (main.epoch_load) begin
        applied_edge0.push_back(sample_edge - LOAD_EDGE);
        if (applied_edge0.size() > 4)
          void'(applied_edge0.pop_front());
      end
    end
    drive_sample_inputs();
    if (sample_edge >= edge_limit) begin
      fail($sformatf("watchdog: run still going after %0d sample edges", edge_limit));
      finish_now();
    end
  end

  //--------------------------------------------------------------------------
  // Fabric domain: host link master, record monitor
  //--------------------------------------------------------------------------

  int fabric_edge;
  bit [32:0] tx_queue[$];
  int tx_enqueued;
  int tx_accepted;
  int tx_time[int];
  bit tx_last_was_tlast;
  int tx_generation;
  int link_bound;
  int s_gap_percent;
  bit s_pause;
  int m_ready_percent;
  bit m_hold;

  // Ready checks around a sample-domain reset
  int s_reset_phase;
  int s_reset_edge;
  int discard_cycles;
  int discard_stalls;

  // Stability of the outgoing stream
  bit m_waiting;
  bit [31:0] m_waiting_data;
  bit m_waiting_last;

  // Packet parser
  int rx_position;
  int rx_type;
  int rx_length;
  bit rx_skipping;
  truth_record rx_record;
  truth_record rx_spare;
  bit [31:0] rx_words[$];
  bit rx_sample_cut_ok;
  bit allow_strobe_cut;
  int rx_strobe_cuts;
  int rx_records_skipped;
  bit held_at_load[int];
  int rx_sample_cuts;
  int truth_epochs_seen[$];
  bit truth_cuts_seen[$];
  int records_checked;
  bit [31:0] status_received[$];
  int expected_error_code[$];
  bit [31:0] expected_error_header[$];
  int mem_results_received = 0;
  int mem_results_checked = 0;
  int mem_result_edge = 0;
  int results_before_status = 0;
  bit [31:0] mem_cycles_seen = 0;

  function void end_packet();
    rx_position = 0;
    rx_words = {};
    rx_record = null;
  endfunction

  // Report what a checked record held
  function void note_record(truth_record record);
    string ramps;
    string lates;
    string disabled;
    ramps = "";
    lates = "";
    disabled = "";
    for (int p = 0; p < PAIRS; p++) begin
      bit [31:0] flags;
      bit [31:0] mask;
      flags = record.words[2 + 4 * p + 3];
      mask = record.masks[2 + 4 * p + 3];
      if (flags[29] && mask[29])
        ramps = {ramps, $sformatf(" %0d", p)};
      if (flags[28] && mask[28])
        lates = {lates, $sformatf(" %0d", p)};
      if (!flags[31])
        disabled = {disabled, $sformatf(" %0d", p)};
    end
    $display("PROGRESS truth record of epoch %0d checked, status %0h, ramps running:%s, late:%s, disabled:%s",
             record.epoch, record.words[1], ramps == "" ? " none" : ramps, lates == "" ? " none" : lates,
             disabled == "" ? " none" : disabled);
  endfunction

  // A record may be left out only when the link held off its header past the next strobe
  function void note_skipped(bit [31:0] epoch);
    int next_epoch;
    next_epoch = int'(epoch) + 1;
    if (allow_strobe_cut && held_at_load.exists(next_epoch) && held_at_load[next_epoch]) begin
      rx_records_skipped++;
      $display("PROGRESS truth record of epoch %0d not sent, its header was held off past the next strobe", epoch);
    end else begin
      fail($sformatf("truth record of epoch %0d never sent while the link was taking words", epoch));
    end
  endfunction

  // The expected last word of a whole record
  function automatic bit record_word_is(int position, bit [31:0] word);
    if (rx_type != 1 || rx_record == null || position != rx_length)
      return 1'b0;
    return rx_record.words[position - 1] == word;
  endfunction

  // Print each memory's fields and compare the result packet with the model
  function void check_mem_result();
    mem_test_result reference;
    int latency;
    mem_results_checked++;
    mem_cycles_seen = rx_words[2];
    for (int m = 0; m < MEMORIES; m++) begin
      bit [31:0] fields;
      fields = rx_words[3 + m];
      $display("MEM_TEST memory %0d fail %0d address %0d element %0d background %0d count %0d",
               m, fields[31], fields[23:16], fields[26:24], fields[29:28], fields[7:0]);
      if (fields[31] || rx_words[1][m])
        fail($sformatf("memory %0d fails its test, first at address %0d, element %0d, background %0d, %0d failing reads",
                       m, fields[23:16], fields[26:24], fields[29:28], fields[7:0]));
    end
    if (main.mem_results.size() == 0) begin
      fail("memory test result that no MEM_TEST asked for, or sent before its test could end");
      return;
    end
    reference = main.mem_results.pop_front();
    for (int i = 0; i < 8; i++)
      if (rx_words[1 + i] !== reference.words[i])
        fail($sformatf("memory test result word %0d: expected %08h seen %08h", i, reference.words[i], rx_words[1 + i]));
    latency = mem_result_edge - reference.taken_at;
    if (latency < MEM_TEST_CYCLES)
      fail($sformatf("memory test result %0d sample edges after its MEM_TEST header was taken, the test takes %0d",
                     latency, MEM_TEST_CYCLES));
    $display("PROGRESS memory test result: %0d test cycles, header %0d sample edges after the MEM_TEST header was taken",
             rx_words[2], latency);
  endfunction

  function void receive(bit [31:0] word, bit last);
    int position;
    if (rx_skipping) begin
      if (last)
        rx_skipping = 0;
      return;
    end
    if (rx_position == 0) begin
      rx_words = {word};
      rx_position = 1;
      rx_type = int'(word[27:24]);
      rx_length = int'(word[11:0]);
      if (word[31:28] != 4'hD || word[23:12] != 12'h0) begin
        fail($sformatf("m_axis header %08h is not of the form {D, type, 000, length}", word));
        rx_skipping = !last;
        end_packet();
        return;
      end
      case (rx_type)
        1: begin
          if (rx_length != RECORD_LENGTH)
            fail($sformatf("truth record length %0d, expected %0d", rx_length, RECORD_LENGTH));
          if (main.expected.size() > 0)
            rx_record = main.expected.pop_front();
          else if (rx_spare != null) begin
            rx_record = rx_spare;
            rx_spare = null;
          end else begin
            fail("truth record that no strobe asked for");
            rx_skipping = !last;
            end_packet();
            return;
          end
        end
        2: begin
          if (rx_length != 10)
            fail($sformatf("status packet length %0d, expected 10", rx_length));
          results_before_status = mem_results_received;
        end
        3: begin
          if (rx_length != 2)
            fail($sformatf("error packet length %0d, expected 2", rx_length));
        end
        4: begin
          if (rx_length != 8)
            fail($sformatf("memory test result length %0d, expected 8", rx_length));
          mem_results_received++;
          mem_result_edge = sample_edge;
        end
        default: begin
          fail($sformatf("m_axis packet of unknown type %0d", rx_type));
          rx_skipping = !last;
          end_packet();
          return;
        end
      endcase
      if (last) begin
        fail($sformatf("m_axis packet of type %0d ends on its header", rx_type));
        end_packet();
      end
      return;
    end

    rx_words.push_back(word);
    position = rx_position;
    rx_position++;

    // Cut packets
    if (last && word == 32'hE0D0_0002 && rx_sample_cut_ok && !record_word_is(position, word)) begin
      rx_sample_cuts++;
      $display("PROGRESS m_axis packet of type %0d ended by the reset trailer after %0d words", rx_type, position);
      rx_sample_cut_ok = 0;
      end_packet();
      return;
    end
    if (rx_type == 1 && last && word == 32'hE0D0_0001 && position <= rx_length && !record_word_is(position, word)) begin
      if (!allow_strobe_cut)
        fail($sformatf("truth record of epoch %0d cut after %0d words while the link was not held off", rx_record.epoch, position));
      else if (main.last_load_edge <= rx_record.load_edge)
        fail($sformatf("truth record of epoch %0d marked incomplete before the next strobe", rx_record.epoch));
      if (position <= 2)
        fail($sformatf("truth record of epoch %0d ends with the cut trailer as word %0d, before its epoch number and record status",
                       rx_record.epoch, position));
      truth_epochs_seen.push_back(position >= 2 ? int'(rx_words[1]) : -1);
      truth_cuts_seen.push_back(1'b1);
      rx_strobe_cuts++;
      $display("PROGRESS truth record of epoch %0d ended incomplete after %0d words", rx_record.epoch, position);
      end_packet();
      return;
    end
    if (last && position < rx_length) begin
      fail($sformatf("m_axis packet of type %0d ends after %0d of %0d words (last word %08h)", rx_type, position, rx_length, word));
      end_packet();
      return;
    end
    if (!last && position == rx_length) begin
      fail($sformatf("m_axis packet of type %0d has no tlast on word %0d", rx_type, position));
      rx_skipping = 1;
      end_packet();
      return;
    end

    // A record that arrives in place of an earlier one
    if (rx_type == 1 && position == 1 && word != rx_record.epoch) begin
      int found;
      found = -1;
      foreach (main.expected[i])
        if (found < 0 && main.expected[i].epoch == word)
          found = i;
      if (found >= 0) begin
        note_skipped(rx_record.epoch);
        for (int i = 0; i < found; i++) begin
          note_skipped(main.expected[0].epoch);
          void'(main.expected.pop_front());
        end
        rx_record = main.expected.pop_front();
      end
    end

    case (rx_type)
      1: begin
        if (!word_matches(word, rx_record.words[position - 1], rx_record.masks[position - 1])) begin
          string where;
          if (position == 1)
            where = "epoch number";
          else if (position == 2)
            where = "record status";
          else if (position == rx_length)
            where = "trailer";
          else
            where = $sformatf("pair %0d word %0d", (position - 3) / 4, (position - 3) % 4);
          fail($sformatf("truth record of epoch %0d, %s: expected %08h seen %08h (mask %08h)",
                         rx_record.epoch, where, rx_record.words[position - 1], word, rx_record.masks[position - 1]));
        end
        if (position == rx_length) begin
          records_checked++;
          truth_epochs_seen.push_back(int'(rx_words[1]));
          truth_cuts_seen.push_back(1'b0);
          note_record(rx_record);
          end_packet();
        end
      end
      2: begin
        if (position == rx_length) begin
          for (int i = 1; i <= 10; i++)
            status_received.push_back(rx_words[i]);
          end_packet();
        end
      end
      3: begin
        if (position == rx_length) begin
          if (expected_error_code.size() == 0) begin
            fail($sformatf("error packet (code %0d, header %08h) that no bad packet asked for", rx_words[1], rx_words[2]));
          end else begin
            int code;
            bit [31:0] header;
            code = expected_error_code.pop_front();
            header = expected_error_header.pop_front();
            if (rx_words[1] != 32'(code) || rx_words[2] != header)
              fail($sformatf("error packet: expected code %0d header %08h, seen code %0d header %08h",
                             code, header, rx_words[1], rx_words[2]));
            else
              $display("PROGRESS error packet code %0d for header %08h", code, header);
          end
          end_packet();
        end
      end
      4: begin
        if (position == rx_length) begin
          check_mem_result();
          end_packet();
        end
      end
      default: ;
    endcase
  endfunction

  always @(posedge clk_fabric) begin
    fabric_edge = fabric_edge + 1;

    // Incoming stream
    if (s_reset_phase == 2 && s_axis_tready !== 1'b0)
      fail("s_axis_tready is not 0 after the cut packet while the sample domain is in reset");
    if (s_axis_tvalid === 1'b1 && s_axis_tready === 1'b1) begin
      tx_time[tx_accepted] = sample_edge;
      tx_accepted++;
      tx_last_was_tlast = tx_queue[0][32];
      void'(tx_queue.pop_front());
      if (s_reset_phase == 1 && tx_last_was_tlast) begin
        s_reset_phase = 2;
        $display("PROGRESS rest of the cut packet taken up to its tlast, s_axis_tready was 0 in %0d of %0d cycles",
                 discard_stalls, discard_cycles);
        if (discard_stalls > 0)
          fail($sformatf("s_axis_tready was 0 in %0d of %0d cycles while the rest of the packet cut by the sample reset was sent",
                         discard_stalls, discard_cycles));
      end
    end
    if (s_reset_phase == 1 && fabric_edge > s_reset_edge + 6 && s_axis_tvalid === 1'b1) begin
      discard_cycles++;
      if (s_axis_tready !== 1'b1)
        discard_stalls++;
    end
    if (s_reset_phase == 3) begin
      if (s_axis_tready === 1'b1) begin
        s_reset_phase = 0;
        $display("PROGRESS s_axis_tready rose %0d fabric edges after the sample reset ended", fabric_edge - s_reset_edge);
      end else if (fabric_edge > s_reset_edge + 16) begin
        fail("s_axis_tready did not rise within 16 fabric edges after the sample reset ended");
        s_reset_phase = 0;
      end
    end
    if (rst_fabric_n !== 1'b1 && fabric_reset_judged) begin
      if (s_axis_tready !== 1'b0)
        fail("s_axis_tready is not 0 while rst_fabric_n is asserted");
      if (m_axis_tvalid !== 1'b0)
        fail("m_axis_tvalid is not 0 while rst_fabric_n is asserted");
    end
    if (s_axis_tvalid === 1'b1 && s_axis_tready !== 1'b1) begin
      // Hold the word until it is taken
    end else if (tx_queue.size() > 0 && !s_pause && !link_rng.chance(s_gap_percent)) begin
      s_axis_tvalid <= 1'b1;
      s_axis_tdata <= tx_queue[0][31:0];
      s_axis_tlast <= tx_queue[0][32];
    end else begin
      s_axis_tvalid <= 1'b0;
      s_axis_tdata <= '0;
      s_axis_tlast <= 1'b0;
    end

    // Outgoing stream
    if (rst_fabric_n === 1'b1) begin
      if (m_waiting && (m_axis_tvalid !== 1'b1 || m_axis_tdata !== m_waiting_data || m_axis_tlast !== m_waiting_last))
        fail($sformatf("m_axis word %08h withdrawn or changed before it was taken", m_waiting_data));
      if (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) begin
        if ($isunknown(m_axis_tdata) || $isunknown(m_axis_tlast))
          fail("m_axis word with unknown bits");
        receive(m_axis_tdata, m_axis_tlast === 1'b1);
      end
      m_waiting = (m_axis_tvalid === 1'b1 && m_axis_tready !== 1'b1);
      m_waiting_data = m_axis_tdata;
      m_waiting_last = (m_axis_tlast === 1'b1);
    end else begin
      m_waiting = 0;
    end
    m_axis_tready <= !m_hold && link_rng.chance(m_ready_percent);
  end

  //--------------------------------------------------------------------------
  // Host packets
  //--------------------------------------------------------------------------

  function automatic bit [31:0] header(bit [3:0] opcode, int address, int length);
    return {4'hC, opcode, 12'(address), 12'(length)};
  endfunction

  function automatic word_queue_t split_longs(long_queue_t values);
    word_queue_t words;
    foreach (values[i]) begin
      words.push_back(values[i][31:0]);
      words.push_back(values[i][63:32]);
    end
    return words;
  endfunction

  function automatic word_queue_t packet_write_reg(int address, bit [31:0] value);
    return {header(OP_WRITE_REG, address, 1), value};
  endfunction

  function automatic word_queue_t packet_write_geo(int bank, int first, long_queue_t values);
    word_queue_t words;
    words = split_longs(values);
    words.push_front(header(OP_WRITE_GEO, (bank << 8) | first, 2 * values.size()));
    return words;
  endfunction

  function automatic word_queue_t packet_write_diff(int first, long_queue_t values);
    word_queue_t words;
    words = split_longs(values);
    words.push_front(header(OP_WRITE_DIFF, first, 2 * values.size()));
    return words;
  endfunction

  function automatic bit [31:0] slip_word0(slip_event_t e);
    return {6'(e.start_epoch), 26'(e.offset)};
  endfunction

  function automatic bit [31:0] slip_word1(slip_event_t e);
    return {5'(e.pair), 11'(e.amount), 16'(e.length - 1)};
  endfunction

  function automatic word_queue_t packet_write_slip(slip_queue_t list);
    word_queue_t words;
    words.push_back(header(OP_WRITE_SLIP, 0, 2 * list.size()));
    foreach (list[i]) begin
      words.push_back(slip_word0(list[i]));
      words.push_back(slip_word1(list[i]));
    end
    return words;
  endfunction

  function automatic word_queue_t packet_write_nav(int first, word_queue_t values);
    word_queue_t words;
    words = values;
    words.push_front(header(OP_WRITE_NAV, first, values.size()));
    return words;
  endfunction

  function automatic word_queue_t packet_pair_config(int p, bit [63:0] a, bit [63:0] b, bit [63:0] c);
    return {header(OP_PAIR_CONFIG, p, 6), a[31:0], a[63:32], b[31:0], b[63:32], c[31:0], c[63:32]};
  endfunction

  function automatic word_queue_t packet_commit(int bank);
    return {header(OP_COMMIT, bank, 0)};
  endfunction

  function automatic word_queue_t packet_read_status();
    return {header(OP_READ_STATUS, 0, 0)};
  endfunction

  // Queue words on the link, the last one with tlast unless open
  function automatic int push_words(word_queue_t words, bit open);
    foreach (words[i])
      tx_queue.push_back({(!open && i == words.size() - 1), words[i]});
    tx_enqueued += words.size();
    return tx_enqueued - 1;
  endfunction

  // Wait until a queued word is taken; returns the sample edge it was taken at.
  // With a link bound set, a word that takes longer is an error, and the wait goes on so
  // that the models still learn when the packet was taken.
  task automatic wait_taken(int index, output int taken_at);
    int waited;
    int generation;
    int started;
    bit late;
    generation = tx_generation;
    waited = 0;
    started = sample_edge;
    late = 0;
    taken_at = -1;
    while (tx_accepted <= index) begin
      @(posedge clk_fabric);
      waited++;
      if (tx_generation != generation)
        return;
      if (link_bound > 0 && !late && sample_edge - started > link_bound) begin
        fail($sformatf("s_axis word %0d (%0d queued ahead of it) not taken within %0d sample edges, s_axis_tready %b",
                       index, tx_queue.size() - 1, link_bound, s_axis_tready));
        late = 1;
      end
      if (waited > 200000) begin
        fail($sformatf("s_axis word %0d not taken after %0d fabric cycles", index, waited));
        return;
      end
    end
    taken_at = tx_time[index];
  endtask

  task automatic send(word_queue_t words, output int taken_at);
    int index;
    index = push_words(words, 1'b0);
    wait_taken(index, taken_at);
  endtask

  // The host's own link logic restarts with the fabric reset
  function void host_link_reset();
    tx_queue = {};
    tx_accepted = tx_enqueued;
    tx_generation++;
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
    s_axis_tdata = '0;
  endfunction

  // Present the first queued word at once
  function void present_now();
    s_axis_tvalid = 1'b1;
    s_axis_tdata = tx_queue[0][31:0];
    s_axis_tlast = tx_queue[0][32];
  endfunction

  //--------------------------------------------------------------------------
  // Host effects on the models
  //--------------------------------------------------------------------------

  int packet_errors;
  int bank_rejects;
  bit nav_zero[];
  int config_first[];

  class epoch_plan;
    bit [63:0] geo[];
    bit [63:0] diff[];

    function new(int pair_count);
      geo = new[3 * pair_count];
      diff = new[pair_count];
    endfunction
  endclass

  epoch_plan plans[int];

  function automatic bit [63:0] geo_word0(bit [47:0] phase, int base_gain, int rover_gain);
    return {8'(rover_gain), 8'(base_gain), phase};
  endfunction

  function automatic bit [63:0] geo_word2(bit [23:0] rate, bit [31:0] code_rate);
    return {8'h00, code_rate, rate};
  endfunction

  function automatic epoch_plan random_plan();
    epoch_plan plan;
    plan = new(PAIRS);
    for (int p = 0; p < PAIRS; p++) begin
      bit [63:0] r0;
      bit [63:0] r1;
      bit [63:0] r2;
      bit [63:0] r3;
      r0 = rng.next64();
      r1 = rng.next64();
      r2 = rng.next64();
      r3 = rng.next64();
      plan.geo[3 * p] = r0;
      plan.geo[3 * p + 1] = {8'h00, r1[55:0]};
      plan.geo[3 * p + 2] = {8'h00, r2[55:0]};
      plan.diff[p] = r3;
    end
    return plan;
  endfunction

  function automatic epoch_plan plan_for(int e);
    if (!plans.exists(e))
      plans[e] = random_plan();
    return plans[e];
  endfunction

  task automatic models_reset();
    foreach (models[i])
      models[i].enter_reset();
  endtask

  task automatic host_write_slot(int e);
    epoch_plan plan;
    long_queue_t values;
    int bank;
    int slot;
    int taken_at;
    plan = plan_for(e);
    bank = (e >> 2) & 1;
    slot = e & 3;
    values.push_back({32'h0, 32'(e)});
    for (int p = 0; p < PAIRS; p++)
      for (int k = 0; k < 3; k++)
        values.push_back(plan.geo[3 * p + k]);
    foreach (values[i])
      foreach (models[m])
        models[m].write_geo(bank, 64 * slot + i, values[i]);
    send(packet_write_geo(bank, 64 * slot, values), taken_at);
    values = {};
    for (int p = 0; p < PAIRS; p++) begin
      values.push_back(plan.diff[p]);
      foreach (models[m])
        models[m].write_diff(128 * bank + 32 * slot + p, plan.diff[p]);
    end
    send(packet_write_diff(128 * bank + 32 * slot, values), taken_at);
  endtask

  task automatic host_write_bank(int first_epoch);
    for (int e = first_epoch; e < first_epoch + 4; e++)
      host_write_slot(e);
  endtask

  task automatic host_commit(int bank);
    int taken_at;
    send(packet_commit(bank), taken_at);
    foreach (models[m])
      models[m].commit(bank, taken_at, taken_at + HOST_LATENCY);
    $display("PROGRESS bank %0d committed at edge %0d", bank, taken_at);
  endtask

  task automatic host_write_scale(int value);
    int taken_at;
    send(packet_write_reg(0, value), taken_at);
    scale_next = value;
    scale_pending = (value != scale_now);
    scale_deadline = taken_at + HOST_LATENCY + LATENCY;
  endtask

  task automatic host_slips(slip_queue_t list);
    int taken_at;
    send(packet_write_slip(list), taken_at);
    foreach (models[m])
      models[m].append_slips(list, taken_at, taken_at + HOST_LATENCY);
    foreach (list[i])
      $display("PROGRESS slip queued: pair %0d epoch %0d offset %0d amount %0d length %0d",
               list[i].pair, list[i].start_epoch, list[i].offset, list[i].amount, list[i].length);
  endtask

  task automatic host_config(int p, bit [63:0] a, bit [63:0] b, bit [63:0] c);
    int taken_at;
    send(packet_pair_config(p, a, b, c), taken_at);
    foreach (models[m])
      models[m].pair_config(p, a, b, c, taken_at, taken_at + CONFIG_LATENCY);
  endtask

  task automatic host_nav(int first, word_queue_t values);
    int taken_at;
    foreach (values[i]) begin
      foreach (models[m])
        models[m].write_nav(first + i, values[i]);
    end
    send(packet_write_nav(first, values), taken_at);
  endtask

  // A packet that must be dropped and answered with an error packet
  task automatic send_bad(word_queue_t words, int code, string what);
    int taken_at;
    expected_error_code.push_back(code);
    expected_error_header.push_back(words[0]);
    packet_errors++;
    if (code == 4)
      bank_rejects++;
    $display("PROGRESS bad packet, code %0d expected: %s", code, what);
    send(words, taken_at);
  endtask

  // Navigation words of every pair
  task automatic host_nav_all();
    word_queue_t values;
    for (int p = 0; p < PAIRS; p++)
      for (int w = 0; w < 16; w++)
        values.push_back(nav_zero[p] ? 32'h0 : 32'(rng.next64()));
    host_nav(0, values);
  endtask

  // Configuration words of one pair
  function automatic void make_config(int p, bit enable, bit near_bit_edge, output bit [63:0] a, output bit [63:0] b, output bit [63:0] c);
    bit [47:0] offset;
    bit [9:0] base_g2;
    int first;
    bit [63:0] r;
    r = rng.next64();
    offset = r[47:0];
    base_g2 = 10'(rng.range(1, 1023));
    first = rng.range(0, 15);
    config_first[p] = first;
    a = {offset, 10'h000, 4'(first), 2'b00};
    r = rng.next64();
    if (near_bit_edge)
      b = {10'h1FF, base_g2, r[31:0], 5'd19, 5'd31, 2'b00};
    else
      b = {10'(rng.range(1, 1023)), base_g2, r[31:0], 5'(rng.range(0, 19)), 5'(rng.range(0, 31)), 2'b00};
    r = rng.next64();
    if (near_bit_edge)
      c = {10'h1FF, 10'(rng.range(1, 1023)), r[31:0], 5'd19, 5'd31, 1'b0, enable};
    else
      c = {10'(rng.range(1, 1023)), 10'(rng.range(1, 1023)), r[31:0], 5'(rng.range(0, 19)), 5'(rng.range(0, 31)), 1'b0, enable};
  endfunction

  task automatic host_config_random(int p, bit enable, bit near_bit_edge);
    bit [63:0] a;
    bit [63:0] b;
    bit [63:0] c;
    make_config(p, enable, near_bit_edge, a, b, c);
    host_config(p, a, b, c);
  endtask

  //--------------------------------------------------------------------------
  // Status packets
  //--------------------------------------------------------------------------

  bit [31:0] status_words[10];
  int status_before[10];
  int status_after[10];

  // Status fields as the model and the bench know them now
  function void status_snapshot(ref int values[10]);
    values[0] = int'(main.epoch_number);
    values[1] = int'({main.committed[1], main.committed[0]});
    values[2] = main.events.size();
    values[3] = packet_errors;
    values[4] = bank_rejects;
    values[5] = main.epochs_not_applied;
    values[6] = main.slips_late;
    values[7] = main.slips_dropped;
    values[8] = main.truth_dropped;
    values[9] = rx_strobe_cuts + rx_records_skipped;
  endfunction

  task automatic read_status();
    int taken_at;
    bit received;
    send(packet_read_status(), taken_at);
    status_snapshot(status_before);
    collect_status(received);
  endtask

  // Wait for the status packet of a READ_STATUS that the link has taken
  task automatic collect_status(output bit received);
    int waited;
    int limit;
    limit = (link_bound > 0) ? link_bound : 20000;
    waited = 0;
    while (status_received.size() < 10 && waited < limit) begin
      @(posedge clk_sample);
      waited++;
    end
    status_snapshot(status_after);
    received = (status_received.size() >= 10);
    if (!received) begin
      fail($sformatf("no status packet within %0d sample edges after READ_STATUS", limit));
      for (int i = 0; i < 10; i++)
        status_words[i] = '0;
      return;
    end
    for (int i = 0; i < 10; i++)
      status_words[i] = status_received.pop_front();
  endtask

  function void check_status_word(int index, bit [31:0] expected, string what);
    if (status_words[index] !== expected)
      fail($sformatf("status word %0d (%s): expected %08h seen %08h", index, what, expected, status_words[index]));
  endfunction

  // A field that may change between the request and the answer
  function void check_status_range(int index, bit [31:0] seen, int field, int width, string what);
    int low;
    int high;
    int mask;
    mask = (width >= 32) ? -1 : ((1 << width) - 1);
    low = (status_before[field] < status_after[field]) ? status_before[field] : status_after[field];
    high = (status_before[field] < status_after[field]) ? status_after[field] : status_before[field];
    for (int v = low; v <= high; v++)
      if ((seen & mask) == (v & mask))
        return;
    fail($sformatf("status word %0d (%s): seen %0d, expected %0d to %0d", index, what, seen, low & mask, high & mask));
  endfunction

  // Compare a status packet with the model
  task automatic read_and_check_status();
    read_status();
    check_status_fields();
  endtask

  function void check_status_fields();
    check_status_range(0, status_words[0], 0, 32, "epoch number");
    if (status_words[1][1:0] != 2'(status_before[1]) && status_words[1][1:0] != 2'(status_after[1]))
      fail($sformatf("status word 1: committed banks %b, expected %b", status_words[1][1:0], 2'(status_after[1])));
    if (status_words[1][31:12] != 0 || status_words[1][3:2] != 0)
      fail($sformatf("status word 1 has reserved bits set: %08h", status_words[1]));
    begin
      int low;
      int high;
      low = status_after[2] < status_before[2] ? status_after[2] : status_before[2];
      high = status_after[2] < status_before[2] ? status_before[2] : status_after[2];
      // The event that the scheduler holds may or may not be counted
      if (low > 0 && main.sched_holding)
        low = low - 1;
      if (int'(status_words[1][11:4]) < low || int'(status_words[1][11:4]) > high)
        fail($sformatf("status word 1: %0d events in the slip queue, expected %0d to %0d", status_words[1][11:4], low, high));
    end
    check_status_range(2, status_words[2], 3, 16, "packet_errors");
    check_status_range(3, status_words[3], 4, 16, "bank_rejects");
    check_status_range(4, status_words[4], 5, 16, "epochs_not_applied");
    check_status_range(5, status_words[5], 6, 16, "slips_late");
    check_status_range(6, status_words[6], 7, 16, "slips_dropped");
    check_status_range(7, status_words[7], 8, 16, "truth_dropped");
    check_status_range(8, status_words[8], 9, 16, "truth_incomplete");
    for (int i = 2; i < 10; i++)
      if (status_words[i][31:16] != 16'h0)
        fail($sformatf("status word %0d has bits above 15 set: %08h", i, status_words[i]));
    if (main.strobes > 0 && status_words[9] < 32'(4 * PAIRS))
      fail($sformatf("status word 9 (preload_cycles) %0d is below the %0d words of a preload", status_words[9], 4 * PAIRS));
    $display("PROGRESS status: epoch %0d, banks %0d%0d, queue %0d, errors %0d, rejects %0d, not applied %0d, late %0d, dropped %0d, truth dropped %0d, incomplete %0d, preload cycles %0d",
             status_words[0], status_words[1][1], status_words[1][0], status_words[1][11:4], status_words[2], status_words[3],
             status_words[4], status_words[5], status_words[6], status_words[7], status_words[8], status_words[9]);
  endfunction

  //--------------------------------------------------------------------------
  // Sequencing
  //--------------------------------------------------------------------------

  task automatic wait_samples(int n);
    repeat (n) @(posedge clk_sample);
  endtask

  task automatic wait_fabric(int n);
    repeat (n) @(posedge clk_fabric);
  endtask

  // Wait until the load edge of epoch e is offset edges behind
  task automatic wait_epoch(int e, int offset);
    while (!(load_edge_of.exists(e) && sample_edge >= load_edge_of[e] + offset))
      @(posedge clk_sample);
    $display("PROGRESS epoch %0d + %0d, edge %0d, %0d samples compared, %0d records checked",
             e, offset, sample_edge, dac_compared, records_checked);
  endtask

  task automatic start_pulses(int delay);
    next_auto_pulse = sample_edge + delay;
    pulse_period = EPOCH;
  endtask

  task automatic stop_pulses();
    pulse_period = 0;
  endtask

  // Both resets from power-up
  // Pulse both resets once before the real reset. A register that starts
  // random behind a closed clock gate clears only on an edge of its reset
  // net, and the synchronized reset may start low, so the first pulse sets
  // up the edge that the second one gives every register.
  task automatic power_up();
    #0.5;
    rst_sample_n = 1'b0;
    rst_fabric_n = 1'b0;
    wait_fabric(4);
    #1.0;
    rst_sample_n = 1'b1;
    rst_fabric_n = 1'b1;
    wait_fabric(4);
    #1.0;
    rst_sample_n = 1'b0;
    rst_fabric_n = 1'b0;
    reset_judged_from = sample_edge + 1;
    fabric_reset_judged = 1'b1;
    models_reset();
    packet_errors = 0;
    bank_rejects = 0;
    wait_fabric(12);
    rst_fabric_n = 1'b1;
    wait_samples(3);
    #(sample_period * 0.3);
    rst_sample_n = 1'b1;
    foreach (models[m])
      models[m].leave_reset(sample_edge + 1);
    valid_check_from = sample_edge + 6;
    dac_check_from = sample_edge + 24;
    wait_samples(20);
    $display("PROGRESS resets released at edge %0d", sample_edge);
  endtask

  // Navigation words, both banks, scale and every pair but the one left out
  task automatic standard_setup(bit enable_mask[], int scale, int bit_edge_every, int left_out = -1);
    host_nav_all();
    host_write_bank(0);
    host_commit(0);
    host_write_bank(4);
    host_commit(1);
    host_write_scale(scale);
    for (int p = 0; p < PAIRS; p++)
      if (p != left_out)
        host_config_random(p, enable_mask[p], bit_edge_every > 0 && (p % bit_edge_every) == 0);
    $display("PROGRESS setup sent by edge %0d", sample_edge);
    start_pulses(400);
  endtask

  // Refill each bank after its release
  task automatic bank_keeper(int last_epoch);
    for (int first = 8; first <= last_epoch; first += 4) begin
      wait_epoch(first - 5, 40);
      host_write_bank(first);
      host_commit((first >> 2) & 1);
    end
  endtask

  // Finish once every expected packet has arrived
  task automatic finish_run();
    settle_run();
    finish_now();
  endtask

  // Let every expected packet arrive, then judge what is left over
  task automatic settle_run();
    int waited;
    stop_pulses();
    m_hold = 0;
    m_ready_percent = 100;
    waited = 0;
    while ((main.expected.size() > 0 || rx_position != 0 || expected_error_code.size() > 0) && waited < 8000) begin
      @(posedge clk_sample);
      waited++;
    end
    wait_samples(300);
    if (main.expected.size() > 0)
      fail($sformatf("%0d truth records never arrived", main.expected.size()));
    if (rx_position != 0)
      fail("an m_axis packet never ended");
    if (expected_error_code.size() > 0)
      fail($sformatf("%0d error packets never arrived", expected_error_code.size()));
    if (main.mem_results.size() > 0)
      fail($sformatf("%0d memory test results never arrived", main.mem_results.size()));
    if (main.mem_test_running && !main.mem_test_ended)
      fail("the run ended while a memory test was running");
    if (status_received.size() > 0)
      fail($sformatf("%0d status words that no READ_STATUS asked for", status_received.size()));
  endtask

  function void finish_now();
    foreach (models[m])
      error_count += models[m].quiet ? 0 : models[m].errors;
    $display("SUMMARY test %s: %0d sample edges, %0d samples compared (%0d with a part masked), %0d mismatches, %0d records checked, %0d errors",
             test_name, sample_edge, dac_compared, dac_skipped, dac_mismatches, records_checked, error_count);
    if (error_count == 0 && dac_compared > 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endfunction

  //--------------------------------------------------------------------------
  // Runs
  //--------------------------------------------------------------------------

  // Random slips for one epoch on distinct pairs
  function automatic slip_queue_t random_slips(int start_epoch, int count);
    slip_queue_t list;
    bit used[];
    used = new[PAIRS];
    foreach (used[p])
      used[p] = 0;
    for (int i = 0; i < count; i++) begin
      slip_event_t e;
      int p;
      do
        p = rng.range(0, PAIRS - 1);
      while (used[p]);
      used[p] = 1;
      e.start_epoch = start_epoch & 63;
      e.offset = rng.range(0, 700);
      e.pair = p;
      do
        e.amount = rng.range(-1024, 1023);
      while (e.amount == 0);
      e.length = rng.range(1, 300);
      e.append_lo = 0;
      e.append_hi = 0;
      list.push_back(e);
    end
    // Keep the queue in time order
    for (int i = 0; i < list.size(); i++)
      for (int j = i + 1; j < list.size(); j++)
        if (list[j].offset < list[i].offset) begin
          slip_event_t swap;
          swap = list[i];
          list[i] = list[j];
          list[j] = swap;
        end
    return list;
  endfunction

  function automatic slip_event_t slip(int start_epoch, int offset, int p, int amount, int length);
    slip_event_t e;
    e.start_epoch = start_epoch & 63;
    e.offset = offset;
    e.pair = p;
    e.amount = amount;
    e.length = length;
    e.append_lo = 0;
    e.append_hi = 0;
    return e;
  endfunction

  // Rewrite navigation words that no pair reads in this run
  task automatic host_nav_unused();
    for (int n = 0; n < 3; n++) begin
      int p;
      int first;
      word_queue_t values;
      p = rng.range(0, PAIRS - 1);
      first = config_first[p] + 4;
      if (first <= 15) begin
        for (int w = first; w < 16; w++)
          values.push_back(nav_zero[p] ? 32'h0 : 32'(rng.next64()));
        host_nav(16 * p + first, values);
      end
    end
  endtask

  // Status packet expected right after a reset
  task automatic check_reset_status();
    int waited;
    waited = 0;
    while (status_received.size() < 10 && waited < 20000) begin
      @(posedge clk_sample);
      waited++;
    end
    if (status_received.size() < 10) begin
      fail("no status packet for the READ_STATUS sent in the first cycle after the reset");
      return;
    end
    for (int i = 0; i < 10; i++)
      status_words[i] = status_received.pop_front();
    check_status_word(0, 32'hFFFF_FFFF, "epoch number after reset");
    for (int i = 1; i < 10; i++)
      check_status_word(i, 32'h0, "count after reset");
    $display("PROGRESS status packet after the reset checked");
  endtask

  function automatic void fill_enable(ref bit mask[], input int pattern);
    mask = new[PAIRS];
    foreach (mask[p])
      case (pattern)
        1: mask[p] = (p % 4 == 0) || (p % 4 == 3);
        default: mask[p] = 1;
      endcase
  endfunction

  //--------------------------------------------------------------------------
  // Sustained workload
  //--------------------------------------------------------------------------

  task automatic run_workload();
    bit enable_mask[];
    int last_epoch;
    int best_delay;
    int best_latency;
    last_epoch = 16;
    fill_enable(enable_mask, 0);
    s_gap_percent = 15;
    m_ready_percent = 70;
    search_latency = 1;
    power_up();
    standard_setup(enable_mask, 1, 3);
    fork
      bank_keeper(last_epoch + 1);
    join_none
    wait_epoch(0, 20);
    measuring = 1;
    for (int e = 0; e < last_epoch; e++) begin
      wait_epoch(e, 150);
      if (e >= 1 && e <= last_epoch - 3)
        host_slips(random_slips(e + 1, 3));
      if (e == 8)
        host_write_scale(2);
      if (e % 4 == 2) begin
        wait_epoch(e, 300);
        host_nav_unused();
      end
      if (e % 3 == 1) begin
        wait_epoch(e, 550);
        read_and_check_status();
      end
    end
    wait_epoch(last_epoch, 500);
    read_and_check_status();
    measuring = 0;

    // Figures
    best_delay = -1;
    foreach (models[i]) begin
      $display("INFO load edge %0d after edge 0: %0d of %0d samples near loads differ",
               model_delay[i], load_window_mismatches[i], load_window_compared[i]);
      if (load_window_compared[i] > 0 && load_window_mismatches[i] == 0)
        best_delay = model_delay[i];
    end
    best_latency = -1;
    for (int d = 7; d <= 16; d++) begin
      $display("INFO phase to output %0d edges: %0d of %0d samples differ", d, latency_mismatches[d], latency_compared[d]);
      if (latency_compared[d] > 0 && latency_mismatches[d] == 0)
        best_latency = d;
    end
    if (best_delay < 0)
      fail("no load edge delay matches the output near epoch loads");
    if (best_latency < 0)
      fail("no latency from the phase register to dac_data matches");
    if (measure_cycles == 0)
      fail("no cycles measured");
    $display("FIGURE output_words_per_cycle %0.4f", measure_cycles > 0 ? real'(measure_valid) / real'(measure_cycles) : 0.0);
    $display("FIGURE epoch_update_cycles_per_pair %0.3f", real'(status_words[9]) / real'(PAIRS));
    $display("FIGURE epoch_latency_cycles %0d", best_delay);
    $display("FIGURE phase_to_output_cycles %0d", best_latency);
  endtask

  //--------------------------------------------------------------------------
  // Sample-domain reset alone, in mid-packet on both streams
  //--------------------------------------------------------------------------

  task automatic run_reset_sample();
    bit enable_mask[];
    word_queue_t words;
    int count;
    int index;
    int taken_at;
    int split;
    fill_enable(enable_mask, 0);
    allow_strobe_cut = 1;
    power_up();
    standard_setup(enable_mask, 1, 0, PAIRS - 1);
    wait_epoch(1, 900);

    // Hold the outgoing link in the middle of the record of epoch 2
    m_ready_percent = 100;
    while (!(rx_type == 1 && rx_position >= 8 && rx_record != null && rx_record.epoch == 2))
      @(posedge clk_fabric);
    m_hold = 1;
    $display("PROGRESS m_axis held after %0d words of the record of epoch 2", rx_position);

    // Leave an enabling configuration of the last pair waiting for a strobe that the reset cuts off
    host_config_random(PAIRS - 1, 1'b1, 1'b0);
    $display("PROGRESS pair %0d configured to be enabled at epoch 3", PAIRS - 1);

    // Open a navigation write to words that no pair owns and stop in its middle
    count = 512 - 16 * PAIRS;
    if (count > 200)
      count = 200;
    words.push_back(header(OP_WRITE_NAV, 16 * PAIRS, count));
    for (int i = 0; i < count; i++)
      case (i % 4)
        0: words.push_back(header(OP_READ_STATUS, 0, 0));
        1: words.push_back(header(OP_COMMIT, 0, 0));
        2: words.push_back(header(OP_WRITE_REG, 0, 1));
        default: words.push_back(32'(rng.next64()));
      endcase
    split = 41;
    begin
      word_queue_t first_part;
      for (int i = 0; i < split; i++)
        first_part.push_back(words[i]);
      index = push_words(first_part, 1'b1);
      wait_taken(index, taken_at);
    end
    wait_fabric(3);

    // Assert the sample reset alone
    assert_sample_reset(1'b1);

    // Send the rest of the cut packet
    wait_fabric(8);
    s_gap_percent = 0;
    begin
      word_queue_t rest;
      for (int i = split; i < words.size(); i++)
        rest.push_back(words[i]);
      index = push_words(rest, 1'b0);
      wait_taken(index, taken_at);
    end
    if (s_reset_phase != 2)
      fail("the rest of the cut packet was not taken");
    wait_fabric(20);

    // Let the held word out; the reset trailer follows it
    m_hold = 0;
    wait_fabric(40);
    if (rx_sample_cuts != 1)
      fail($sformatf("expected the held record to end with the reset trailer, %0d such endings seen", rx_sample_cuts));
    if (rx_position != 0)
      fail("the held record did not end");
    wait_fabric(30);

    release_sample_reset();
    s_gap_percent = 20;
    m_ready_percent = 80;

    // Start again from the host, and enable the last pair only at epoch 2
    standard_setup(enable_mask, 2, 0, PAIRS - 1);
    wait_epoch(1, 300);
    $display("PROGRESS pair %0d left without a configuration through epochs 0 and 1", PAIRS - 1);
    host_config_random(PAIRS - 1, 1'b1, 1'b0);
    wait_epoch(2, 400);
    read_and_check_status();

    // Reset again while a record streams out and no packet is open
    m_ready_percent = 100;
    wait_epoch(3, 10);
    while (!(rx_type == 1 && rx_position >= 4 && rx_record != null && rx_record.epoch == 3))
      @(posedge clk_fabric);
    assert_sample_reset(1'b0);
    wait_fabric(40);
    if (rx_sample_cuts != 2)
      fail($sformatf("expected the streaming record to end with the reset trailer, %0d such endings seen", rx_sample_cuts));
    if (rx_position != 0)
      fail("the streaming record did not end");
    wait_fabric(30);
    release_sample_reset();
    m_ready_percent = 80;
    standard_setup(enable_mask, 3, 0);
    wait_epoch(2, 400);
    read_and_check_status();
  endtask

  // Sample-domain reset with the bench following it
  task automatic assert_sample_reset(bit packet_open);
    #(sample_period * (0.1 + 0.8 * real'(rng.below(1000)) / 1000.0));
    rst_sample_n = 1'b0;
    models_reset();
    stop_pulses();
    load_edge_of.delete();
    held_at_load.delete();
    applied_edge0 = {};
    dac_check_from = 32'h7FFF_FFFF;
    valid_check_from = 32'h7FFF_FFFF;
    scale_now = 0;
    scale_pending = 0;
    rx_sample_cut_ok = 1;
    s_reset_edge = fabric_edge;
    s_reset_phase = packet_open ? 1 : 0;
    $display("PROGRESS rst_sample_n asserted at sample edge %0d, fabric edge %0d", sample_edge, fabric_edge);
    if (!packet_open) begin
      wait_fabric(6);
      s_reset_phase = 2;
    end
  endtask

  // Release, with a packet waiting in the first cycle after
  task automatic release_sample_reset();
    @(negedge clk_fabric);
    rst_sample_n = 1'b1;
    foreach (models[m])
      models[m].leave_reset(sample_edge + 1);
    void'(push_words(packet_read_status(), 1'b0));
    present_now();
    s_reset_phase = 3;
    s_reset_edge = fabric_edge;
    valid_check_from = sample_edge + 8;
    dac_check_from = sample_edge + 30;
    $display("PROGRESS rst_sample_n released at sample edge %0d, READ_STATUS waiting", sample_edge);
    check_reset_status();
    rx_sample_cut_ok = 0;
    if (s_reset_phase != 0)
      fail("s_axis_tready never rose after the sample reset");
  endtask

  //--------------------------------------------------------------------------
  // Fabric-domain reset alone, with both link FIFOs holding words
  //--------------------------------------------------------------------------

  task automatic run_reset_fabric();
    bit enable_mask[];
    bit [63:0] a;
    bit [63:0] b;
    bit [63:0] c;
    word_queue_t words;
    int index;
    int taken_at;
    fill_enable(enable_mask, 0);
    allow_strobe_cut = 1;
    power_up();
    standard_setup(enable_mask, 1, 0);
    wait_epoch(1, 300);
    m_hold = 1;
    wait_epoch(2, 300);

    // A status request behind the held record, then an open configuration
    void'(push_words(packet_read_status(), 1'b0));
    make_config(0, 1'b0, 1'b0, a, b, c);
    words = packet_pair_config(0, a, b, c);
    words = words[0:4];
    index = push_words(words, 1'b1);
    wait_taken(index, taken_at);
    wait_fabric(20);

    // Assert the fabric reset alone
    #(FABRIC_PERIOD * (0.1 + 0.8 * real'(rng.below(1000)) / 1000.0));
    rst_fabric_n = 1'b0;
    host_link_reset();
    foreach (models[m]) begin
      models[m].set_fabric_flag(1'b1);
      models[m].expected = {};
    end
    end_packet();
    rx_skipping = 0;
    m_hold = 0;
    m_waiting = 0;
    $display("PROGRESS rst_fabric_n asserted at sample edge %0d", sample_edge);
    wait_epoch(4, 400);

    // Release, with a packet waiting in the first cycle after
    @(negedge clk_fabric);
    rst_fabric_n = 1'b1;
    foreach (models[m])
      models[m].set_fabric_flag(1'b0);
    $display("PROGRESS rst_fabric_n released at sample edge %0d, WRITE_REG waiting", sample_edge);
    index = push_words(packet_write_reg(0, 3), 1'b0);
    present_now();
    wait_taken(index, taken_at);
    scale_next = 3;
    scale_pending = 1;
    scale_deadline = taken_at + HOST_LATENCY + LATENCY;
    allow_strobe_cut = 0;
    read_and_check_status();
    if (main.truth_dropped != 2)
      fail($sformatf("bench expected two strobes inside the fabric reset, model saw %0d", main.truth_dropped));
    wait_epoch(6, 400);
    read_and_check_status();
  endtask

  //--------------------------------------------------------------------------
  // Slips next to an epoch edge, records read late
  //--------------------------------------------------------------------------

  task automatic run_slip_truth();
    bit enable_mask[];
    slip_queue_t list;
    fill_enable(enable_mask, 0);
    allow_strobe_cut = 1;
    power_up();
    standard_setup(enable_mask, 1, 0);
    wait_epoch(0, 150);
    list = {slip(1, 0, 2, 1023, 65536), slip(1, 1, 5, -2, 2000), slip(1, 2, 0, 2, 50), slip(1, 3, 1, -1, 1100),
            slip(1, 5, 4, 1, 7), slip(1, 20, 3, -1024, 1)};
    host_slips(list);
    wait_epoch(1, 1);
    m_hold = 1;
    $display("PROGRESS m_axis held from just after the load edge of epoch 1");
    wait_epoch(1, 150);
    list = {slip(2, 8, 6, 5, 30), slip(2, 100, 7, -7, 900), slip(2, 400, 3, 2, 1000)};
    host_slips(list);
    wait_epoch(2, 150);
    list = {slip(3, 50, 0, -3, 10), slip(3, 60, 7, 4, 500)};
    host_slips(list);
    wait_epoch(2, 600);
    m_hold = 0;
    wait_epoch(3, 10);
    m_hold = 1;
    $display("PROGRESS m_axis held across the strobes of epochs 4 and 5");
    wait_epoch(3, 150);
    list = {slip(4, 0, 4, -5, 1), slip(4, 1, 6, 6, 1022)};
    host_slips(list);
    wait_epoch(5, 300);
    m_hold = 0;
    wait_epoch(6, 400);
    read_and_check_status();
  endtask

  //--------------------------------------------------------------------------
  // Pairs enabled and disabled at epochs
  //--------------------------------------------------------------------------

  task automatic run_enable();
    bit enable_mask[];
    slip_queue_t list;
    foreach (nav_zero[p])
      nav_zero[p] = (p % 4 != 0);
    fill_enable(enable_mask, 1);
    power_up();
    standard_setup(enable_mask, 2, 0);

    wait_epoch(0, 300);
    for (int p = 0; p < PAIRS; p++) begin
      if (p % 4 == 1)
        host_config_random(p, 1'b1, 1'b0);
      if (p % 4 == 3)
        host_config_random(p, 1'b0, 1'b0);
    end
    $display("PROGRESS pairs 1 mod 4 to be enabled and 3 mod 4 disabled at epoch 1");

    wait_epoch(1, 250);
    list = {slip(2, 7, 1, 3, 40), slip(2, 10, 2, 1, 20), slip(2, 12, 3, -1, 20)};
    host_slips(list);
    for (int p = 0; p < PAIRS; p++)
      if (p % 4 == 2)
        host_config_random(p, 1'b1, 1'b0);
    $display("PROGRESS pairs 2 mod 4 to be enabled at epoch 2");

    wait_epoch(2, 300);
    for (int p = 0; p < PAIRS; p++)
      if (p % 4 == 3)
        host_config_random(p, 1'b1, 1'b0);
    list = {slip(3, 0, 2, 2, 100), slip(3, 9, 5 % PAIRS, -4, 64)};
    host_slips(list);
    $display("PROGRESS pairs 3 mod 4 to be enabled again at epoch 3");

    wait_epoch(3, 300);
    for (int p = 0; p < PAIRS; p++)
      if (p % 4 == 1)
        host_config_random(p, 1'b0, 1'b0);
    $display("PROGRESS pairs 1 mod 4 to be disabled at epoch 4");

    wait_epoch(4, 300);
    list = {slip(5, 30, 1, 1, 10)};
    host_slips(list);
    wait_epoch(5, 500);
    read_and_check_status();
    if (main.slips_dropped != 3)
      fail($sformatf("bench expected three dropped slips, model counted %0d", main.slips_dropped));
  endtask

  //--------------------------------------------------------------------------
  // Slip timing: offsets, overlaps, a full epoch of slips, late events
  //--------------------------------------------------------------------------

  task automatic run_slips();
    bit enable_mask[];
    slip_queue_t list;
    fill_enable(enable_mask, 0);
    power_up();
    standard_setup(enable_mask, 1, 0);
    fork
      bank_keeper(12);
    join_none

    // Offsets 0 to 10
    wait_epoch(0, 150);
    list = {};
    for (int o = 0; o <= 10; o++)
      if (o < PAIRS)
        list.push_back(slip(1, o, o, (o % 2 == 0) ? o + 1 : -(o + 1), 20 + o));
    host_slips(list);
    list = {};
    for (int o = PAIRS; o <= 10; o++)
      list.push_back(slip(2, o, o - PAIRS, 2, 15));
    if (list.size() > 0)
      host_slips(list);

    // Twenty slips in one epoch
    wait_epoch(1, 150);
    list = {};
    for (int i = 0; i < 20; i++) begin
      if (i < PAIRS)
        list.push_back(slip(3, 20 + 3 * i, i, (i % 3) - 1 == 0 ? 3 : (i % 3) - 1, 30));
      else
        list.push_back(slip(3, 500 + 40 * (i - PAIRS), i % PAIRS, -(i % 5) - 1, 30));
    end
    host_slips(list);

    // A slip that runs into the next epoch, and one that falls due during it
    wait_epoch(4, 150);
    list = {slip(5, 900, 5, 3, 400), slip(6, 50, 5, -2, 100)};
    host_slips(list);

    // Two slips on one pair in one epoch
    wait_epoch(6, 150);
    list = {slip(7, 10, 6, 1, 50), slip(7, 500, 6, -1, 60)};
    host_slips(list);

    // An event whose epoch has passed
    wait_epoch(7, 300);
    list = {slip(4, 0, 7, 5, 200)};
    host_slips(list);

    // An offset past the end of its epoch
    wait_epoch(8, 150);
    list = {slip(9, 2000, 3, 7, 8)};
    host_slips(list);

    wait_epoch(11, 400);
    read_and_check_status();
  endtask

  //--------------------------------------------------------------------------
  // Bank committed late, an early pulse, writes to a bank in use
  //--------------------------------------------------------------------------

  task automatic run_late_bank();
    bit enable_mask[];
    slip_queue_t list;
    int early;
    long_queue_t values;
    fill_enable(enable_mask, 0);
    allow_strobe_cut = 1;
    power_up();
    host_nav_all();
    host_write_bank(0);
    host_commit(0);
    host_write_bank(4);
    host_write_scale(1);
    for (int p = 0; p < PAIRS; p++)
      host_config_random(p, 1'b1, 1'b0);
    start_pulses(400);
    $display("PROGRESS bank 1 written for epochs 4 to 7 but not committed");

    wait_epoch(3, 60);
    host_write_bank(8);
    host_commit(0);

    // A slip in an epoch that is not applied
    wait_epoch(4, 150);
    list = {slip(5, 0, 4, -3, 12), slip(5, 100, 2, 9, 30)};
    host_slips(list);

    wait_epoch(8, 200);
    host_commit(1);
    $display("PROGRESS bank 1 committed after its epochs have passed");
    wait_epoch(8, 400);
    read_and_check_status();

    // An epoch pulse before the preload is complete
    wait_epoch(9, 4);
    early = sample_edge + 4;
    pulse_start.push_back(early);
    pulse_width.push_back(2);
    next_auto_pulse = early + EPOCH;
    $display("PROGRESS early epoch pulse at edge %0d", early);

    // Writes to banks in use
    wait_epoch(10, 200);
    values = {64'h1111_2222_3333_4444, 64'h5555_6666_7777_8888};
    send_bad(packet_write_geo(1, 1, values), 4, "WRITE_GEO to bank 1 in use");
    send_bad(packet_write_diff(1, values), 4, "WRITE_DIFF to bank 0 in use");

    wait_epoch(11, 60);
    host_write_bank(16);
    host_commit(0);
    wait_epoch(16, 400);
    read_and_check_status();
    wait_epoch(17, 300);
  endtask

  //--------------------------------------------------------------------------
  // Extreme values, saturation, rounding and dac_enable
  //--------------------------------------------------------------------------

  task automatic run_extremes();
    bit enable_mask[];
    int max_saturating;
    slip_queue_t list;
    fill_enable(enable_mask, 0);
    foreach (nav_zero[p])
      nav_zero[p] = 1;
    dac_toggle_percent = 10;

    // Fixed phases at full gain for saturation
    for (int e = 0; e < 4; e++) begin
      epoch_plan plan;
      bit [8:0] address;
      plan = new(PAIRS);
      address = 9'(128 * e);
      for (int p = 0; p < PAIRS; p++) begin
        plan.geo[3 * p] = geo_word0({16'(p), address, 23'(p * 1000)}, 255, 255);
        plan.geo[3 * p + 1] = 64'h0;
        plan.geo[3 * p + 2] = 64'h0;
        plan.diff[p] = 64'h0;
      end
      plans[e] = plan;
    end

    // Extreme fields in epochs 4 to 7
    for (int e = 4; e < 8; e++) begin
      epoch_plan plan;
      plan = random_plan();
      plan.geo[0] = geo_word0(48'h1234_5678_9ABC, 255, 0);
      plan.geo[1] = {8'h00, 56'h7F_FFFF_FFFF_FFFF};
      plan.geo[2] = geo_word2(24'h7F_FFFF, 32'hFFFF_FFFF);
      plan.geo[3] = geo_word0(48'h8000_0000_0000, 0, 255);
      plan.geo[4] = {8'h00, 56'h80_0000_0000_0000};
      plan.geo[5] = geo_word2(24'h80_0000, 32'h0);
      plan.geo[6] = geo_word0(48'hFFFF_FFFF_FF00, 255, 255);
      plan.geo[7] = {8'h00, 56'h00_0000_0100_0000};
      plan.geo[8] = geo_word2(24'h00_0001, 32'h8000_0000);
      plan.diff[0] = {32'h8000_0000, 32'h7FFF_FFFF};
      plan.diff[1] = {32'h7FFF_FFFF, 32'h8000_0000};
      plan.diff[2] = {32'hFFFF_FFFF, 32'hFFFF_FFFF};
      plan.geo[9] = geo_word0(48'h0000_0000_0000, 128, 127);
      plan.geo[10] = {8'h00, 56'hFF_FFFF_FFFF_FFFF};
      plan.geo[11] = geo_word2(24'hFF_FFFF, 32'h0000_0001);
      plans[e] = plan;
    end

    power_up();
    host_nav_all();
    host_write_bank(0);
    host_commit(0);
    host_write_bank(4);
    host_commit(1);
    host_write_scale(0);
    for (int p = 0; p < PAIRS; p++) begin
      bit [63:0] a;
      bit [63:0] b;
      bit [63:0] c;
      a = {48'h0000_8000_0000, 10'h000, 4'd0, 2'b00};
      b = {10'h155, 10'h0AA, 32'hFFFF_FFFF, 5'd19, 5'd31, 2'b00};
      c = {10'h0F0, 10'h10F, 32'hFFFF_FFFF, 5'd19, 5'd31, 1'b0, 1'b1};
      if (p == PAIRS - 1)
        a = {48'hFFFF_8000_0000, 10'h000, 4'd15, 2'b00};
      host_config(p, a, b, c);
    end
    start_pulses(400);

    // Every scale that can saturate, on the saturating epochs
    max_saturating = 0;
    while (max_saturating < 7 && (PAIRS * 127 * 255) / (1 << (max_saturating + 1)) > 32767)
      max_saturating++;
    for (int e = 0; e < 4; e++)
      for (int s = 0; s <= max_saturating; s++) begin
        wait_epoch(e, 20 + (1000 / (max_saturating + 1)) * s);
        host_write_scale((e % 2 == 0) ? s : max_saturating - s);
      end

    // Every scale on the extreme epochs, and extreme slips
    for (int e = 4; e < 8; e++)
      for (int s = 0; s < 8; s++) begin
        wait_epoch(e, 20 + 125 * s);
        host_write_scale((s + e) % 8);
        if (e == 4 && s == 2) begin
          list = {slip(5, 0, 8 % PAIRS, -1024, 65536), slip(5, 5, 9 % PAIRS, 1023, 1), slip(5, 17, 10 % PAIRS, 1, 65536),
                  slip(5, 300, 11 % PAIRS, 3, 7), slip(5, 700, 12 % PAIRS, -1, 3)};
          host_slips(list);
        end
      end
    wait_epoch(8, 300);
    read_and_check_status();

    // Coverage of saturation and rounding
    for (int s = 0; s < 8; s++) begin
      $display("INFO scale %0d: %0d halves rounded down, %0d rounded up, %0d saturated high, %0d saturated low",
               s, half_down[s], half_up[s], saturate_high[s], saturate_low[s]);
      if (s > 0 && (half_down[s] == 0 || half_up[s] == 0))
        fail($sformatf("no half-way case of both parities seen at scale %0d", s));
      if (s <= max_saturating && (saturate_high[s] == 0 || saturate_low[s] == 0))
        fail($sformatf("no saturation of both signs seen at scale %0d", s));
    end
  endtask

  //--------------------------------------------------------------------------
  // Error codes and packets that change nothing
  //--------------------------------------------------------------------------

  task automatic run_errors();
    bit enable_mask[];
    bit [63:0] a;
    bit [63:0] b;
    bit [63:0] c;
    word_queue_t words;
    long_queue_t values;
    slip_queue_t list;
    int waited;
    fill_enable(enable_mask, 0);
    power_up();
    standard_setup(enable_mask, 2, 0);
    wait_epoch(3, 100);
    $display("PROGRESS bank 0 released, bank 1 in use");
    host_write_bank(8);

    // Code 1: header
    send_bad({32'hA100_0001, 32'h0000_0000}, 1, "bits 31:28 not C");
    send_bad({header(4'd0, 0, 0)}, 1, "opcode 0");
    send_bad({header(4'd9, 0, 1), 32'h0000_1234}, 1, "opcode 9");
    send_bad({32'hF800_0000}, 1, "bits 31:28 F");
    send_bad({32'h5800_0003, header(OP_READ_STATUS, 0, 0), header(OP_COMMIT, 0, 0), header(OP_READ_STATUS, 0, 0)}, 1,
             "payload that looks like headers");

    // Code 2: length
    send_bad({header(OP_WRITE_REG, 0, 2), 32'h1, 32'h1}, 2, "WRITE_REG of length 2");
    make_config(0, 1'b0, 1'b0, a, b, c);
    words = packet_pair_config(0, a, b, c);
    send_bad(words[0:4], 2, "PAIR_CONFIG with tlast on word 4 of 6");
    send_bad({header(OP_COMMIT, 0, 0), 32'h0}, 2, "COMMIT with a word after the header");
    send_bad({header(OP_WRITE_GEO, 250, 3), 32'h1, 32'h2, 32'h3}, 2, "WRITE_GEO of odd length");
    send_bad({header(OP_READ_STATUS, 0, 1), 32'h0}, 2, "READ_STATUS of length 1");
    send_bad({header(OP_WRITE_SLIP, 0, 3), 32'h1, 32'h2, 32'h3}, 2, "WRITE_SLIP of odd length");
    send_bad({header(OP_WRITE_NAV, 16 * PAIRS, 0)}, 2, "WRITE_NAV of length 0");
    send_bad({header(OP_WRITE_NAV, 16 * PAIRS, 3), 32'h1, 32'h2}, 2, "WRITE_NAV with tlast before its last word");

    // Code 3: address
    send_bad({header(OP_WRITE_REG, 1, 1), 32'h0}, 3, "WRITE_REG to register 1");
    send_bad(packet_pair_config(PAIRS, a, b, c), 3, "PAIR_CONFIG of pair PAIRS");
    send_bad(packet_pair_config(32, a, b, c), 3, "PAIR_CONFIG with reserved address bit 5");
    values = {};
    for (int i = 0; i < 60; i++)
      values.push_back(64'hBAD0_0000_0000_0000 | 64'(i));
    send_bad(packet_write_geo(0, 200, values), 3, "WRITE_GEO past the end of the bank, over words of epoch 11");
    send_bad({header(OP_WRITE_DIFF, 256, 2), 32'h0, 32'h0}, 3, "WRITE_DIFF with reserved address bit 8");
    send_bad({header(OP_WRITE_NAV, 510, 4), 32'h1, 32'h2, 32'h3, 32'h4}, 3, "WRITE_NAV past the end of the store");
    send_bad({header(OP_COMMIT, 2, 0)}, 3, "COMMIT with reserved address bit 1");
    send_bad({header(OP_READ_STATUS, 1, 0)}, 3, "READ_STATUS to address 1");
    send_bad({header(OP_WRITE_SLIP, 1, 2), 32'h0, 32'h0}, 3, "WRITE_SLIP to address 1");
    send_bad(packet_write_reg(0, 8), 3, "scale with bit 3 set");

    // Code 4: bank in use
    values = {64'hDEAD_BEEF_0000_0001, 64'hDEAD_BEEF_0000_0002};
    send_bad(packet_write_geo(1, 1, values), 4, "WRITE_GEO to bank 1 in use");
    send_bad(packet_write_diff(128, values), 4, "WRITE_DIFF to bank 1 in use");
    send_bad(packet_commit(1), 4, "COMMIT of committed bank 1");

    waited = 0;
    while (expected_error_code.size() > 0 && waited < 20000) begin
      @(posedge clk_sample);
      waited++;
    end
    read_and_check_status();

    // Code 5: slip queue overflow
    list = {};
    for (int i = 0; i < 100; i++)
      list.push_back(slip(int'(main.epoch_number) + 20, 10 * i, i % PAIRS, 1, 10));
    host_slips(list);
    list = {};
    for (int i = 0; i < 30; i++)
      list.push_back(slip(int'(main.epoch_number) + 20, 1000 + i, i % PAIRS, 1, 10));
    send_bad(packet_write_slip(list), 5, "WRITE_SLIP of 30 events onto 100");
    list = {};
    for (int i = 0; i < 20; i++)
      list.push_back(slip(int'(main.epoch_number) + 20, 1000 + i, i % PAIRS, 1, 10));
    host_slips(list);
    waited = 0;
    while (expected_error_code.size() > 0 && waited < 20000) begin
      @(posedge clk_sample);
      waited++;
    end
    read_and_check_status();

    // Good packets still work, and a commit for which the feeder waits
    host_write_scale(3);
    wait_epoch(7, 300);
    host_commit(0);
    wait_epoch(8, 300);
    read_and_check_status();
    wait_epoch(11, 300);
  endtask

  //--------------------------------------------------------------------------
  // Code steps that rest on carries out of the low fraction bits, navigation
  // bit boundaries, and host writes to buffer B while window fetches read it
  //--------------------------------------------------------------------------

  task automatic run_code_nav();
    bit [31:0] base_rate[];
    bit [31:0] rover_rate[];
    bit [31:0] old_words[];
    word_queue_t values;
    int first_load;
    int index;
    int taken_at;
    base_rate = new[PAIRS];
    rover_rate = new[PAIRS];
    old_words = new[16 * PAIRS];

    // Code rates of one chip in 4, 8 or 16 samples plus an odd remainder
    for (int p = 0; p < PAIRS; p++) begin
      int chip_shift;
      chip_shift = 28 + rng.range(0, 2);
      base_rate[p] = (32'h1 << chip_shift) + 32'(2 * rng.range(0, 7) + 1);
      rover_rate[p] = (32'h1 << chip_shift) + 32'(2 * rng.range(0, 7) + 1);
    end

    // Geometry with these code rates and gains of at least 64
    for (int e = 0; e < 8; e++) begin
      epoch_plan plan;
      plan = random_plan();
      for (int p = 0; p < PAIRS; p++) begin
        plan.geo[3 * p] = geo_word0(plan.geo[3 * p][47:0], rng.range(64, 255), rng.range(64, 255));
        plan.geo[3 * p + 2] = geo_word2(plan.geo[3 * p + 2][23:0], base_rate[p]);
        plan.diff[p] = {rover_rate[p] - base_rate[p], plan.diff[p][31:0]};
      end
      plans[e] = plan;
    end

    // Navigation words whose data bit changes from word 6 to word 7
    for (int w = 0; w < 16 * PAIRS; w++)
      old_words[w] = 32'(rng.next64());
    for (int p = 0; p < PAIRS; p++)
      old_words[16 * p + 7][0] = ~old_words[16 * p + 6][31];
    values = {};
    foreach (old_words[w])
      values.push_back(old_words[w]);

    power_up();
    host_nav(0, values);
    host_write_bank(0);
    host_commit(0);
    host_write_bank(4);
    host_commit(1);
    host_write_scale(3);

    // Put every pair one chip before the end of a navigation bit. The rover's
    // first step needs the carry out of bit 0 through every fraction bit. The
    // base fraction starts its rate and 128 short of a whole chip, so that the
    // timing of its steps rests on carries out of the lowest byte.
    for (int p = 0; p < PAIRS; p++) begin
      bit [63:0] a;
      bit [63:0] b;
      bit [63:0] c;
      make_config(p, 1'b1, 1'b1, a, b, c);
      a[5:2] = 4'd6;
      config_first[p] = 6;
      b[43:12] = -base_rate[p] - 32'd128;
      c[43:12] = -rover_rate[p];
      host_config(p, a, b, c);
    end
    start_pulses(400);
    first_load = next_auto_pulse + LOAD_EDGE;
    $display("PROGRESS every pair at a navigation bit boundary, load edge of epoch 0 due at edge %0d", first_load);

    // Rewrite words 9 to 15 of every pair, all in buffer B, while the windows
    // that move after the load edge fetch word 8 from it. Start 40 edges ahead
    // of the load edge, so that the stream spans those fetches with room on
    // either side.
    s_gap_percent = 0;
    while (sample_edge < first_load - 40)
      @(posedge clk_sample);
    for (int p = 0; p < PAIRS; p++) begin
      values = {};
      for (int w = 9; w < 16; w++) begin
        values.push_back(~old_words[16 * p + w]);
        foreach (models[m])
          models[m].write_nav(16 * p + w, ~old_words[16 * p + w]);
      end
      index = push_words(packet_write_nav(16 * p + 9, values), 1'b0);
    end
    wait_taken(index, taken_at);
    s_gap_percent = 20;
    $display("PROGRESS words 9 to 15 of every pair rewritten, last taken at edge %0d", taken_at);

    // Read each rewritten word back through the data bits, one word a pair
    // each epoch. Each new word is the complement of the old one, so a lost
    // write shows in whichever bit the code indices select.
    for (int w = 9; w < 16; w++) begin
      wait_epoch(w - 9, 500);
      for (int p = 0; p < PAIRS; p++) begin
        bit [63:0] a;
        bit [63:0] b;
        bit [63:0] c;
        make_config(p, 1'b1, 1'b0, a, b, c);
        a[5:2] = 4'(w);
        config_first[p] = w;
        host_config(p, a, b, c);
      end
      $display("PROGRESS every pair to take its data bits from word %0d at epoch %0d", w, w - 8);
    end
    wait_epoch(7, 500);
    read_and_check_status();
  endtask

  //--------------------------------------------------------------------------
  // Memory self-test
  //--------------------------------------------------------------------------

  function automatic word_queue_t packet_mem_test();
    return {header(OP_MEM_TEST, 0, 0)};
  endfunction

  // A MEM_TEST that the admission rule must let through
  function void expect_mem_test(int taken_at);
    if (main.mem_test_code(taken_at, taken_at + HOST_LATENCY) != 0)
      fail($sformatf("MEM_TEST taken at edge %0d: the bench expects the test, but the admission rule refuses it", taken_at));
    foreach (models[m])
      models[m].mem_test_start(taken_at, taken_at + HOST_LATENCY);
    $display("PROGRESS MEM_TEST taken at edge %0d, result due from edge %0d", taken_at, taken_at + MEM_TEST_CYCLES);
  endfunction

  task automatic host_mem_test();
    int taken_at;
    send(packet_mem_test(), taken_at);
    expect_mem_test(taken_at);
  endtask

  task automatic wait_error_packets();
    int waited;
    waited = 0;
    while (expected_error_code.size() > 0 && waited < 20000) begin
      @(posedge clk_sample);
      waited++;
    end
    if (expected_error_code.size() > 0)
      fail($sformatf("%0d error packets missing", expected_error_code.size()));
  endtask

  // A MEM_TEST that the admission rule refuses with code 6
  task automatic mem_test_refused(string why);
    int taken_at;
    expected_error_code.push_back(6);
    expected_error_header.push_back(header(OP_MEM_TEST, 0, 0));
    packet_errors++;
    $display("PROGRESS MEM_TEST, code 6 expected: %s", why);
    send(packet_mem_test(), taken_at);
    if (main.mem_test_code(taken_at, taken_at + HOST_LATENCY) != 6)
      fail($sformatf("MEM_TEST taken at edge %0d: the bench expects a refusal (%s), but the admission rule holds", taken_at, why));
    wait_error_packets();
  endtask

  task automatic wait_mem_result(int count);
    int waited;
    waited = 0;
    while (mem_results_checked < count && waited < MEM_TEST_CYCLES + 4000) begin
      @(posedge clk_sample);
      waited++;
    end
    if (mem_results_checked < count)
      fail($sformatf("memory test result %0d never arrived", count));
  endtask

  // One epoch pulse after a delay, then wait until its load edge has passed
  task automatic next_epoch(int e, int delay);
    pulse_start.push_back(sample_edge + delay);
    pulse_width.push_back(2);
    wait_epoch(e, 100);
  endtask

  // Status with both banks free and the slip queue empty. No preload has
  // completed since the last reset, so preload_cycles is not judged.
  task automatic check_status_idle();
    read_status();
    check_status_range(0, status_words[0], 0, 32, "epoch number");
    if (status_words[1] != 32'h0)
      fail($sformatf("status word 1 is %08h, expected both banks free and the slip queue empty", status_words[1]));
    check_status_range(2, status_words[2], 3, 16, "packet_errors");
    check_status_range(3, status_words[3], 4, 16, "bank_rejects");
    check_status_range(4, status_words[4], 5, 16, "epochs_not_applied");
    check_status_range(5, status_words[5], 6, 16, "slips_late");
    check_status_range(6, status_words[6], 7, 16, "slips_dropped");
    check_status_range(7, status_words[7], 8, 16, "truth_dropped");
    check_status_range(8, status_words[8], 9, 16, "truth_incomplete");
    $display("PROGRESS status: epoch %0d, word 1 %08h, errors %0d, not applied %0d, dropped %0d, truth dropped %0d",
             status_words[0], status_words[1], status_words[2], status_words[4], status_words[6], status_words[7]);
  endtask

  // Release the sample reset with MEM_TEST waiting for the first handshake
  task automatic release_sample_reset_mem_test();
    int index;
    int taken_at;
    @(negedge clk_fabric);
    rst_sample_n = 1'b1;
    foreach (models[m])
      models[m].leave_reset(sample_edge + 1);
    index = push_words(packet_mem_test(), 1'b0);
    present_now();
    s_reset_phase = 3;
    s_reset_edge = fabric_edge;
    valid_check_from = sample_edge + 8;
    dac_check_from = sample_edge + 30;
    packet_errors = 0;
    bank_rejects = 0;
    $display("PROGRESS rst_sample_n released at sample edge %0d, MEM_TEST waiting", sample_edge);
    wait_taken(index, taken_at);
    expect_mem_test(taken_at);
    wait_fabric(20);
    rx_sample_cut_ok = 0;
    if (s_reset_phase != 0)
      fail("s_axis_tready never rose after the sample reset");
  endtask

  // Fabric-domain reset alone, the bench's own link logic with it
  task automatic assert_fabric_reset();
    #(FABRIC_PERIOD * (0.1 + 0.8 * real'(rng.below(1000)) / 1000.0));
    rst_fabric_n = 1'b0;
    host_link_reset();
    foreach (models[m]) begin
      models[m].set_fabric_flag(1'b1);
      models[m].expected = {};
    end
    end_packet();
    rx_skipping = 0;
    m_hold = 0;
    m_waiting = 0;
    $display("PROGRESS rst_fabric_n asserted at sample edge %0d", sample_edge);
  endtask

  task automatic release_fabric_reset(bit with_mem_test);
    int index;
    int taken_at;
    @(negedge clk_fabric);
    rst_fabric_n = 1'b1;
    foreach (models[m])
      models[m].set_fabric_flag(1'b0);
    $display("PROGRESS rst_fabric_n released at sample edge %0d", sample_edge);
    if (with_mem_test) begin
      $display("PROGRESS MEM_TEST waiting for the first handshake after the fabric reset");
      index = push_words(packet_mem_test(), 1'b0);
      present_now();
      wait_taken(index, taken_at);
      expect_mem_test(taken_at);
    end
  endtask

  //--------------------------------------------------------------------------
  // Memory self-test from reset, then functional traffic
  //--------------------------------------------------------------------------

  task automatic run_mem_test();
    bit enable_mask[];
    int taken_at;
    realtime test_started_ns;
    int records_before;
    edge_limit = 40000;
    fill_enable(enable_mask, 0);
    power_up();

    // Start the test
    send(packet_mem_test(), taken_at);
    expect_mem_test(taken_at);
    test_started_ns = $realtime;

    // Strobe inside the test
    records_before = records_checked;
    next_epoch(0, 1500);
    if (load_edge_of[0] <= taken_at + HOST_LATENCY || load_edge_of[0] >= taken_at + MEM_TEST_CYCLES)
      fail($sformatf("the load edge of epoch 0 (edge %0d) is not inside the memory test", load_edge_of[0]));
    else
      $display("PROGRESS strobe of epoch 0 inside the memory test, load edge %0d", load_edge_of[0]);

    // Ask for the status while the test runs; it comes after the result
    wait_samples(800);
    $display("PROGRESS READ_STATUS sent while the memory test runs");
    check_status_idle();
    if (results_before_status != 1)
      fail($sformatf("status packet sent after %0d memory test results, expected after 1", results_before_status));
    wait_mem_result(1);
    if (records_checked != records_before + 1)
      fail($sformatf("%0d truth records checked during the memory test, expected 1", records_checked - records_before));
    $display("FIGURE mem_test_cycles %0d", mem_cycles_seen);
    $display("FIGURE mem_test_start_ns %0.1f", test_started_ns);
    $display("FIGURE mem_test_end_ns %0.1f", test_started_ns + MEM_TEST_CYCLES * sample_period);

    // Run every pair on memories written again
    standard_setup(enable_mask, 1, 3);
    fork
      bank_keeper(8);
    join_none
    for (int e = 1; e <= 5; e++) begin
      wait_epoch(e, 150);
      if (e <= 3)
        host_slips(random_slips(e + 1, 2));
      if (e == 3)
        host_write_scale(2);
    end
    wait_epoch(6, 400);
    read_and_check_status();
  endtask

  //--------------------------------------------------------------------------
  // Memory self-test: admission, error codes and resets
  //--------------------------------------------------------------------------

  task automatic run_mem_test_modes();
    slip_queue_t list;
    edge_limit = 90000;
    power_up();

    // Check lower codes while the admission rule holds
    send_bad({header(OP_MEM_TEST, 1, 0)}, 3, "MEM_TEST to address 1");
    send_bad({header(OP_MEM_TEST, 0, 1), 32'h0}, 2, "MEM_TEST of length 1");
    send_bad({header(OP_MEM_TEST, 0, 0), 32'h0}, 2, "MEM_TEST with a word after the header");
    send_bad({header(OP_MEM_TEST, 3, 2), 32'h0, 32'h0}, 2, "MEM_TEST with address 3 and length 2");
    wait_error_packets();

    // Refuse behind a configuration that leaves its pair disabled, until its load edge
    host_nav_all();
    host_config_random(1, 1'b0, 1'b0);
    mem_test_refused("PAIR_CONFIG of disabled pair 1, no strobe since");
    next_epoch(0, 300);
    host_mem_test();
    wait_mem_result(1);

    // Refuse behind a pending configuration, then behind the pair it enabled
    host_nav_all();
    host_config_random(0, 1'b1, 1'b0);
    mem_test_refused("PAIR_CONFIG enabling pair 0, no strobe since");
    next_epoch(1, 300);
    mem_test_refused("pair 0 enabled");
    host_config_random(0, 1'b0, 1'b0);
    mem_test_refused("pair 0 enabled, PAIR_CONFIG disabling it with no strobe since");
    next_epoch(2, 300);
    $display("PROGRESS pair 0 disabled at epoch 2");
    host_mem_test();
    wait_mem_result(2);

    // Refuse while a bank is committed, lower codes first, until the strobe of epoch 3 releases it
    host_write_bank(0);
    host_commit(0);
    mem_test_refused("bank 0 committed");
    send_bad({header(OP_MEM_TEST, 1, 0)}, 3, "MEM_TEST to address 1 while bank 0 is committed");
    send_bad({header(OP_MEM_TEST, 0, 1), 32'h0}, 2, "MEM_TEST of length 1 while bank 0 is committed");
    wait_error_packets();
    next_epoch(3, 500);
    $display("PROGRESS bank 0 released by the strobe of epoch 3");
    host_mem_test();
    wait_mem_result(3);

    // Cut a test with the sample reset. The READ_STATUS behind it waits for the
    // result, and the reset empties the link FIFOs, so it is never answered.
    host_mem_test();
    results_before_status = -1;
    void'(push_words(packet_read_status(), 1'b0));
    wait_samples(2500);
    if (results_before_status != -1)
      fail("READ_STATUS answered while the memory test runs");
    assert_sample_reset(1'b0);
    wait_fabric(30);
    release_sample_reset_mem_test();
    wait_mem_result(4);
    if (results_before_status != -1)
      fail("READ_STATUS sent before the sample reset was answered after it");

    // Refuse while a slip event waits in the queue, until the strobe drops it
    list = {slip(1, 10, 0, 1, 10)};
    host_slips(list);
    mem_test_refused("a slip event for epoch 1 in the queue");
    next_epoch(0, 300);
    wait_samples(300);
    if (main.slips_dropped != 1)
      fail($sformatf("bench expected the slip for disabled pair 0 to be dropped, the model counted %0d", main.slips_dropped));

    // Fabric reset inside a test, over before the test ends
    host_mem_test();
    wait_samples(1500);
    assert_fabric_reset();
    wait_fabric(40);
    release_fabric_reset(1'b0);
    wait_mem_result(5);

    // Fabric reset past the end of a test, then MEM_TEST on the first handshake
    host_mem_test();
    wait_samples(2000);
    assert_fabric_reset();
    while (sample_edge < main.mem_test_hi + MEM_TEST_CYCLES + 200)
      @(posedge clk_sample);
    release_fabric_reset(1'b1);
    wait_mem_result(6);
    wait_samples(200);
    if (mem_results_received != 6)
      fail($sformatf("%0d memory test results received, expected 6 of 8 tests", mem_results_received));
    check_status_idle();
  endtask

  //--------------------------------------------------------------------------
  // Truth records cut or left out by the next strobe
  //--------------------------------------------------------------------------

  typedef int int_queue_t[$];
  typedef bit bit_queue_t[$];

  bit pulse_plan_running = 0;

  // One epoch pulse, first sampled high at edge first
  function void plan_pulse(int first, int width);
    pulse_start.push_back(first);
    pulse_width.push_back(width);
  endfunction

  // Plan each pulse 1,100 to 1,300 edges after the edge 0 of the last strobe
  task automatic plan_pulses();
    int epoch;
    pulse_plan_running = 1;
    while (pulse_plan_running) begin
      epoch = int'(main.loaded_epoch);
      plan_pulse(load_edge_of[epoch] - LOAD_EDGE + link_rng.range(1100, 1300), link_rng.range(1, 8));
      while (pulse_plan_running && int'(main.loaded_epoch) == epoch)
        @(posedge clk_sample);
    end
  endtask

  // Compare the records that arrived since a mark with the expected epochs, cut or whole
  function void check_records_since(int mark, int_queue_t epochs, bit_queue_t cuts, string what);
    string seen;
    string expected;
    bit same;
    seen = "";
    expected = "";
    same = (truth_epochs_seen.size() - mark == epochs.size());
    for (int i = mark; i < truth_epochs_seen.size(); i++)
      seen = {seen, $sformatf(" %0d%s", truth_epochs_seen[i], truth_cuts_seen[i] ? " cut" : "")};
    foreach (epochs[i]) begin
      expected = {expected, $sformatf(" %0d%s", epochs[i], cuts[i] ? " cut" : "")};
      if (same && (truth_epochs_seen[mark + i] != epochs[i] || truth_cuts_seen[mark + i] != cuts[i]))
        same = 0;
    end
    if (same)
      $display("PROGRESS %s: records%s, as expected", what, seen);
    else
      fail($sformatf("%s: records%s seen, expected%s", what, seen, expected));
  endfunction

  // Hold m_axis_tready low once the record of an epoch has sent some words
  task automatic hold_in_record(int epoch, output int hold_start);
    while (!(rx_type == 1 && rx_position >= 8 && rx_record != null && rx_record.epoch == epoch))
      @(posedge clk_fabric);
    m_hold = 1;
    hold_start = fabric_edge;
    $display("PROGRESS m_axis held after %0d words of the record of epoch %0d", rx_position, epoch);
  endtask

  task automatic release_hold(int hold_start);
    m_hold = 0;
    $display("PROGRESS m_axis released after %0d fabric cycles", fabric_edge - hold_start);
  endtask

  // truth_incomplete at a time when no record is open
  task automatic check_incomplete(int expected);
    read_and_check_status();
    check_status_word(8, 32'(expected), "truth_incomplete");
    if (rx_strobe_cuts + rx_records_skipped != expected)
      fail($sformatf("%0d records cut and %0d left out, expected %0d in all", rx_strobe_cuts, rx_records_skipped, expected));
  endtask

  task automatic run_truth_cut();
    bit enable_mask[];
    int gaps[$];
    int first;
    int epoch;
    int mark;
    int hold_start;
    int incomplete;
    int outcome_counts[3];
    edge_limit = 150000;
    gaps = {2, 3, 4, 5, 7, 12, 20, 30};
    fill_enable(enable_mask, 0);
    allow_strobe_cut = 1;
    m_ready_percent = 100;
    power_up();
    standard_setup(enable_mask, 1, 0);
    stop_pulses();
    fork
      bank_keeper(120);
    join_none
    plan_pulse(sample_edge + 400, 3);
    wait_epoch(0, 20);
    incomplete = 0;

    // Case a: a second pulse two or more edges after the first, every word taken at once
    foreach (gaps[i]) begin
      epoch = int'(main.loaded_epoch);
      wait_epoch(epoch, 400);
      first = load_edge_of[epoch] - LOAD_EDGE + link_rng.range(1100, 1300);
      plan_pulse(first, 1);
      plan_pulse(first + gaps[i], 1);
      $display("PROGRESS epoch pulses sampled at edges %0d and %0d, m_axis_tready held at 1", first, first + gaps[i]);
      mark = truth_epochs_seen.size();
      wait_epoch(epoch + 2, 400);
      check_records_since(mark, {epoch + 1, epoch + 2}, {1'b1, 1'b0}, $sformatf("pulses %0d edges apart", gaps[i]));
      incomplete++;
    end
    wait_epoch(int'(main.loaded_epoch), 500);
    check_incomplete(incomplete);

    // Case b: pulses 1,100 to 1,300 edges apart, the host holding m_axis_tready low
    fork
      plan_pulses();
    join_none

    // Hold from inside a record, or once it has ended, across two strobes. The sweep over the
    // words taken before the hold reaches the point where the record just fits the output path
    // and the next header waits in front of it.
    outcome_counts = '{0, 0, 0};
    for (int taken = RECORD_LENGTH - 13; taken <= RECORD_LENGTH + 1; taken++) begin
      int outcome;
      epoch = int'(main.loaded_epoch) + 1;
      mark = truth_epochs_seen.size();
      if (taken <= RECORD_LENGTH) begin
        while (!(rx_type == 1 && rx_position >= taken && rx_record != null && rx_record.epoch == epoch))
          @(posedge clk_fabric);
      end else begin
        while (truth_epochs_seen.size() == mark)
          @(posedge clk_fabric);
      end
      m_hold = 1;
      hold_start = fabric_edge;
      $display("PROGRESS m_axis held after %0d words of the record of epoch %0d", taken, epoch);
      wait_epoch(epoch + 2, 150);
      release_hold(hold_start);
      wait_epoch(epoch + 2, 700);

      // The held record is cut and the next one left out, or the held one is whole and the next
      // one cut or left out
      outcome = -1;
      if (truth_epochs_seen.size() == mark + 2 && truth_epochs_seen[mark] == epoch && truth_epochs_seen[mark + 1] == epoch + 2
          && !truth_cuts_seen[mark + 1])
        outcome = truth_cuts_seen[mark] ? 0 : 2;
      if (truth_epochs_seen.size() == mark + 3 && truth_epochs_seen[mark] == epoch && !truth_cuts_seen[mark]
          && truth_epochs_seen[mark + 1] == epoch + 1 && truth_cuts_seen[mark + 1]
          && truth_epochs_seen[mark + 2] == epoch + 2 && !truth_cuts_seen[mark + 2])
        outcome = 1;
      if (outcome < 0) begin
        check_records_since(mark, {epoch, epoch + 2}, {1'b1, 1'b0}, $sformatf("held after %0d words across two strobes", taken));
      end else begin
        outcome_counts[outcome]++;
        incomplete += (outcome == 0) ? 2 : 1;
        $display("PROGRESS held after %0d words across two strobes: %s", taken,
                 outcome == 0 ? "held record cut, next one left out" :
                 outcome == 1 ? "held record whole, next one cut" : "held record whole, next header not taken, next record left out");
      end
    end
    if (outcome_counts[0] == 0 || outcome_counts[1] == 0 || outcome_counts[2] == 0)
      fail($sformatf("holds across two strobes: %0d cut and left out, %0d whole and cut, %0d whole and left out; each must occur",
                     outcome_counts[0], outcome_counts[1], outcome_counts[2]));

    // Hold from inside a record for 900 fabric cycles, across one strobe
    epoch = int'(main.loaded_epoch) + 1;
    mark = truth_epochs_seen.size();
    hold_in_record(epoch, hold_start);
    wait_epoch(epoch + 1, 20);
    while (fabric_edge < hold_start + 900)
      @(posedge clk_fabric);
    release_hold(hold_start);
    wait_epoch(epoch + 1, 700);
    check_records_since(mark, {epoch, epoch + 1}, {1'b1, 1'b0}, "held across one strobe from inside a record");
    incomplete++;

    // Hold from inside a record across three strobes: two headers wait past a strobe
    epoch = int'(main.loaded_epoch) + 1;
    mark = truth_epochs_seen.size();
    hold_in_record(epoch, hold_start);
    wait_epoch(epoch + 3, 200);
    release_hold(hold_start);
    wait_epoch(epoch + 3, 700);
    check_records_since(mark, {epoch, epoch + 3}, {1'b1, 1'b0}, "held across three strobes from inside a record");
    incomplete += 3;
    check_incomplete(incomplete);

    // Holds of random start and length
    for (int n = 0; n < 3; n++) begin
      epoch = int'(main.loaded_epoch);
      wait_epoch(epoch, link_rng.range(0, 1000));
      m_hold = 1;
      hold_start = fabric_edge;
      $display("PROGRESS m_axis held at edge %0d, %0d edges after the load edge of epoch %0d",
               sample_edge, sample_edge - load_edge_of[epoch], epoch);
      wait_fabric(link_rng.range(900, 2600));
      release_hold(hold_start);
      wait_epoch(int'(main.loaded_epoch) + 1, 700);
    end
    pulse_plan_running = 0;
    wait_epoch(int'(main.loaded_epoch), 100);
    stop_pulses();
    wait_samples(2000);
    check_incomplete(rx_strobe_cuts + rx_records_skipped);

    // Every record names its own epoch, in strobe order
    for (int i = 1; i < truth_epochs_seen.size(); i++)
      if (truth_epochs_seen[i] <= truth_epochs_seen[i - 1])
        fail($sformatf("record %0d names epoch %0d after a record of epoch %0d", i, truth_epochs_seen[i], truth_epochs_seen[i - 1]));
    if (rx_records_skipped < 3 || rx_strobe_cuts < gaps.size() + 4)
      fail($sformatf("only %0d records cut and %0d left out", rx_strobe_cuts, rx_records_skipped));
    $display("PROGRESS %0d records, %0d cut, %0d left out", truth_epochs_seen.size(), rx_strobe_cuts, rx_records_skipped);
  endtask

  //--------------------------------------------------------------------------
  // Second PAIR_CONFIG to one pair close to the strobe that applies the first
  //--------------------------------------------------------------------------

  // The model's rover offset must show the configuration applied on the load edge of the epoch
  function void check_model_offset(int p, bit [63:0] a, int epoch, string what);
    bit [47:0] expected;
    expected = a[63:16] + 48'(main.t - load_edge_of[epoch]) * {{16{main.pair[p].diff_rate[31]}}, main.pair[p].diff_rate};
    if (!main.pair[p].enabled || main.pair[p].rover_offset != expected)
      fail($sformatf("model: pair %0d at epoch %0d does not run the rover offset of the %s configuration (enabled %0d, offset %012h, expected %012h)",
                     p, epoch, what, main.pair[p].enabled, main.pair[p].rover_offset, expected));
  endfunction

  // The model must have applied a configuration, whole, on the load edge of the epoch
  function void check_model_applied(int p, bit [63:0] a, bit [63:0] c, int epoch, string what);
    if (main.pair[p].config_applied_at != load_edge_of[epoch] || main.pair[p].config_applied_a != a)
      fail($sformatf("model: the %s configuration of pair %0d was not applied on the load edge of epoch %0d", what, p, epoch));
    else if (c[0])
      check_model_offset(p, a, epoch, what);
    else if (main.pair[p].enabled)
      fail($sformatf("model: pair %0d is still enabled after its disabling %s configuration", p, what));
  endfunction

  // Follow every outcome of the next load edge for one pair, each in a model of its own.
  // Hold m_axis meanwhile, so that the strobe's record waits for the outcome to be known.
  task automatic follow_outcomes(int p);
    candidates = {};
    candidate_compared = {};
    candidate_mismatches = {};
    for (int outcome = CONFIG_WAITING_APPLIED; outcome <= CONFIG_NEXT_APPLIED; outcome++) begin
      cpg_model other;
      other = main.copy($sformatf("%s, outcome %0d", main.name, outcome));
      other.pair[p].config_outcome = outcome;
      candidates.push_back(other);
      candidate_compared.push_back(0);
      candidate_mismatches.push_back(0);
    end
    models = candidates;
    main = candidates[0];
    m_hold = 1;
  endtask

  // Keep the one outcome that dac_data shows, and go on with its model
  task automatic choose_outcome(int p, int load_edge);
    string counts;
    int chosen;
    int best;
    bit apart;
    chosen = -1;
    best = 0;
    apart = 0;
    counts = "";
    foreach (candidates[i]) begin
      cpg_pair_model P;
      P = candidates[i].pair[p];
      counts = {counts, $sformatf(" %0d of %0d", candidate_mismatches[i], candidate_compared[i])};
      if (candidate_mismatches[i] < candidate_mismatches[best])
        best = i;
      if (P.config_outcome_impossible || candidate_compared[i] == 0 || candidate_mismatches[i] != 0)
        continue;
      if (chosen < 0)
        chosen = i;
      else if (P.enabled != candidates[chosen].pair[p].enabled || P.rover_offset != candidates[chosen].pair[p].rover_offset
               || P.g2[0] != candidates[chosen].pair[p].g2[0] || P.g2[1] != candidates[chosen].pair[p].g2[1])
        apart = 1;
    end
    if (candidates[0].pair[p].config_contested_at != load_edge)
      fail($sformatf("model: the load edge at %0d was expected to meet the words of the second configuration of pair %0d", load_edge, p));
    if (chosen < 0) begin
      fail($sformatf("dac_data after the load edge at %0d matches no allowed outcome for pair %0d (mismatches of first applied, withdrawn, second applied:%s)",
                     load_edge, p, counts));
      chosen = best;
      dac_mismatches += candidate_mismatches[best];
    end else if (apart) begin
      fail($sformatf("dac_data after the load edge at %0d cannot tell the outcomes of pair %0d apart (mismatches:%s)", load_edge, p, counts));
    end
    $display("PROGRESS load edge at %0d: samples that differ from the outcomes first applied, withdrawn, second applied:%s", load_edge, counts);
    main = candidates[chosen];
    models = {main};
    candidates = {};
    m_hold = 0;
  endtask

  task automatic run_config_overlap();
    bit enable_mask[];
    int offsets[$];
    string names[3];
    bit [63:0] first_a;
    bit [63:0] first_b;
    bit [63:0] first_c;
    bit [63:0] second_a;
    bit [63:0] second_b;
    bit [63:0] second_c;
    int previous_pair;
    bit [63:0] previous_a;
    bit [63:0] previous_c;
    bit previous_applied;
    bit was_enabled;
    bit second_enable;
    word_queue_t words;
    int epoch;
    int p;
    int index;
    int offered;
    int taken_at;
    int waited;
    int outcome;
    int outcome_counts[3];
    offsets = {6, 7, 8, 9, 10, 11, 12, 13, 14, 15, 16};
    names = '{"first configuration applied whole, the second waits",
              "no configuration applied, the first withdrawn and the pair running on as before",
              "second configuration applied whole"};

    // Zero navigation words, so that a new window never hides a pair's products, and gains
    // of at least 64, so that every outcome shows at the output
    foreach (nav_zero[q])
      nav_zero[q] = 1;
    for (int e = 0; e < 16; e++) begin
      epoch_plan plan;
      plan = random_plan();
      for (int q = 0; q < PAIRS; q++)
        plan.geo[3 * q] = geo_word0(plan.geo[3 * q][47:0], rng.range(64, 255), rng.range(64, 255));
      plans[e] = plan;
    end

    // Every pair enabled, so that a withdrawn configuration leaves its pair running
    fill_enable(enable_mask, 0);
    m_ready_percent = 100;
    power_up();
    standard_setup(enable_mask, 2, 0);
    stop_pulses();
    plan_pulse(sample_edge + 400, 2);
    wait_epoch(0, 20);
    previous_pair = -1;
    previous_applied = 1;
    outcome_counts = '{0, 0, 0};

    foreach (offsets[i]) begin
      epoch = int'(main.loaded_epoch);
      p = (5 * i + 1) % PAIRS;

      // First configuration, enabling, with its window filled long before the strobe
      make_config(p, 1'b1, 1'b0, first_a, first_b, first_c);
      host_config(p, first_a, first_b, first_c);
      if (epoch >= 3 && (epoch + 5) % 4 == 0) begin
        host_write_bank(epoch + 5);
        host_commit(((epoch + 5) >> 2) & 1);
      end

      // Let every record arrive, so that each outcome's model starts with none outstanding
      waited = 0;
      while ((main.expected.size() > 0 || rx_position != 0) && waited < 2000) begin
        @(posedge clk_sample);
        waited++;
      end
      if (main.expected.size() > 0 || rx_position != 0)
        fail($sformatf("truth record of epoch %0d still outstanding before the second configuration", epoch));

      // Second configuration, then a pulse a fixed number of edges after its last word is offered.
      // It enables a pair that an earlier case left disabled, because a withdrawn configuration
      // and a disabling one would then look the same at every port.
      while (sample_edge < load_edge_of[epoch] - LOAD_EDGE + 1100 - offsets[i] - 12)
        @(posedge clk_sample);
      was_enabled = main.pair[p].enabled;
      second_enable = (i % 2 == 1) || !was_enabled;
      make_config(p, second_enable, 1'b0, second_a, second_b, second_c);
      words = packet_pair_config(p, second_a, second_b, second_c);
      s_gap_percent = 0;
      index = push_words(words, 1'b0);
      offered = -1;
      while (offered < 0) begin
        @(posedge clk_sample);
        if ((s_axis_tvalid === 1'b1 && s_axis_tlast === 1'b1 && s_axis_tdata === words[words.size() - 1]) || tx_accepted > index)
          offered = sample_edge;
      end
      plan_pulse(offered + offsets[i], 1 + i % 3);
      wait_taken(index, taken_at);
      s_gap_percent = 20;
      foreach (models[m])
        models[m].pair_config(p, second_a, second_b, second_c, taken_at, taken_at + CONFIG_LATENCY);
      follow_outcomes(p);
      $display("PROGRESS pair %0d (enabled %0d): second PAIR_CONFIG (enable %0d) offered until edge %0d, epoch pulse at edge %0d",
               p, was_enabled, second_enable, offered, offered + offsets[i]);

      // Judge the outcome on dac_data once the load edge's samples are out
      wait_epoch(epoch + 1, LATENCY + 100);
      choose_outcome(p, load_edge_of[epoch + 1]);
      outcome = -1;
      if (main.pair[p].config_applied_at != load_edge_of[epoch + 1])
        outcome = CONFIG_WITHDRAWN;
      else if (main.pair[p].config_applied_a == first_a)
        outcome = CONFIG_WAITING_APPLIED;
      else if (main.pair[p].config_applied_a == second_a)
        outcome = CONFIG_NEXT_APPLIED;
      if (outcome < 0) begin
        fail($sformatf("model: pair %0d applied a configuration that was never sent to it", p));
      end else begin
        outcome_counts[outcome]++;
        $display("PROGRESS pair %0d, pulse %0d edges after the second configuration was offered: %s",
                 p, offsets[i], names[outcome]);
      end

      // Check the chosen model against the rule: the second waits unless it applied
      case (outcome)
        CONFIG_WAITING_APPLIED: begin
          check_model_applied(p, first_a, first_c, epoch + 1, "first");
          if (main.pair[p].configs.size() != 1 || main.pair[p].configs[0].a != second_a)
            fail($sformatf("model: the second configuration of pair %0d does not wait for the next strobe", p));
        end
        CONFIG_WITHDRAWN: begin
          if (main.pair[p].enabled != was_enabled)
            fail($sformatf("model: pair %0d changed its enable although no configuration applied", p));
          if (main.pair[p].configs.size() != 1 || main.pair[p].configs[0].a != second_a)
            fail($sformatf("model: the second configuration of pair %0d does not wait for the next strobe", p));
        end
        CONFIG_NEXT_APPLIED: begin
          check_model_applied(p, second_a, second_c, epoch + 1, "second");
          if (main.pair[p].configs.size() != 0)
            fail($sformatf("model: pair %0d still holds a configuration after the second one applied", p));
        end
        default: ;
      endcase

      // The last case's second configuration applies whole at the first strobe after its word C
      if (!previous_applied)
        check_model_applied(previous_pair, previous_a, previous_c, epoch + 1, "second");
      if (previous_pair >= 0 && main.pair[previous_pair].configs.size() != 0)
        fail($sformatf("model: pair %0d still holds a configuration one strobe after its last one", previous_pair));
      previous_pair = p;
      previous_a = second_a;
      previous_c = second_c;
      previous_applied = (outcome == CONFIG_NEXT_APPLIED);
    end

    // Apply the last second configuration
    epoch = int'(main.loaded_epoch);
    plan_pulse(load_edge_of[epoch] - LOAD_EDGE + 1150, 2);
    wait_epoch(epoch + 1, 60);
    if (!previous_applied)
      check_model_applied(previous_pair, previous_a, previous_c, epoch + 1, "second");
    wait_epoch(epoch + 1, 500);
    read_and_check_status();

    // The sweep must show both sides of the window in which word A withdraws the first
    $display("PROGRESS outcomes over %0d pulse offsets: %0d first applied, %0d withdrawn, %0d second applied",
             offsets.size(), outcome_counts[0], outcome_counts[1], outcome_counts[2]);
    if (outcome_counts[CONFIG_WAITING_APPLIED] == 0 || outcome_counts[CONFIG_WITHDRAWN] == 0)
      fail($sformatf("second PAIR_CONFIG across the strobe: %0d first applied, %0d withdrawn, %0d second applied; first applied and withdrawn must both occur",
                     outcome_counts[0], outcome_counts[1], outcome_counts[2]));
  endtask

  //--------------------------------------------------------------------------
  // Repeated PAIR_CONFIG packets to one pair, with and without strobes
  //--------------------------------------------------------------------------

  // Bound, in sample edges, on the wait for a packet's last word to be taken and for the
  // answer to READ_STATUS. The decoder takes a packet within a few tens of cycles, and the
  // rest is the link, the FIFOs and the crossings, with a wide margin.
  localparam int LINK_BOUND = 2000;

  // Bound on taking the four PAIR_CONFIG packets queued 350 edges before a load edge.
  // The model's window of each packet, 200 edges from its last word, must close before it.
  localparam int BATCH_BOUND = 140;

  // Configurations queued on the link and not yet given to the models
  int queued_index[$];
  int queued_pair[$];
  long_queue_t queued_words;

  function void queue_config(int p, bit [63:0] a, bit [63:0] b, bit [63:0] c);
    queued_index.push_back(push_words(packet_pair_config(p, a, b, c), 1'b0));
    queued_pair.push_back(p);
    queued_words.push_back(a);
    queued_words.push_back(b);
    queued_words.push_back(c);
  endfunction

  // Give the oldest queued configuration to the models at the edge its last word was taken
  function void note_queued_config();
    int taken_at;
    taken_at = tx_time[queued_index[0]];
    foreach (models[m])
      models[m].pair_config(queued_pair[0], queued_words[0], queued_words[1], queued_words[2], taken_at, taken_at + CONFIG_LATENCY);
    void'(queued_index.pop_front());
    void'(queued_pair.pop_front());
    repeat (3)
      void'(queued_words.pop_front());
  endfunction

  // Wait until the link has taken every queued word. Past the bound, fail and send one
  // epoch pulse, which frees a decoder that waits for a strobe, so that the run goes on.
  task automatic drain_link(string what);
    int started;
    int index;
    int taken_at;
    started = sample_edge;
    while (tx_queue.size() > 0 && sample_edge - started <= LINK_BOUND)
      @(posedge clk_sample);
    if (tx_queue.size() == 0) begin
      $display("PROGRESS link drained %0d sample edges after %s", sample_edge - started, what);
      return;
    end
    fail($sformatf("%0d words of %s not taken within %0d sample edges with no epoch pulse, s_axis_tready %b",
                   tx_queue.size(), what, LINK_BOUND, s_axis_tready));
    index = tx_enqueued - 1;
    plan_pulse(sample_edge + 2, 2);
    wait_taken(index, taken_at);
  endtask

  // Stable pairs for slips, away from the pairs that the test configures at strobes
  function automatic slip_queue_t stable_slips(int start_epoch, int count);
    slip_queue_t list;
    int p;
    p = rng.range(0, PAIRS - 1);
    for (int i = 0; i < count; i++) begin
      p = (p + 1 + rng.range(0, 1)) % PAIRS;
      if (p % 4 == 3)
        p = (p + 1) % PAIRS;
      list.push_back(slip(start_epoch, 100 * i + rng.range(0, 90), p, rng.range(1, 40) * (rng.chance(50) ? 1 : -1),
                          rng.range(1, 200)));
    end
    return list;
  endfunction

  task automatic run_config_repeat();
    bit [63:0] a[3];
    bit [63:0] b[3];
    bit [63:0] c[3];
    bit [63:0] setup_a[];
    bit [63:0] setup_c[];
    int churn[$];
    int churn_pair;
    int last_churn;
    bit [63:0] churn_a;
    bit [63:0] churn_c;
    bit [63:0] off_a;
    bit [63:0] off_c;
    int index;
    int queued_at;
    int taken_at;
    int waited;
    bit received;
    int records_before;
    edge_limit = sample_edge + 30000;
    link_bound = LINK_BOUND;
    foreach (nav_zero[q])
      nav_zero[q] = 1;
    setup_a = new[PAIRS];
    setup_c = new[PAIRS];
    for (int p = 0; p < PAIRS; p++)
      if (p % 4 == 3)
        churn.push_back(p);

    // Both resets, with no epoch pulse until the first strobe below
    power_up();
    host_nav_all();
    host_write_bank(0);
    host_commit(0);
    host_write_scale(2);

    // Two configurations of pair 5 and a status request, queued back to back
    make_config(5, 1'b0, 1'b0, a[0], b[0], c[0]);
    make_config(5, 1'b1, 1'b0, a[1], b[1], c[1]);
    queue_config(5, a[0], b[0], c[0]);
    queue_config(5, a[1], b[1], c[1]);
    index = push_words(packet_read_status(), 1'b0);
    $display("PROGRESS PAIR_CONFIG %08h disabling pair 5, a second one enabling it and READ_STATUS queued at edge %0d, no epoch pulse",
             header(OP_PAIR_CONFIG, 5, 6), sample_edge);
    drain_link("two PAIR_CONFIG packets to pair 5 and READ_STATUS");
    note_queued_config();
    note_queued_config();
    status_snapshot(status_before);
    collect_status(received);
    if (received) begin
      check_status_fields();
      check_status_word(0, 32'hFFFF_FFFF, "epoch number before the first strobe");
      $display("PROGRESS status packet received %0d sample edges after READ_STATUS was taken, with no strobe",
               sample_edge - tx_time[index]);
    end

    // A strobe applies the later configuration whole
    records_before = records_checked;
    plan_pulse(sample_edge + 300, 2);
    wait_epoch(0, LATENCY + 40);
    check_model_applied(5, a[1], c[1], 0, "second");
    if (main.pair[5].configs.size() != 0)
      fail("model: pair 5 still holds a configuration after the strobe of epoch 0");
    if (!received) begin
      waited = 0;
      while (status_received.size() < 10 && waited < LINK_BOUND) begin
        @(posedge clk_sample);
        waited++;
      end
      if (status_received.size() >= 10) begin
        $display("PROGRESS status packet for the READ_STATUS behind pair 5's configurations came only after the strobe");
        repeat (10)
          void'(status_received.pop_front());
      end
    end
    waited = 0;
    while (records_checked == records_before && waited < LINK_BOUND) begin
      @(posedge clk_sample);
      waited++;
    end
    if (records_checked == records_before)
      fail($sformatf("truth record of epoch 0 not checked within %0d sample edges of its load edge", LINK_BOUND));
    $display("PROGRESS pair 5 enabled at epoch 0 with the rover offset, code states and navigation indices of the second configuration");

    // Pair 1, a MEM_TEST that its configuration refuses, then every pair, with no pulse
    make_config(1, 1'b1, 1'b0, a[2], b[2], c[2]);
    queue_config(1, a[2], b[2], c[2]);
    expected_error_code.push_back(6);
    expected_error_header.push_back(header(OP_MEM_TEST, 0, 0));
    packet_errors++;
    index = push_words(packet_mem_test(), 1'b0);
    for (int p = 0; p < PAIRS; p++) begin
      bit [63:0] config_b;
      make_config(p, p % 4 != 3, 1'b0, setup_a[p], config_b, setup_c[p]);
      queue_config(p, setup_a[p], config_b, setup_c[p]);
    end
    $display("PROGRESS PAIR_CONFIG of pair 1, MEM_TEST and PAIR_CONFIG of every pair queued at edge %0d", sample_edge);
    drain_link($sformatf("PAIR_CONFIG of pair 1, MEM_TEST and %0d PAIR_CONFIG packets", PAIRS));
    note_queued_config();
    if (main.mem_test_code(tx_time[index], tx_time[index] + HOST_LATENCY) != 6)
      fail("MEM_TEST behind a waiting configuration of pair 1: the bench expects a refusal, but the admission rule holds");
    while (queued_index.size() > 0)
      note_queued_config();
    waited = 0;
    while (expected_error_code.size() > 0 && waited < LINK_BOUND) begin
      @(posedge clk_sample);
      waited++;
    end
    if (expected_error_code.size() > 0)
      fail($sformatf("no error packet for the refused MEM_TEST within %0d sample edges", LINK_BOUND));

    // Pulses every 1,500 cycles; the configurations apply at the first one
    pulse_period = 1500;
    next_auto_pulse = sample_edge + 300;
    wait_epoch(1, LATENCY + 20);
    for (int p = 0; p < PAIRS; p++)
      check_model_applied(p, setup_a[p], setup_c[p], 1, "setup");
    $display("PROGRESS every pair's configuration applied at epoch 1, pairs 3 mod 4 disabled");

    // Slips, geometry, status and three configurations of a disabled pair in each epoch
    last_churn = -1;
    for (int e = 1; e <= 7; e++) begin
      wait_epoch(e, 100);
      if (e >= 2) begin
        check_model_applied(churn_pair, churn_a, churn_c, e, "third");
        if (last_churn >= 0)
          check_model_applied(last_churn, off_a, off_c, e, "disabling");
        last_churn = churn_pair;
      end
      host_slips(stable_slips(e + 2, 2));

      // Geometry of a later epoch, and each bank's commit in the epoch before its turn
      wait_epoch(e, 250);
      if (e <= 3)
        host_write_slot(e + 3);
      else if (e <= 6)
        host_write_slot(e + 4);
      if (e == 3) begin
        host_write_slot(7);
        host_commit(1);
      end
      if (e == 6) begin
        host_write_slot(11);
        host_commit(0);
      end

      wait_epoch(e, 600);
      read_and_check_status();

      // Disable the pair enabled at the last strobe, and send three configurations to a disabled one
      wait_epoch(e, 1150);
      queued_at = sample_edge;
      churn_pair = churn[(e - 1) % churn.size()];
      if (last_churn >= 0) begin
        bit [63:0] off_b;
        make_config(last_churn, 1'b0, 1'b0, off_a, off_b, off_c);
        queue_config(last_churn, off_a, off_b, off_c);
      end
      for (int k = 0; k < 3; k++) begin
        make_config(churn_pair, (k == 2) ? 1'b1 : 1'(rng.below(2)), 1'b0, a[k], b[k], c[k]);
        queue_config(churn_pair, a[k], b[k], c[k]);
      end
      churn_a = a[2];
      churn_c = c[2];
      wait_taken(tx_enqueued - 1, taken_at);
      if (taken_at - queued_at > BATCH_BOUND)
        fail($sformatf("PAIR_CONFIG packets of epoch %0d taken %0d sample edges after they were queued, more than %0d",
                       e, taken_at - queued_at, BATCH_BOUND));
      while (queued_index.size() > 0)
        note_queued_config();
      $display("PROGRESS epoch %0d: three PAIR_CONFIG packets to disabled pair %0d taken %0d edges after they were queued, %0d edges before the next pulse",
               e, churn_pair, taken_at - queued_at, next_auto_pulse - taken_at);
    end
    wait_epoch(8, 100);
    check_model_applied(churn_pair, churn_a, churn_c, 8, "third");
    check_model_applied(last_churn, off_a, off_c, 8, "disabling");
    wait_epoch(8, 600);
    read_and_check_status();
  endtask

  initial begin
    bit enable_all[];
    error_count = 0;
    sample_edge = 0;
    fabric_edge = 0;
    if (!$value$plusargs("period_ns=%f", sample_period))
      sample_period = 6.667;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    edge_limit = 60000;
    rng = new(64'(seed) * 64'd1000003 + 64'd17);
    link_rng = new(64'(seed) * 64'd7919 + 64'd5);
    nav_zero = new[PAIRS];
    config_first = new[PAIRS];
    foreach (nav_zero[p])
      nav_zero[p] = 0;
    for (int i = 0; i < 256; i++)
      enable_sampled[i] = 0;
    for (int d = 7; d <= 16; d++) begin
      latency_compared[d] = 0;
      latency_mismatches[d] = 0;
    end
    for (int s = 0; s < 8; s++) begin
      half_down[s] = 0;
      half_up[s] = 0;
      saturate_high[s] = 0;
      saturate_low[s] = 0;
    end
    dac_check_from = 32'h7FFF_FFFF;
    valid_check_from = 32'h7FFF_FFFF;
    reset_judged_from = 32'h7FFF_FFFF;
    fabric_reset_judged = 1'b0;
    dac_compared = 0;
    dac_mismatches = 0;
    dac_skipped = 0;
    measuring = 0;
    measure_cycles = 0;
    measure_valid = 0;
    scale_now = 0;
    scale_next = 0;
    scale_pending = 0;
    scale_deadline = 0;
    search_latency = 0;
    pulse_period = 0;
    next_auto_pulse = 0;
    dac_enable_value = 1;
    dac_toggle_percent = 0;
    tx_enqueued = 0;
    tx_accepted = 0;
    tx_generation = 0;
    link_bound = 0;
    tx_last_was_tlast = 0;
    s_gap_percent = 20;
    s_pause = 0;
    m_ready_percent = 80;
    m_hold = 0;
    s_reset_phase = 0;
    s_reset_edge = 0;
    discard_cycles = 0;
    discard_stalls = 0;
    m_waiting = 0;
    m_waiting_data = '0;
    m_waiting_last = 0;
    rx_position = 0;
    rx_type = 0;
    rx_length = 0;
    rx_skipping = 0;
    rx_record = null;
    rx_spare = null;
    rx_sample_cut_ok = 0;
    allow_strobe_cut = 0;
    rx_strobe_cuts = 0;
    rx_records_skipped = 0;
    rx_sample_cuts = 0;
    records_checked = 0;
    packet_errors = 0;
    bank_rejects = 0;

    // Inputs at rest
    s_axis_tvalid = 1'b0;
    s_axis_tdata = '0;
    s_axis_tlast = 1'b0;
    m_axis_tready = 1'b0;
    epoch_pulse = 1'b0;
    dac_enable = 1'b1;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    rst_sample_n = 1'b1;
    rst_fabric_n = 1'b1;

    main = new("main", PAIRS, LOAD_EDGE, 1'b0);
    models.push_back(main);
    model_delay.push_back(LOAD_EDGE);
    if (test_name == "workload") begin
      for (int delay = 2; delay <= 6; delay++) begin
        if (delay != LOAD_EDGE) begin
          cpg_model other;
          other = new($sformatf("load delay %0d", delay), PAIRS, delay, 1'b1);
          models.push_back(other);
          model_delay.push_back(delay);
        end
      end
    end
    foreach (models[i]) begin
      load_window_compared.push_back(0);
      load_window_mismatches.push_back(0);
    end

    $display("PROGRESS test %s, seed %0d, %0d pairs, sample period %0.3f ns", test_name, seed, PAIRS, sample_period);
    case (test_name)
      "workload": run_workload();
      "reset_sample": run_reset_sample();
      "reset_fabric": run_reset_fabric();
      "slip_truth": run_slip_truth();
      "enable": run_enable();
      "slips": run_slips();
      "late_bank": run_late_bank();
      "extremes": run_extremes();
      "errors": run_errors();
      "code_nav": run_code_nav();
      "mem_test": run_mem_test();
      "mem_test_modes": run_mem_test_modes();
      "truth_cut": run_truth_cut();
      "config_overlap": run_config_overlap();
      "config_repeat": run_config_repeat();
      default: begin
        fail($sformatf("unknown test %s", test_name));
        finish_now();
      end
    endcase

    // Run a second test in the same run, from a new power-up
    // The bench may have twelve runs at most, so the truth-cut, configuration
    // overlap and configuration repeat tests follow the slip truth, enable and
    // error tests.
    if ($value$plusargs("then=%s", then_name)) begin
      settle_run();
      stop_pulses();
      load_edge_of.delete();
      held_at_load.delete();
      applied_edge0 = {};
      dac_check_from = 32'h7FFF_FFFF;
      valid_check_from = 32'h7FFF_FFFF;
      scale_now = 0;
      scale_pending = 0;
      rx_strobe_cuts = 0;
      rx_records_skipped = 0;
      truth_epochs_seen.delete();
      truth_cuts_seen.delete();
      $display("PROGRESS test %s follows at edge %0d", then_name, sample_edge);
      case (then_name)
        "truth_cut": run_truth_cut();
        "config_overlap": run_config_overlap();
        "config_repeat": run_config_repeat();
        default: begin
          fail($sformatf("unknown test %s", then_name));
          finish_now();
        end
      endcase
    end
    finish_run();
  end

endmodule
