// Generator reference model

`timescale 1ns/1ps

package cpg_model_pkg;

  // Latency bounds assumed where no latency is fixed, in sample edges
  localparam int HOST_LATENCY = 80;
  localparam int CONFIG_LATENCY = 200;
  localparam int SCHEDULER_WAKE = 8;
  localparam int DIVIDER_CYCLES = 32;
  localparam int SCHEDULER_HOLD = 8;
  localparam int BUS_LATENCY = 12;
  localparam int SLIP_FREE_DELAY = 2;
  localparam int PRELOAD_MARGIN = 200;
  localparam int GUARD = 8;
  localparam int RING = 256;

  // Memory self-test
  localparam int MEM_TEST_CYCLES = 5904;
  localparam int MEMORIES = 6;

  typedef struct {
    int start_epoch;
    int offset;
    int pair;
    int amount;
    int length;
    int append_lo;
    int append_hi;
  } slip_event_t;

  // Configuration sent to a pair, its words and window arriving between lo and hi
  typedef struct {
    bit [63:0] a;
    bit [63:0] b;
    bit [63:0] c;
    int lo;
    int hi;
  } pair_config_t;

  // Outcome of a load edge that a configuration's words may reach on either side
  localparam int CONFIG_UNDECIDED = -1;
  localparam int CONFIG_WAITING_APPLIED = 0;
  localparam int CONFIG_WITHDRAWN = 1;
  localparam int CONFIG_NEXT_APPLIED = 2;

  typedef bit [63:0] snapshot_t[];

  // Table amplitude
  function automatic int sine_amplitude(int address);
    real x;
    x = 127.0 * $sin(2.0 * 3.14159265358979323846 * (real'(address) + 0.5) / 512.0);
    if (x >= 0.0)
      return $rtoi($floor(x + 0.5));
    return -$rtoi($floor(0.5 - x));
  endfunction

  // Scale, round half to even, saturate
  function automatic int round_to_output(int sum, int scale);
    int q;
    int remainder;
    int half;
    q = sum;
    if (scale > 0) begin
      q = sum >>> scale;
      remainder = sum - (q <<< scale);
      half = 1 << (scale - 1);
      if (remainder > half || (remainder == half && q[0]))
        q = q + 1;
    end
    if (q > 32767)
      q = 32767;
    if (q < -32768)
      q = -32768;
    return q;
  endfunction

  // Check a 32-bit word under a mask
  function automatic bit word_matches(bit [31:0] seen, bit [31:0] expected, bit [31:0] mask);
    return ((seen ^ expected) & mask) == 32'h0;
  endfunction

  // Repeatable random numbers
  class cpg_random;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 64'h0)
        state = 64'h1;
      void'(next64());
      void'(next64());
    endfunction

    function bit [63:0] next64();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state;
    endfunction

    function int unsigned below(int unsigned n);
      bit [63:0] value;
      if (n == 0)
        return 0;
      value = next64();
      return int'(value % 64'(n));
    endfunction

    function int range(int low, int high);
      return low + int'(below(high - low + 1));
    endfunction

    function bit chance(int percent);
      return int'(below(100)) < percent;
    endfunction
  endclass

  // Expected truth record
  class truth_record;
    bit [31:0] words[$];
    bit [31:0] masks[$];
    bit [31:0] epoch;
    int load_edge;

    function new();
      words = {};
      masks = {};
    endfunction
  endclass

  // Expected result of one memory test, every memory passing
  class mem_test_result;
    bit [31:0] words[8];
    int taken_at;

    function new(int header_taken);
      taken_at = header_taken;
      foreach (words[i])
        words[i] = 32'h0;
      words[1] = 32'(MEM_TEST_CYCLES);
    endfunction
  endclass

  // One channel pair
  class cpg_pair_model;
    bit enabled;
    bit [47:0] phase;
    bit [55:0] freq;
    bit [23:0] rate;
    bit [7:0] base_gain;
    bit [7:0] rover_gain;
    bit [31:0] code_rate;
    bit [31:0] diff_rate;
    bit [31:0] diff_code_rate;
    bit [47:0] rover_offset;
    bit [63:0] shadow[4];
    bit [9:0] g1[2];
    bit [9:0] g2[2];
    bit [31:0] fraction[2];
    int period[2];
    int nav_index[2];
    bit [63:0] window;
    int next_word;
    int ambiguity;
    int slip_count;
    bit late;
    bit late_unknown;
    bit ramp_active;
    bit ramp_negative;
    longint ramp_q;
    longint ramp_r;
    int ramp_length;
    int ramp_i;
    int ramp_start;
    int ramp_end;
    bit slot_valid;
    bit slot_armed;
    bit slot_overdue;
    bit slot_blocked;
    int slot_sent;
    int slot_arrive_lo;
    int slot_arrive_hi;
    int slot_arm_lo;
    int slot_arm_hi;
    int slot_offset;
    int slot_amount;
    int slot_length;
    int slot_free_lo;
    int slot_free_hi;
    int rover_unknown_until;
    int amb_unknown_until;
    int base_unknown_until;
    pair_config_t configs[$];
    int config_outcome;
    bit config_outcome_impossible;
    int config_contested_at;
    int config_applied_at;
    bit [63:0] config_applied_a;
    int enable_changed_at;
    bit enabled_ring[8];
    int product[16][4];
    bit product_unknown[16][2];

    function new();
      clear();
    endfunction

    function void clear();
      enabled = 0;
      phase = '0;
      freq = '0;
      rate = '0;
      base_gain = '0;
      rover_gain = '0;
      code_rate = '0;
      diff_rate = '0;
      diff_code_rate = '0;
      rover_offset = '0;
      for (int i = 0; i < 4; i++)
        shadow[i] = '0;
      for (int c = 0; c < 2; c++) begin
        g1[c] = '0;
        g2[c] = '0;
        fraction[c] = '0;
        period[c] = 0;
        nav_index[c] = 0;
      end
      window = '0;
      next_word = 0;
      ambiguity = 0;
      slip_count = 0;
      late = 0;
      late_unknown = 0;
      ramp_active = 0;
      ramp_negative = 0;
      ramp_q = 0;
      ramp_r = 0;
      ramp_length = 0;
      ramp_i = 0;
      ramp_start = -1000;
      ramp_end = -1000;
      slot_valid = 0;
      slot_armed = 0;
      slot_overdue = 0;
      slot_blocked = 0;
      slot_sent = 0;
      slot_arrive_lo = 0;
      slot_arrive_hi = 0;
      slot_arm_lo = 0;
      slot_arm_hi = 0;
      slot_offset = 0;
      slot_amount = 0;
      slot_length = 0;
      slot_free_lo = -1000;
      slot_free_hi = -1000;
      rover_unknown_until = -1;
      amb_unknown_until = -1;
      base_unknown_until = -1;
      configs = {};
      config_outcome = CONFIG_UNDECIDED;
      config_outcome_impossible = 0;
      config_contested_at = -1;
      config_applied_at = -1;
      config_applied_a = '0;
      enable_changed_at = -1000;
      for (int i = 0; i < 8; i++)
        enabled_ring[i] = 0;
      for (int i = 0; i < 16; i++) begin
        for (int k = 0; k < 4; k++)
          product[i][k] = 0;
        product_unknown[i][0] = 0;
        product_unknown[i][1] = 0;
      end
    endfunction

    // Chip of one code generator
    function bit chip(int c);
      return g1[c][9] ^ g2[c][9];
    endfunction

    // Data bit of one code generator
    function bit data_bit(int c);
      if (nav_index[c] < 0 || nav_index[c] > 63)
        return 1'b0;
      return window[nav_index[c]];
    endfunction
  endclass

  // Whole sample domain
  class cpg_model;
    string name;
    int pairs;
    int load_delay;
    bit quiet;
    int errors;
    int table_sine[512];

    int t;
    int run_from;
    bit pulse_last;
    int strobe_edge0[$];
    bit [31:0] epoch_number;
    bit [31:0] loaded_epoch;
    int last_edge1;
    int last_load_edge;
    int strobes;
    int counter;

    bit epoch_load;
    bit [31:0] record_status;
    bit [31:0] record_status_mask;
    bit [63:0] snapshot[];

    // Epoch state that each strobe sets at edge 1, kept for its own load edge, because a
    // pulse two edges after another starts its epoch before the first one's load edge
    bit [31:0] strobe_number[$];
    bit strobe_load[$];
    bit [31:0] strobe_status[$];
    bit [31:0] strobe_status_mask[$];
    snapshot_t strobe_snapshot[$];
    bit strobe_swapped;
    bit [31:0] live_number;
    bit live_load;
    bit [31:0] live_status;
    bit [31:0] live_status_mask;
    snapshot_t live_snapshot;

    bit [63:0] geo[2][256];
    bit [63:0] diff[256];
    bit [31:0] nav[512];
    bit committed[2];
    int commit_lo[2];
    int commit_hi[2];

    int epochs_not_applied;
    int slips_late;
    int slips_dropped;
    int truth_dropped;

    bit fabric_flag;
    int fabric_flag_changed;

    cpg_pair_model pair[];

    slip_event_t events[$];
    int sched_free_lo;
    int sched_free_hi;
    int sched_carry_hi;
    bit sched_waiting;
    bit sched_holding;
    int guard_until[$];
    bit guard_on_load[$];
    string guard_what[$];

    truth_record expected[$];

    int out_sum[RING][4];
    bit out_unknown[RING][2];
    int out_sample;

    // Memory self-test
    bit mem_test_running;
    bit mem_test_ended;
    int mem_test_lo;
    int mem_test_hi;
    mem_test_result mem_results[$];
    bit geo_undefined[2][256];
    bit diff_undefined[256];
    bit nav_undefined[512];

    function new(string model_name, int pair_count, int delay, bit silent);
      name = model_name;
      pairs = pair_count;
      load_delay = delay;
      quiet = silent;
      errors = 0;
      for (int a = 0; a < 512; a++)
        table_sine[a] = sine_amplitude(a);
      pair = new[pairs];
      for (int p = 0; p < pairs; p++)
        pair[p] = new();
      snapshot = new[4 * pairs];
      for (int b = 0; b < 2; b++)
        for (int a = 0; a < 256; a++)
          geo[b][a] = '0;
      for (int a = 0; a < 256; a++)
        diff[a] = '0;
      for (int a = 0; a < 512; a++)
        nav[a] = '0;
      t = 0;
      mem_test_running = 0;
      mem_test_ended = 0;
      mem_test_lo = 0;
      mem_test_hi = 0;
      for (int a = 0; a < 256; a++) begin
        geo_undefined[0][a] = 0;
        geo_undefined[1][a] = 0;
        diff_undefined[a] = 0;
      end
      for (int a = 0; a < 512; a++)
        nav_undefined[a] = 0;
      enter_reset();
    endfunction

    // Copy of the whole model, to follow one outcome of a load edge that it cannot decide
    function cpg_model copy(string copy_name);
      cpg_model other;
      other = new this;
      other.name = copy_name;
      other.pair = new[pairs];
      for (int p = 0; p < pairs; p++)
        other.pair[p] = new this.pair[p];
      return other;
    endfunction

    function void report_indeterminate(string message);
      errors++;
      if (!quiet)
        $display("ERROR model %s edge %0d: %s", name, t, message);
    endfunction

    function int sine(int address);
      return table_sine[address & 511];
    endfunction

    function int cosine(int address);
      return table_sine[(address + 128) & 511];
    endfunction

    // Reset of the sample domain
    function void enter_reset();
      run_from = 32'h7FFF_FFFF;
      pulse_last = 0;
      strobe_edge0 = {};
      strobe_number = {};
      strobe_load = {};
      strobe_status = {};
      strobe_status_mask = {};
      strobe_snapshot = {};
      strobe_swapped = 0;
      epoch_number = 32'hFFFF_FFFF;
      loaded_epoch = 32'hFFFF_FFFF;
      last_edge1 = 0;
      last_load_edge = -100000;
      strobes = 0;
      counter = 0;
      epoch_load = 0;
      record_status = '0;
      record_status_mask = '0;
      committed[0] = 0;
      committed[1] = 0;
      commit_lo[0] = 0;
      commit_lo[1] = 0;
      commit_hi[0] = 0;
      commit_hi[1] = 0;
      epochs_not_applied = 0;
      slips_late = 0;
      slips_dropped = 0;
      truth_dropped = 0;
      fabric_flag = 0;
      fabric_flag_changed = -100000;
      for (int p = 0; p < pairs; p++)
        pair[p].clear();
      events = {};
      sched_free_lo = 0;
      sched_free_hi = 0;
      sched_carry_hi = 0;
      sched_waiting = 0;
      sched_holding = 0;
      guard_until = {};
      guard_on_load = {};
      guard_what = {};
      expected = {};

      // A reset cuts a running test and leaves the memories undefined
      if (mem_test_running)
        mark_memories_undefined();
      mem_test_running = 0;
      mem_test_ended = 0;
      mem_results = {};
    endfunction

    // The internal reset leaves two edges after the pin
    function void leave_reset(int first_edge);
      run_from = first_edge + 2;
      last_edge1 = run_from;
    endfunction

    function bit in_reset();
      return t < run_from;
    endfunction

    // Memory self-test
    function void mark_memories_undefined();
      for (int a = 0; a < 256; a++) begin
        geo_undefined[0][a] = 1;
        geo_undefined[1][a] = 1;
        diff_undefined[a] = 1;
      end
      for (int a = 0; a < 512; a++)
        nav_undefined[a] = 1;
    endfunction

    // Words that a test left undefined must be written again before they are read
    function void check_nav_defined(int address);
      if (nav_undefined[address & 511])
        report_indeterminate($sformatf("navigation word %0d is read, but a memory test left it undefined", address & 511));
    endfunction

    function void check_slot_defined(int bank, int slot);
      bit undefined;
      undefined = geo_undefined[bank][64 * slot];
      for (int p = 0; p < pairs; p++) begin
        for (int k = 1; k <= 3; k++)
          undefined |= geo_undefined[bank][64 * slot + 3 * p + k];
        undefined |= diff_undefined[128 * bank + 32 * slot + p];
      end
      if (undefined)
        report_indeterminate($sformatf("slot %0d of bank %0d is read, but a memory test left some of its words undefined", slot, bank));
    endfunction

    // Code of a MEM_TEST header taken between lo and hi: 0 if the admission rule holds, else 6
    function int mem_test_code(int lo, int hi);
      bit refuse;
      int d;
      refuse = 0;
      if (mem_test_running && !mem_test_ended)
        report_indeterminate("a MEM_TEST header taken while a test may still run");
      if (strobe_edge0.size() > 0 || last_load_edge >= lo - GUARD)
        report_indeterminate("a MEM_TEST header checked close to a strobe, where the order is free");
      add_guard(hi + GUARD, 1'b0, "a MEM_TEST admission");
      add_guard(hi + GUARD, 1'b1, "a MEM_TEST admission");
      for (int p = 0; p < pairs; p++)
        if (pair[p].enabled || pair[p].configs.size() > 0)
          refuse = 1;
      if (committed[0] || committed[1])
        refuse = 1;
      if (events.size() > 0) begin
        refuse = 1;
        d = (events[0].start_epoch - int'(epoch_number) - 1) & 63;
        if (d < 1 || d > 31)
          report_indeterminate("a MEM_TEST header checked while the scheduler may take its slip event");
      end else if (sched_free_hi + GUARD >= lo) begin
        report_indeterminate("a MEM_TEST header checked close to a slip command or drop");
      end
      return refuse ? 6 : 0;
    endfunction

    // Test taken: it starts between lo and hi and leaves every memory undefined
    function void mem_test_start(int lo, int hi);
      if (mem_test_running && !mem_test_ended)
        report_indeterminate("a MEM_TEST header taken while a test may still run");
      mem_test_running = 1;
      mem_test_ended = 0;
      mem_test_lo = lo;
      mem_test_hi = hi;
      mark_memories_undefined();
    endfunction

    // End of a test: the result is sent unless the fabric domain is in reset
    function void mem_test_step();
      if (!mem_test_running)
        return;
      if (!mem_test_ended && t >= mem_test_lo + MEM_TEST_CYCLES) begin
        mem_test_result result;
        mem_test_ended = 1;
        if (!fabric_flag) begin
          result = new(mem_test_lo);
          mem_results.push_back(result);
        end
      end
      if (t >= mem_test_hi + MEM_TEST_CYCLES + GUARD) begin
        if (fabric_flag_changed >= mem_test_lo + MEM_TEST_CYCLES - GUARD)
          report_indeterminate("the fabric reset flag changed close to the end of a memory test");
        mem_test_running = 0;
      end
    endfunction
    // Host effects
    function void write_geo(int bank, int address, bit [63:0] value);
      geo[bank][address & 255] = value;
      geo_undefined[bank][address & 255] = 0;
    endfunction

    function void write_diff(int address, bit [63:0] value);
      diff[address & 255] = value;
      diff_undefined[address & 255] = 0;
    endfunction

    function void write_nav(int address, bit [31:0] value);
      nav[address & 511] = value;
      nav_undefined[address & 511] = 0;
    endfunction

    function void commit(int bank, int lo, int hi);
      committed[bank] = 1;
      commit_lo[bank] = lo;
      commit_hi[bank] = hi;
    endfunction

    // Queue a configuration behind those that its pair may still hold
    function void pair_config(int p, bit [63:0] a, bit [63:0] b, bit [63:0] c, int lo, int hi);
      pair_config_t entry;
      entry.a = a;
      entry.b = b;
      entry.c = c;
      entry.lo = lo;
      entry.hi = hi;
      pair[p].configs.push_back(entry);
      if (pair[p].enabled)
        config_window_check(p, a);
    endfunction

    // Mask a running pair whose window a configuration reloads, because the reload time is not visible
    function void config_window_check(int p, bit [63:0] a);
      int first;
      bit [63:0] window_new;
      bit same;
      first = int'(a[5:2]);
      window_new = {nav[16 * p + ((first + 1) % 16)], nav[16 * p + first]};
      check_nav_defined(16 * p + first);
      check_nav_defined(16 * p + (first + 1) % 16);
      same = (window_new == pair[p].window) && pair[p].data_bit(0) == 1'b0 && pair[p].data_bit(1) == 1'b0;
      if (!same) begin
        pair[p].base_unknown_until = 32'h7FFF_FFF0;
        pair[p].rover_unknown_until = 32'h7FFF_FFF0;
      end
    endfunction

    function void append_slips(slip_event_t list[$], int lo, int hi);
      foreach (list[i]) begin
        slip_event_t event_entry;
        event_entry = list[i];
        event_entry.append_lo = lo;
        event_entry.append_hi = hi;
        events.push_back(event_entry);
      end
    endfunction

    function void set_fabric_flag(bit value);
      fabric_flag = value;
      fabric_flag_changed = t;
    endfunction

    function void add_guard(int limit, bit on_load, string what);
      guard_until.push_back(limit);
      guard_on_load.push_back(on_load);
      guard_what.push_back(what);
    endfunction

    // Fail a strobe that falls where the outcome depends on an unfixed latency
    function void check_guards(bit on_load, string at);
      for (int i = guard_until.size() - 1; i >= 0; i--) begin
        if (guard_until[i] < t - 2000) begin
          guard_until.delete(i);
          guard_on_load.delete(i);
          guard_what.delete(i);
        end else if (guard_on_load[i] == on_load && t <= guard_until[i]) begin
          report_indeterminate($sformatf("%s falls inside the window of %s", at, guard_what[i]));
          guard_until.delete(i);
          guard_on_load.delete(i);
          guard_what.delete(i);
        end
      end
    endfunction

    // Strobe at edge 1
    function void begin_epoch();
      bit [31:0] e;
      int bank;
      int slot;
      int start_lo;
      int start_hi;
      check_guards(1'b0, "an epoch number change");
      epoch_number = epoch_number + 1;
      e = epoch_number;
      bank = int'(e[2]);
      slot = int'(e[1:0]);
      record_status_mask = 32'hFFFF_FFFF;
      if (committed[bank])
        check_slot_defined(bank, slot);
      if (!committed[bank]) begin
        epoch_load = 0;
        record_status = 32'h4;
        record_status_mask = 32'hFFFF_FFF7;
      end else if (geo[bank][64 * slot][31:0] != e) begin
        epoch_load = 0;
        record_status = 32'h2;
        record_status_mask = 32'hFFFF_FFF7;
      end else begin
        start_lo = (last_edge1 > commit_lo[bank]) ? last_edge1 : commit_lo[bank];
        start_hi = (last_edge1 > commit_hi[bank]) ? last_edge1 : commit_hi[bank];
        if (t - start_hi >= 4 * pairs + PRELOAD_MARGIN) begin
          epoch_load = 1;
          record_status = 32'h1;
        end else if (t - start_lo < 4 * pairs) begin
          epoch_load = 0;
          record_status = 32'h8;
        end else begin
          report_indeterminate($sformatf("preload of epoch %0d may or may not be complete", e));
          epoch_load = 1;
          record_status = 32'h1;
        end
      end
      if (!epoch_load)
        epochs_not_applied++;
      if (epoch_load) begin
        for (int p = 0; p < pairs; p++) begin
          for (int k = 0; k < 3; k++)
            snapshot[4 * p + k] = geo[bank][64 * slot + 1 + 3 * p + k];
          snapshot[4 * p + 3] = diff[{bank[0], slot[1:0], p[4:0]}];
        end
      end
      if (slot == 3)
        committed[bank] = 0;
      last_edge1 = t;
      strobe_number.push_back(epoch_number);
      strobe_load.push_back(epoch_load);
      strobe_status.push_back(record_status);
      strobe_status_mask.push_back(record_status_mask);
      strobe_snapshot.push_back(snapshot);
    endfunction

    // Ramp increment of one sample
    function longint ramp_step(cpg_pair_model P);
      longint value;
      value = P.ramp_q + ((longint'(P.ramp_i) < P.ramp_r) ? 64'sd1 : 64'sd0);
      P.ramp_i++;
      if (P.ramp_i >= P.ramp_length)
        P.ramp_active = 0;
      return P.ramp_negative ? -value : value;
    endfunction

    // Truth fields captured on the load edge
    function void capture(int p, bit loaded, truth_record record);
      cpg_pair_model P;
      bit [31:0] rover_mask;
      bit [31:0] flags_mask;
      bit [31:0] flags;
      bit [19:0] ambiguity_bits;
      bit [7:0] slip_bits;
      int previous;
      P = pair[p];
      previous = t - 1;
      rover_mask = (t <= P.rover_unknown_until) ? 32'h0 : 32'hFFFF_FFFF;
      ambiguity_bits = P.ambiguity[19:0];
      slip_bits = P.slip_count[7:0];
      flags = {P.enabled, loaded, P.ramp_active, P.late, slip_bits, ambiguity_bits};
      flags_mask = 32'hFFFF_FFFF;
      if (t <= P.rover_unknown_until || (previous - P.ramp_start <= 2 && previous - P.ramp_start >= -2) || (previous - P.ramp_end <= 2 && previous - P.ramp_end >= -2))
        flags_mask[29] = 1'b0;
      if (P.late_unknown || (previous - P.ramp_start <= 2 && previous - P.ramp_start >= -2))
        flags_mask[28] = 1'b0;
      if (t <= P.amb_unknown_until || (previous - P.ramp_start <= 2 && previous - P.ramp_start >= -2))
        flags_mask[27:0] = 28'h0;
      record.words.push_back(P.phase[31:0]);
      record.masks.push_back(32'hFFFF_FFFF);
      record.words.push_back({P.rover_offset[47:32], P.phase[47:32]});
      record.masks.push_back({rover_mask[15:0], 16'hFFFF});
      record.words.push_back(P.rover_offset[31:0]);
      record.masks.push_back(rover_mask);
      record.words.push_back(flags);
      record.masks.push_back(flags_mask);
    endfunction

    // Configuration that this load edge applies to a pair, if any. The latest one whose words
    // and window certainly came before the edge replaces those ahead of it. The word A of a
    // later one that may come before the edge can withdraw it, and the bench can name that
    // outcome where the edge cannot decide it.
    function bit take_config(int p, output pair_config_t applied);
      cpg_pair_model P;
      int waiting;
      int contested;
      int chosen;
      int dropped;
      int outcome;
      P = pair[p];
      waiting = -1;
      contested = -1;
      foreach (P.configs[i])
        if (t > P.configs[i].hi)
          waiting = i;
      for (int i = waiting + 1; i < P.configs.size(); i++)
        if (contested < 0 && t >= P.configs[i].lo)
          contested = i;
      chosen = waiting;
      dropped = waiting;
      if (contested >= 0) begin
        P.config_contested_at = t;
        outcome = P.config_outcome;
        if (outcome == CONFIG_UNDECIDED) begin
          report_indeterminate($sformatf("configuration of pair %0d may arrive on either side of a load edge", p));
          outcome = CONFIG_NEXT_APPLIED;
        end
        case (outcome)
          CONFIG_WAITING_APPLIED: begin
            if (waiting < 0)
              P.config_outcome_impossible = 1;
          end
          CONFIG_WITHDRAWN: begin
            chosen = -1;
          end
          default: begin
            chosen = contested;
            dropped = contested;
          end
        endcase
      end
      applied = '{default: '0};
      if (chosen >= 0)
        applied = P.configs[chosen];
      for (int i = 0; i <= dropped; i++)
        void'(P.configs.pop_front());
      return chosen >= 0;
    endfunction

    // One edge of every pair
    function void update_pairs(bit is_load);
      truth_record record;
      if (is_load) begin
        record = new();
        record.epoch = epoch_number;
        record.load_edge = t;
        record.words.push_back(epoch_number);
        record.masks.push_back(32'hFFFF_FFFF);
        record.words.push_back(record_status);
        record.masks.push_back(record_status_mask);
        if (fabric_flag_changed >= t - GUARD)
          report_indeterminate("a load edge close to a change of the fabric reset flag");
      end
      for (int p = 0; p < pairs; p++) begin
        cpg_pair_model P;
        bit apply_config;
        bit enable_new;
        pair_config_t applied;
        bit clocked;
        bit running;
        longint increment;
        bit armed_possible;
        bit armed_certain;
        bit due;
        P = pair[p];
        apply_config = 0;
        enable_new = P.enabled;
        if (is_load && P.configs.size() > 0) begin
          apply_config = take_config(p, applied);
          if (apply_config)
            enable_new = applied.c[0];
        end
        if (is_load) begin
          P.config_outcome = CONFIG_UNDECIDED;
          capture(p, epoch_load && enable_new, record);
          P.late = 0;
          P.late_unknown = 0;
        end
        running = P.enabled && !(apply_config && !enable_new);
        clocked = running || (apply_config && enable_new);
        increment = 0;

        // Ramp engine
        if (running) begin
          armed_possible = P.slot_valid && P.slot_armed && t > P.slot_arm_lo;
          armed_certain = P.slot_valid && P.slot_armed && t > P.slot_arm_hi;
          due = counter >= P.slot_offset || P.slot_overdue || (is_load && armed_certain);
          if (P.ramp_active) begin
            increment = ramp_step(P);
            if (armed_certain && due)
              P.slot_blocked = 1;
          end else if (armed_possible && due) begin
            longint total;
            int magnitude;
            magnitude = (P.slot_amount < 0) ? -P.slot_amount : P.slot_amount;
            total = longint'(magnitude) <<< 31;
            P.ramp_active = 1;
            P.ramp_negative = P.slot_amount < 0;
            P.ramp_length = P.slot_length;
            P.ramp_q = total / longint'(P.slot_length);
            P.ramp_r = total % longint'(P.slot_length);
            P.ramp_i = 0;
            P.ramp_start = t;
            P.ramp_end = t + P.slot_length - 1;
            P.ambiguity = P.ambiguity + P.slot_amount;
            P.slip_count = P.slip_count + 1;
            if (P.slot_blocked)
              P.late = 1;
            P.slot_valid = 0;
            P.slot_free_lo = t;
            P.slot_free_hi = t;
            if (!armed_certain) begin
              P.slot_free_hi = P.slot_arm_hi + 1;
              P.rover_unknown_until = P.slot_arm_hi + P.slot_length + 3;
              P.amb_unknown_until = P.slot_arm_hi + 3;
              P.late_unknown = 1;
              P.ramp_start = -1000;
              P.ramp_end = -1000;
            end
            increment = ramp_step(P);
          end
        end

        // Carrier, code and navigation bits
        if (clocked) begin
          P.rover_offset = P.rover_offset + {{16{P.diff_rate[31]}}, P.diff_rate} + increment[47:0];
          if (is_load && epoch_load) begin
            P.phase = snapshot[4 * p][47:0];
            P.freq = snapshot[4 * p + 1][55:0];
          end else begin
            P.phase = P.phase + {{16{P.freq[55]}}, P.freq[55:24]};
            P.freq = P.freq + {{32{P.rate[23]}}, P.rate};
          end
          for (int c = 0; c < 2; c++) begin
            bit [31:0] code_step;
            bit [32:0] sum;
            code_step = (c == 0) ? P.code_rate : P.code_rate + P.diff_code_rate;
            sum = {1'b0, P.fraction[c]} + {1'b0, code_step};
            P.fraction[c] = sum[31:0];
            if (sum[32]) begin
              P.g1[c] = {P.g1[c][8:0], P.g1[c][2] ^ P.g1[c][9]};
              P.g2[c] = {P.g2[c][8:0], P.g2[c][1] ^ P.g2[c][2] ^ P.g2[c][5] ^ P.g2[c][7] ^ P.g2[c][8] ^ P.g2[c][9]};
              if (P.g1[c] == 10'h3FF) begin
                P.period[c] = P.period[c] + 1;
                if (P.period[c] == 20) begin
                  P.period[c] = 0;
                  P.nav_index[c] = P.nav_index[c] + 1;
                end
              end
            end
          end
          if (P.nav_index[0] >= 32 && P.nav_index[1] >= 32) begin
            check_nav_defined(16 * p + P.next_word);
            P.window = {nav[16 * p + P.next_word], P.window[63:32]};
            P.nav_index[0] = P.nav_index[0] - 32;
            P.nav_index[1] = P.nav_index[1] - 32;
            P.next_word = (P.next_word + 1) % 16;
          end
          if (is_load && epoch_load) begin
            P.base_gain = snapshot[4 * p][55:48];
            P.rover_gain = snapshot[4 * p][63:56];
            P.rate = snapshot[4 * p + 2][23:0];
            P.code_rate = snapshot[4 * p + 2][55:24];
            P.diff_rate = snapshot[4 * p + 3][31:0];
            P.diff_code_rate = snapshot[4 * p + 3][63:32];
          end
        end

        // Slot arming on the load edge
        if (is_load && P.slot_valid) begin
          if (P.slot_armed && t > P.slot_arm_hi)
            P.slot_overdue = 1;
          // A command tagged for the next epoch is armed by a strobe that came after it was sent
          if (!P.slot_armed && t - load_delay + 1 > P.slot_sent) begin
            if (P.slot_arrive_hi < t) begin
              P.slot_armed = 1;
              P.slot_arm_lo = t;
              P.slot_arm_hi = t;
            end else if (P.slot_arrive_lo <= t) begin
              report_indeterminate($sformatf("slip command of pair %0d may arrive on either side of a load edge", p));
            end
          end
        end

        // Configuration on the load edge
        if (apply_config) begin
          if (enable_new) begin
            int first;
            first = int'(applied.a[5:2]);
            P.rover_offset = applied.a[63:16];
            P.g1[0] = applied.b[63:54];
            P.g2[0] = applied.b[53:44];
            P.fraction[0] = applied.b[43:12];
            P.period[0] = int'(applied.b[11:7]);
            P.nav_index[0] = int'(applied.b[6:2]);
            P.g1[1] = applied.c[63:54];
            P.g2[1] = applied.c[53:44];
            P.fraction[1] = applied.c[43:12];
            P.period[1] = int'(applied.c[11:7]);
            P.nav_index[1] = int'(applied.c[6:2]);
            check_nav_defined(16 * p + first);
            check_nav_defined(16 * p + (first + 1) % 16);
            P.window = {nav[16 * p + ((first + 1) % 16)], nav[16 * p + first]};
            P.next_word = (first + 2) % 16;
            P.ambiguity = 0;
            P.slip_count = 0;
            P.late = 0;
            P.late_unknown = 0;
            P.ramp_active = 0;
            P.ramp_start = -1000;
            P.ramp_end = -1000;
            P.slot_valid = 0;
            P.slot_overdue = 0;
            P.slot_blocked = 0;
            P.rover_unknown_until = -1;
            P.amb_unknown_until = -1;
            P.base_unknown_until = -1;
          end
          if (P.enabled != enable_new)
            P.enable_changed_at = t;
          P.enabled = enable_new;
          P.config_applied_at = t;
          P.config_applied_a = applied.a;
        end

        // Products of this sample
        begin
          int base_address;
          int rover_address;
          bit [31:0] rover_phase;
          int slot;
          bit base_negate;
          bit rover_negate;
          int base_i;
          int base_q;
          int rover_i;
          int rover_q;
          slot = t & 15;
          base_address = int'(P.phase[31:23]);
          rover_phase = P.phase[31:0] + P.rover_offset[31:0];
          rover_address = int'(rover_phase[31:23]);
          base_negate = P.chip(0) != P.data_bit(0);
          rover_negate = P.chip(1) != P.data_bit(1);
          base_i = cosine(base_address) * int'(P.base_gain);
          base_q = sine(base_address) * int'(P.base_gain);
          rover_i = cosine(rover_address) * int'(P.rover_gain);
          rover_q = sine(rover_address) * int'(P.rover_gain);
          P.product[slot][0] = base_negate ? -base_i : base_i;
          P.product[slot][1] = base_negate ? -base_q : base_q;
          P.product[slot][2] = rover_negate ? -rover_i : rover_i;
          P.product[slot][3] = rover_negate ? -rover_q : rover_q;
          P.product_unknown[slot][0] = t <= P.base_unknown_until;
          P.product_unknown[slot][1] = t <= P.rover_unknown_until;
          P.enabled_ring[t & 7] = P.enabled;
        end
      end

      // Sample counter
      if (is_load)
        counter = 0;
      else
        counter = counter + 1;

      if (is_load) begin
        record.words.push_back(32'hE0D0_0000);
        record.masks.push_back(32'hFFFF_FFFF);
        if (fabric_flag)
          truth_dropped++;
        else
          expected.push_back(record);
        last_load_edge = t;
        loaded_epoch = epoch_number;
        strobes++;
      end
    endfunction

    // Slip scheduler, earliest timeline with a bound on the latest
    function void schedule();
      slip_event_t head;
      cpg_pair_model P;
      int d;
      int hi;
      bit now;
      int offset;
      int send_hi;
      if (events.size() == 0)
        return;
      head = events[0];
      if (t < head.append_lo || t < sched_free_lo || t < last_edge1 + SCHEDULER_HOLD)
        return;
      hi = sched_free_hi;
      if (head.append_hi > hi)
        hi = head.append_hi;
      if (sched_carry_hi > hi)
        hi = sched_carry_hi;
      if (hi < t)
        hi = t;
      d = (head.start_epoch - int'(epoch_number) - 1) & 63;
      sched_holding = 1;
      if (d >= 1 && d <= 31) begin
        sched_waiting = 1;
        return;
      end
      if (sched_waiting && hi < t + SCHEDULER_WAKE)
        hi = t + SCHEDULER_WAKE;
      sched_waiting = 0;
      P = pair[head.pair];

      // Dropped when the pair is not enabled
      if (!P.enabled) begin
        if (P.enable_changed_at >= t - GUARD)
          report_indeterminate($sformatf("slip for pair %0d taken close to a change of its enable", head.pair));
        add_guard(hi + GUARD, 1'b1, $sformatf("the drop of a slip for pair %0d", head.pair));
        slips_dropped++;
        sched_holding = 0;
        void'(events.pop_front());
        sched_free_lo = t + 1;
        sched_free_hi = hi + GUARD;
        sched_carry_hi = 0;
        return;
      end
      if (P.enable_changed_at >= t - GUARD)
        report_indeterminate($sformatf("slip for pair %0d taken close to a change of its enable", head.pair));

      // Wait for the pair's slot
      if (P.slot_valid) begin
        sched_carry_hi = hi;
        return;
      end
      if (t < P.slot_free_lo + SLIP_FREE_DELAY) begin
        sched_carry_hi = hi;
        return;
      end
      if (hi < P.slot_free_hi + SLIP_FREE_DELAY + SCHEDULER_WAKE)
        hi = P.slot_free_hi + SLIP_FREE_DELAY + SCHEDULER_WAKE;

      // Send the command
      now = (d != 0);
      offset = (d >= 32 && d <= 62) ? 0 : head.offset;
      send_hi = hi + DIVIDER_CYCLES;
      add_guard(send_hi, 1'b0, $sformatf("sending a slip for pair %0d", head.pair));
      P.slot_valid = 1;
      P.slot_armed = now;
      P.slot_overdue = 0;
      P.slot_blocked = 0;
      P.slot_sent = t;
      P.slot_arrive_lo = t + 2;
      P.slot_arrive_hi = send_hi + BUS_LATENCY;
      P.slot_arm_lo = t + 2;
      P.slot_arm_hi = send_hi + BUS_LATENCY;
      P.slot_offset = offset;
      P.slot_amount = head.amount;
      P.slot_length = head.length;
      if (now)
        slips_late++;
      sched_holding = 0;
      void'(events.pop_front());
      sched_free_lo = t + 1;
      sched_free_hi = send_hi;
      sched_carry_hi = 0;
    endfunction

    // Finalize the sums of sample t - 4
    function void finalize();
      int s;
      int r;
      s = t - 4;
      r = s & (RING - 1);
      for (int k = 0; k < 4; k++)
        out_sum[r][k] = 0;
      out_unknown[r][0] = 0;
      out_unknown[r][1] = 0;
      for (int p = 0; p < pairs; p++) begin
        cpg_pair_model P;
        P = pair[p];
        if (P.enabled_ring[s & 7] && P.enabled_ring[t & 7]) begin
          for (int k = 0; k < 4; k++)
            out_sum[r][k] += P.product[s & 15][k];
          if (P.product_unknown[s & 15][0])
            out_unknown[r][0] = 1;
          if (P.product_unknown[s & 15][1])
            out_unknown[r][1] = 1;
        end
      end
      out_sample = s;
    endfunction

    // One clk_sample edge with the value that the edge samples on epoch_pulse
    function void step(bit pulse);
      bit is_edge1;
      bit is_load;
      t++;
      if (t < run_from) begin
        for (int p = 0; p < pairs; p++) begin
          for (int k = 0; k < 4; k++)
            pair[p].product[t & 15][k] = 0;
          pair[p].enabled_ring[t & 7] = 0;
        end
        finalize();
        return;
      end
      if (t == run_from)
        counter = 0;
      is_edge1 = 0;
      is_load = 0;
      if (pulse && !pulse_last)
        strobe_edge0.push_back(t);
      pulse_last = pulse;
      foreach (strobe_edge0[i]) begin
        if (strobe_edge0[i] + 1 == t)
          is_edge1 = 1;
        if (strobe_edge0[i] + load_delay == t)
          is_load = 1;
      end
      while (strobe_edge0.size() > 0 && strobe_edge0[0] + load_delay <= t)
        void'(strobe_edge0.pop_front());
      if (is_edge1)
        begin_epoch();
      if (is_load)
        check_guards(1'b1, "a load edge");
      // Load with the epoch state of this load edge's own strobe
      if (is_load && strobe_number.size() > 0) begin
        live_number = epoch_number;
        live_load = epoch_load;
        live_status = record_status;
        live_status_mask = record_status_mask;
        live_snapshot = snapshot;
        epoch_number = strobe_number.pop_front();
        epoch_load = strobe_load.pop_front();
        record_status = strobe_status.pop_front();
        record_status_mask = strobe_status_mask.pop_front();
        snapshot = strobe_snapshot.pop_front();
        strobe_swapped = 1;
      end
      update_pairs(is_load);
      // Return to the state of the latest strobe
      if (strobe_swapped) begin
        epoch_number = live_number;
        epoch_load = live_load;
        record_status = live_status;
        record_status_mask = live_status_mask;
        snapshot = live_snapshot;
        strobe_swapped = 0;
      end
      schedule();
      finalize();
      mem_test_step();
    endfunction
  endclass

endpackage
