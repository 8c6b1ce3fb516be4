
module page_store_tb;
  import page_store_pkg::STORE_READ_LATENCY;

  localparam int WORDS = 9216;

  localparam int TIMEOUT_CYCLES = 400000;
  localparam logic [15:0] INJECT_CONTROL = 16'h0040;
  localparam logic [15:0] INJECT_ADDRESS = 16'h0044;
  localparam logic [15:0] INJECT_BITS = 16'h0048;
  localparam logic [15:0] CORRECTED_COUNT_0 = 16'h0050;
  localparam logic [15:0] CORRECTED_COUNT_1 = 16'h0054;
  localparam logic [15:0] UNCORRECTABLE_COUNT_0 = 16'h0058;
  localparam logic [15:0] UNCORRECTABLE_COUNT_1 = 16'h005C;

  logic clk = 1'b0;
  // the reset is asserted after time zero so that asynchronous reset branches see an edge
  logic rst_n = 1'b1;
  initial #1 rst_n = 1'b0;
  int cycle = 0;

  always #12.5 clk = ~clk;
  always @(posedge clk) cycle <= cycle + 1;

  `include "unit_report.svh"

  // two stores on one register bus, as in the subsystem
  logic        write_enable [2];
  logic        write_poison [2];
  logic [13:0] write_address [2];
  logic [63:0] write_data [2];
  logic        fill_done_valid [2];
  logic [5:0]  fill_done_slot [2];
  logic        read_enable [2];
  logic [13:0] read_address [2];
  logic [63:0] read_data [2];
  logic        read_corrected [2];
  logic        read_uncorrectable [2];
  logic [63:0] page_valid [2];
  logic        release_valid [2];
  logic [5:0]  release_slot [2];
  logic        reg_hit [2];
  logic [31:0] reg_read_data [2];
  logic        inject_performed [2];

  logic        reg_valid = 1'b0;
  logic        reg_write = 1'b0;
  logic [15:0] reg_address = '0;
  logic [31:0] reg_write_data = '0;

  for (genvar s = 0; s < 2; s++) begin : g_store
    page_store #(.ENGINE_INDEX(s)) store (
      .clk, .rst_n,
      .store_write_enable(write_enable[s]),
      .store_write_poison(write_poison[s]),
      .store_write_address(write_address[s]),
      .store_write_data(write_data[s]),
      .page_fill_done_valid(fill_done_valid[s]),
      .page_fill_done_slot(fill_done_slot[s]),
      .store_read_enable(read_enable[s]),
      .store_read_address(read_address[s]),
      .store_read_data(read_data[s]),
      .store_read_corrected(read_corrected[s]),
      .store_read_uncorrectable(read_uncorrectable[s]),
      .page_valid(page_valid[s]),
      .page_release_valid(release_valid[s]),
      .page_release_slot(release_slot[s]),
      .reg_valid, .reg_write, .reg_address, .reg_write_data,
      .reg_hit(reg_hit[s]),
      .reg_read_data(reg_read_data[s]),
      .inject_performed(inject_performed[s]),
      .peer_inject_performed(inject_performed[1 - s])
    );
  end

  // expected contents: the data a read returns and its flags
  typedef enum int {CLEAN, CORRECTED, UNCORRECTABLE} word_state_t;

  logic [63:0] expected_data [2][WORDS];
  word_state_t expected_state [2][WORDS];
  bit written [2][WORDS];

  // injection as armed
  bit          arm_model = 1'b0;
  bit          two_model = 1'b0;
  int          select_model = 0;
  int          inject_word = 0;
  int          first_bit = 0;
  int          second_bit = 0;
  int          injections_expected [2] = '{0, 0};
  int          injection_pulses [2] = '{0, 0};
  int          pulse_due [2] = '{-1, -1};
  int          pulse_errors = 0;

  task automatic drive_edge();
    @(posedge clk);
    #2;
  endtask

  // every input is idle unless set again after this call
  task automatic next_cycle();
    drive_edge();
    for (int s = 0; s < 2; s++) begin
      write_enable[s] = 1'b0;
      write_poison[s] = 1'b0;
      write_address[s] = 'x;
      write_data[s] = 'x;
      fill_done_valid[s] = 1'b0;
      fill_done_slot[s] = 'x;
      read_enable[s] = 1'b0;
      read_address[s] = 'x;
      release_valid[s] = 1'b0;
      release_slot[s] = 'x;
    end
    reg_valid = 1'b0;
    reg_write = 1'b0;
    reg_address = 'x;
    reg_write_data = 'x;
  endtask

  // the bench model of one write, applied in the cycle it is presented
  function automatic void model_write(int store, int address, logic [63:0] data, bit poison);
    int flips [$];
    logic [63:0] stored;
    if (address >= WORDS) return;
    written[store][address] = 1'b1;
    expected_data[store][address] = data;
    expected_state[store][address] = poison ? UNCORRECTABLE : CLEAN;
    if (arm_model && select_model == store && address == inject_word) begin
      if (first_bit <= 71) flips.push_back(first_bit);
      if (two_model && second_bit <= 71 && second_bit != first_bit) flips.push_back(second_bit);
      stored = data;
      foreach (flips[n]) if (flips[n] < 64) stored[flips[n]] = ~stored[flips[n]];
      if (flips.size() == 1) expected_state[store][address] = CORRECTED;
      if (flips.size() == 2) begin
        expected_state[store][address] = UNCORRECTABLE;
        expected_data[store][address] = stored;
      end
      arm_model = 1'b0;
      injections_expected[store]++;
      pulse_due[store] = cycle + 1;
    end
  endfunction

  task automatic put_write(int store, int address, logic [63:0] data, bit poison = 1'b0);
    write_enable[store] = 1'b1;
    write_poison[store] = poison;
    write_address[store] = 14'(address);
    write_data[store] = data;
`ifdef UNIT_FAULT
    // planted fault: word 100 of store 0 is written with bit 0 inverted
    if (store == 0 && address == 100) write_data[store][0] = ~data[0];
