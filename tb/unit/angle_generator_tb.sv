
module angle_generator_tb;
  import angle_pkg::ANGLE_LATENCY;
  import angle_pkg::ROTATION_TAIL;
  `include "attn_model_dpi.svh"

  localparam int STEPS = 176;
  // prepare with the rotator idle at the handshake, one cycle more for a held first evaluation
  localparam int PREPARE_CYCLES = 239;
  // successive prepares when the rotator is still busy at the handshake
  localparam int ROTATION_CYCLES = 256;
  // a bank's 32 constants after the later of the offer and the bank's last increment write, plus the
  // cycles in which the CORDIC waits for the read port
  localparam int BANK_WAIT_CYCLES = 862;
  // from the write of an increment with nothing pending to the first cycle of its CORDIC iterations
  localparam int WRITE_TO_CORDIC = 4;
  localparam int TIMEOUT_CYCLES = 600000;

  logic clk = 1'b0;
  // the reset is asserted after time zero so that asynchronous reset branches see an edge
  logic rst_n = 1'b1;
  initial #1 rst_n = 1'b0;
  int cycle = 0;

  always #12.5 clk = ~clk;
  always @(posedge clk) cycle <= cycle + 1;

  `include "unit_report.svh"

  logic        reg_valid = 1'b0;
  logic        reg_write = 1'b0;
  logic [15:0] reg_address = '0;
  logic [31:0] reg_write_data = '0;
  logic        reg_hit, other_reg_hit;
  logic [31:0] reg_read_data, other_reg_read_data;

  logic        prepare_valid = 1'b0;
  logic        prepare_ready;
  logic        prepare_bank = 1'b0;
  logic [31:0] prepare_query_position = '0;
  logic [31:0] prepare_first_position = '0;
  logic [16:0] prepare_key_count = '0;
  logic        prepare_query_set = 1'b0;
  logic [7:0][3:0] prepare_query_exponent = '0;
  logic        prepare_done;
  logic        rotation_busy;

  logic        raw_query_read;
  logic [9:0]  raw_query_address_a, raw_query_address_b;
  logic [15:0] raw_query_data_a, raw_query_data_b;

  logic        rotated_query_write_valid;
  logic        rotated_query_write_set;
  logic [2:0]  rotated_query_write_head;
  logic [4:0]  rotated_query_write_frequency;
  logic [17:0] rotated_query_write_a, rotated_query_write_b;

  logic        start = 1'b0;
  logic        key_strobe = 1'b0;
  logic        angle_valid;
  logic [17:0] angle_cos_0, angle_sin_0, angle_cos_1, angle_sin_1;

  angle_generator #(.ENGINE_INDEX(0)) dut (.*);

  // second copy, only to see that generator 1 never answers the bus
  angle_generator #(.ENGINE_INDEX(1)) other (
    .clk, .rst_n, .reg_valid, .reg_write, .reg_address, .reg_write_data,
    .reg_hit(other_reg_hit), .reg_read_data(other_reg_read_data),
    .prepare_valid(1'b0), .prepare_ready(), .prepare_bank(1'b0), .prepare_query_position('0),
    .prepare_first_position('0), .prepare_key_count(17'd1), .prepare_query_set(1'b0),
    .prepare_query_exponent('0), .prepare_done(),
    .rotation_busy(), .raw_query_read(), .raw_query_address_a(), .raw_query_address_b(), .raw_query_data_a('0), .raw_query_data_b('0),
    .rotated_query_write_valid(), .rotated_query_write_set(), .rotated_query_write_head(),
    .rotated_query_write_frequency(), .rotated_query_write_a(), .rotated_query_write_b(),
    .start(1'b0), .key_strobe(1'b0), .angle_valid(), .angle_cos_0(), .angle_sin_0(), .angle_cos_1(),
    .angle_sin_1()
  );

  // raw query buffer, one half per rotated-query set, one cycle read latency
  logic [15:0] raw_queries [1024];

  // the exponents of the offered half, as the engine computes them during the upload. Between offers the
  // port carries the inverse of the last ones, so that a rotation taking them late reads wrong values.
  int offered_queries [512];
  int offered_exponents [8] = '{default: 0};
  bit [15:0] exponents_taken = '0;

  always @(negedge clk) begin
    if (prepare_valid) begin
      for (int e = 0; e < 512; e++) offered_queries[e] = int'(signed'(raw_queries[512 * prepare_query_set + e]));
      if (attn_model_query_exponents(offered_queries, offered_exponents) != 0)
        check(1'b0, "attn_model_query_exponents refused the offered queries");
      if (prepare_ready) for (int h = 0; h < 8; h++) exponents_taken[prepare_query_exponent[h]] = 1'b1;
    end
    for (int h = 0; h < 8; h++)
      prepare_query_exponent[h] <= prepare_valid ? 4'(offered_exponents[h]) : ~4'(offered_exponents[h]);
  end

  always_ff @(posedge clk) begin
    if (raw_query_read) begin
      raw_query_data_a <= raw_queries[raw_query_address_a];
      raw_query_data_b <= raw_queries[raw_query_address_b];
    end
  end

  // bank registers as programmed
  int pairing [2];
  int increments [2][32];

  // step list
  int step_count = 0;
  int step_bank [STEPS];
  int step_query_position [STEPS];
  int step_first_position [STEPS];
  int step_keys [STEPS];
  int step_queries [STEPS][512];
  int step_increments [STEPS][32];
  int step_pairing [STEPS];
  int step_constant_cos [STEPS][32];
  int step_constant_sin [STEPS][32];

  // increments at the CORDIC's edges: quadrant boundaries, their neighbours, octants and small values
  int cordic_edges [32] = '{
    32'h0000_0000, 32'h0000_0001, 32'h0000_0002, 32'h0000_0003, 32'h0000_0005, 32'h0000_0020, 32'h0000_0040,
    32'h0000_0100, 32'h0001_0000, 32'h0100_0000, 32'h0800_0000, 32'h1000_0000, 32'h1FFF_FFFF, 32'h2000_0000,
    32'h2000_0001, 32'h3FFF_FFC0, 32'h3FFF_FFFF, 32'h4000_0000, 32'h4000_0001, 32'h6000_0000, 32'h7FFF_FFFF,
    32'h8000_0000, 32'h8000_0001, 32'hA000_0000, 32'hBFFF_FFFF, 32'hC000_0000, 32'hC000_0001, 32'hE000_0000,
    32'hFFFF_FFFE, 32'hFFFF_FFFF, 32'h5555_5555, 32'hAAAA_AAAA
  };

  // strobe pacing: 0 fastest, 1 random gaps, 2 as the engine drives it
  int pacing = 0;

  // keys of the running step to wait before the next prepare, so that it meets page seed jobs
  int prepare_delay_keys = 0;
  int prepare_at_key = -1;
  int prepare_offset = 0;
  // the first prepare of a group offered in the cycle after the group is requested
  bit prepare_at_once = 1'b0;

  task automatic drive_edge();
    @(posedge clk);
    #2;
  endtask

  task automatic register_access(input logic write, input logic [15:0] address, input logic [31:0] data,
                                 output logic hit, output logic [31:0] read_data, output logic hit_other);
    drive_edge();
    reg_valid = 1'b1;
    reg_write = write;
    reg_address = address;
    reg_write_data = data;
    drive_edge();
    reg_valid = 1'b0;
    reg_write = 1'b0;
    @(negedge clk);
    hit = reg_hit;
    read_data = reg_read_data;
    hit_other = other_reg_hit | (other_reg_read_data != 0);
  endtask

  function automatic int schedule_increment(real base, real divisor, int frequency);
    real turns;
    turns = 4294967296.0 * $pow(base, -2.0 * frequency / 64.0) / (2.0 * 3.14159265358979323846) / divisor;
    return int'(longint'(turns + 0.5));
  endfunction

  task automatic program_bank(int bank, int bank_pairing, int schedule);
    logic hit, hit_other;
    logic [31:0] data;
    logic [15:0] base;
    base = 16'h1000 + 16'(bank * 16'h200);
    pairing[bank] = bank_pairing;
    for (int i = 0; i < 32; i++) begin
      case (schedule)
        0: increments[bank][i] = schedule_increment(10000.0, 1.0, i);
        1: increments[bank][i] = schedule_increment(500000.0, 1.0, i);
        2: increments[bank][i] = schedule_increment(10000.0, 8.0, i);
        4: increments[bank][i] = cordic_edges[i];
        default: increments[bank][i] = int'($urandom());
      endcase
    end

    register_access(1'b1, base, 32'(bank_pairing), hit, data, hit_other);
    check(!hit && !hit_other, $sformatf("PAIRING_%0d write is answered by a generator", bank));
    for (int i = 0; i < 32; i++) begin
`ifdef UNIT_FAULT
      // planted fault: bank 0 frequency 5 is programmed one count off
      register_access(1'b1, base + 16'h100 + 16'(4 * i), increments[bank][i] ^ int'(bank == 0 && i == 5), hit,
                      data, hit_other);
`else
      register_access(1'b1, base + 16'h100 + 16'(4 * i), increments[bank][i], hit, data, hit_other);
`endif
      check(hit && !hit_other, $sformatf("PHASE_INCREMENT_%0d_%0d write hit %0b, generator 1 hit %0b",
                                         bank, i, hit, hit_other));
    end

    // read back
    register_access(1'b0, base, 0, hit, data, hit_other);
    check(!hit && data == 0 && !hit_other, $sformatf("PAIRING_%0d read is answered by a generator", bank));
    for (int i = 0; i < 32; i++) begin
      register_access(1'b0, base + 16'h100 + 16'(4 * i), 0, hit, data, hit_other);
      check(hit && data == increments[bank][i] && !hit_other,
            $sformatf("PHASE_INCREMENT_%0d_%0d read %08h hit %0b, expected %08h", bank, i, data, hit,
                      increments[bank][i]));
    end
  endtask

  task automatic register_decode_checks();
    logic hit, hit_other;
    logic [31:0] data;
    logic [15:0] addresses [6] = '{16'h0000, 16'h1004, 16'h1008, 16'h100C, 16'h1180, 16'h1300 - 16'h0004};
    foreach (addresses[n]) begin
      register_access(1'b0, addresses[n], 0, hit, data, hit_other);
      check(!hit && data == 0 && !hit_other, $sformatf("address %04h is answered by a generator", addresses[n]));
    end
  endtask

  function automatic int head_limit(int s, int head);
    return 32768 >> ((8 * s + 3 * head) % 16);
  endfunction

  function automatic void add_step(int bank, int query_position, int first_position, int keys, int fill);
    int s;
    s = step_count++;
    step_bank[s] = bank;
    step_query_position[s] = query_position;
    step_first_position[s] = first_position;
    step_keys[s] = keys;
    step_pairing[s] = pairing[bank];
    step_increments[s] = increments[bank];
    attn_model_rotation_constants(step_increments[s], step_constant_cos[s], step_constant_sin[s]);
    for (int e = 0; e < 512; e++) begin
      case (fill)
        0: step_queries[s][e] = $urandom_range(65535) - 32768;
        1: step_queries[s][e] = ((e * 7 + s) % 3 == 0) ? -32768 : 32767;
        3: step_queries[s][e] = $urandom_range(2 * head_limit(s, e / 64) - 1) - head_limit(s, e / 64);
        4: step_queries[s][e] = e / 64 == (s + 3) % 8 ? 0 : $urandom_range(200) - 100;
        default: step_queries[s][e] = $urandom_range(2000) - 1000;
      endcase
    end
    // fill 3 gives head h the exponent (8 s + 3 h) % 16, fill 4 puts -32768 in one head and leaves one all zero
    if (fill == 3) for (int h = 0; h < 8; h++) step_queries[s][64 * h + 5 * h] = -head_limit(s, h);
    if (fill == 4) step_queries[s][64 * (s % 8) + 17] = -32768;
  endfunction

  // monitor state
  int prepare_handshakes = 0;
  int prepare_dones = 0;
  int handshake_cycle [STEPS];
  int done_cycle [STEPS];
  int first_write_cycle [STEPS];
  int last_write_cycle [STEPS];
  int writes_done [STEPS];
  int writing = 0;
  int tail_maximum = 0;
  int rotated_a [2][8][32];
  int rotated_b [2][8][32];
  int write_count [2][8][32];
  int writes_outside = 0;
  int starts = 0;
  int running = -1;
  int next_key = 0;
  int prepare_minimum = 1 << 30;
  int prepare_maximum = 0;
  int first_pair_minimum = 1 << 30;

  typedef struct {
    int strobe_cycle;
    int step;
    int key;
    int cos_values [32];
    int sin_values [32];
    bit ok;
  } pending_t;

  pending_t pending [$];
  int keys_checked = 0;
  int stray_valid = 0;
  int ready_early = 0;

  function automatic void check_rotated(int s);
    int rotated [512];
    int status, set, first, second;
    bit ok;
    string detail;
    set = s % 2;
    ok = 1'b1;
    detail = "";
    status = attn_model_rotate_queries(step_pairing[s], step_increments[s], step_query_position[s],
                                       step_queries[s], rotated);
    check(status == 0, $sformatf("step %0d: attn_model_rotate_queries status %0d", s, status));
    for (int head = 0; head < 8; head++) begin
      for (int frequency = 0; frequency < 32; frequency++) begin
        first = step_pairing[s] ? frequency : 2 * frequency;
        second = step_pairing[s] ? frequency + 32 : 2 * frequency + 1;
        if (write_count[set][head][frequency] != 1 ||
            rotated_a[set][head][frequency] != rotated[64 * head + first] ||
            rotated_b[set][head][frequency] != rotated[64 * head + second]) begin
          if (ok)
            detail = $sformatf("head %0d frequency %0d: writes %0d, (%0d, %0d) expected (%0d, %0d)",
                               head, frequency, write_count[set][head][frequency],
                               rotated_a[set][head][frequency], rotated_b[set][head][frequency],
                               rotated[64 * head + first], rotated[64 * head + second]);
          ok = 1'b0;
        end
      end
    end
    check(ok, $sformatf("step %0d rotated queries (pairing %0d, P %08h): %s", s, step_pairing[s],
                        step_query_position[s], detail));
  endfunction

  always @(negedge clk) begin
    if (rst_n) begin
      int set, duration;
      pending_t entry;
      int offset;
      bit expected_valid;

      // prepare_ready stays low until the prepared step is started
      if (prepare_ready && prepare_handshakes > starts && !start) ready_early++;

      // rotated query writes, in prepare order, the last ones possibly after prepare_done
      if (rotated_query_write_valid) begin
        if (writing >= prepare_handshakes) begin
          writes_outside++;
        end else begin
          if (first_write_cycle[writing] < 0) first_write_cycle[writing] = cycle;
          set = int'(rotated_query_write_set);
          check(set == writing % 2, $sformatf("step %0d rotated query written to set %0d", writing, set));
          write_count[set][rotated_query_write_head][rotated_query_write_frequency]++;
          rotated_a[set][rotated_query_write_head][rotated_query_write_frequency] =
            int'(signed'(rotated_query_write_a));
          rotated_b[set][rotated_query_write_head][rotated_query_write_frequency] =
            int'(signed'(rotated_query_write_b));
          writes_done[writing]++;
          if (writes_done[writing] == 256) begin
            last_write_cycle[writing] = cycle;
            check_rotated(writing);
            if (writing < prepare_dones) begin
              if (cycle - done_cycle[writing] > tail_maximum) tail_maximum = cycle - done_cycle[writing];
              check(cycle - done_cycle[writing] <= ROTATION_TAIL,
                    $sformatf("step %0d last rotated pair %0d cycles after prepare_done, at most %0d", writing,
                              cycle - done_cycle[writing], ROTATION_TAIL));
            end else begin
              check(1'b0, $sformatf("step %0d rotated before its prepare_done", writing));
            end
            writing++;
          end
        end
      end

      // prepare done, and the writes still to come follow the order in which a key reads the set
      if (prepare_done) begin
        if (prepare_handshakes != prepare_dones + 1) begin
          check(1'b0, "prepare_done without an open prepare");
        end else begin
          done_cycle[prepare_dones] = cycle;
          duration = cycle - handshake_cycle[prepare_dones];
          if (duration < prepare_minimum) prepare_minimum = duration;
          if (duration > prepare_maximum) prepare_maximum = duration;
          check(duration <= PREPARE_CYCLES ||
                (prepare_dones > 0 && cycle - done_cycle[prepare_dones - 1] <= ROTATION_CYCLES + 1),
                $sformatf("step %0d prepare took %0d cycles, documented %0d, or %0d after the step before",
                          prepare_dones, duration, PREPARE_CYCLES, ROTATION_CYCLES));
          check(writes_done[prepare_dones] >= 256 - ROTATION_TAIL,
                $sformatf("step %0d: %0d rotated pairs written at prepare_done", prepare_dones,
                          writes_done[prepare_dones]));
          prepare_dones++;
        end
      end

      // prepare handshake, after prepare_done because the next step may be offered in its cycle
      if (prepare_valid && prepare_ready) begin
        handshake_cycle[prepare_handshakes] = cycle;
        first_write_cycle[prepare_handshakes] = -1;
        writes_done[prepare_handshakes] = 0;
        set = prepare_handshakes % 2;
        for (int head = 0; head < 8; head++)
          for (int frequency = 0; frequency < 32; frequency++) write_count[set][head][frequency] = 0;
        prepare_handshakes++;
      end

      // start and strobes, a strobe in the start cycle is key 0
      if (start) begin
        running = starts++;
        next_key = 0;
      end
      if (key_strobe) begin
        entry.strobe_cycle = cycle;
        entry.step = running;
        entry.key = next_key++;
        entry.ok = 1'b1;
        for (int frequency = 0; frequency < 32; frequency++) begin
          void'(attn_model_key_angle(step_increments[running], frequency, step_first_position[running],
                                     entry.key, entry.cos_values[frequency], entry.sin_values[frequency]));
        end
        pending.push_back(entry);
      end

      // angle outputs
      expected_valid = 1'b0;
      if (pending.size() > 0) begin
        offset = cycle - pending[0].strobe_cycle - ANGLE_LATENCY;
        if (offset >= 0 && offset < 16) begin
          expected_valid = 1'b1;
          if (!angle_valid ||
              int'(signed'(angle_cos_0)) != pending[0].cos_values[2 * offset] ||
              int'(signed'(angle_sin_0)) != pending[0].sin_values[2 * offset] ||
              int'(signed'(angle_cos_1)) != pending[0].cos_values[2 * offset + 1] ||
              int'(signed'(angle_sin_1)) != pending[0].sin_values[2 * offset + 1]) begin
            if (pending[0].ok)
              // one literal, because Verilator takes a concatenated format for a value to print
              $display("  step %0d key %0d cycle %0d of 16: valid %0b (%0d, %0d) (%0d, %0d), expected (%0d, %0d) (%0d, %0d)",
                       pending[0].step, pending[0].key, offset, angle_valid, signed'(angle_cos_0),
                       signed'(angle_sin_0), signed'(angle_cos_1), signed'(angle_sin_1),
                       pending[0].cos_values[2 * offset], pending[0].sin_values[2 * offset],
                       pending[0].cos_values[2 * offset + 1], pending[0].sin_values[2 * offset + 1]);
            pending[0].ok = 1'b0;
          end
          if (offset == 15) begin
            check(pending[0].ok, $sformatf("step %0d key %0d angles (first position %08h)", pending[0].step,
                                           pending[0].key, step_first_position[pending[0].step]));
            keys_checked++;
            void'(pending.pop_front());
          end
        end
      end
      if (angle_valid && !expected_valid) stray_valid++;
    end else begin
      pending.delete();
      running = -1;
    end
  end

  // rotation constants as stored. Each is the CORDIC's value of an increment that its entry held
  // since the entry's previous store, and none goes into the bank of a prepared step or of a key
  // in flight. Every increment write is followed by a store of the constant of the entry's last
  // written value, before its bank stops waiting. A bank whose 32 entries were written since the
  // reset holds the constants of its increments when it stops waiting, and a handshake finds those
  // of its step. Nothing is computed after a reset until an increment is written.
  int entry_history [64][$];
  int constants_stored = 0;
  int table_handshakes = 0;
  int table_starts = 0;
  int table_running = -1;
  int table_keys_left = 0;
  int last_increment_write [2] = '{-1000, -1000};
  bit [1:0] bank_was_waiting = 2'b11;
  int bank_ready_checks = 0;
  int offer_start = -1;
  int offer_ready = -1;
  int offer_holds = 0;
  int read_holds = 0;
  int bank_waits = 0;
  int bank_wait_maximum = 0;
  int last_bank_wait = 0;
  bit [63:0] entry_written = '0;
  bit [63:0] entry_stale = '0;
  bit reset_quiet = 1'b0;
  int reset_quiet_cycles = 0;

  function automatic void constant_of(int increment, output int cos_value, output int sin_value);
    int single [32], cos_values [32], sin_values [32];
    single[0] = increment;
    attn_model_rotation_constants(single, cos_values, sin_values);
    cos_value = cos_values[0];
    sin_value = sin_values[0];
  endfunction

  function automatic logic [49:0] stored_constant(int bank, int frequency);
    if (frequency % 2 == 0) return dut.recurrence.g_constant[0].constant_table.memory[16 * bank + frequency / 2];
    return dut.recurrence.g_constant[1].constant_table.memory[16 * bank + frequency / 2];
  endfunction

  // the first frequency of a bank whose stored constant differs from the given increments, or -1
  function automatic int table_mismatch(int bank, int values [32]);
    int cos_values [32], sin_values [32];
    logic [49:0] word;
    attn_model_rotation_constants(values, cos_values, sin_values);
    for (int frequency = 0; frequency < 32; frequency++) begin
      word = stored_constant(bank, frequency);
      if (int'(signed'(word[49:25])) != cos_values[frequency] || int'(signed'(word[24:0])) != sin_values[frequency])
        return frequency;
    end
    return -1;
  endfunction

  always @(negedge clk) begin
    if (!rst_n) begin
      for (int e = 0; e < 64; e++) begin
        entry_history[e].delete();
        entry_history[e].push_back(int'(dut.registers.phase_table.memory[e]));
      end
      table_starts = table_handshakes;
      table_running = -1;
      table_keys_left = 0;
      bank_was_waiting = 2'b00;
      offer_start = -1;
      entry_written = '0;
      entry_stale = '0;
      reset_quiet = 1'b1;
    end else begin
      int entry, bank, frequency, cos_value, sin_value, found, delay;
      int values [32];
      logic [49:0] value;
      bit ok, wanting;

      // stores
      if (dut.constant_valid) begin
        entry = int'(dut.constant_address);
        bank = entry / 32;
        value = dut.constant_value;
        found = -1;
        foreach (entry_history[entry][n]) begin
          constant_of(entry_history[entry][n], cos_value, sin_value);
          if (found < 0 && int'(signed'(value[49:25])) == cos_value && int'(signed'(value[24:0])) == sin_value)
            found = n;
        end
        ok = found >= 0;
        if (ok) repeat (found) void'(entry_history[entry].pop_front());
        constant_of(entry_history[entry][$], cos_value, sin_value);
        if (int'(signed'(value[49:25])) == cos_value && int'(signed'(value[24:0])) == sin_value)
          entry_stale[entry] = 1'b0;
        check(ok, $sformatf("constant of bank %0d frequency %0d (%0d, %0d) belongs to no increment it held",
                            bank, entry % 32, signed'(value[49:25]), signed'(value[24:0])));
        check(!(table_handshakes > table_starts && step_bank[table_handshakes - 1] == bank)
              && !(table_running >= 0 && step_bank[table_running] == bank && table_keys_left > 0)
              && !(dut.recurrence.reading && dut.recurrence.key_bank == 1'(bank)),
              $sformatf("constant of bank %0d frequency %0d stored while a step uses the bank", bank, entry % 32));
        constants_stored++;
      end

      // increment writes, as the generator decodes them
      if (dut.phase_write) begin
        entry = int'(dut.phase_write_address);
        entry_history[entry].push_back(int'(reg_write_data));
        last_increment_write[entry / 32] = cycle;
        entry_written[entry] = 1'b1;
        entry_stale[entry] = 1'b1;
      end

      // after a reset, until the first increment write
      if (reset_quiet && dut.phase_write) reset_quiet = 1'b0;
      if (reset_quiet) begin
        check(dut.constant_pending == '0 && dut.bank_waiting == 2'b00 && !dut.constant_valid && !dut.constant_read,
              "a constant pending or computed after a reset with no increment written");
        reset_quiet_cycles++;
      end

      // a bank that stops waiting
      for (bank = 0; bank < 2; bank++) begin
        if (bank_was_waiting[bank] && !dut.bank_waiting[bank]) begin
          check(entry_stale[32 * bank +: 32] == '0,
                $sformatf("bank %0d ready before the constant of its last write at frequency %0d", bank,
                          $clog2(entry_stale[32 * bank +: 32] & -entry_stale[32 * bank +: 32])));
          if (&entry_written[32 * bank +: 32]) begin
            for (int f = 0; f < 32; f++) values[f] = int'(dut.registers.phase_table.memory[32 * bank + f]);
            found = table_mismatch(bank, values);
            check(found < 0, $sformatf("bank %0d ready with a stale constant at frequency %0d", bank, found));
          end
          bank_ready_checks++;
        end
      end

      // cycles in which the CORDIC could take an increment but the read port is taken
      wanting = dut.next_valid && ((!dut.cordic_busy && !dut.constant_read_returning) || dut.cordic_ending);
      if (wanting && !dut.constant_read) read_holds++;

      // the wait of an offered prepare for its bank, from the offer or the bank's last write
      if (prepare_valid && offer_start < 0) begin
        offer_start = (cycle > last_increment_write[prepare_bank] + 1) ? cycle : last_increment_write[prepare_bank] + 1;
        offer_ready = -1;
        offer_holds = read_holds;
      end
      if (prepare_valid && offer_ready < 0 && !dut.bank_waiting[prepare_bank]) begin
        offer_ready = cycle;
        delay = offer_ready - offer_start;
        if (delay > 0) begin
          bank_waits++;
          last_bank_wait = delay;
          if (delay > bank_wait_maximum) bank_wait_maximum = delay;
          check(delay <= BANK_WAIT_CYCLES + read_holds - offer_holds,
                $sformatf("bank %0d ready %0d cycles after the offer or its last write, at most %0d with %0d cycles held",
                          prepare_bank, delay, BANK_WAIT_CYCLES + read_holds - offer_holds, read_holds - offer_holds));
        end
      end
      bank_was_waiting = dut.bank_waiting;

      // steps, the start first because the next step may be offered in its cycle
      if (start) begin
        table_running = table_starts++;
        table_keys_left = step_keys[table_running];
      end
      if (key_strobe && table_keys_left > 0) table_keys_left--;
      if (prepare_valid && prepare_ready) begin
        bank = int'(prepare_bank);
        check(!dut.bank_waiting[bank] && dut.constant_pending[32 * bank +: 32] == '0
              && entry_stale[32 * bank +: 32] == '0,
              $sformatf("step %0d handed over while bank %0d waits", table_handshakes, bank));
        found = table_mismatch(bank, step_increments[table_handshakes]);
        check(found < 0, $sformatf("step %0d handed over with bank %0d constant %0d not its own", table_handshakes,
                                   bank, found));
        table_handshakes++;
        offer_start = -1;
      end
    end
  end

  // recurrence states as written back, against the model's advance from the page seed
  typedef struct {
    int step;
    int key;
    int cos_values [32];
    int sin_values [32];
  } state_entry_t;

  state_entry_t state_pending [$];
  int state_starts = 0;
  int state_step = -1;
  int state_next_key = 0;
  int state_cos [32];
  int state_sin [32];
  int state_writes = 0;
  bit state_ok = 1'b1;
  string state_detail = "";
  int states_checked = 0;

  always @(negedge clk) begin
    if (!rst_n) begin
      state_pending.delete();
      state_writes = 0;
      state_ok = 1'b1;
      state_step = -1;
    end else begin
      state_entry_t entry;
      int pair, frequency, seed_cos, seed_sin, cos_value, sin_value, status;
      logic [31:0] position;
      logic [87:0] word;

      if (dut.recurrence.state_write_enable) begin
        if (state_pending.size() == 0) begin
          check(1'b0, "recurrence state written with no key due");
        end else begin
          pair = int'(dut.recurrence.state_write_address);
          word = dut.recurrence.state_write_data;
          if (pair != state_writes && state_ok) begin
            state_ok = 1'b0;
            state_detail = $sformatf("pair %0d written in place of pair %0d", pair, state_writes);
          end
          for (int lane = 0; lane < 2; lane++) begin
            frequency = 2 * state_writes + lane;
            cos_value = int'(signed'(word[44 * lane + 22 +: 22]));
            sin_value = int'(signed'(word[44 * lane +: 22]));
            if (state_ok && (cos_value != state_pending[0].cos_values[frequency] ||
                             sin_value != state_pending[0].sin_values[frequency])) begin
              state_ok = 1'b0;
              state_detail = $sformatf("frequency %0d: (%0d, %0d), expected (%0d, %0d)", frequency, cos_value,
                                       sin_value, state_pending[0].cos_values[frequency],
                                       state_pending[0].sin_values[frequency]);
            end
          end
          state_writes++;
          if (state_writes == 16) begin
            check(state_ok, $sformatf("step %0d key %0d recurrence state %s", state_pending[0].step,
                                      state_pending[0].key, state_detail));
            states_checked++;
            void'(state_pending.pop_front());
            state_writes = 0;
            state_ok = 1'b1;
          end
        end
      end

      if (start) begin
        state_step = state_starts++;
        state_next_key = 0;
      end
      if (key_strobe) begin
        entry.step = state_step;
        entry.key = state_next_key++;
        for (int f = 0; f < 32; f++) begin
          if (entry.key % 32 == 0) begin
            position = step_first_position[entry.step] + entry.key;
            attn_model_evaluate_phase(int'(position * step_increments[entry.step][f]), seed_cos, seed_sin);
            state_cos[f] = 16 * seed_cos;
            state_sin[f] = 16 * seed_sin;
          end
          status = attn_model_advance(state_cos[f], state_sin[f], step_constant_cos[entry.step][f],
                                      step_constant_sin[entry.step][f], cos_value, sin_value);
          if (status != 0) check(1'b0, $sformatf("attn_model_advance status %0d", status));
          entry.cos_values[f] = cos_value;
          entry.sin_values[f] = sin_value;
          state_cos[f] = cos_value;
          state_sin[f] = sin_value;
        end
        state_pending.push_back(entry);
      end
    end
  end

  // the CORDIC alone, loaded whenever it is free and at random gaps, the result due 27 cycles
  // after its load
  localparam int CORDIC_LATENCY = 27;

  logic        sweep_load = 1'b0;
  logic [5:0]  sweep_load_tag = '0;
  logic [31:0] sweep_increment = '0;
  logic        sweep_busy;
  logic        sweep_ending;
  logic        sweep_valid;
  logic [5:0]  sweep_tag;
  logic [49:0] sweep_value;
  int          sweep_inputs [$];
  int          sweep_due [$];
  int          sweep_results = 0;

  rotation_cordic #(.TAG_BITS(6)) sweep_cordic (
    .clk, .rst_n,
    .load(sweep_load),
    .load_tag(sweep_load_tag),
    .phase_increment(sweep_increment),
    .busy(sweep_busy),
    .ending(sweep_ending),
    .result_valid(sweep_valid),
    .result_tag(sweep_tag),
    .result_value(sweep_value)
  );

  always @(negedge clk) begin
    if (rst_n && sweep_load) sweep_due.push_back(cycle + CORDIC_LATENCY);
    if (rst_n && sweep_valid) begin
      int cos_value, sin_value, due;
      if (sweep_inputs.size() == 0) begin
        check(1'b0, "CORDIC result with no increment loaded");
      end else begin
        due = sweep_due.pop_front();
        constant_of(sweep_inputs[0], cos_value, sin_value);
        check(signed'(sweep_value[49:25]) == cos_value && signed'(sweep_value[24:0]) == sin_value
              && int'(sweep_tag) == sweep_results % 64 && cycle == due,
              $sformatf("CORDIC F %08h: (%0d, %0d) tag %0d after %0d cycles, expected (%0d, %0d) tag %0d after %0d",
                        sweep_inputs[0], signed'(sweep_value[49:25]), signed'(sweep_value[24:0]), sweep_tag,
                        cycle - due + CORDIC_LATENCY, cos_value, sin_value, sweep_results % 64, CORDIC_LATENCY));
        void'(sweep_inputs.pop_front());
        sweep_results++;
      end
    end
  end

  task automatic cordic_sweep(int random_count);
    int values [$];
    int issued, back_to_back;
    foreach (cordic_edges[n]) values.push_back(cordic_edges[n]);
    for (int n = 0; n < 64; n++) values.push_back(n);
    for (int n = 0; n < random_count; n++) values.push_back(int'($urandom()));
    issued = 0;
    back_to_back = 0;
    while (issued < values.size()) begin
      drive_edge();
      sweep_load = !sweep_busy && $urandom_range(3) != 0;
      if (sweep_load) begin
        if (sweep_cordic.finishing) back_to_back++;
        sweep_load_tag = 6'(issued);
        sweep_increment = values[issued];
        sweep_inputs.push_back(values[issued]);
        issued++;
      end else begin
        sweep_increment = $urandom();
      end
    end
    drive_edge();
    sweep_load = 1'b0;
    repeat (CORDIC_LATENCY + 5) drive_edge();
    check(sweep_inputs.size() == 0 && sweep_results == values.size() && back_to_back > 0,
          $sformatf("CORDIC sweep: %0d results of %0d, %0d outstanding, %0d loads beside a result", sweep_results,
                    values.size(), sweep_inputs.size(), back_to_back));
  endtask

  // preparer: raw queries in, then the prepare handshake
  task automatic prepare_steps(int first, int last);
    int delay;
    for (int s = first; s <= last; s++) begin
      while (prepare_dones < s) drive_edge();
      if (prepare_delay_keys > 0 && s > first) begin
        delay = (prepare_at_key >= 0) ? prepare_at_key : $urandom_range(prepare_delay_keys);
        while (starts < s || (running == s - 1 && next_key < delay && next_key < step_keys[s - 1]))
          drive_edge();
        repeat (prepare_offset) drive_edge();
      end
      for (int e = 0; e < 512; e++) raw_queries[512 * (s % 2) + e] = 16'(step_queries[s][e]);
      if (!(prepare_at_once && s == first)) drive_edge();
      prepare_valid = 1'b1;
      prepare_bank = 1'(step_bank[s]);
      prepare_query_position = step_query_position[s];
      prepare_first_position = step_first_position[s];
      prepare_key_count = 17'(step_keys[s]);
      prepare_query_set = 1'(s % 2);
      @(negedge clk);
      while (!prepare_ready) @(negedge clk);
      drive_edge();
      prepare_valid = 1'b0;
      prepare_bank = 1'bx;
      prepare_query_position = 'x;
      prepare_first_position = 'x;
      prepare_key_count = 'x;
    end
  endtask

  // runner: start and key strobes
  int last_strobe = -1000;
  int abort_after_keys = -1;

  task automatic run_steps(int first, int last);
    int start_cycle, strobe_cycle, keys_sent;
    for (int s = first; s <= last; s++) begin
      while (prepare_dones <= s) drive_edge();
      start_cycle = (cycle + 1 > last_strobe + 1) ? cycle + 1 : last_strobe + 1;
      if (pacing == 0) begin
        // start right after the last strobe, in the middle of the gap, or with the first strobe
        case (s % 3)
          0: start_cycle = (start_cycle > last_strobe + 1) ? start_cycle : last_strobe + 1;
          1: start_cycle = (start_cycle > last_strobe + 9) ? start_cycle : last_strobe + 9;
          default: start_cycle = (start_cycle > last_strobe + 16) ? start_cycle : last_strobe + 16;
        endcase
      end else if (pacing == 1) begin
        start_cycle += $urandom_range(30);
      end
      strobe_cycle = (start_cycle > last_strobe + 16) ? start_cycle : last_strobe + 16;
      if (pacing == 2) begin
        // start exactly one cycle before the first strobe
        strobe_cycle = (cycle + 2 > last_strobe + 16) ? cycle + 2 : last_strobe + 16;
        start_cycle = strobe_cycle - 1;
      end
      if (pacing != 0) strobe_cycle += $urandom_range(3);
      keys_sent = 0;
      while (keys_sent < step_keys[s] && keys_sent != abort_after_keys) begin
        drive_edge();
        start = (cycle == start_cycle);
        key_strobe = (cycle == strobe_cycle);
        if (key_strobe) begin
          last_strobe = cycle;
          keys_sent++;
          strobe_cycle = cycle + 16;
          if (pacing != 0) begin
            if ($urandom_range(9) == 0) strobe_cycle += $urandom_range(200);
            else strobe_cycle += $urandom_range(20);
          end
        end
      end
      drive_edge();
      start = 1'b0;
      key_strobe = 1'b0;
    end
  endtask

  // increments written one a cycle, each entry 32 * bank + frequency
  task automatic write_burst(int entries [$], int values [$]);
    int hits;
    hits = 0;
    foreach (entries[n]) begin
      drive_edge();
      if (n > 0 && reg_hit) hits++;
      reg_valid = 1'b1;
      reg_write = 1'b1;
      reg_address = 16'h1100 + 16'((entries[n] / 32) * 16'h200) + 16'(4 * (entries[n] % 32));
      reg_write_data = values[n];
      increments[entries[n] / 32][entries[n] % 32] = values[n];
    end
    drive_edge();
    if (reg_hit) hits++;
    reg_valid = 1'b0;
    reg_write = 1'b0;
    check(hits == entries.size(), $sformatf("%0d of %0d burst writes answered", hits, entries.size()));
  endtask

  task automatic write_increment(int entry, int value);
    int entries [$], values [$];
    entries.push_back(entry);
    values.push_back(value);
    write_burst(entries, values);
  endtask

  // the CORDIC working on an entry, seen at the falling edge
  task automatic wait_for_constant(int entry, output int waited);
    waited = 0;
    @(negedge clk);
    while (!(dut.cordic_busy && int'(dut.cordic.tag) == entry) && waited < 5000) begin
      @(negedge clk);
      waited++;
    end
    check(waited < 5000, $sformatf("the CORDIC never took bank %0d frequency %0d", entry / 32, entry % 32));
  endtask

  // register traffic on the bank that no step of the group uses
  bit background = 1'b0;
  int background_bank = 1;
  int background_gap = 100;
  int background_accesses = 0;

  task automatic background_registers();
    logic hit, hit_other;
    logic [31:0] data;
    int frequency;
    logic [15:0] base;
    while (background) begin
      repeat (background_gap) drive_edge();
      if (!background) break;
      frequency = $urandom_range(31);
      base = 16'h1000 + 16'(background_bank * 16'h200);
      register_access(1'b1, base + 16'h100 + 16'(4 * frequency), $urandom(), hit, data, hit_other);
      register_access(1'b1, base, $urandom_range(1), hit, data, hit_other);
      base = 16'h1000 + 16'((1 - background_bank) * 16'h200);
      register_access(1'b0, base + 16'h100 + 16'(4 * frequency), 0, hit, data, hit_other);
      check(hit && data == increments[1 - background_bank][frequency],
            $sformatf("PHASE_INCREMENT_%0d_%0d read during a step gave %08h", 1 - background_bank, frequency, data));
      background_accesses++;
    end
  endtask

  // a group runs in a process of its own, because Verilator 5.046 loses the join state of a fork
  // inlined into a long initial block when it splits the block
  int group_first = 0;
  int group_last = 0;
  bit group_request = 1'b0;

  initial begin
    forever begin
      wait (group_request);
      fork
        begin
          fork
            prepare_steps(group_first, group_last);
            run_steps(group_first, group_last);
          join
          background = 1'b0;
        end
        background_registers();
      join
      // let the last key drain
      repeat (ANGLE_LATENCY + 20) drive_edge();
      group_request = 1'b0;
    end
  end

  task automatic run_group(int first, int last);
    group_first = first;
    group_last = last;
    group_request = 1'b1;
    wait (!group_request);
  endtask

  // one prepare handed over a chosen number of cycles after the previous prepare_done, in the cycle
  // that starts the previous step, while that step's rotation may still be issuing
  bit busy_watch = 1'b0;
  bit busy_trace [int];

  always @(negedge clk) if (busy_watch) busy_trace[cycle] = rotation_busy;

  task automatic prepare_offer(int s);
    prepare_valid = 1'b1;
    prepare_bank = 1'(step_bank[s]);
    prepare_query_position = step_query_position[s];
    prepare_first_position = step_first_position[s];
    prepare_key_count = 17'(step_keys[s]);
    prepare_query_set = 1'(s % 2);
  endtask

  task automatic handover(int offset, int first_fill = -1, int second_fill = 0);
    int first, second, expected_done, expected_first_write;
    first = step_count;
    add_step(offset % 2, 32'h0020_0000 + 97 * offset, 32'h0020_0000 + 64 * offset, 1,
             first_fill >= 0 ? first_fill : offset % 3 == 2 ? 1 : 0);
    second = step_count;
    add_step(1 - offset % 2, 32'hFFF0_0000 + 131 * offset, 32'hFFEF_FFF0 + 64 * offset, 1, second_fill);
    // both banks' constants stored first, so that only the rotation decides the timing
    while (rotation_busy || prepare_dones != prepare_handshakes || starts != prepare_dones || cycle < last_strobe + 16
           || dut.bank_waiting != 2'b00)
      drive_edge();

    for (int e = 0; e < 512; e++) raw_queries[512 * (first % 2) + e] = 16'(step_queries[first][e]);
    for (int e = 0; e < 512; e++) raw_queries[512 * (second % 2) + e] = 16'(step_queries[second][e]);
    drive_edge();
    prepare_offer(first);
    @(negedge clk);
    while (!prepare_ready) @(negedge clk);
    drive_edge();
    prepare_valid = 1'b0;

    while (!prepare_done) drive_edge();
    repeat (offset) drive_edge();
    start = 1'b1;
    key_strobe = 1'b1;
    last_strobe = cycle;
    prepare_offer(second);
    @(negedge clk);
    check(prepare_ready === 1'b1, $sformatf("offset %0d: prepare_ready low in the start cycle", offset));
    drive_edge();
    start = 1'b0;
    key_strobe = 1'b0;
    prepare_valid = 1'b0;

    while (!prepare_done) drive_edge();
    start = 1'b1;
    key_strobe = 1'b1;
    last_strobe = cycle;
    drive_edge();
    start = 1'b0;
    key_strobe = 1'b0;
    while (writing <= second) drive_edge();
    repeat (ANGLE_LATENCY + 20) drive_edge();

    // a handshake less than 18 cycles after prepare_done waits for the previous rotation and
    // follows it with no gap
    expected_done = done_cycle[first] + ROTATION_CYCLES;
    if (handshake_cycle[second] + 238 > expected_done) expected_done = handshake_cycle[second] + 238;
    expected_first_write = last_write_cycle[first] + 1;
    if (handshake_cycle[second] + 10 > expected_first_write) expected_first_write = handshake_cycle[second] + 10;
    check(done_cycle[second] == expected_done,
          $sformatf("offset %0d: prepare_done %0d cycles after the previous one, expected %0d", offset,
                    done_cycle[second] - done_cycle[first], expected_done - done_cycle[first]));
    check(first_write_cycle[second] == expected_first_write,
          $sformatf("offset %0d: first rotated pair %0d cycles after the previous step's last, expected %0d", offset,
                    first_write_cycle[second] - last_write_cycle[first],
                    expected_first_write - last_write_cycle[first]));
    check(last_write_cycle[second] - first_write_cycle[second] == 255,
          $sformatf("offset %0d: %0d cycles from the first rotated pair to the last", offset,
                    last_write_cycle[second] - first_write_cycle[second] + 1));
    if (offset < 18)
      check(done_cycle[second] - done_cycle[first] == ROTATION_CYCLES
            && first_write_cycle[second] == last_write_cycle[first] + 1,
            $sformatf("offset %0d: rotations not back to back", offset));
  endtask

  // rotation_busy is expected from the cycle after each handshake to the cycle of its step's last
  // issue, four cycles before the last write
  task automatic handover_sweep(int last_offset);
    int joined = 0;
    for (int offset = 0; offset <= last_offset; offset++) begin
      int first, wrong, first_wrong;
      bit expected;
      first = step_count;
      busy_trace.delete();
      busy_watch = 1'b1;
      handover(offset);
      busy_watch = 1'b0;
      wrong = 0;
      first_wrong = -1;
      for (int c = handshake_cycle[first]; c <= last_write_cycle[first + 1]; c++) begin
        expected = (c > handshake_cycle[first] && c <= last_write_cycle[first] - 4)
                   || (c > handshake_cycle[first + 1] && c <= last_write_cycle[first + 1] - 4);
        if (!busy_trace.exists(c) || busy_trace[c] !== expected) begin
          if (first_wrong < 0) first_wrong = c;
          wrong++;
        end
      end
      check(wrong == 0, $sformatf("offset %0d: rotation_busy wrong in %0d cycles, the first at cycle %0d", offset,
                                  wrong, first_wrong));
      if (first_write_cycle[first + 1] == last_write_cycle[first] + 1) joined++;
    end
    $display("angle generator: handovers 0 to %0d cycles after prepare_done, %0d of them rotated back to back",
             last_offset, joined);
  endtask

  // steps offered while their bank's constants are still computed
  task automatic constant_cases();
    int entries [$], values [$];
    int waits_before, waited, group_start, other_bank;

    // all 32 increments of bank 0 one a cycle, its step offered at once
    for (int f = 0; f < 32; f++) begin
      entries.push_back(f);
      values.push_back(int'($urandom()));
    end
    waits_before = bank_waits;
    write_burst(entries, values);
    group_start = step_count;
    add_step(0, 32'h0001_2000, 32'h0001_1FF0, 40, 0);
    add_step(1, 32'h0001_3000, 32'h0001_2FF0, 33, 0);
    pacing = 0;
    run_group(group_start, step_count - 1);
    check(bank_waits > waits_before, "the step after a burst of bank 0 did not wait for its bank");

    // both banks interleaved, the bank 1 step offered first, so its bank goes first
    entries.delete();
    values.delete();
    for (int f = 0; f < 32; f++) begin
      entries.push_back(f);
      values.push_back(int'($urandom()));
      entries.push_back(32 + f);
      values.push_back(int'($urandom()));
    end
    waits_before = bank_waits;
    write_burst(entries, values);
    group_start = step_count;
    add_step(1, 32'h0001_4000, 32'h0001_3FE0, 64, 0);
    add_step(0, 32'h0001_5000, 32'h0001_4FE0, 33, 0);
    run_group(group_start, step_count - 1);
    check(bank_waits >= waits_before + 2, "the steps after a burst of both banks did not wait");

    // a rewrite of the increment in the CORDIC
    check(dut.bank_waiting == 2'b00, "constants still pending before the rewrite cases");
    write_increment(7, int'($urandom()));
    wait_for_constant(7, waited);
    check(waited == WRITE_TO_CORDIC, $sformatf("a write with nothing pending reached the CORDIC after %0d cycles, expected %0d",
                                               waited, WRITE_TO_CORDIC));
    repeat (10) drive_edge();
    write_increment(7, int'($urandom()));
    group_start = step_count;
    add_step(0, 32'h0001_6000, 32'h0001_5FFF, 33, 0);
    run_group(group_start, step_count - 1);

    // the same on the read path, beside rewrites of a pending and of a stored increment, and a
    // rewrite in the cycle in which its read returns
    entries.delete();
    values.delete();
    for (int f = 0; f < 32; f++) begin
      entries.push_back(32 + f);
      values.push_back(int'($urandom()));
    end
    write_burst(entries, values);
    wait_for_constant(32 + 20, waited);
    repeat (5) drive_edge();
    write_increment(32 + 20, int'($urandom()));
    write_increment(32 + 31, int'($urandom()));
    write_increment(32 + 3, int'($urandom()));
    waited = 0;
    @(negedge clk);
    while (!(dut.constant_read && dut.next_address == 6'(32 + 25)) && waited < 5000) begin
      @(negedge clk);
      waited++;
    end
    drive_edge();
    check(dut.constant_read_returning && dut.constant_read_address == 6'(32 + 25),
          "the rewrite does not meet the returning read");
    reg_valid = 1'b1;
    reg_write = 1'b1;
    reg_address = 16'h1300 + 16'(4 * 25);
    reg_write_data = $urandom();
    increments[1][25] = reg_write_data;
    drive_edge();
    reg_valid = 1'b0;
    reg_write = 1'b0;
    waits_before = bank_waits;
    group_start = step_count;
    add_step(1, 32'h0001_7000, 32'h0001_6FE0, 40, 0);
    add_step(0, 32'h0001_8000, 32'h0001_7FE0, 40, 0);
    run_group(group_start, step_count - 1);
    check(bank_waits > waits_before, "the step after the rewrites did not wait for its bank");

    // steps of bank 0 beside a write to bank 1 every few cycles
    group_start = step_count;
    add_step(0, 32'h0001_9000, 32'h0001_8F00, 100, 0);
    add_step(0, 32'h0001_A000, 32'h0001_9F00, 64, 0);
    add_step(0, 32'h0001_B000, 32'h0001_AFF0, 70, 0);
    background_gap = 3;
    background_accesses = 0;
    prepare_delay_keys = 40;
    background = 1'b1;
    run_group(group_start, step_count - 1);
    prepare_delay_keys = 0;
    background_gap = 100;
    check(background_accesses > 50, $sformatf("%0d register accesses beside the steps", background_accesses));
    program_bank(1, 1, 3);

    // the longest wait: a step offered in the first cycle after its bank's 32 increments were written
    // one a cycle, while a constant of the other bank, preferred until the offer, is read in that cycle
    while (dut.bank_waiting != 2'b00) drive_edge();
    other_bank = int'(dut.preferred_bank);
    entries.delete();
    values.delete();
    entries.push_back(32 * other_bank);
    values.push_back(int'($urandom()));
    for (int f = 0; f < 32; f++) begin
      entries.push_back(32 * (1 - other_bank) + f);
      values.push_back(int'($urandom()));
    end
    write_burst(entries, values);
    group_start = step_count;
    add_step(1 - other_bank, 32'h0001_C000, 32'h0001_BFE0, 40, 0);
    waits_before = bank_waits;
    prepare_at_once = 1'b1;
    run_group(group_start, group_start);
    prepare_at_once = 1'b0;
    check(bank_waits == waits_before + 1 && last_bank_wait >= BANK_WAIT_CYCLES - 1,
          $sformatf("the step after the last write waited %0d cycles, expected %0d or %0d", last_bank_wait,
                    BANK_WAIT_CYCLES - 1, BANK_WAIT_CYCLES));

    // a single rewrite with nothing else pending, its step offered in the first cycle after it
    write_increment(32 * (1 - other_bank) + 9, int'($urandom()));
    group_start = step_count;
    add_step(1 - other_bank, 32'h0001_D000, 32'h0001_CFE0, 33, 0);
    waits_before = bank_waits;
    prepare_at_once = 1'b1;
    run_group(group_start, group_start);
    prepare_at_once = 1'b0;
    check(bank_waits == waits_before + 1, "the step in the first cycle after a single write did not wait");
  endtask

  int first_counts [3] = '{64, 100, 33};
  int second_counts [4] = '{40, 64, 96, 1};

  initial begin
    int group_start, waits_before;
    logic hit, hit_other;
    logic [31:0] data;

    void'($urandom(32'h5a77_0002));
    repeat (4) drive_edge();
    rst_n = 1'b1;
    drive_edge();
    @(negedge clk);
    check(angle_valid === 1'b0 && rotated_query_write_valid === 1'b0 && prepare_done === 1'b0,
          "outputs after reset");

    cordic_sweep(4000);

    // group A: interleaved base 10000 in bank 0, split-half base 500000 in bank 1, fastest strobes
    register_decode_checks();
    program_bank(0, 0, 0);
    program_bank(1, 1, 1);
    group_start = step_count;
    add_step(0, 0, 0, 1, 0);
    add_step(1, 1030, 1000, 31, 0);
    add_step(0, 32'hFFFF_FFFF, 32'hFFFF_FFF0, 32, 0);
    add_step(1, 32'h0000_0008, 32'hFFFF_FFE8, 33, 0);
    add_step(0, 32'h0000_0013, 32'hFFFF_FFB0, 100, 1);
    add_step(1, 32'h8000_0043, 32'h7FFF_FFE0, 100, 0);
    add_step(1, 32'hFFFF_FFFF, 5, 1, 2);
    add_step(0, 12345, 32'h8000_0000, 33, 0);
    add_step(1, 7, 32'hFFFF_FFFF, 32, 1);
    add_step(0, 0, 17, 31, 0);
    pacing = 0;
    run_group(group_start, step_count - 1);

    // group A again with gaps between strobes
    group_start = step_count;
    add_step(1, 0, 0, 1, 0);
    add_step(0, 1030, 1000, 31, 0);
    add_step(1, 32'hFFFF_FFFF, 32'hFFFF_FFF0, 32, 0);
    add_step(0, 32'h0000_0008, 32'hFFFF_FFE8, 33, 2);
    add_step(1, 32'h0000_0013, 32'hFFFF_FFB0, 100, 0);
    add_step(0, 32'h8000_0043, 32'h7FFF_FFE0, 100, 0);
    pacing = 1;
    run_group(group_start, step_count - 1);

    // group B: random increments split-half in bank 0, linear scaling interleaved in bank 1
    program_bank(0, 1, 3);
    program_bank(1, 0, 2);
    group_start = step_count;
    add_step(0, 32'hDEAD_BEEF, 32'hFFFF_FFC1, 100, 0);
    add_step(1, 99, 0, 100, 1);
    add_step(0, 32'h1234_5678, 32'h1234_5600, 33, 0);
    add_step(1, 0, 32'hFFFF_FFE0, 32, 0);
    add_step(0, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 1, 1);
    add_step(1, 40, 10, 31, 0);
    pacing = 0;
    run_group(group_start, step_count - 1);
    group_start = step_count;
    add_step(1, 32'h0BAD_CAFE, 32'h7FFF_FFF0, 33, 0);
    add_step(0, 0, 64, 100, 0);
    add_step(1, 3, 1, 1, 0);
    add_step(0, 32'hFFFF_FFE0, 32'hFFFF_FFE0, 31, 2);
    pacing = 1;
    run_group(group_start, step_count - 1);

    // group C: the next prepare arrives in the middle of a step, at and around page boundaries
    group_start = step_count;
    add_step(0, 32'h0000_1000, 32'h0000_0F00, 300, 0);
    add_step(1, 32'h0000_2000, 32'hFFFF_FF80, 300, 0);
    add_step(0, 32'h7FFF_FFFF, 32'h7FFF_FF00, 100, 0);
    add_step(1, 5, 0, 64, 0);
    add_step(0, 32'h0001_0000, 32'h0000_FFE0, 300, 0);
    add_step(1, 32'hFFFF_0000, 32'hFFFE_FFF0, 300, 0);
    pacing = 0;
    prepare_delay_keys = 96;
    run_group(group_start, step_count - 1);
    group_start = step_count;
    add_step(0, 32'h0000_3000, 32'h0000_2F00, 300, 0);
    add_step(1, 32'h0000_4000, 32'h0000_3F00, 300, 0);
    add_step(0, 77, 33, 200, 0);
    pacing = 1;
    prepare_delay_keys = 200;
    run_group(group_start, step_count - 1);
    prepare_delay_keys = 0;

    // group D: engine timing, the next prepare ending just before, at and after a page boundary
    program_bank(0, 0, 0);
    program_bank(1, 1, 1);
    pacing = 2;
    prepare_delay_keys = 1;
    prepare_at_key = 16;
    for (int offset = 0; offset < 24; offset++) begin
      prepare_offset = offset;
      group_start = step_count;
      add_step(offset % 2, 32'h0000_0500 + offset, 32'h0000_0400 + 64 * offset, first_counts[offset % 3], 0);
      add_step(1 - offset % 2, 32'h0010_0500 + offset, 32'h0010_0400 + 64 * offset, second_counts[offset % 4], 0);
      run_group(group_start, step_count - 1);
    end
    prepare_at_key = -1;
    prepare_offset = 0;
    prepare_delay_keys = 0;

    // group E: steps of bank 0 while bank 1 is rewritten and bank 0 read over the bus
    group_start = step_count;
    add_step(0, 32'h0000_5000, 32'h0000_4F00, 100, 0);
    add_step(0, 32'h0000_6000, 32'h0000_5F00, 64, 0);
    add_step(0, 32'h0000_7000, 32'h0000_6FF0, 33, 0);
    add_step(0, 32'h0000_8000, 32'h0000_7FFF, 100, 0);
    pacing = 0;
    prepare_delay_keys = 40;
    background = 1'b1;
    run_group(group_start, step_count - 1);
    prepare_delay_keys = 0;
    check(background_accesses > 20, $sformatf("%0d register accesses beside the steps", background_accesses));
    program_bank(1, 1, 1);

    // group F: the next prepare handed over 0 to 24 cycles after prepare_done, in the start cycle of
    // the step before, with banks and pairings alternating
    handover_sweep(24);

    // handovers between steps whose heads have different exponents, pending behind the rotation below 18
    handover(0, 3, 4);
    handover(9, 4, 3);
    handover(17, 3, 3);
    handover(20, 3, 4);
    check(&exponents_taken, $sformatf("query exponents taken at a handshake: %016b, expected all 16", exponents_taken));

    // group G: increments at the CORDIC's edges in both banks, keys across page boundaries
    program_bank(0, 0, 4);
    program_bank(1, 1, 4);
    group_start = step_count;
    add_step(0, 32'h0000_0003, 32'h0000_0000, 70, 0);
    add_step(1, 32'hFFFF_FFFF, 32'hFFFF_FFF0, 40, 2);
    add_step(0, 32'h8000_0000, 32'h7FFF_FFE1, 33, 0);
    add_step(1, 12345, 32'h0000_1000, 64, 0);
    pacing = 0;
    run_group(group_start, step_count - 1);

    // group H: steps offered while their bank's constants are still computed
    constant_cases();

    // reset in the middle of a step, then a register access in the first cycle after it
    group_start = step_count;
    add_step(1, 32'h0000_9000, 32'h0000_8F00, 100, 0);
    abort_after_keys = 40;
    run_group(group_start, group_start);
    abort_after_keys = -1;
    #5;
    rst_n = 1'b0;
    repeat (3) drive_edge();
    rst_n = 1'b1;
    reg_valid = 1'b1;
    reg_write = 1'b1;
    reg_address = 16'h1100;
    reg_write_data = 32'h1234_5678;
    @(negedge clk);
    check(angle_valid === 1'b0 && rotated_query_write_valid === 1'b0 && prepare_done === 1'b0,
          "outputs in the first cycle after a reset");
    drive_edge();
    reg_valid = 1'b0;
    reg_write = 1'b0;
    @(negedge clk);
    check(reg_hit === 1'b1, "register write in the first cycle after a reset not answered");
    register_access(1'b0, 16'h1100, 0, hit, data, hit_other);
    check(hit && data == 32'h1234_5678,
          $sformatf("PHASE_INCREMENT_0_0 written in the first cycle after a reset reads %08h", data));
    increments[0][0] = 32'h1234_5678;

    // a reset with no write after it computes nothing, and a step waits only for written increments
    #5;
    rst_n = 1'b0;
    repeat (3) drive_edge();
    rst_n = 1'b1;
    repeat (200) drive_edge();
    check(reset_quiet && reset_quiet_cycles >= 200, "constants computed after a reset with no increment written");
    program_bank(0, 0, 0);
    program_bank(1, 1, 3);
    group_start = step_count;
    add_step(0, 32'h0000_0040, 32'h0000_0000, 33, 0);
    add_step(1, 32'h0000_0080, 32'h0000_0040, 64, 0);
    pacing = 0;
    run_group(group_start, step_count - 1);

    // totals
    check(state_pending.size() == 0, $sformatf("%0d keys never wrote their recurrence states", state_pending.size()));
    check(reset_quiet_cycles > 0 && bank_ready_checks > 0, "no quiet reset or bank completion seen");
    check(entry_stale == '0, $sformatf("entries %016h never stored the constant of their last write", entry_stale));
    $display("angle generator: %0d constants stored, %0d prepares waited for their bank, at most %0d cycles, %0d quiet cycles after resets",
             constants_stored, bank_waits, bank_wait_maximum, reset_quiet_cycles);
    $display("angle generator: %0d keys' recurrence states checked, CORDIC alone %0d increments", states_checked,
             sweep_results);
    check(prepare_dones == step_count, $sformatf("%0d prepares done of %0d", prepare_dones, step_count));
    check(starts == step_count, $sformatf("%0d steps started of %0d", starts, step_count));
    check(pending.size() == 0, $sformatf("%0d keys never produced angles", pending.size()));
    check(stray_valid == 0, $sformatf("angle_valid high in %0d cycles with no key due", stray_valid));
    check(ready_early == 0, $sformatf("prepare_ready high in %0d cycles before the prepared step started",
                                      ready_early));
    check(writes_outside == 0, $sformatf("%0d rotated query writes outside a prepare", writes_outside));
    register_decode_checks();
    for (int s = 0; s < step_count; s++)
      if (first_write_cycle[s] - handshake_cycle[s] < first_pair_minimum)
        first_pair_minimum = first_write_cycle[s] - handshake_cycle[s];
    check(writing == step_count, $sformatf("%0d steps rotated of %0d", writing, step_count));
    $display("angle generator: %0d steps, %0d keys checked, prepare %0d to %0d cycles, first rotated pair after %0d",
             step_count, keys_checked, prepare_minimum, prepare_maximum, first_pair_minimum);
    $display("angle generator: last rotated pair at most %0d cycles after prepare_done", tail_maximum);
    finish_report();
  end

  initial begin
    #(TIMEOUT_CYCLES * 25.0);
    check(1'b0, "bench timed out");
    finish_report();
  end

endmodule
