// Long-epoch slip testbench

`timescale 1ns/1ps

module cpg_top_long_epoch_tb;

  import cpg_model_pkg::*;

  `include "cpg_config.vh"

  localparam int PAIRS = 4 * PAIRS_PER_TILE;
  localparam int RECORD_LENGTH = 4 * PAIRS + 3;
  localparam int LATENCY = 11;
  localparam int LOAD_EDGE = 4;
  localparam int LAST_EPOCH = 7;
  localparam int SCALE = 2;
  localparam real FABRIC_PERIOD = 10.0;

  localparam bit [3:0] OP_WRITE_REG = 4'd1;
  localparam bit [3:0] OP_WRITE_GEO = 4'd2;
  localparam bit [3:0] OP_WRITE_DIFF = 4'd3;
  localparam bit [3:0] OP_WRITE_SLIP = 4'd4;
  localparam bit [3:0] OP_WRITE_NAV = 4'd5;
  localparam bit [3:0] OP_PAIR_CONFIG = 4'd6;
  localparam bit [3:0] OP_COMMIT = 4'd7;
  localparam bit [3:0] OP_READ_STATUS = 4'd8;

  typedef bit [31:0] word_queue_t[$];
  typedef slip_event_t slip_queue_t[$];

  int seed;
  int epoch_length;
  real sample_period;
  int edge_limit;
  cpg_random rng;
  cpg_random link_rng;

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

  cpg_model model;
  int error_count;
  int sample_edge;
  int fabric_edge;

  function void fail(string message);
    error_count++;
    if (error_count <= 30)
      $display("ERROR edge %0d: %s", sample_edge, message);
  endfunction

  // Clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", sample_period))
      sample_period = 6.667;
    clk_sample = 1'b0;
    forever #(sample_period / 2.0) clk_sample = ~clk_sample;
  end

  initial begin
    clk_fabric = 1'b0;
    #(1.37);
    forever #(FABRIC_PERIOD / 2.0) clk_fabric = ~clk_fabric;
  end

  //--------------------------------------------------------------------------
  // Sample domain
  //--------------------------------------------------------------------------

  int check_from;
  int dac_compared;
  int dac_masked;
  int dac_mismatches;
  int next_pulse;
  int pulse_end;
  bit pulsing;
  int load_edge_of[int];

  function automatic bit [63:0] expected_word(int s);
    int r;
    r = s & (RING - 1);
    return {16'(round_to_output(model.out_sum[r][3], SCALE)), 16'(round_to_output(model.out_sum[r][2], SCALE)),
            16'(round_to_output(model.out_sum[r][1], SCALE)), 16'(round_to_output(model.out_sum[r][0], SCALE))};
  endfunction

  function automatic bit [63:0] known_mask(int s);
    int r;
    r = s & (RING - 1);
    return {model.out_unknown[r][1] ? 32'h0 : 32'hFFFF_FFFF, model.out_unknown[r][0] ? 32'h0 : 32'hFFFF_FFFF};
  endfunction

  // Compare the word on dac_data with the model's sample LATENCY edges back
  function void check_dac();
    int observed;
    int s;
    bit [63:0] expected;
    bit [63:0] mask;
    observed = sample_edge - 1;
    if (rst_sample_n !== 1'b1 || observed < check_from)
      return;
    if (dac_valid !== 1'b1)
      fail($sformatf("dac_valid is %b with dac_enable held high", dac_valid));
    s = observed - LATENCY;
    if (!(s <= model.out_sample && s > model.out_sample - RING + 8)) begin
      fail($sformatf("model has no sample %0d", s));
      return;
    end
    expected = expected_word(s);
    mask = known_mask(s);
    if (mask != '1)
      dac_masked++;
    dac_compared++;
    if (((dac_data ^ expected) & mask) != 64'h0 || $isunknown(dac_data & mask)) begin
      dac_mismatches++;
      if (dac_mismatches <= 10)
        fail($sformatf("dac_data of sample %0d: expected %016h seen %016h mask %016h", s, expected, dac_data, mask));
    end
  endfunction

  // Drive epoch pulses of one to eight cycles, epoch_length edges apart
  function void drive_pulse();
    int next_edge;
    next_edge = sample_edge + 1;
    if (pulsing && next_edge == next_pulse) begin
      pulse_end = next_edge + link_rng.range(1, 8);
      next_pulse = next_edge + epoch_length;
    end
    epoch_pulse <= (next_edge < pulse_end);
  endfunction

  always @(posedge clk_sample) begin
    sample_edge = sample_edge + 1;
    check_dac();
    model.step(epoch_pulse === 1'b1);
    if (model.last_load_edge == sample_edge)
      load_edge_of[int'(model.loaded_epoch)] = sample_edge;
    drive_pulse();
    if (sample_edge >= edge_limit) begin
      fail($sformatf("watchdog: run still going after %0d sample edges", edge_limit));
      finish_now();
    end
  end

  //--------------------------------------------------------------------------
  // Fabric domain: host link and packet monitor
  //--------------------------------------------------------------------------

  bit [32:0] tx_queue[$];
  int tx_enqueued;
  int tx_accepted;
  int tx_time[int];
  bit [31:0] rx_words[$];
  int records_checked;
  bit [31:0] status_words[$];

  // Check one whole packet from m_axis
  function void receive_packet();
    bit [31:0] head;
    int kind;
    int length;
    truth_record record;
    head = rx_words[0];
    kind = int'(head[27:24]);
    length = int'(head[11:0]);
    if (head[31:28] != 4'hD || head[23:12] != 12'h0 || length != rx_words.size() - 1) begin
      fail($sformatf("m_axis packet with header %08h and %0d words after it", head, rx_words.size() - 1));
      return;
    end
    if (kind == 2) begin
      for (int i = 1; i <= length; i++)
        status_words.push_back(rx_words[i]);
      return;
    end
    if (kind != 1) begin
      fail($sformatf("m_axis packet of type %0d, code %0d", kind, rx_words[1]));
      return;
    end
    if (model.expected.size() == 0) begin
      fail("truth record that no strobe asked for");
      return;
    end
    record = model.expected.pop_front();
    if (length != RECORD_LENGTH) begin
      fail($sformatf("truth record of epoch %0d has length %0d", record.epoch, length));
      return;
    end
    for (int i = 1; i <= length; i++)
      if (!word_matches(rx_words[i], record.words[i - 1], record.masks[i - 1]))
        fail($sformatf("truth record of epoch %0d word %0d (pair %0d): expected %08h seen %08h mask %08h",
                       record.epoch, i, (i - 3) / 4, record.words[i - 1], rx_words[i], record.masks[i - 1]));
    records_checked++;
    report_record(record);
  endfunction

  // Print the slip fields of a checked record
  function void report_record(truth_record record);
    string line;
    line = "";
    for (int p = 0; p < PAIRS; p++) begin
      bit [31:0] flags;
      flags = record.words[2 + 4 * p + 3];
      line = {line, $sformatf(" %0d:%0d/%0d%s", p, flags[27:20], $signed(flags[19:0]), flags[29] ? "r" : "")};
    end
    $display("PROGRESS truth record of epoch %0d checked, slips/ambiguity by pair:%s", record.epoch, line);
  endfunction

  always @(posedge clk_fabric) begin
    fabric_edge = fabric_edge + 1;

    // Outgoing stream
    if (rst_fabric_n === 1'b1 && m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) begin
      if ($isunknown(m_axis_tdata) || $isunknown(m_axis_tlast))
        fail("m_axis word with unknown bits");
      rx_words.push_back(m_axis_tdata);
      if (m_axis_tlast === 1'b1) begin
        receive_packet();
        rx_words = {};
      end
    end
    m_axis_tready <= link_rng.chance(85);

    // Incoming stream
    if (s_axis_tvalid === 1'b1 && s_axis_tready === 1'b1) begin
      tx_time[tx_accepted] = sample_edge;
      tx_accepted++;
      void'(tx_queue.pop_front());
    end
    if (s_axis_tvalid === 1'b1 && s_axis_tready !== 1'b1) begin
      // Hold the word until it is taken
    end else if (tx_queue.size() > 0 && !link_rng.chance(10)) begin
      s_axis_tvalid <= 1'b1;
      s_axis_tdata <= tx_queue[0][31:0];
      s_axis_tlast <= tx_queue[0][32];
    end else begin
      s_axis_tvalid <= 1'b0;
      s_axis_tdata <= '0;
      s_axis_tlast <= 1'b0;
    end
  end

  //--------------------------------------------------------------------------
  // Host packets
  //--------------------------------------------------------------------------

  function automatic bit [31:0] header(bit [3:0] opcode, int address, int length);
    return {4'hC, opcode, 12'(address), 12'(length)};
  endfunction

  // Queue a packet and wait until its last word is taken; returns that sample edge
  task automatic send(word_queue_t words, output int taken_at);
    int last;
    int waited;
    foreach (words[i])
      tx_queue.push_back({i == words.size() - 1, words[i]});
    tx_enqueued += words.size();
    last = tx_enqueued - 1;
    waited = 0;
    while (tx_accepted <= last && waited < 100000) begin
      @(posedge clk_fabric);
      waited++;
    end
    if (tx_accepted <= last) begin
      fail($sformatf("s_axis word %0d never taken", last));
      finish_now();
    end
    taken_at = tx_time[last];
  endtask

  task automatic write_bank(int bank);
    word_queue_t words;
    int taken_at;
    for (int slot = 0; slot < 4; slot++) begin
      bit [63:0] values[$];
      int e;
      e = 4 * bank + slot;
      values.push_back({32'h0, 32'(e)});
      for (int p = 0; p < PAIRS; p++) begin
        bit [63:0] r;
        values.push_back(rng.next64());
        r = rng.next64();
        values.push_back({8'h00, r[55:0]});
        r = rng.next64();
        values.push_back({8'h00, r[55:0]});
      end
      words = {header(OP_WRITE_GEO, (bank << 8) | (64 * slot), 2 * values.size())};
      foreach (values[i]) begin
        model.write_geo(bank, 64 * slot + i, values[i]);
        words.push_back(values[i][31:0]);
        words.push_back(values[i][63:32]);
      end
      send(words, taken_at);
      words = {header(OP_WRITE_DIFF, 128 * bank + 32 * slot, 2 * PAIRS)};
      for (int p = 0; p < PAIRS; p++) begin
        bit [63:0] value;
        value = rng.next64();
        model.write_diff(128 * bank + 32 * slot + p, value);
        words.push_back(value[31:0]);
        words.push_back(value[63:32]);
      end
      send(words, taken_at);
    end
    send({header(OP_COMMIT, bank, 0)}, taken_at);
    model.commit(bank, taken_at, taken_at + HOST_LATENCY);
    $display("PROGRESS bank %0d written and committed at edge %0d", bank, taken_at);
  endtask

  // Enable a pair with random code states, offset and navigation word
  task automatic configure_pair(int p);
    bit [63:0] a;
    bit [63:0] b;
    bit [63:0] c;
    bit [63:0] r;
    int taken_at;
    r = rng.next64();
    a = {r[47:0], 10'h000, 4'(rng.range(0, 15)), 2'b00};
    r = rng.next64();
    b = {10'(rng.range(1, 1023)), 10'(rng.range(1, 1023)), r[31:0], 5'(rng.range(0, 19)), 5'(rng.range(0, 31)), 2'b00};
    r = rng.next64();
    c = {10'(rng.range(1, 1023)), 10'(rng.range(1, 1023)), r[31:0], 5'(rng.range(0, 19)), 5'(rng.range(0, 31)), 2'b01};
    send({header(OP_PAIR_CONFIG, p, 6), a[31:0], a[63:32], b[31:0], b[63:32], c[31:0], c[63:32]}, taken_at);
    model.pair_config(p, a, b, c, taken_at, taken_at + CONFIG_LATENCY);
  endtask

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

  task automatic send_slips(slip_queue_t list);
    word_queue_t words;
    int taken_at;
    words = {header(OP_WRITE_SLIP, 0, 2 * list.size())};
    foreach (list[i]) begin
      words.push_back({6'(list[i].start_epoch), 26'(list[i].offset)});
      words.push_back({5'(list[i].pair), 11'(list[i].amount), 16'(list[i].length - 1)});
    end
    send(words, taken_at);
    model.append_slips(list, taken_at, taken_at + HOST_LATENCY);
    foreach (list[i])
      $display("PROGRESS slip queued: pair %0d epoch %0d offset %0d amount %0d length %0d",
               list[i].pair, list[i].start_epoch, list[i].offset, list[i].amount, list[i].length);
  endtask

  // Wait until the load edge of epoch e is offset edges behind
  task automatic wait_epoch(int e, int offset);
    while (!(load_edge_of.exists(e) && sample_edge >= load_edge_of[e] + offset))
      @(posedge clk_sample);
    $display("PROGRESS epoch %0d + %0d, edge %0d, %0d samples compared, %0d records checked",
             e, offset, sample_edge, dac_compared, records_checked);
  endtask

  // Compare the status counters with the model while nothing moves
  task automatic check_status();
    int taken_at;
    int waited;
    bit [31:0] expected[10];
    send({header(OP_READ_STATUS, 0, 0)}, taken_at);
    waited = 0;
    while (status_words.size() < 10 && waited < 20000) begin
      @(posedge clk_sample);
      waited++;
    end
    if (status_words.size() < 10) begin
      fail("no status packet after READ_STATUS");
      return;
    end
    expected[0] = model.epoch_number;
    expected[1] = {30'h0, model.committed[1], model.committed[0]};
    expected[2] = 0;
    expected[3] = 0;
    expected[4] = model.epochs_not_applied;
    expected[5] = model.slips_late;
    expected[6] = model.slips_dropped;
    expected[7] = 0;
    expected[8] = 0;
    for (int i = 0; i < 9; i++)
      if (status_words[i] !== expected[i])
        fail($sformatf("status word %0d: expected %08h seen %08h", i, expected[i], status_words[i]));
    $display("PROGRESS status checked: epoch %0d, %0d not applied, %0d late, %0d dropped",
             status_words[0], status_words[4], status_words[5], status_words[6]);
    status_words = {};
  endtask

  //--------------------------------------------------------------------------
  // Run
  //--------------------------------------------------------------------------

  // Pulse both resets, the second time with the models following
  task automatic power_up();
    #0.5;
    rst_sample_n = 1'b0;
    rst_fabric_n = 1'b0;
    repeat (4) @(posedge clk_fabric);
    #1.0;
    rst_sample_n = 1'b1;
    rst_fabric_n = 1'b1;
    repeat (4) @(posedge clk_fabric);
    #1.0;
    rst_sample_n = 1'b0;
    rst_fabric_n = 1'b0;
    model.enter_reset();
    repeat (12) @(posedge clk_fabric);
    rst_fabric_n = 1'b1;
    repeat (3) @(posedge clk_sample);
    #(sample_period * 0.3);
    rst_sample_n = 1'b1;
    model.leave_reset(sample_edge + 1);
    check_from = sample_edge + 24;
    repeat (20) @(posedge clk_sample);
    $display("PROGRESS resets released at edge %0d", sample_edge);
  endtask

  // Slips at offsets around 2048 and 4096 in epochs longer than 2048 samples.
  // Odd amounts of length 1 flip the rover by half a cycle on one sample, so
  // dac_data shows a start one sample off. Ramps still running at the next
  // load edge put their start into the rover offset of the truth record.
  task automatic run_long_epochs();
    word_queue_t words;
    int taken_at;
    power_up();

    // Set up navigation words, both banks, scale and every pair
    words = {header(OP_WRITE_NAV, 0, 16 * PAIRS)};
    for (int i = 0; i < 16 * PAIRS; i++) begin
      words.push_back(32'(rng.next64()));
      model.write_nav(i, words[i + 1]);
    end
    send(words, taken_at);
    write_bank(0);
    write_bank(1);
    send({header(OP_WRITE_REG, 0, 1), 32'(SCALE)}, taken_at);
    for (int p = 0; p < PAIRS; p++)
      configure_pair(p);
    next_pulse = sample_edge + 400;
    pulsing = 1;
    $display("PROGRESS setup done at edge %0d, epochs of %0d samples", sample_edge, epoch_length);

    // Queue the slips of epoch 1, every pair
    wait_epoch(0, 150);
    send_slips({slip(1, 1000, 5, 7, 300), slip(1, 2047, 1, -3, 1), slip(1, 2048, 0, 1, 1), slip(1, 2049, 3, -1, 1),
                slip(1, 2100, 6, -1023, 1), slip(1, 3000, 4, 1, 2500), slip(1, 3500, 7, 1023, 500),
                slip(1, 4000, 2, 5, 64)});

    // Queue the slips of epoch 3, every pair
    wait_epoch(2, 150);
    send_slips({slip(3, 2047, 7, -1, 9), slip(3, 2048, 2, -5, 333), slip(3, 2048, 5, 1, 2048), slip(3, 2560, 4, 3, 1),
                slip(3, 3072, 1, 2, 20), slip(3, 3999, 3, -7, 1), slip(3, 4000, 0, -3, 1500), slip(3, 4001, 6, 9, 1)});

    // Queue two slips on one pair, the second started late behind the first
    // ramp, and one whose offset lies past the end of its epoch
    wait_epoch(4, 150);
    send_slips({slip(5, 2048, 0, 1, 1), slip(5, 6000, 1, 1, 5), slip(5, 2048, 4, 2, 1000), slip(5, 2500, 4, -1, 1)});

    wait_epoch(LAST_EPOCH, 300);
    pulsing = 0;
    check_status();
  endtask

  // Finish once every record has arrived
  task automatic finish_run();
    int waited;
    waited = 0;
    while ((model.expected.size() > 0 || rx_words.size() > 0) && waited < 8000) begin
      @(posedge clk_sample);
      waited++;
    end
    repeat (100) @(posedge clk_sample);
    if (model.expected.size() > 0)
      fail($sformatf("%0d truth records never arrived", model.expected.size()));
    if (records_checked != LAST_EPOCH + 1)
      fail($sformatf("%0d truth records checked, expected %0d", records_checked, LAST_EPOCH + 1));
    finish_now();
  endtask

  function void finish_now();
    error_count += model.errors;
    $display("SUMMARY long epochs of %0d samples: %0d sample edges, %0d samples compared (%0d with a part masked), %0d mismatches, %0d records checked, %0d errors",
             epoch_length, sample_edge, dac_compared, dac_masked, dac_mismatches, records_checked, error_count);
    if (error_count == 0 && dac_compared > 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endfunction

  initial begin
    if (!$value$plusargs("period_ns=%f", sample_period))
      sample_period = 6.667;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("epoch=%d", epoch_length))
      epoch_length = 5000;
    rng = new(64'(seed) * 64'd1000003 + 64'd29);
    link_rng = new(64'(seed) * 64'd7919 + 64'd11);
    model = new("long epochs", PAIRS, LOAD_EDGE, 1'b0);
    edge_limit = (LAST_EPOCH + 2) * epoch_length + 6000;
    error_count = 0;
    sample_edge = 0;
    fabric_edge = 0;
    check_from = 32'h7FFF_FFFF;
    dac_compared = 0;
    dac_masked = 0;
    dac_mismatches = 0;
    pulsing = 0;
    next_pulse = 0;
    pulse_end = 0;
    tx_enqueued = 0;
    tx_accepted = 0;
    records_checked = 0;

    // Hold the inputs at rest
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

    $display("PROGRESS long epochs, seed %0d, %0d pairs, sample period %0.3f ns", seed, PAIRS, sample_period);
    run_long_epochs();
    finish_run();
  end

endmodule