`endif
    model_write(store, address, data, poison);
  endtask

  // reads are checked by the monitor exactly STORE_READ_LATENCY cycles later
  typedef struct {
    int due;
    int address;
    logic [63:0] data;
    word_state_t state;
  } read_t;

  read_t expected_reads [2][$];
  int read_errors = 0;
  int hold_errors = 0;
  int reads_checked = 0;
  int corrected_reads [2] = '{0, 0};
  int uncorrectable_reads [2] = '{0, 0};

  task automatic put_read(int store, int address);
    read_t entry;
    read_enable[store] = 1'b1;
    read_address[store] = 14'(address);
    entry.due = cycle + STORE_READ_LATENCY;
    entry.address = address;
    if (address >= WORDS) begin
      entry.data = '0;
      entry.state = CLEAN;
    end else begin
      entry.data = expected_data[store][address];
      entry.state = expected_state[store][address];
      if (!written[store][address]) entry.data = 'x;
    end
    if (entry.state == CORRECTED) corrected_reads[store]++;
    if (entry.state == UNCORRECTABLE) uncorrectable_reads[store]++;
    expected_reads[store].push_back(entry);
  endtask

  // page_valid model: a release clears in the next cycle, a fill sets one cycle after that
  logic [63:0] valid_model [2] = '{'0, '0};
  logic [63:0] set_delayed [2] = '{'0, '0};
  int valid_errors = 0;

  logic [63:0] last_data [2];
  bit          last_known [2] = '{1'b0, 1'b0};

  always @(negedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < 2; s++) begin
        expected_reads[s].delete();
        last_known[s] = 1'b0;
        valid_model[s] = '0;
        set_delayed[s] = '0;
      end
    end else begin
      for (int s = 0; s < 2; s++) begin
        logic [63:0] clear_now, set_now;
        read_t entry;

        // read data and flags
        if (expected_reads[s].size() > 0 && expected_reads[s][0].due == cycle) begin
          entry = expected_reads[s].pop_front();
          reads_checked++;
          if ((entry.data !== 'x && read_data[s] !== entry.data) ||
              read_corrected[s] !== (entry.state == CORRECTED) ||
              read_uncorrectable[s] !== (entry.state == UNCORRECTABLE)) begin
            read_errors++;
            if (read_errors <= 10)
              $display("  store %0d read of %0d: data %016h corrected %0b uncorrectable %0b, expected %016h %s",
                       s, entry.address, read_data[s], read_corrected[s], read_uncorrectable[s], entry.data,
                       entry.state.name());
          end
          last_data[s] = read_data[s];
          last_known[s] = 1'b1;
        end else if (expected_reads[s].size() > 0 && expected_reads[s][0].due < cycle) begin
          read_errors++;
          void'(expected_reads[s].pop_front());
        end else begin
          if (read_corrected[s] !== 1'b0 || read_uncorrectable[s] !== 1'b0 ||
              (last_known[s] && read_data[s] !== last_data[s]))
            hold_errors++;
        end

        // ring valid bits
        if (page_valid[s] !== valid_model[s]) begin
          valid_errors++;
          if (valid_errors <= 10)
            $display("  store %0d page_valid %016h, expected %016h", s, page_valid[s], valid_model[s]);
        end
        clear_now = '0;
        set_now = '0;
        if (release_valid[s]) clear_now[release_slot[s]] = 1'b1;
        if (fill_done_valid[s]) set_now[fill_done_slot[s]] = 1'b1;
        valid_model[s] = (valid_model[s] & ~clear_now) | set_delayed[s];
        set_delayed[s] = set_now;

        // injection pulse one cycle after the injected write
        if (inject_performed[s] !== (cycle == pulse_due[s])) begin
          pulse_errors++;
          if (pulse_errors <= 5)
            $display("  store %0d inject_performed %0b, expected a pulse in cycle %0d", s, inject_performed[s],
                     pulse_due[s]);
        end
        if (inject_performed[s] === 1'b1) injection_pulses[s]++;
      end
    end
  end

  task automatic register_access(input logic write, input logic [15:0] address, input logic [31:0] data,
                                 output logic hit [2], output logic [31:0] value [2]);
    next_cycle();
    reg_valid = 1'b1;
    reg_write = write;
    reg_address = address;
    reg_write_data = data;
    next_cycle();
    @(negedge clk);
    hit = reg_hit;
    value = reg_read_data;
  endtask

  // expects exactly the given store to answer with the given value
  task automatic expect_register(logic [15:0] address, int store, logic [31:0] expected, string what);
    logic hit [2];
    logic [31:0] value [2];
    register_access(1'b0, address, 0, hit, value);
    for (int s = 0; s < 2; s++) begin
      if (s == store)
        check(hit[s] === 1'b1 && value[s] === expected,
              $sformatf("%s: store %0d hit %0b read %08h, expected %08h", what, s, hit[s], value[s], expected));
      else
        check(hit[s] === 1'b0 && value[s] === '0,
              $sformatf("%s: store %0d hit %0b read %08h, expected no answer", what, s, hit[s], value[s]));
    end
  endtask

  task automatic write_register(logic [15:0] address, logic [31:0] data);
    logic hit [2];
    logic [31:0] value [2];
    register_access(1'b1, address, data, hit, value);
    if (address == INJECT_CONTROL) begin
      arm_model = data[0];
      two_model = data[1];
      select_model = int'(data[2]);
    end
    if (address == INJECT_ADDRESS) inject_word = int'(data[13:0]);
    if (address == INJECT_BITS) begin
      first_bit = int'(data[6:0]);
      second_bit = int'(data[22:16]);
    end
  endtask

  task automatic arm(int store, int address, int bit_first, int bit_second, bit two);
    write_register(INJECT_ADDRESS, 32'(address));
    write_register(INJECT_BITS, 32'(bit_first) | (32'(bit_second) << 16));
    write_register(INJECT_CONTROL, {29'd0, 1'(store), two, 1'b1});
  endtask

  function automatic logic [63:0] random_word();
    return {$urandom(), $urandom()};
  endfunction

  task automatic drain();
    repeat (STORE_READ_LATENCY + 2) next_cycle();
  endtask

  int order [WORDS];

  task automatic fill_all(int store);
    int address;
    for (int slot = 0; slot < 64; slot++) begin
      for (int pair = 0; pair < 16; pair++) begin
        for (int w = 0; w < 9; w++) begin
          next_cycle();
          address = w * 1024 + slot * 16 + pair;
          put_write(store, address, random_word());
          put_write(1 - store, address, random_word());
        end
      end
      fill_done_valid[store] = 1'b1;
      fill_done_slot[store] = 6'(slot);
    end
  endtask

  task automatic read_all_random(int store);
    int swap, other;
    for (int n = 0; n < WORDS; n++) order[n] = n;
    for (int n = WORDS - 1; n > 0; n--) begin
      swap = $urandom_range(n);
      other = order[n];
      order[n] = order[swap];
      order[swap] = other;
    end
    for (int n = 0; n < WORDS; n++) begin
      next_cycle();
      put_read(store, order[n]);
      put_read(1 - store, order[WORDS - 1 - n]);
      if ($urandom_range(15) == 0) next_cycle();
    end
    drain();
  endtask

  task automatic check_counters(string what);
    drain();
    expect_register(CORRECTED_COUNT_0, 0, corrected_reads[0], {what, ", CORRECTED_COUNT_0"});
    expect_register(CORRECTED_COUNT_1, 1, corrected_reads[1], {what, ", CORRECTED_COUNT_1"});
    expect_register(UNCORRECTABLE_COUNT_0, 0, uncorrectable_reads[0], {what, ", UNCORRECTABLE_COUNT_0"});
    expect_register(UNCORRECTABLE_COUNT_1, 1, uncorrectable_reads[1], {what, ", UNCORRECTABLE_COUNT_1"});
  endtask

  task automatic check_monitors(string what);
    drain();
    check(read_errors == 0, $sformatf("%s: %0d reads with wrong data or flags", what, read_errors));
    check(hold_errors == 0, $sformatf("%s: %0d cycles with flags or a changed output between reads", what,
                                      hold_errors));
    check(valid_errors == 0, $sformatf("%s: %0d cycles with a wrong page_valid", what, valid_errors));
    check(pulse_errors == 0, $sformatf("%s: %0d cycles with a wrong inject_performed", what, pulse_errors));
    read_errors = 0;
    hold_errors = 0;
    valid_errors = 0;
    pulse_errors = 0;
  endtask

  task automatic single_bit_errors();
    int address;
    logic [31:0] control;
    for (int position = 0; position < 72; position++) begin
      address = $urandom_range(WORDS - 1);
      arm(0, address, position, 0, 1'b0);
      next_cycle();
      put_write(0, address, random_word());
      next_cycle();
      put_read(0, address);
      drain();
      expect_register(CORRECTED_COUNT_0, 0, corrected_reads[0], $sformatf("bit %0d, CORRECTED_COUNT_0", position));
      expect_register(INJECT_CONTROL, 0, 32'd0, $sformatf("bit %0d, arm cleared", position));
    end
    check_monitors("single-bit errors at all 72 positions");
  endtask

  task automatic double_bit_errors();
    int address, pairs;
    pairs = 0;
    for (int first = 0; first < 72; first++) begin
      for (int second = first + 1; second < 72; second++) begin
        address = $urandom_range(WORDS - 1);
        arm(0, address, first, second, 1'b1);
        next_cycle();
        put_write(0, address, random_word());
        next_cycle();
        put_read(0, address);
        pairs++;
      end
    end
    drain();
    check_counters("double-bit errors at all pairs of positions");
    check_monitors($sformatf("double-bit errors at all %0d pairs of positions", pairs));
  endtask

  task automatic injection_rules();
    int address, other;
    logic [63:0] data;

    // writes elsewhere while armed stay clean, the second write in the next cycle is clean
    address = 4321;
    other = 4322;
    arm(0, address, 70, 0, 1'b0);
    next_cycle();
    put_write(0, other, random_word());
    put_write(1, address, random_word());
    next_cycle();
    put_write(0, address, random_word());
    next_cycle();
    put_write(0, address, random_word());
    next_cycle();
    put_read(0, other);
    put_read(1, address);
    next_cycle();
    put_read(0, address);
    drain();
    check(injections_expected[0] == injection_pulses[0], "inject_performed pulses of store 0");

    // two flips on one bit give one flip, a bit above 71 selects nothing
    arm(0, address, 17, 17, 1'b1);
    next_cycle();
    put_write(0, address, random_word());
    next_cycle();
    put_read(0, address);
    arm(0, other, 100, 0, 1'b0);
    next_cycle();
    put_write(0, other, random_word());
    next_cycle();
    put_read(0, other);
    arm(0, other, 127, 3, 1'b1);
    next_cycle();
    put_write(0, other, random_word());
    next_cycle();
    put_read(0, other);

    // the other store injects, and both copies of arm clear
    arm(1, address, 33, 64, 1'b1);
    next_cycle();
    put_write(0, address, random_word());
    next_cycle();
    put_write(1, address, random_word());
    next_cycle();
    put_read(0, address);
    put_read(1, address);
    drain();
    expect_register(INJECT_CONTROL, 0, 32'h0000_0006, "arm cleared by the other store's injection");
    arm(1, address, 5, 0, 1'b0);
    next_cycle();
    put_write(1, address, random_word());
    next_cycle();
    put_read(1, address);
    drain();
    expect_register(INJECT_CONTROL, 0, 32'h0000_0004, "arm cleared after a single-bit injection in store 1");

    // arm set again in the cycle of an injection stays set
    arm(0, address, 9, 0, 1'b0);
    next_cycle();
    put_write(0, address, random_word());
    reg_valid = 1'b1;
    reg_write = 1'b1;
    reg_address = INJECT_CONTROL;
    reg_write_data = 32'h0000_0001;
    next_cycle();
    arm_model = 1'b1;
    drain();
    expect_register(INJECT_CONTROL, 0, 32'h0000_0001, "arm written in the cycle of an injection");
    next_cycle();
    put_write(0, address, random_word());
    next_cycle();
    put_read(0, address);
    drain();
    expect_register(INJECT_CONTROL, 0, 32'h0000_0000, "arm cleared by the second injection");
    check_counters("injection rules");
    check_monitors("injection rules");
    check(injection_pulses[0] == injections_expected[0] && injection_pulses[1] == injections_expected[1],
          $sformatf("injection pulses %0d and %0d, expected %0d and %0d", injection_pulses[0],
                    injection_pulses[1], injections_expected[0], injections_expected[1]));
  endtask

  task automatic poison();
    int address;
    address = 8191;
    next_cycle();
    put_write(0, address, random_word(), 1'b1);
    next_cycle();
    put_read(0, address);
    next_cycle();
    put_read(0, address);
    next_cycle();
    next_cycle();
    put_write(0, address, random_word());
    next_cycle();
    put_read(0, address);
    next_cycle();
    put_write(1, 0, random_word(), 1'b1);
    next_cycle();
    put_read(1, 0);
    check_counters("poisoned writes");
    check_monitors("poisoned writes");
  endtask

  task automatic ring_valid();
    int slot, other;
    // every slot on its own
    for (slot = 0; slot < 64; slot++) begin
      next_cycle();
      release_valid[0] = 1'b1;
      release_slot[0] = 6'(slot);
      fill_done_valid[1] = 1'b1;
      fill_done_slot[1] = 6'(63 - slot);
    end
    for (slot = 0; slot < 64; slot++) begin
      next_cycle();
      fill_done_valid[0] = 1'b1;
      fill_done_slot[0] = 6'(slot);
      if (slot % 2 == 0) begin
        release_valid[1] = 1'b1;
        release_slot[1] = 6'(slot);
      end
      next_cycle();
    end

    // fill and release on different slots, presented together and acting together
    next_cycle();
    fill_done_valid[1] = 1'b1;
    fill_done_slot[1] = 6'd10;
    release_valid[1] = 1'b1;
    release_slot[1] = 6'd11;
    next_cycle();
    next_cycle();
    fill_done_valid[1] = 1'b1;
    fill_done_slot[1] = 6'd12;
    next_cycle();
    release_valid[1] = 1'b1;
    release_slot[1] = 6'd13;

    // the same slot: presented together, and a release in the cycle the delayed fill acts
    next_cycle();
    fill_done_valid[0] = 1'b1;
    fill_done_slot[0] = 6'd20;
    release_valid[0] = 1'b1;
    release_slot[0] = 6'd20;
    next_cycle();
    @(negedge clk);
    check(page_valid[0][20] === 1'b0, "slot 20 cleared in the cycle after a release with a fill");
    next_cycle();
    @(negedge clk);
    check(page_valid[0][20] === 1'b1, "slot 20 set two cycles after the fill");
    next_cycle();
    fill_done_valid[0] = 1'b1;
    fill_done_slot[0] = 6'd22;
    next_cycle();
    release_valid[0] = 1'b1;
    release_slot[0] = 6'd22;
    next_cycle();
    @(negedge clk);
    check(page_valid[0][22] === 1'b1, "slot 22 stays set when the release meets the delayed fill");
    for (int n = 0; n < 200; n++) begin
      next_cycle();
      slot = $urandom_range(63);
      other = $urandom_range(63);
      if ($urandom_range(1)) begin
        fill_done_valid[0] = 1'b1;
        fill_done_slot[0] = 6'(slot);
      end
      if ($urandom_range(1)) begin
        release_valid[0] = 1'b1;
        release_slot[0] = 6'($urandom_range(1) ? slot : other);
      end
    end
    drain();
    check_monitors("ring valid bits");
  endtask

  task automatic reset_in_traffic();
    int address;
    logic [31:0] control;
    arm(0, 100, 3, 0, 1'b0);
    write_register(INJECT_BITS, 32'h0011_0003);
    for (int n = 0; n < 20; n++) begin
      next_cycle();
      put_read(0, $urandom_range(WORDS - 1));
      put_write(1, 2000 + n, random_word());
      if (n == 5) begin
        fill_done_valid[0] = 1'b1;
        fill_done_slot[0] = 6'd40;
      end
    end

    // asynchronous assert in the middle of a cycle, synchronous release
    #5;
    rst_n = 1'b0;
    arm_model = 1'b0;
    two_model = 1'b0;
    select_model = 0;
    inject_word = 0;
    first_bit = 0;
    second_bit = 0;
    corrected_reads = '{0, 0};
    uncorrectable_reads = '{0, 0};
    pulse_due = '{-1, -1};
    for (int s = 0; s < 2; s++) for (int a = 2000; a < 2020; a++) written[s][a] = 1'b0;
    repeat (3) next_cycle();
    rst_n = 1'b1;

    // an access in the first cycle after the reset
    address = 77;
    put_write(0, address, random_word());
    reg_valid = 1'b1;
    reg_write = 1'b0;
    reg_address = INJECT_BITS;
    next_cycle();
    @(negedge clk);
    check(reg_hit[0] === 1'b1 && reg_read_data[0] === 32'd0, "INJECT_BITS read in the first cycle after reset");
    check(page_valid[0] === '0 && page_valid[1] === '0, "page_valid cleared by reset");
    next_cycle();
    put_read(0, address);
    drain();
    expect_register(INJECT_CONTROL, 0, 32'd0, "INJECT_CONTROL after reset");
    expect_register(INJECT_ADDRESS, 0, 32'd0, "INJECT_ADDRESS after reset");
    check_counters("after reset");
    check_monitors("reset in traffic");
  endtask

  task automatic register_decode();
    logic hit [2];
    logic [31:0] value [2];
    logic [15:0] unrelated [5] = '{16'h0000, 16'h003C, 16'h004C, 16'h0060, 16'h1040};

    expect_register(INJECT_CONTROL, 0, 32'd0, "INJECT_CONTROL reset value");
    expect_register(INJECT_ADDRESS, 0, 32'd0, "INJECT_ADDRESS reset value");
    expect_register(INJECT_BITS, 0, 32'd0, "INJECT_BITS reset value");
    write_register(INJECT_ADDRESS, 32'hFFFF_FFFF);
    expect_register(INJECT_ADDRESS, 0, 32'h0000_3FFF, "INJECT_ADDRESS field width");
    write_register(INJECT_BITS, 32'hFFFF_FFFF);
    expect_register(INJECT_BITS, 0, 32'h007F_007F, "INJECT_BITS field width");
    write_register(INJECT_CONTROL, 32'hFFFF_FFFE);
    expect_register(INJECT_CONTROL, 0, 32'h0000_0006, "INJECT_CONTROL field width");
    write_register(INJECT_CONTROL, 32'd0);
    check_counters("reset values");

    // counter writes are decoded and ignored
    register_access(1'b1, CORRECTED_COUNT_0, 32'd55, hit, value);
    check(hit[0] === 1'b1 && hit[1] === 1'b0, "CORRECTED_COUNT_0 write decoded by store 0 only");
    register_access(1'b1, UNCORRECTABLE_COUNT_1, 32'd55, hit, value);
    check(hit[0] === 1'b0 && hit[1] === 1'b1, "UNCORRECTABLE_COUNT_1 write decoded by store 1 only");
    register_access(1'b1, INJECT_ADDRESS, 32'd0, hit, value);
    check(hit[0] === 1'b1 && hit[1] === 1'b0, "INJECT_ADDRESS write answered by store 0 only");
    check_counters("counter writes");
    foreach (unrelated[n]) begin
      register_access(1'b0, unrelated[n], 0, hit, value);
      check(hit[0] === 1'b0 && hit[1] === 1'b0 && value[0] === '0 && value[1] === '0,
            $sformatf("address %04h answered by a store", unrelated[n]));
    end
  endtask

  initial begin
    void'($urandom(32'h5a77_0003));
    next_cycle();
    repeat (3) next_cycle();
    rst_n = 1'b1;
    next_cycle();
    @(negedge clk);
    check(page_valid[0] === '0 && page_valid[1] === '0, "page_valid after reset");
    check(read_corrected[0] === 1'b0 && read_uncorrectable[0] === 1'b0 && inject_performed[0] === 1'b0,
          "store 0 flags after reset");
    check(read_corrected[1] === 1'b0 && read_uncorrectable[1] === 1'b0 && inject_performed[1] === 1'b0,
          "store 1 flags after reset");

    register_decode();

    // the whole address space in the pair layout, both stores at once
    fill_all(0);
    drain();
    read_all_random(0);
    check_monitors("whole address space");
    check(reads_checked == 2 * WORDS, $sformatf("%0d reads checked, expected %0d", reads_checked, 2 * WORDS));

    // a read in the cycle after a write sees it, and reads run beside writes of the other half
    for (int n = 0; n < 200; n++) begin
      int address;
      address = $urandom_range(WORDS - 1);
      next_cycle();
      put_write(0, address, random_word());
      next_cycle();
      put_read(0, address);
      put_write(0, (address + 4608) % WORDS, random_word());
    end
    for (int n = 0; n < 64; n++) begin
      next_cycle();
      put_write(0, 16383 - n, random_word());
      put_write(1, WORDS + n, random_word());
      put_read(0, WORDS + 2 * n);
    end
    read_all_random(1);
    check_monitors("write then read, addresses above the store");
    check_counters("clean traffic");

    single_bit_errors();
    double_bit_errors();
    injection_rules();
    poison();
    ring_valid();
    reset_in_traffic();

    $display("page store: %0d reads checked, latency %0d", reads_checked, STORE_READ_LATENCY);
    finish_report();
  end

  initial begin
    #(TIMEOUT_CYCLES * 25.0);
    check(1'b0, "bench timed out");
    finish_report();
  end

endmodule
