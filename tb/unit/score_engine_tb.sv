module score_engine_tb;
  import page_store_pkg::STORE_READ_LATENCY;
  `include "attn_model_dpi.svh"

  localparam int ENGINE = 0;
  localparam int TIMEOUT_CYCLES = 2000000;
  localparam int STEPS = 160;
  localparam int FETCHES = 1024;
  localparam int SDRAM_PAGES = 1024;
  localparam int ISSUES = 16384;
  localparam int DEFAULT_TIMEOUT = 40000000;
  // a step accepted this long before a boundary has its queries rotated (240) and its first page filled (144)
  localparam int READY_LEAD = 420;
  // the shortest steps that run at full rate when each is sent as soon as the engine takes it
  localparam int FULL_RATE_KEYS = 35;
  // a step this long hides the rotation of a successor that was accepted before it started
  localparam int HIDDEN_PREPARE_KEYS = 16;

  logic clk = 1'b0;
  // the reset is asserted after time zero so that asynchronous reset branches see an edge even with the
  // engine clock gated off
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
  logic        engine_reg_hit, store_reg_hit;
  logic [31:0] engine_reg_read_data, store_reg_read_data;

  logic        engine_enable = 1'b1;
  logic [31:0] step_timeout = DEFAULT_TIMEOUT;
  logic        step_queue_full, step_accept_ready;
  logic        query_valid = 1'b0;
  logic [31:0] query_data = '0;
  logic        step_valid = 1'b0;
  logic [15:0] step_tag = '0;
  logic        step_bank = 1'b0;
  logic [31:0] step_query_position = '0;
  logic [31:0] step_first_position = '0;
  logic [16:0] step_key_count = '0;
  logic [14:0] step_base_page = '0;
  logic [15:0] step_window_first = '0;
  logic [5:0]  step_window_count = '0;
  logic [31:0] step_depends_on = '0;
  logic        step_causal = 1'b0;
  logic        step_sliding_window = 1'b0;
  logic [15:0] step_sliding_length = '0;
  logic        result_valid, result_last;
  logic        result_ready = 1'b1;
  logic [31:0] result_data;

  logic        fetch_valid, fetch_ready;
  logic [14:0] fetch_page;
  logic [5:0]  fetch_key_count;
  logic [31:0] written_sequence = '0;
  logic        load_write_event_valid = 1'b0;
  logic [14:0] load_write_event_page = '0;
  logic [4:0]  load_write_event_first_slot = '0;
  logic [5:0]  load_write_event_count = '0;
  logic [31:0] load_write_event_sequence = '0;
  logic        load_done_valid = 1'b0;
  logic [31:0] load_done_sequence = '0;
  logic        load_cut_valid = 1'b0;
  logic [31:0] load_cut_sequence = '0;

  logic        store_read_enable;
  logic [13:0] store_read_address;
  logic [63:0] store_read_data;
  logic        store_read_corrected, store_read_uncorrectable;
  logic [63:0] page_valid;
  logic        page_release_valid;
  logic [5:0]  page_release_slot;
  logic [1:0]  bank_in_use;
  logic        clock_request;
  logic        engine_clk;

  logic        store_write_enable = 1'b0;
  logic [13:0] store_write_address = '0;
  logic [63:0] store_write_data = '0;
  logic        page_fill_done_valid = 1'b0;
  logic [5:0]  page_fill_done_slot = '0;

  clock_gate gate (.clk, .enable(clock_request), .test_enable(1'b0), .gated_clk(engine_clk));

  score_engine #(.ENGINE_INDEX(ENGINE)) dut (
    .clk(engine_clk), .rst_n,
    .reg_valid, .reg_write, .reg_address, .reg_write_data,
    .reg_hit(engine_reg_hit), .reg_read_data(engine_reg_read_data),
    .engine_enable, .step_timeout, .step_queue_full, .step_accept_ready,
    .query_valid, .query_data, .step_valid, .step_tag, .step_bank, .step_query_position,
    .step_first_position, .step_key_count, .step_base_page, .step_window_first, .step_window_count,
    .step_depends_on, .step_causal, .step_sliding_window, .step_sliding_length, .result_valid, .result_ready, .result_data, .result_last,
    .fetch_valid, .fetch_ready, .fetch_page, .fetch_key_count, .cache_lost(1'b0), .written_sequence,
    .load_write_event_valid, .load_write_event_page, .load_write_event_first_slot, .load_write_event_count,
    .load_write_event_sequence, .load_done_valid, .load_done_sequence, .load_cut_valid, .load_cut_sequence,
    .store_read_enable, .store_read_address, .store_read_data, .store_read_corrected,
    .store_read_uncorrectable, .page_valid, .page_release_valid, .page_release_slot,
    .bank_in_use, .clock_request
  );

  page_store #(.ENGINE_INDEX(ENGINE)) store (
    .clk, .rst_n,
    .store_write_enable, .store_write_poison(1'b0), .store_write_address, .store_write_data,
    .page_fill_done_valid, .page_fill_done_slot,
    .store_read_enable, .store_read_address, .store_read_data, .store_read_corrected,
    .store_read_uncorrectable, .page_valid, .page_release_valid, .page_release_slot,
    .reg_valid, .reg_write, .reg_address, .reg_write_data,
    .reg_hit(store_reg_hit), .reg_read_data(store_reg_read_data),
    .inject_performed(), .peer_inject_performed(1'b0)
  );

  // bank registers as programmed
  int bank_pairing [2];
  int bank_key_fraction [2];
  int bank_multiplier [2];
  int bank_shift [2];
  int bank_increments [2][32];

  typedef struct {
    int tag;
    int bank;
    int query_position;
    int first_position;
    int key_count;
    int base_page;
    int window_first;
    int window_count;
    int depends_on;
    bit causal;
    bit sliding_window;
    int sliding_length;
    int pairing;
    int key_fraction;
    int multiplier;
    int shift;
    int increments [32];
    int queries [512];
    bit expect_reject;
    bit event_with_accept;
    bit conflict;
    bit conflict_pending;
    logic [31:0] pending_sequence;
    logic [31:0] status;
    bit uncorrectable;
    int corrected;
    int accept_cycle;
    int result_cycle;
    int pages;
    int pages_fetched;
    int keys_issued;
    int first_issue;
    int last_issue;
    bit has_vector;
    bit exponent_seen;
    int exponents [8];
    string name;
    int vector_maxima [8];
    longint unsigned vector_sums [8];
    int vector_scores [256];
  } step_t;

  step_t steps [STEPS];
  step_t empty_step;
  int step_total = 0;
  int accepted = 0;
  int results_done = 0;

  // bench SDRAM: page number to local page
  int sdram_index [int];
  byte unsigned sdram [SDRAM_PAGES][1152];
  int sdram_used = 0;

  typedef struct {
    int step;
    int page;
    int keys;
    int slot;
    byte unsigned records [1152];
  } fetch_t;

  fetch_t fetches [FETCHES];
  int fetch_total = 0;
  int fetch_written = 0;
  int fetch_cursor = 0;

  // stall of one page and random holds on fetch_ready
  bit stall_active = 1'b0;
  int stall_page = -1;
  bit fetch_jitter = 1'b0;
  bit fetch_hold = 1'b0;
  bit result_backpressure = 1'b0;
  bit result_hold = 1'b0;

  always_comb fetch_ready = fetch_valid && !fetch_hold && !(stall_active && int'(fetch_page) == stall_page);

  // memory path model: loads in the command order are reported written in order, 10 to 100 cycles
  // after they entered it, unless held or cut
  logic [31:0] load_next_sequence = 32'h100;
  logic [31:0] order_sequences [$];
  int order_due [$];
  bit load_done_held = 1'b0;

  // load_done is driven a little after the other inputs, so that it never meets a load event
  initial begin
    forever begin
      drive_edge();
      load_done_valid = 1'b0;
      #1;
      if (rst_n && !load_done_held && !load_write_event_valid && !load_cut_valid && order_sequences.size() != 0
          && cycle >= order_due[0]) begin
        load_done_valid = 1'b1;
        load_done_sequence = order_sequences.pop_front();
        void'(order_due.pop_front());
      end
    end
  end

  // armed injection as the DMA model sees it
  bit inject_armed = 1'b0;
  int inject_address = 0;
  int inject_bits [$];

  // key issue record
  int issue_cycle [ISSUES];
  int issue_step [ISSUES];
  int issue_total = 0;
  int issue_step_cursor = 0;

  // monitor error counts
  int invalid_reads = 0;
  int release_errors = 0;
  int queue_errors = 0;
  int bank_errors = 0;
  int ready_errors = 0;
  int fetch_errors = 0;
  int stray_results = 0;
  int ring_errors = 0;
  int releases = 0;
  int ring_counter = 0;
  int results_since_reset = 0;
  int enable_low_cycles = 0;
  logic [31:0] result_words [$];

  task automatic drive_edge();
    @(posedge clk);
    #2;
  endtask

  function automatic int local_page(int page);
    if (!sdram_index.exists(page)) begin
      sdram_index[page] = sdram_used;
      for (int b = 0; b < 1152; b++) sdram[sdram_used][b] = 8'($urandom());
      sdram_used++;
    end
    return sdram_index[page];
  endfunction

  // fp16 scales of one or two decades, occasionally negative
  function automatic void random_record(int page, int slot, int style);
    int index, scale;
    index = local_page(page);
    for (int b = 0; b < 32; b++) sdram[index][36 * slot + b] = 8'($urandom());
    for (int group = 0; group < 2; group++) begin
      case (style)
        1: scale = ($urandom_range(1) << 15) | ($urandom_range(30) << 10) | $urandom_range(1023);
        default: scale = ($urandom_range(9) == 0 ? 16'h8000 : 0) | ($urandom_range(10, 14) << 10) |
                         $urandom_range(1023);
      endcase
      sdram[index][36 * slot + 32 + 2 * group] = 8'(scale);
      sdram[index][36 * slot + 33 + 2 * group] = 8'(scale >> 8);
    end
  endfunction

  function automatic int schedule_increment(real base, int frequency);
    real turns;
    turns = 4294967296.0 * $pow(base, -2.0 * frequency / 64.0) / (2.0 * 3.14159265358979323846);
    return int'(longint'(turns + 0.5));
  endfunction

  // register bus, shared by the engine and the page store
  task automatic register_access(input logic write, input logic [15:0] address, input logic [31:0] data,
                                 output logic hit, output logic [31:0] read_data, output logic hit_store);
    drive_edge();
    reg_valid = 1'b1;
    reg_write = write;
    reg_address = address;
    reg_write_data = data;
    drive_edge();
    reg_valid = 1'b0;
    reg_write = 1'b0;
    @(negedge clk);
    hit = engine_reg_hit;
    read_data = engine_reg_read_data | store_reg_read_data;
    hit_store = store_reg_hit;
  endtask

  task automatic write_register(logic [15:0] address, logic [31:0] data);
    logic hit, hit_store;
    logic [31:0] value;
    register_access(1'b1, address, data, hit, value, hit_store);
    check(hit | hit_store, $sformatf("write of %04h not decoded", address));
  endtask

  task automatic expect_register(logic [15:0] address, logic [31:0] expected, string what);
    logic hit, hit_store;
    logic [31:0] value;
    register_access(1'b0, address, 0, hit, value, hit_store);
    check((hit | hit_store) && value === expected,
          $sformatf("%s: read %04h gave %08h hit %0b, expected %08h", what, address, value, hit | hit_store,
                    expected));
  endtask

  task automatic program_bank(int bank, int pairing, int key_fraction, int multiplier, int shift,
                              int increments [32]);
    logic [15:0] base;
    base = 16'h1000 + 16'(bank * 16'h200);
    check(bank_in_use[bank] === 1'b0, $sformatf("bank %0d programmed while in use", bank));
    write_register(base, pairing);
    write_register(base + 16'h4, key_fraction);
    write_register(base + 16'h8, multiplier);
    write_register(base + 16'hC, shift);
    for (int i = 0; i < 32; i++) write_register(base + 16'h100 + 16'(4 * i), increments[i]);
    expect_register(base, pairing, $sformatf("PAIRING_%0d", bank));
    expect_register(base + 16'h4, key_fraction, $sformatf("KEY_FRACTION_%0d", bank));
    expect_register(base + 16'h8, 32'(multiplier) & 32'h3FFFF, $sformatf("SCORE_MULTIPLIER_%0d", bank));
    expect_register(base + 16'hC, shift, $sformatf("SCORE_SHIFT_%0d", bank));
    expect_register(base + 16'h17C, increments[31], $sformatf("PHASE_INCREMENT_%0d_31", bank));
    bank_pairing[bank] = pairing;
    bank_key_fraction[bank] = key_fraction;
    bank_multiplier[bank] = multiplier;
    bank_shift[bank] = shift;
    bank_increments[bank] = increments;
  endtask

  task automatic standard_banks();
    int increments [32];
    for (int i = 0; i < 32; i++) increments[i] = schedule_increment(10000.0, i);
    program_bank(0, 0, 10, 94548, 26, increments);
    for (int i = 0; i < 32; i++) increments[i] = schedule_increment(500000.0, i);
    program_bank(1, 1, 11, 94548, 27, increments);
  endtask

  // a new step with random queries and keys already in the SDRAM
  function automatic int new_step(string name, int bank, int key_count, int base_page, int window_first,
                                  int window_count, int first_position = -1, int query_position = -1,
                                  int key_style = 0);
    int id;
    id = step_total++;
    steps[id] = empty_step;
    steps[id].name = name;
    steps[id].tag = $urandom_range(65535);
    steps[id].bank = bank;
    steps[id].key_count = key_count;
    steps[id].base_page = base_page;
    steps[id].window_first = window_first;
    steps[id].window_count = window_count;
    steps[id].first_position = (first_position == -1) ? int'($urandom()) : first_position;
    steps[id].query_position = (query_position == -1) ? steps[id].first_position + key_count - 1
                                                      : query_position;
    steps[id].depends_on = written_sequence;
    steps[id].pages = (key_count + 31) / 32;
    steps[id].first_issue = -1;
    for (int e = 0; e < 512; e++) steps[id].queries[e] = $urandom_range(40000) - 20000;
    for (int k = 0; k < key_count; k++) random_record(base_page + k / 32, k % 32, key_style);
    return id;
  endfunction

  function automatic int new_masked_step(string name, int bank, int key_count, int base_page, int window_first,
                                         int window_count, int first_position, int query_position, bit causal,
                                         bit sliding_window, int sliding_length);
    int id;
    id = new_step(name, bank, key_count, base_page, window_first, window_count, first_position, query_position);
    steps[id].causal = causal;
    steps[id].sliding_window = sliding_window;
    steps[id].sliding_length = sliding_length;
    return id;
  endfunction

  function automatic string exponent_list(int exponents [8]);
    string text;
    text = $sformatf("%0d", exponents[0]);
    for (int h = 1; h < 8; h++) text = $sformatf("%s %0d", text, exponents[h]);
    return text;
  endfunction

  // the model's exponents against the ones a case was built for
  function automatic void check_model_exponents(int id, int intended [8]);
    int exponents [8];
    int status;
    status = attn_model_query_exponents(steps[id].queries, exponents);
    check(status == 0 && exponents == intended,
          $sformatf("%s: model exponents %s (status %0d), bench intended %s", steps[id].name, exponent_list(exponents),
                    status, exponent_list(intended)));
  endfunction

  // each head's queries leave the top 15 - exponent magnitude bits clear, one element reaching the last of them
  function automatic int new_head_exponent_step(string name, int bank, int key_count, int base_page,
                                                int exponents [8], bit negative_only);
    int id, limit;
    id = new_step(name, bank, key_count, base_page, 0, key_count < 32 ? key_count : 32);
    for (int h = 0; h < 8; h++) begin
      limit = 1 << (15 - exponents[h]);
      for (int e = 64 * h; e < 64 * h + 64; e++)
        steps[id].queries[e] = negative_only ? -int'($urandom_range(limit, 1))
                                             : int'($urandom_range(2 * limit - 1)) - limit;
      steps[id].queries[64 * h + $urandom_range(63)] = negative_only || $urandom_range(1) ? -limit : limit - 1;
    end
    check_model_exponents(id, exponents);
    return id;
  endfunction

  function automatic int new_exponent_step(string name, int bank, int key_count, int base_page, int exponent,
                                           bit negative_only);
    int exponents [8];
    exponents = '{default: exponent};
    return new_head_exponent_step(name, bank, key_count, base_page, exponents, negative_only);
  endfunction

  // small queries, exponent 12, with one chosen element in one head
  function automatic int new_planted_step(string name, int bank, int base_page, int value, int head, int exponent);
    int id;
    int exponents [8];
    id = new_step(name, bank, 40, base_page, 8, 32);
    for (int e = 0; e < 512; e++) steps[id].queries[e] = $urandom_range(15) - 8;
    for (int h = 0; h < 8; h++) steps[id].queries[64 * h + $urandom_range(63)] = -8;
    steps[id].queries[64 * head + $urandom_range(63)] = value;
    exponents = '{default: 12};
    exponents[head] = exponent;
    check_model_exponents(id, exponents);
    return id;
  endfunction

  // heads of all-zero queries, the others small with one chosen element each
  function automatic int new_zero_heads_step(string name, int bank, int base_page, logic [7:0] zero_heads,
                                             int value, int exponent);
    int id;
    int exponents [8];
    id = new_step(name, bank, 40, base_page, 0, 32);
    for (int h = 0; h < 8; h++) begin
      for (int e = 64 * h; e < 64 * h + 64; e++) steps[id].queries[e] = zero_heads[h] ? 0 : $urandom_range(15) - 8;
      if (!zero_heads[h]) steps[id].queries[64 * h + $urandom_range(63)] = value;
      exponents[h] = zero_heads[h] ? 15 : exponent;
    end
    check_model_exponents(id, exponents);
    return id;
  endfunction

  // the host side: queries, then the step, once step_accept_ready has been seen
  task automatic submit(int id);
    @(negedge clk);
    while (!step_accept_ready) @(negedge clk);
    steps[id].pairing = bank_pairing[steps[id].bank];
    steps[id].key_fraction = bank_key_fraction[steps[id].bank];
    steps[id].multiplier = bank_multiplier[steps[id].bank];
    steps[id].shift = bank_shift[steps[id].bank];
    steps[id].increments = bank_increments[steps[id].bank];
    for (int word = 0; word < 256; word++) begin
      drive_edge();
      query_valid = 1'b1;
      query_data = {16'(steps[id].queries[2 * word + 1]), 16'(steps[id].queries[2 * word])};
    end
    drive_edge();
    query_valid = 1'b0;
    query_data = 'x;
    step_valid = 1'b1;
    step_tag = 16'(steps[id].tag);
    step_bank = 1'(steps[id].bank);
    step_query_position = steps[id].query_position;
    step_first_position = steps[id].first_position;
    step_key_count = 17'(steps[id].key_count);
    step_base_page = 15'(steps[id].base_page);
    step_window_first = 16'(steps[id].window_first);
    step_window_count = 6'(steps[id].window_count);
    step_depends_on = steps[id].depends_on;
    step_causal = steps[id].causal ^ (mask_fault == "port");
    step_sliding_window = steps[id].sliding_window;
    step_sliding_length = 16'(steps[id].sliding_length + (mask_fault == "port"));
    if (steps[id].event_with_accept) load_event(steps[id].base_page, 7, 2);
    drive_edge();
    step_valid = 1'b0;
    load_write_event_valid = 1'b0;
  endtask

  task automatic submit_all(int first, int last);
    for (int id = first; id <= last; id++) submit(id);
  endtask

  // a load: new records in the SDRAM and the event, in the cycle already being driven
  task automatic load_event(int page, int first_slot, int count);
    for (int slot = first_slot; slot < first_slot + count; slot++) random_record(page, slot, 0);
    load_write_event_valid = 1'b1;
    load_write_event_page = 15'(page);
    load_write_event_first_slot = 5'(first_slot);
    load_write_event_count = 6'(count);
    load_write_event_sequence = load_next_sequence;
    order_sequences.push_back(load_next_sequence);
    order_due.push_back(cycle + $urandom_range(100, 10));
    load_next_sequence++;
  endtask

  task automatic send_load_event(int page, int first_slot, int count);
    drive_edge();
    load_event(page, first_slot, count);
    drive_edge();
    load_write_event_valid = 1'b0;
  endtask

  // an sdram reset drops every load in the order, and the cut names the first one without a WRITE
  task automatic send_load_cut(logic [31:0] sequence_number);
    drive_edge();
    load_cut_valid = 1'b1;
    load_cut_sequence = sequence_number;
    order_sequences.delete();
    order_due.delete();
    drive_edge();
    load_cut_valid = 1'b0;
  endtask

  task automatic release_load_done();
    load_done_held = 1'b0;
    while (order_sequences.size() != 0) drive_edge();
  endtask

  task automatic expect_status(int id, logic [31:0] status);
    check(steps[id].status === status, $sformatf("step %0d (%s): STEP_RESULT status %08h, expected %08h", id,
                                                 steps[id].name, steps[id].status, status));
  endtask

  task automatic wait_results(int count, int limit = 200000);
    int waited;
    waited = 0;
    while (results_done < count && waited < limit) begin
      drive_edge();
      waited++;
    end
    check(results_done >= count, $sformatf("%0d results after %0d cycles, expected %0d", results_done, limit,
                                           count));
  endtask

  task automatic wait_until_fetched(int id, int pages, int limit = 100000);
    int waited;
    waited = 0;
    while (steps[id].pages_fetched < pages && waited < limit) begin
      drive_edge();
      waited++;
    end
    check(steps[id].pages_fetched >= pages, $sformatf("step %s: %0d pages fetched, waited for %0d",
                                                      steps[id].name, steps[id].pages_fetched, pages));
  endtask

  task automatic wait_cycles(int count);
    repeat (count) drive_edge();
  endtask

  // DMA model: one page-store word a cycle, fill done with the last word
  function automatic logic [63:0] pair_word(int index, int pair, int w);
    logic [63:0] word;
    int even, odd, keys;
    keys = fetches[index].keys;
    even = 2 * pair;
    odd = 2 * pair + 1;
    word = '0;
    for (int b = 0; b < 8; b++) begin
      if (w < 4) word[8 * b +: 8] = fetches[index].records[36 * even + 8 * w + b];
      else if (w < 8 && odd < keys) word[8 * b +: 8] = fetches[index].records[36 * odd + 8 * (w - 4) + b];
    end
`ifdef UNIT_FAULT
    // planted fault: the first page fetched gets one element bit inverted
    if (index == 0 && pair == 0 && w == 1) word[5] = ~word[5];
`endif
    if (w == 8) begin
      for (int b = 0; b < 4; b++) word[8 * b +: 8] = fetches[index].records[36 * even + 32 + b];
      if (odd < keys)
        for (int b = 0; b < 4; b++) word[32 + 8 * b +: 8] = fetches[index].records[36 * odd + 32 + b];
    end
    return word;
  endfunction

  // the injected bits change the expected records only when the word cannot be corrected
  function automatic void apply_injection(int index, int pair, int w);
    int data_bits [$];
    int key, byte_index;
    foreach (inject_bits[n]) if (inject_bits[n] < 64) data_bits.push_back(inject_bits[n]);
    if (inject_bits.size() == 1) begin
      steps[fetches[index].step].corrected++;
    end else begin
      steps[fetches[index].step].uncorrectable = 1'b1;
      foreach (data_bits[n]) begin
        if (w < 4) begin
          key = 2 * pair;
          byte_index = 8 * w + data_bits[n] / 8;
        end else if (w < 8) begin
          key = 2 * pair + 1;
          byte_index = 8 * (w - 4) + data_bits[n] / 8;
        end else begin
          key = 2 * pair + data_bits[n] / 32;
          byte_index = 32 + (data_bits[n] % 32) / 8;
        end
        fetches[index].records[36 * key + byte_index] ^= 8'(1 << (data_bits[n] % 8));
      end
    end
    inject_armed = 1'b0;
  endfunction

  initial begin
    int index, pairs, address;
    forever begin
      drive_edge();
      store_write_enable = 1'b0;
      page_fill_done_valid = 1'b0;
      if (!rst_n) fetch_written = fetch_total;
      if (rst_n && fetch_written < fetch_total) begin
        index = fetch_written;
        if (page_valid[fetches[index].slot] !== 1'b0) ring_errors++;
        pairs = (fetches[index].keys + 1) / 2;
        for (int pair = 0; pair < pairs; pair++) begin
          for (int w = 0; w < 9 && rst_n; w++) begin
            if (!(pair == 0 && w == 0)) drive_edge();
            page_fill_done_valid = 1'b0;
            store_write_enable = 1'b0;
            if (!rst_n) break;
            address = w * 1024 + fetches[index].slot * 16 + pair;
            store_write_enable = 1'b1;
            store_write_address = 14'(address);
            store_write_data = pair_word(index, pair, w);
            if (inject_armed && address == inject_address) apply_injection(index, pair, w);
            if (pair == pairs - 1 && w == 8) begin
              page_fill_done_valid = 1'b1;
              page_fill_done_slot = 6'(fetches[index].slot);
            end
          end
        end
        if (rst_n) fetch_written++;
      end
    end
  end

  initial begin
    forever begin
      drive_edge();
      fetch_hold = fetch_jitter && ($urandom_range(3) == 0);
      result_ready = !result_hold && (!result_backpressure || ($urandom_range(2) != 0));
    end
  end

  // arm an injection into one word of page page_index of a step not yet fetched
  task automatic arm_injection(int id, int page_index, int pair, int w, int first_bit, int second_bit,
                               bit two);
    int slot, ahead;
    ahead = ring_counter;
    for (int other = fetch_cursor; other < id; other++)
      if (!steps[other].expect_reject) ahead += steps[other].pages - steps[other].pages_fetched;
    slot = (ahead + page_index) % 64;
    inject_address = w * 1024 + slot * 16 + pair;
    inject_bits.delete();
    inject_bits.push_back(first_bit);
    if (two) inject_bits.push_back(second_bit);
    write_register(16'h0044, inject_address);
    write_register(16'h0048, first_bit | (second_bit << 16));
    write_register(16'h0040, {30'd0, two, 1'b1});
    inject_armed = 1'b1;
  endtask

  // the expected result of one step, word by word
  byte unsigned step_records [1179648];
  int model_queries [512];
  int model_increments [32];

  function automatic void check_result(int id);
    int maxima [8];
    longint unsigned sums [8];
    int window [256];
    logic [31:0] expected [$];
    int status, fetched, length, mismatch;
    string name;

    name = $sformatf("step %0d (%s, %0d keys, bank %0d)", id, steps[id].name, steps[id].key_count,
                     steps[id].bank);
    steps[id].result_cycle = cycle;
    expected.push_back(32'h84 | (ENGINE << 8) | (steps[id].tag << 16));
    if (steps[id].expect_reject) begin
      check(steps[id].pages_fetched == 0, $sformatf("%s: %0d pages fetched for a rejected step", name,
                                                    steps[id].pages_fetched));
      expected.push_back(32'h4);
      expected.push_back(result_words.size() > 2 ? result_words[2] : 0);
      expected.push_back(result_words.size() > 3 ? result_words[3] & 32'hFFFF : 0);
      for (int n = 4; n < 29; n++) expected.push_back(0);
    end else begin
      fetched = 0;
      for (int f = 0; f < fetch_total; f++) begin
        if (fetches[f].step == id) begin
          for (int b = 0; b < 36 * fetches[f].keys; b++) step_records[1152 * fetched + b] = fetches[f].records[b];
          fetched++;
        end
      end
      check(fetched == steps[id].pages && steps[id].keys_issued == steps[id].key_count,
            $sformatf("%s: %0d pages fetched and %0d keys read, expected %0d and %0d", name, fetched,
                      steps[id].keys_issued, steps[id].pages, steps[id].key_count));
      model_queries = steps[id].queries;
      model_increments = steps[id].increments;
      if (steps[id].causal || steps[id].sliding_window)
        status = attn_model_step_masked(steps[id].pairing, steps[id].key_fraction, steps[id].multiplier,
                                        steps[id].shift, model_increments, model_queries, steps[id].query_position,
                                        steps[id].first_position, steps[id].key_count, step_records,
                                        steps[id].window_first, steps[id].window_count, maxima, sums, window,
                                        steps[id].causal ^ (mask_fault == "model"), steps[id].sliding_window,
                                        steps[id].sliding_length + (mask_fault == "model"));
      else
        status = attn_model_step(steps[id].pairing, steps[id].key_fraction, steps[id].multiplier,
                                 steps[id].shift, model_increments, model_queries, steps[id].query_position,
                                 steps[id].first_position, steps[id].key_count, step_records,
                                 steps[id].window_first, steps[id].window_count, maxima, sums, window);
      check(status == 0, $sformatf("%s: attn_model_step status %0d", name, status));
      if (steps[id].has_vector) begin
        mismatch = 0;
        for (int h = 0; h < 8; h++)
          if (maxima[h] != steps[id].vector_maxima[h] || sums[h] != steps[id].vector_sums[h]) mismatch++;
        for (int n = 0; n < 8 * steps[id].window_count; n++)
          if (window[n] != steps[id].vector_scores[n]) mismatch++;
        check(mismatch == 0, $sformatf("%s: model disagrees with its vector file in %0d values", name,
                                       mismatch));
      end
      begin
        int exponents [8];
        status = attn_model_query_exponents(model_queries, exponents);
        check(status == 0 && steps[id].exponent_seen && steps[id].exponents == exponents,
              $sformatf("%s: query exponents %s at the prepare handshake (seen %0b), model %s (status %0d)", name,
                        exponent_list(steps[id].exponents), steps[id].exponent_seen, exponent_list(exponents),
                        status));
      end
      expected.push_back(1 | (steps[id].uncorrectable << 4) | ((steps[id].conflict || steps[id].conflict_pending) << 5) |
                         ((steps[id].corrected != 0) << 6));
      expected.push_back(steps[id].key_count);
      expected.push_back(steps[id].window_first | (steps[id].window_count << 16));
      for (int h = 0; h < 8; h++) begin
        expected.push_back(maxima[h]);
        expected.push_back(sums[h][31:0]);
        expected.push_back(32'(sums[h][39:32]));
      end
      expected.push_back(steps[id].corrected);
      for (int n = 0; n < 8 * steps[id].window_count; n++) expected.push_back(window[n]);
    end

    length = result_words.size();
    steps[id].status = length > 1 ? result_words[1] : 'x;
    check(length == expected.size(), $sformatf("%s: result of %0d words, expected %0d", name, length,
                                               expected.size()));
    check(length > 0 && result_words[0] == expected[0],
          $sformatf("%s: word 0 %08h, expected %08h", name, length > 0 ? result_words[0] : 0, expected[0]));
    check(length > 1 && result_words[1] == expected[1],
          $sformatf("%s: status %08h, expected %08h", name, length > 1 ? result_words[1] : 0, expected[1]));
    mismatch = -1;
    for (int n = 2; n < expected.size() && n < length; n++) begin
      if (result_words[n] !== expected[n] && mismatch < 0) mismatch = n;
    end
    check(mismatch < 0, $sformatf("%s: first mismatch at word %0d, %08h expected %08h", name, mismatch,
                                  mismatch >= 0 ? result_words[mismatch] : 0,
                                  mismatch >= 0 ? expected[mismatch] : 0));
    if (!steps[id].expect_reject && (steps[id].causal || steps[id].sliding_window)) check_mask_rules(id, name);
  endfunction

  // the exponents that the engine hands to its generator, matched to a held step by its positions and count
  always @(negedge clk) begin
    if (rst_n && dut.prepare_valid && dut.prepare_ready) begin
      int found;
      found = -1;
      for (int id = results_done; id < accepted && found < 0; id++)
        if (!steps[id].exponent_seen && steps[id].query_position == int'(dut.angle.prepare_query_position)
            && steps[id].first_position == int'(dut.angle.prepare_first_position)
            && steps[id].key_count == int'(dut.angle.prepare_key_count)) found = id;
      check(found >= 0, "prepare handshake for no held step");
      if (found >= 0) begin
        steps[found].exponent_seen = 1'b1;
        for (int h = 0; h < 8; h++) steps[found].exponents[h] = int'(dut.angle.prepare_query_exponent[h]);
      end
    end
  end

  // masking read straight from the step, beside the model
  string mask_fault = "";
  int masked_results = 0;

  function automatic bit key_masked(int id, int key);
    int distance;
    distance = steps[id].query_position - steps[id].first_position - key - (mask_fault == "rule");
    return (steps[id].causal && distance < 0) || (steps[id].sliding_window && distance >= steps[id].sliding_length);
  endfunction

  function automatic void check_mask_rules(int id, string name);
    int visible, disagreements, minimum_words, model;
    visible = 0;
    disagreements = 0;
    masked_results++;
    for (int k = 0; k < steps[id].key_count; k++) begin
      model = attn_model_key_masked(steps[id].query_position, steps[id].first_position, k, steps[id].causal,
                                    steps[id].sliding_window, steps[id].sliding_window ? steps[id].sliding_length : 0);
      if (model != int'(key_masked(id, k))) disagreements++;
      if (!key_masked(id, k)) visible++;
    end
    check(disagreements == 0, $sformatf("%s: attn_model_key_masked differs from the rule in %0d keys", name,
                                        disagreements));
    for (int j = 0; j < steps[id].window_count && 29 + 8 * j + 7 < result_words.size(); j++) begin
      minimum_words = 0;
      for (int h = 0; h < 8; h++) minimum_words += result_words[29 + 8 * j + h] == 32'h8000_0000;
      if (key_masked(id, steps[id].window_first + j))
        check(minimum_words == 8, $sformatf("%s: masked window key %0d has %0d words of 80000000", name,
                                            steps[id].window_first + j, minimum_words));
      else
        check(minimum_words == 0, $sformatf("%s: visible window key %0d has %0d words of 80000000", name,
                                            steps[id].window_first + j, minimum_words));
    end
    if (visible == 0 && result_words.size() >= 29)
      for (int h = 0; h < 8; h++)
        check(result_words[4 + 3 * h] == 32'h8000_0000 && result_words[5 + 3 * h] == 0 && result_words[6 + 3 * h] == 0,
              $sformatf("%s: every key masked, head %0d gives max %08h sum %02h%08h", name, h, result_words[4 + 3 * h],
                        result_words[6 + 3 * h], result_words[5 + 3 * h]));
  endfunction

  // cycle monitor. A step's slot is free from the cycle after its capture, one cycle before the first word
  // of its result, so the queue outputs of each cycle are checked one cycle later.
  int held = 0;
  int captured = 0;
  int accepted_before = 0;
  int bank_accepted [2] = '{0, 0};
  int bank_accepted_before [2] = '{0, 0};
  int bank_captured [2] = '{0, 0};
  bit result_open = 1'b0;
  bit previous_known = 1'b0;
  bit previous_upload = 1'b0;
  logic previous_queue_full, previous_ready;
  logic [1:0] previous_bank_in_use;
  int handshake_errors = 0;
  bit fetch_pending = 1'b0;
  bit result_pending = 1'b0;
  logic [14:0] pending_page;
  logic [5:0] pending_key_count;
  logic [31:0] pending_data;
  logic pending_last;
  bit upload_active = 1'b0;

  always @(negedge clk) begin
    if (rst_n) begin
      int slot, w, key, first_unfetched, last_key, fetch_index;
      int bank_held [2];

      // a first result word shows that the slot was free in the cycle before
      if (result_valid === 1'b1 && !result_open && captured < accepted) begin
        bank_captured[steps[captured].bank]++;
        captured++;
        result_open = 1'b1;
      end

      // queue and bank state of the cycle before this one
      held = accepted_before - captured;
      for (int bank = 0; bank < 2; bank++) bank_held[bank] = bank_accepted_before[bank] - bank_captured[bank];
      if (previous_known) begin
        if (previous_queue_full !== (held == 2)) begin
          queue_errors++;
          if (queue_errors <= 3) $display("  step_queue_full %0b with %0d steps held", previous_queue_full, held);
        end
        if (previous_ready === 1'b1 && (held == 2 || previous_upload)) ready_errors++;
        if (previous_bank_in_use !== {bank_held[1] != 0, bank_held[0] != 0}) begin
          bank_errors++;
          if (bank_errors <= 3)
            $display("  bank_in_use %02b, expected %0b%0b with %0d steps held", previous_bank_in_use,
                     bank_held[1] != 0, bank_held[0] != 0, held);
        end
      end
      previous_known = 1'b1;
      previous_queue_full = step_queue_full;
      previous_ready = step_accept_ready;
      previous_bank_in_use = bank_in_use;
      previous_upload = upload_active;
      accepted_before = accepted;
      bank_accepted_before = bank_accepted;
      enable_low_cycles = engine_enable ? 0 : enable_low_cycles + 1;

      // an offered fetch or result word stays until it is taken
      if (fetch_pending && (fetch_valid !== 1'b1 || fetch_page !== pending_page ||
                            fetch_key_count !== pending_key_count)) handshake_errors++;
      if (result_pending && (result_valid !== 1'b1 || result_data !== pending_data ||
                             result_last !== pending_last)) handshake_errors++;
      fetch_pending = fetch_valid === 1'b1 && !fetch_ready;
      pending_page = fetch_page;
      pending_key_count = fetch_key_count;
      result_pending = result_valid === 1'b1 && !result_ready;
      pending_data = result_data;
      pending_last = result_last;

      // the raw query buffer is taken by the first query word
      if (query_valid) upload_active = 1'b1;

      // acceptance
      if (step_valid) begin
        upload_active = 1'b0;
        steps[accepted].accept_cycle = cycle;
        bank_accepted[steps[accepted].bank]++;
        accepted++;
      end

      // a load reported written decides the pending conflicts of loads up to it, and a cut decides
      // them all: those before the cut sequence had a WRITE at the SDRAM
      if (load_done_valid) begin
        for (int id = results_done; id < accepted; id++) begin
          if (steps[id].conflict_pending && signed'(load_done_sequence - steps[id].pending_sequence) >= 0) begin
            steps[id].conflict = 1'b1;
            steps[id].conflict_pending = 1'b0;
          end
        end
      end
      if (load_cut_valid) begin
        for (int id = results_done; id < accepted; id++) begin
          if (steps[id].conflict_pending && signed'(steps[id].pending_sequence - load_cut_sequence) < 0)
            steps[id].conflict = 1'b1;
          steps[id].conflict_pending = 1'b0;
        end
      end

      // load events against held steps, before a fetch in the same cycle. Loads up to the step's
      // dependency are the keys it waits for.
      if (load_write_event_valid) begin
        for (int id = results_done; id < accepted; id++) begin
          if (steps[id].expect_reject || steps[id].pages_fetched >= steps[id].pages) continue;
          if (signed'(load_write_event_sequence - steps[id].depends_on) <= 0) continue;
          first_unfetched = steps[id].base_page + steps[id].pages_fetched;
          last_key = 32 * steps[id].base_page + steps[id].key_count - 1;
          if (load_write_event_count != 0 && int'(load_write_event_page) >= first_unfetched &&
              32 * int'(load_write_event_page) + int'(load_write_event_first_slot) <= last_key) begin
            if (!steps[id].conflict_pending || signed'(load_write_event_sequence - steps[id].pending_sequence) < 0)
              steps[id].pending_sequence = load_write_event_sequence;
            steps[id].conflict_pending = 1'b1;
          end
        end
      end

      // fetch commit
      if (fetch_valid && fetch_ready) begin
        while (fetch_cursor < accepted &&
               (steps[fetch_cursor].expect_reject || steps[fetch_cursor].pages_fetched >= steps[fetch_cursor].pages))
          fetch_cursor++;
        if (fetch_cursor >= accepted) begin
          fetch_errors++;
          $display("  fetch of page %0d with no step to fetch for", fetch_page);
        end else begin
          fetch_index = fetch_total++;
          fetches[fetch_index].step = fetch_cursor;
          fetches[fetch_index].page = fetch_page;
          fetches[fetch_index].keys = steps[fetch_cursor].key_count - 32 * steps[fetch_cursor].pages_fetched;
          if (fetches[fetch_index].keys > 32) fetches[fetch_index].keys = 32;
          fetches[fetch_index].slot = ring_counter % 64;
          ring_counter++;
          fetches[fetch_index].records = sdram[local_page(fetch_page)];
          if (int'(fetch_page) != steps[fetch_cursor].base_page + steps[fetch_cursor].pages_fetched ||
              int'(fetch_key_count) != fetches[fetch_index].keys) begin
            fetch_errors++;
            $display("  step %0d fetch of page %0d with %0d keys, expected page %0d with %0d", fetch_cursor,
                     fetch_page, fetch_key_count, steps[fetch_cursor].base_page + steps[fetch_cursor].pages_fetched,
                     fetches[fetch_index].keys);
          end
          if (steps[fetch_cursor].pages_fetched == 0 &&
              (signed'(written_sequence - steps[fetch_cursor].depends_on) < 0 || enable_low_cycles > 2)) begin
            fetch_errors++;
            $display("  step %0d fetched with written %0d, depends on %0d, enable low for %0d cycles",
                     fetch_cursor, written_sequence, steps[fetch_cursor].depends_on, enable_low_cycles);
          end
          steps[fetch_cursor].pages_fetched++;
        end
      end

      // page-store reads: key issue is one cycle before the read of word 0 or word 4
      if (store_read_enable) begin
        slot = int'(store_read_address % 1024) / 16;
        w = int'(store_read_address / 1024);
        if (page_valid[slot] !== 1'b1) invalid_reads++;
        if (w == 0 || w == 4) begin
          while (issue_step_cursor < accepted &&
                 (steps[issue_step_cursor].expect_reject ||
                  steps[issue_step_cursor].keys_issued >= steps[issue_step_cursor].key_count))
            issue_step_cursor++;
          if (issue_step_cursor < accepted && issue_total < ISSUES) begin
            key = steps[issue_step_cursor].keys_issued;
            steps[issue_step_cursor].keys_issued = key + 1;
            if (key == 0) steps[issue_step_cursor].first_issue = cycle - 1;
            steps[issue_step_cursor].last_issue = cycle - 1;
            issue_cycle[issue_total] = cycle - 1;
            issue_step[issue_total] = issue_step_cursor;
            issue_total++;
            if ((key % 2 == 0) != (w == 0)) invalid_reads++;
          end else begin
            invalid_reads++;
          end
        end
      end

      // ring release order
      if (page_release_valid) begin
        if (int'(page_release_slot) != releases % 64 || page_valid[page_release_slot] !== 1'b1) begin
          release_errors++;
          $display("  release of slot %0d, expected %0d (valid %0b)", page_release_slot, releases % 64,
                   page_valid[page_release_slot]);
        end
        releases++;
      end

      // result words
      if (result_valid === 1'b1 && result_ready) begin
        if (results_done >= accepted) begin
          stray_results++;
        end else begin
          result_words.push_back(result_data);
          if (result_last) begin
            check_result(results_done);
            result_words.delete();
            result_open = 1'b0;
            results_done++;
            results_since_reset++;
          end
        end
      end

    end else begin
      // a core reset drops every held step, the ring and the memory path's slot counter
      held = 0;
      upload_active = 1'b0;
      fetch_pending = 1'b0;
      result_pending = 1'b0;
      previous_known = 1'b0;
      result_open = 1'b0;
      bank_accepted = '{0, 0};
      bank_accepted_before = '{0, 0};
      bank_captured = '{0, 0};
      captured = accepted;
      accepted_before = accepted;
      results_done = accepted;
      fetch_cursor = accepted;
      issue_step_cursor = accepted;
      ring_counter = 0;
      releases = 0;
      results_since_reset = 0;
      inject_armed = 1'b0;
      result_words.delete();
    end
  end

  task automatic check_monitors(string what);
    check(invalid_reads == 0, $sformatf("%s: %0d page-store reads of an invalid slot or out of order", what,
                                        invalid_reads));
    check(release_errors == 0, $sformatf("%s: %0d page releases out of ring order", what, release_errors));
    check(queue_errors == 0, $sformatf("%s: step_queue_full wrong in %0d cycles", what, queue_errors));
    check(ready_errors == 0, $sformatf("%s: step_accept_ready high in %0d cycles with the queue full or loading",
                                       what, ready_errors));
    check(bank_errors == 0, $sformatf("%s: bank_in_use wrong in %0d cycles", what, bank_errors));
    check(fetch_errors == 0, $sformatf("%s: %0d wrong page fetches", what, fetch_errors));
    check(stray_results == 0, $sformatf("%s: %0d result words with no step held", what, stray_results));
    check(ring_errors == 0, $sformatf("%s: %0d pages fetched into a slot still valid", what, ring_errors));
    check(handshake_errors == 0, $sformatf("%s: %0d fetches or result words withdrawn or changed before taken", what,
                                           handshake_errors));
    invalid_reads = 0;
    release_errors = 0;
    queue_errors = 0;
    ready_errors = 0;
    bank_errors = 0;
    fetch_errors = 0;
    stray_results = 0;
    ring_errors = 0;
    handshake_errors = 0;
  endtask

  // key issue gaps: 16 cycles inside every step, and across a boundary once the next step was ready
  task automatic check_rate(int first, int last, bit required, string what);
    int gap, keys, span, boundary_gaps, inner_errors, lead;
    keys = 0;
    span = 0;
    inner_errors = 0;
    for (int n = 1; n < issue_total; n++) begin
      if (issue_step[n] < first || issue_step[n] > last || issue_step[n - 1] < first) continue;
      gap = issue_cycle[n] - issue_cycle[n - 1];
      if (issue_step[n] == issue_step[n - 1]) begin
        if (gap != 16) inner_errors++;
      end else begin
        lead = steps[issue_step[n - 1]].last_issue + 16 - steps[issue_step[n]].accept_cycle;
        $display("  %s: step %0d to %0d, gap %0d cycles, next step accepted %0d cycles before the boundary",
                 what, issue_step[n - 1], issue_step[n], gap, lead);
        if (required && lead >= READY_LEAD)
          check(gap == 16, $sformatf("%s: %0d cycles between the last key of step %0d and the first of %0d",
                                     what, gap, issue_step[n - 1], issue_step[n]));
      end
    end
    for (int id = first; id <= last; id++) keys += steps[id].key_count;
    span = steps[last].last_issue + 16 - steps[first].first_issue;
    check(!required || inner_errors == 0, $sformatf("%s: %0d key gaps other than 16 cycles inside steps", what,
                                                    inner_errors));
    $display("rate %s: %0d keys in %0d cycles, %0.3f cycles per key", what, keys, span, real'(span) / keys);
  endtask

  // every key of the steps first to last exactly 16 cycles after the one before, across boundaries too
  task automatic check_full_rate(int first, int last, string what);
    int gap, keys, idle, boundary_idle;
    keys = 0;
    idle = 0;
    for (int n = 1; n < issue_total; n++) begin
      if (issue_step[n] < first || issue_step[n] > last || issue_step[n - 1] < first) continue;
      gap = issue_cycle[n] - issue_cycle[n - 1];
      if (issue_step[n] != issue_step[n - 1]) begin
        boundary_idle = gap - 16;
        $display("  %s: step %0d to %0d, %0d idle cycles at the boundary", what, issue_step[n - 1], issue_step[n],
                 boundary_idle);
        check(gap == 16, $sformatf("%s: %0d idle cycles between the last key of step %0d and the first of %0d",
                                   what, boundary_idle, issue_step[n - 1], issue_step[n]));
      end
      idle += gap - 16;
    end
    for (int id = first; id <= last; id++) keys += steps[id].key_count;
    check(steps[last].last_issue + 16 - steps[first].first_issue == 16 * keys,
          $sformatf("%s: %0d keys in %0d cycles, %0d idle", what, keys,
                    steps[last].last_issue + 16 - steps[first].first_issue, idle));
    $display("rate %s: %0d keys in %0d cycles, %0.3f cycles per key", what, keys,
             steps[last].last_issue + 16 - steps[first].first_issue,
             real'(steps[last].last_issue + 16 - steps[first].first_issue) / keys);
  endtask

  // step vectors written by the model
  function automatic bit read_vector(string path, int id, output int pairing, output int key_fraction,
                                     output int multiplier, output int shift, output int increments [32]);
    int fd, value, key, head, count, causal, sliding_window;
    string keyword, line, digits;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      $display("  cannot open %s", path);
      return 1'b0;
    end
    void'($fgets(line, fd));
    while ($fscanf(fd, "%s", keyword) == 1) begin
      case (keyword)
        "pairing": count = $fscanf(fd, "%d", pairing);
        "key_fraction": count = $fscanf(fd, "%d", key_fraction);
        "score_multiplier": count = $fscanf(fd, "%d", multiplier);
        "score_shift": count = $fscanf(fd, "%d", shift);
        "phase_increments": for (int i = 0; i < 32; i++) count = $fscanf(fd, "%h", increments[i]);
        "query_position": count = $fscanf(fd, "%h", steps[id].query_position);
        "first_position": count = $fscanf(fd, "%h", steps[id].first_position);
        "key_count": count = $fscanf(fd, "%d", steps[id].key_count);
        "window": count = $fscanf(fd, "%d %d", steps[id].window_first, steps[id].window_count);
        "mask": begin
          count = $fscanf(fd, "%d %d %d", causal, sliding_window, steps[id].sliding_length);
          steps[id].causal = causal != 0 && mask_fault != "vectors";
          steps[id].sliding_window = sliding_window != 0 && mask_fault != "vectors";
        end
        "query": begin
          count = $fscanf(fd, "%d", head);
          for (int e = 0; e < 64; e++) count = $fscanf(fd, "%d", steps[id].queries[64 * head + e]);
        end
        "key": begin
          count = $fscanf(fd, "%d %s", key, digits);
          if (digits.len() != 72) count = 0;
          for (int b = 0; b < 36; b++)
            sdram[local_page(steps[id].base_page + key / 32)][36 * (key % 32) + b] =
              8'(digits.substr(2 * b, 2 * b + 1).atohex());
        end
        "maximum": for (int h = 0; h < 8; h++) count = $fscanf(fd, "%d", steps[id].vector_maxima[h]);
        "sum": for (int h = 0; h < 8; h++) count = $fscanf(fd, "%h", steps[id].vector_sums[h]);
        "score": begin
          count = $fscanf(fd, "%d", key);
          for (int h = 0; h < 8; h++)
            count = $fscanf(fd, "%d", steps[id].vector_scores[8 * (key - steps[id].window_first) + h]);
        end
        "end": break;
        default: count = 0;
      endcase
      if (count != 1 && keyword != "window" && keyword != "key" && !(keyword == "mask" && count == 3)) begin
        $display("  %s: cannot read the values of '%s'", path, keyword);
        $fclose(fd);
        return 1'b0;
      end
    end
    $fclose(fd);
    if (keyword != "end") begin
      $display("  %s: no end line", path);
      return 1'b0;
    end
    steps[id].pages = (steps[id].key_count + 31) / 32;
    steps[id].has_vector = 1'b1;
    return 1'b1;
  endfunction

  string vector_files [13] = '{"step_interleaved_single.txt", "step_interleaved_pages.txt",
                               "step_split_wrap.txt", "step_split_scales.txt", "step_full_scale_1.txt",
                               "step_full_scale_2.txt", "step_mask_causal.txt", "step_mask_window.txt",
                               "step_mask_causal_window.txt", "step_mask_all.txt", "step_mask_first_key.txt",
                               "step_mask_one_key.txt", "step_mask_wrap.txt"};

  task automatic run_vectors();
    int id, pairing, key_fraction, multiplier, shift, base;
    int increments [32];
    foreach (vector_files[n]) begin
      base = 600 + 8 * n;
      id = new_step(vector_files[n], n % 2, 1, base, 0, 0);
      if (!read_vector({"tests/cases/model/", vector_files[n]}, id, pairing, key_fraction, multiplier, shift,
                       increments)) begin
        check(1'b0, $sformatf("vector %s could not be read", vector_files[n]));
        step_total--;
        continue;
      end
      wait_results(step_total - 1);
      program_bank(n % 2, pairing, key_fraction, multiplier, shift, increments);
      submit(id);
    end
    wait_results(step_total);
  endtask

  task automatic register_checks();
    logic hit, hit_store;
    logic [31:0] value;

    // reset values, and only engine 0's own status
    expect_register(16'h1004, 32'd10, "KEY_FRACTION_0 reset value");
    expect_register(16'h1204, 32'd10, "KEY_FRACTION_1 reset value");
    expect_register(16'h1000, 32'd0, "PAIRING_0 reset value");
    expect_register(16'h1008, 32'd0, "SCORE_MULTIPLIER_0 reset value");
    expect_register(16'h120C, 32'd0, "SCORE_SHIFT_1 reset value");
    expect_register(16'h1100, 32'd0, "PHASE_INCREMENT_0_0 reset value");
    expect_register(16'h0080, 32'd0, "ENGINE_STATUS_0 reset value");
    register_access(1'b0, 16'h00A0, 0, hit, value, hit_store);
    check(!hit && value == 0, "ENGINE_STATUS_1 answered by engine 0");
    register_access(1'b0, 16'h1010, 0, hit, value, hit_store);
    check(!hit && !hit_store && value == 0, "address 1010 answered");

    // field widths
    write_register(16'h1004, 32'hFFFF_FFFF);
    expect_register(16'h1004, 32'h1F, "KEY_FRACTION_0 field");
    write_register(16'h1208, 32'hFFFF_FFFF);
    expect_register(16'h1208, 32'h3FFFF, "SCORE_MULTIPLIER_1 field");
    write_register(16'h100C, 32'hFFFF_FFFF);
    expect_register(16'h100C, 32'h3F, "SCORE_SHIFT_0 field");
    write_register(16'h1200, 32'hFFFF_FFFF);
    expect_register(16'h1200, 32'h1, "PAIRING_1 field");
  endtask

  int id_a, id_b, id_c, id_d, chain_first, chain_last;
  logic [31:0] cut_sequence;
  int head_exponents [8];

  // SCORE_SHIFT, head 0's query exponent and SCORE_MULTIPLIER, for total shifts of 1 to 79
  int shift_cases [10][3] = '{'{0, 0, 131071}, '{0, 0, -131072}, '{20, 15, 131071}, '{27, 15, 94548},
                              '{30, 13, -131072}, '{44, 15, 131071}, '{47, 15, -131072}, '{48, 15, 94548},
                              '{63, 0, 94548}, '{63, 15, -131072}};
  int full_rate_keys = FULL_RATE_KEYS;

  // register traffic on a bank that no held step names
  bit background = 1'b0;
  int background_accesses = 0;

  task automatic other_bank_traffic(int bank);
    logic [15:0] base;
    base = 16'h1000 + 16'(bank * 16'h200);
    while (background) begin
      wait_cycles(100);
      if (!background) break;
      write_register(base, $urandom_range(1));
      write_register(base + 16'h4, $urandom_range(24));
      write_register(base + 16'h8, $urandom());
      write_register(base + 16'hC, $urandom_range(63));
      write_register(base + 16'h100 + 16'(4 * $urandom_range(31)), $urandom());
      expect_register(16'h100C + 16'((1 - bank) * 16'h200), bank_shift[1 - bank], "SCORE_SHIFT of the bank in use");
      background_accesses++;
    end
  endtask

  initial begin
    void'($urandom(32'h5a77_0004));
    void'($value$plusargs("full_rate_keys=%d", full_rate_keys));
    if ($value$plusargs("mask_fault=%s", mask_fault)) $display("mask fault '%s' planted", mask_fault);
    repeat (4) drive_edge();
    rst_n = 1'b1;
    drive_edge();
    @(negedge clk);
    check(step_accept_ready === 1'b1 && step_queue_full === 1'b0 && bank_in_use === 2'b00 &&
          result_valid === 1'b0 && fetch_valid === 1'b0 && page_release_valid === 1'b0 &&
          store_read_enable === 1'b0, "outputs after reset");

    register_checks();
    standard_banks();
    written_sequence = 7;

    // single steps of both pairings
    fetch_jitter = 1'b1;
    result_backpressure = 1'b1;
    void'(new_step("one key", 0, 1, 0, 0, 1));
    void'(new_step("17 keys", 1, 17, 3, 0, 17));
    void'(new_step("32 keys", 0, 32, 5, 10, 22));
    void'(new_step("33 keys", 1, 33, 7, 1, 32, 32'hFFFF_FFF0));
    void'(new_step("64 keys", 0, 64, 10, 32, 32, 32'hFFFF_FFE0, 32'h0000_0100));
    void'(new_step("300 keys", 1, 300, 32758, 150, 20, 32'hFFFF_FF00));
    void'(new_step("300 keys, end window", 0, 300, 20, 268, 32));
    void'(new_step("64 keys, no window", 1, 64, 31, 0, 0));
    void'(new_step("two keys", 0, 2, 40, 1, 1));
    void'(new_step("wide scales", 1, 65, 41, 60, 5, -1, -1, 1));
    for (int id = 0; id < step_total; id++) begin
      submit(id);
      wait_results(id + 1);
    end
    check_monitors("single steps");

    // back-to-back at full rate
    fetch_jitter = 1'b0;
    result_backpressure = 1'b0;
    chain_first = step_total;
    void'(new_step("chain 64", 0, 64, 50, 0, 8));
    void'(new_step("chain 100", 1, 100, 52, 90, 10));
    void'(new_step("chain 300", 0, 300, 60, 0, 32));
    void'(new_step("chain 64 again", 1, 64, 70, 63, 1));
    void'(new_step("chain 65", 0, 65, 72, 30, 3));
    chain_last = step_total - 1;
    fork
      submit_all(chain_first, chain_last);
    join_none
    wait_results(chain_last + 1);
    check_rate(chain_first, chain_last, 1'b1, "long steps back to back");
    chain_first = step_total;
    void'(new_step("short 1", 1, 1, 80, 0, 1));
    void'(new_step("short 17", 0, 17, 81, 16, 1));
    void'(new_step("short 32", 1, 32, 82, 0, 32));
    void'(new_step("short 33", 0, 33, 83, 32, 1));
    void'(new_step("short 2", 1, 2, 85, 0, 2));
    void'(new_step("short 16", 0, 16, 86, 0, 16));
    chain_last = step_total - 1;
    fork
      submit_all(chain_first, chain_last);
    join_none
    wait_results(chain_last + 1);
    check_rate(chain_first, chain_last, 1'b0, "short steps back to back");

    // a short step whose successor is already held when it starts
    engine_enable = 1'b0;
    chain_first = step_total;
    void'(new_step("hiding the next prepare", 0, HIDDEN_PREPARE_KEYS, 800, 0, 16));
    void'(new_step("prepared behind a short step", 1, 40, 801, 8, 8));
    chain_last = step_total - 1;
    submit_all(chain_first, chain_last);
    engine_enable = 1'b1;
    wait_results(chain_last + 1);
    check_full_rate(chain_first, chain_last, "a short step before a held step");

    // steps of the shortest full-rate length, each sent once step_accept_ready allows it
    chain_first = step_total;
    for (int n = 0; n < 8; n++)
      void'(new_step($sformatf("stream of %0d keys, step %0d", full_rate_keys, n), n % 2, full_rate_keys, 810 + 2 * n,
                     n, 4 * (n % 3)));
    chain_last = step_total - 1;
    fork
      submit_all(chain_first, chain_last);
    join_none
    wait_results(chain_last + 1);
    check_full_rate(chain_first, chain_last, "shortest steps back to back");
    check_monitors("back-to-back steps");

    // dependency met later, across the sequence wrap, with a load on its keys while it waits
    fetch_jitter = 1'b1;
    result_backpressure = 1'b1;
    id_a = new_step("dependency later", 0, 40, 90, 0, 4);
    steps[id_a].depends_on = written_sequence + 2;
    submit(id_a);
    wait_cycles(3000);
    check(steps[id_a].pages_fetched == 0, "a step fetched before its dependency was written");
    written_sequence = written_sequence + 2;
    wait_results(id_a + 1);
    written_sequence = 32'hFFFF_FFFE;
    id_a = new_step("dependency across the wrap, load while waiting", 1, 40, 92, 8, 8);
    steps[id_a].depends_on = 1;
    submit(id_a);
    wait_cycles(1500);
    send_load_event(93, 2, 3);
    wait_cycles(1500);
    check(steps[id_a].pages_fetched == 0, "a step fetched before its dependency across the wrap");
    written_sequence = 1;
    wait_results(id_a + 1);
    check(steps[id_a].conflict, "bench expected a load conflict");
    check_monitors("dependencies");

    // timeouts, alone and queued behind a running step
    step_timeout = 3000;
    id_a = new_step("timeout alone", 0, 33, 100, 0, 4);
    steps[id_a].depends_on = written_sequence + 5;
    steps[id_a].expect_reject = 1'b1;
    submit(id_a);
    wait_cycles(3500);
    written_sequence = written_sequence + 5;
    wait_results(id_a + 1);
    check(steps[id_a].result_cycle - steps[id_a].accept_cycle > 3000,
          $sformatf("timeout result %0d cycles after acceptance, STEP_TIMEOUT 3000",
                    steps[id_a].result_cycle - steps[id_a].accept_cycle));
    check(steps[id_a].result_cycle - steps[id_a].accept_cycle < 3300,
          $sformatf("timeout result %0d cycles after acceptance, STEP_TIMEOUT 3000",
                    steps[id_a].result_cycle - steps[id_a].accept_cycle));
    id_a = new_step("running while the next times out", 1, 300, 110, 0, 2);
    id_b = new_step("timeout queued", 0, 64, 120, 0, 0);
    steps[id_b].depends_on = written_sequence + 1;
    steps[id_b].expect_reject = 1'b1;
    id_c = new_step("after the timeout", 1, 64, 122, 0, 32);
    submit(id_a);
    submit(id_b);
    wait_cycles(20);
    expect_register(16'h0080, {16'(results_done), 14'd0, 2'd2}, "ENGINE_STATUS_0 with two steps held");
    submit(id_c);
    wait_results(id_c + 1);
    check(steps[id_b].result_cycle > steps[id_a].result_cycle, "results out of acceptance order");
    step_timeout = DEFAULT_TIMEOUT;
    written_sequence = written_sequence + 1;
    check_monitors("timeouts");

    // load conflicts on a running step
    fetch_jitter = 1'b0;
    id_a = new_step("conflict running", 0, 300, 200, 100, 32);
    stall_page = 206;
    stall_active = 1'b1;
    submit(id_a);
    wait_until_fetched(id_a, 6);
    wait_cycles(300);
    send_load_event(206, 3, 3);
    stall_active = 1'b0;
    wait_results(id_a + 1);

    id_a = new_step("no conflict: read, appended, other pages", 1, 300, 240, 0, 32);
    stall_page = 246;
    stall_active = 1'b1;
    submit(id_a);
    wait_until_fetched(id_a, 6);
    wait_cycles(300);
    send_load_event(240, 0, 4);
    send_load_event(249, 12, 20);
    send_load_event(250, 0, 32);
    send_load_event(239, 31, 1);
    stall_active = 1'b0;
    wait_results(id_a + 1);

    // a queued step, its last key exactly
    id_a = new_step("running beside a queued conflict", 0, 300, 280, 0, 0);
    id_b = new_step("conflict queued, last key", 1, 300, 300, 290, 10);
    stall_page = 286;
    stall_active = 1'b1;
    fork
      begin
        submit(id_a);
        submit(id_b);
      end
    join_none
    wait_until_fetched(id_a, 6);
    while (accepted <= id_b) drive_edge();
    send_load_event(309, 11, 1);
    stall_active = 1'b0;
    wait_results(id_b + 1);

    // an append beyond the count on a page not yet read
    id_a = new_step("no conflict: append on an unread page", 0, 300, 320, 0, 0);
    stall_page = 325;
    stall_active = 1'b1;
    submit(id_a);
    wait_until_fetched(id_a, 5);
    send_load_event(329, 12, 20);
    stall_active = 1'b0;
    wait_results(id_a + 1);

    // a load in the cycle of the page's fetch_ready, and in the cycle of acceptance
    id_a = new_step("conflict in the fetch cycle", 1, 64, 340, 0, 32);
    stall_page = 341;
    stall_active = 1'b1;
    submit(id_a);
    @(negedge clk);
    while (!(fetch_valid && fetch_page == 15'd341)) @(negedge clk);
    drive_edge();
    stall_active = 1'b0;
    load_event(341, 5, 1);
    drive_edge();
    load_write_event_valid = 1'b0;
    wait_results(id_a + 1);
    check(steps[id_a].conflict, "bench expected a conflict in the fetch cycle");
    id_a = new_step("conflict in the acceptance cycle", 0, 32, 350, 0, 1);
    steps[id_a].event_with_accept = 1'b1;
    submit(id_a);
    wait_results(id_a + 1);
    check(steps[id_a].conflict, "bench expected a conflict in the acceptance cycle");
    check_monitors("load conflicts");

    // conflicts that wait for their load to be written or cut, on steps held by engine_enable
    fetch_jitter = 1'b0;
    result_backpressure = 1'b0;
    release_load_done();
    engine_enable = 1'b0;
    load_done_held = 1'b1;
    id_a = new_step("pending conflict, written", 0, 64, 360, 0, 8);
    submit(id_a);
    send_load_event(361, 4, 2);
    wait_cycles(500);
    check(steps[id_a].conflict_pending && !steps[id_a].conflict && steps[id_a].pages_fetched == 0,
          "bench expected a conflict pending while engine_enable is low");
    release_load_done();
    engine_enable = 1'b1;
    wait_results(id_a + 1);
    expect_status(id_a, 32'h21);

    engine_enable = 1'b0;
    load_done_held = 1'b1;
    id_a = new_step("pending conflict, cut at its load", 1, 64, 364, 0, 8);
    submit(id_a);
    cut_sequence = load_next_sequence;
    send_load_event(365, 0, 32);
    wait_cycles(300);
    send_load_cut(cut_sequence);
    load_done_held = 1'b0;
    engine_enable = 1'b1;
    wait_results(id_a + 1);
    expect_status(id_a, 32'h01);

    // the first load without a WRITE lies on another page, before the step's own load
    engine_enable = 1'b0;
    load_done_held = 1'b1;
    id_a = new_step("pending conflict, cut before its load", 0, 64, 368, 0, 8);
    submit(id_a);
    cut_sequence = load_next_sequence;
    send_load_event(367, 0, 32);
    send_load_event(368, 10, 3);
    wait_cycles(300);
    send_load_cut(cut_sequence);
    load_done_held = 1'b0;
    engine_enable = 1'b1;
    wait_results(id_a + 1);
    expect_status(id_a, 32'h01);

    engine_enable = 1'b0;
    load_done_held = 1'b1;
    id_a = new_step("pending conflict, cut after its load", 1, 64, 372, 0, 8);
    submit(id_a);
    send_load_event(373, 31, 1);
    wait_cycles(300);
    send_load_cut(load_next_sequence);
    load_done_held = 1'b0;
    engine_enable = 1'b1;
    wait_results(id_a + 1);
    expect_status(id_a, 32'h21);

    // two loads on one step, the earlier cut after some of its WRITEs, and the later one alone on
    // the step in the other slot
    engine_enable = 1'b0;
    load_done_held = 1'b1;
    id_a = new_step("two loads, the earlier one written in part", 0, 64, 376, 0, 8);
    id_b = new_step("a later load of the same cut", 1, 64, 380, 0, 8);
    submit(id_a);
    submit(id_b);
    send_load_event(377, 0, 8);
    cut_sequence = load_next_sequence;
    send_load_event(376, 20, 12);
    send_load_event(381, 5, 5);
    wait_cycles(300);
    send_load_cut(cut_sequence);
    load_done_held = 1'b0;
    engine_enable = 1'b1;
    wait_results(id_b + 1);
    expect_status(id_a, 32'h21);
    expect_status(id_b, 32'h01);

    engine_enable = 1'b0;
    load_done_held = 1'b1;
    id_a = new_step("two loads, neither written", 0, 64, 384, 0, 8);
    submit(id_a);
    cut_sequence = load_next_sequence;
    send_load_event(385, 0, 8);
    send_load_event(384, 20, 12);
    wait_cycles(300);
    send_load_cut(cut_sequence);
    load_done_held = 1'b0;
    engine_enable = 1'b1;
    wait_results(id_a + 1);
    expect_status(id_a, 32'h01);

    // a load in the cycle of the step's acceptance, cut at it and after it
    engine_enable = 1'b0;
    load_done_held = 1'b1;
    id_a = new_step("load in the acceptance cycle, cut at it", 1, 32, 388, 0, 1);
    steps[id_a].event_with_accept = 1'b1;
    cut_sequence = load_next_sequence;
    submit(id_a);
    wait_cycles(300);
    check(steps[id_a].conflict_pending, "bench expected a conflict pending from the acceptance cycle");
    send_load_cut(cut_sequence);
    id_b = new_step("load in the acceptance cycle, cut after it", 0, 32, 390, 0, 1);
    steps[id_b].event_with_accept = 1'b1;
    submit(id_b);
    wait_cycles(300);
    send_load_cut(load_next_sequence);
    load_done_held = 1'b0;
    engine_enable = 1'b1;
    wait_results(id_b + 1);
    expect_status(id_a, 32'h01);
    expect_status(id_b, 32'h21);

    // loads up to the dependency, one in the acceptance cycle, are the keys the step waits for
    id_a = new_step("loads up to the dependency", 1, 64, 392, 0, 8);
    steps[id_a].depends_on = load_next_sequence + 1;
    steps[id_a].event_with_accept = 1'b1;
    submit(id_a);
    send_load_event(393, 0, 32);
    release_load_done();
    wait_cycles(300);
    check(steps[id_a].pages_fetched == 0, "a step fetched before its dependency was written");
    written_sequence = steps[id_a].depends_on;
    wait_results(id_a + 1);
    expect_status(id_a, 32'h01);
    check_monitors("load decisions");

    // uncorrectable words in the last key of a step and in the first key of the next
    result_backpressure = 1'b0;
    id_a = new_step("double error in the last key", 0, 64, 400, 56, 8);
    id_b = new_step("clean after an error", 1, 64, 402, 0, 8);
    arm_injection(id_a, 1, 15, 5, 3, 40, 1'b1);
    fork
      begin
        submit(id_a);
        submit(id_b);
      end
    join_none
    wait_results(id_b + 1);
    id_c = new_step("clean before an error", 0, 64, 404, 56, 8);
    id_d = new_step("double error in the first key", 1, 64, 406, 0, 8);
    arm_injection(id_d, 0, 0, 0, 1, 60, 1'b1);
    fork
      begin
        submit(id_c);
        submit(id_d);
      end
    join_none
    wait_results(id_d + 1);
    check(steps[id_a].uncorrectable && steps[id_d].uncorrectable, "bench injected both double errors");

    // single-bit errors in a scale word and in the lone even key
    id_a = new_step("corrected scale word", 0, 33, 410, 0, 8);
    arm_injection(id_a, 0, 3, 8, 20, 0, 1'b0);
    submit(id_a);
    wait_results(id_a + 1);
    id_a = new_step("corrected check bit of the lone key", 1, 33, 412, 30, 3);
    arm_injection(id_a, 1, 0, 2, 66, 0, 1'b0);
    submit(id_a);
    wait_results(id_a + 1);
    expect_register(16'h0050, 32'd2, "CORRECTED_COUNT_0");
    expect_register(16'h0058, 32'd2, "UNCORRECTABLE_COUNT_0");
    check_monitors("key errors");

    // engine_enable low before and during a step
    engine_enable = 1'b0;
    id_a = new_step("enable low", 0, 64, 430, 0, 8);
    submit(id_a);
    wait_cycles(2000);
    check(steps[id_a].pages_fetched == 0 && results_done == id_a, "a step fetched with engine_enable low");
    engine_enable = 1'b1;
    wait_results(id_a + 1);
    id_a = new_step("enable dropped while running", 1, 300, 440, 0, 4);
    id_b = new_step("queued while enable low", 0, 64, 450, 0, 4);
    submit(id_a);
    while (steps[id_a].keys_issued == 0) drive_edge();
    engine_enable = 1'b0;
    submit(id_b);
    wait_results(id_a + 1);
    wait_cycles(1000);
    check(steps[id_b].pages_fetched == 0 && steps[id_b].keys_issued == 0,
          "a queued step began with engine_enable low");
    engine_enable = 1'b1;
    wait_results(id_b + 1);
    check_monitors("engine_enable");

    // a step longer than the ring, with the other bank rewritten while it runs
    id_a = new_step("longer than the ring", 0, 2100, 1000, 2068, 32);
    background = 1'b1;
    fork
      submit(id_a);
      other_bank_traffic(1);
    join_none
    wait_results(id_a + 1, 400000);
    background = 1'b0;
    wait_cycles(200);
    check(background_accesses > 100, $sformatf("%0d register accesses beside the long step", background_accesses));
    check_rate(id_a, id_a, 1'b1, "one step longer than the ring");
    standard_banks();
    check_monitors("ring longer than its 64 slots");

    // the model's own step vectors, full-scale ones included
    run_vectors();
    check_monitors("step vectors");
    standard_banks();

    // results held back by the host while the next step streams
    result_hold = 1'b1;
    id_a = new_step("result held back", 0, 40, 760, 0, 32);
    id_b = new_step("behind a held result", 1, 64, 762, 60, 4);
    fork
      begin
        submit(id_a);
        submit(id_b);
      end
    join_none
    wait_cycles(4000);
    check(results_done == id_a && steps[id_b].keys_issued == 64,
          $sformatf("with result_ready low, %0d results and %0d keys of the second step", results_done - id_a,
                    steps[id_b].keys_issued));
    result_hold = 1'b0;
    wait_results(id_b + 1);
    check_monitors("results held back");

    // masked steps one at a time
    fetch_jitter = 1'b1;
    result_backpressure = 1'b1;
    chain_first = step_total;
    id_a = new_masked_step("causal, query inside", 0, 80, 850, 40, 12, 5000, 5045, 1, 0, 0);
    id_a = new_masked_step("window alone, keys after the query", 1, 70, 853, 25, 20, 12000, 12040, 0, 1, 10);
    id_a = new_masked_step("causal window", 0, 100, 856, 28, 32, 800, 870, 1, 1, 39);
    id_a = new_masked_step("every key masked, causal", 1, 40, 860, 0, 32, 3000, 2999, 1, 0, 0);
    id_a = new_masked_step("every key masked, window", 0, 40, 862, 8, 8, 3000, 3100, 0, 1, 8);
    id_a = new_masked_step("first key masked, window", 1, 40, 864, 0, 8, 7000, 7020, 0, 1, 20);
    id_a = new_masked_step("first key masked, distance -2^31", 0, 40, 866, 0, 8, 7000, 32'h8000_1B58, 1, 0, 0);
    id_a = new_masked_step("window of one", 1, 40, 868, 16, 8, 9000, 9020, 1, 1, 1);
    id_a = new_masked_step("positions across 2^32", 0, 96, 870, 10, 32, 32'hFFFF_FFD0, 32'h0000_0010, 1, 1, 50);
    id_a = new_masked_step("window across a distance of 2^31", 1, 64, 873, 30, 4, 32'hFFFF_FFE0, 32'h7FFF_FFFF, 0,
                           1, 65535);
    id_a = new_masked_step("one key, masked", 0, 1, 875, 0, 1, 100, 99, 1, 0, 0);
    for (int id = chain_first; id < step_total; id++) begin
      submit(id);
      wait_results(id + 1);
    end
    check_monitors("masked steps");

    // different masks in the two slots at full rate, a first key masked and a fully masked step among them
    fetch_jitter = 1'b0;
    result_backpressure = 1'b0;
    chain_first = step_total;
    for (int n = 0; n < 8; n++) begin
      case (n % 4)
        0: id_a = new_masked_step($sformatf("masked stream, step %0d causal", n), n % 2, full_rate_keys, 876 + 2 * n,
                                  n, 4 * (n % 3), 1000 * n, 1000 * n + 17, 1, 0, 0);
        1: id_a = new_masked_step($sformatf("masked stream, step %0d window", n), n % 2, full_rate_keys, 876 + 2 * n,
                                  n, 4 * (n % 3), 1000 * n, 1000 * n + 9, 0, 1, 9);
        2: id_a = new_masked_step($sformatf("masked stream, step %0d both", n), n % 2, full_rate_keys, 876 + 2 * n,
                                  n, 4 * (n % 3), 1000 * n, 1000 * n + 20, 1, 1, 12);
        default: id_a = new_masked_step($sformatf("masked stream, step %0d all masked", n), n % 2, full_rate_keys,
                                        876 + 2 * n, n, 4 * (n % 3), 1000 * n, 1000 * n - 1, 1, 0, 0);
      endcase
    end
    chain_last = step_total - 1;
    fork
      submit_all(chain_first, chain_last);
    join_none
    wait_results(chain_last + 1);
    check_full_rate(chain_first, chain_last, "masked steps back to back");
    check_monitors("masked steps back to back");
    check(masked_results == 26, $sformatf("%0d masked results checked against the mask rules, expected 26",
                                          masked_results));

    // every query exponent, in a stream that gives the two slots different exponents
    chain_first = step_total;
    for (int n = 0; n < 16; n++)
      void'(new_exponent_step($sformatf("exponent %0d", 7 * n % 16), n % 2, full_rate_keys, 900 + 2 * n, 7 * n % 16,
                              n % 3 == 1));
    chain_last = step_total - 1;
    fork
      submit_all(chain_first, chain_last);
    join_none
    wait_results(chain_last + 1);
    check_full_rate(chain_first, chain_last, "every query exponent back to back");

    // heads of different exponents, each pair of steps giving every exponent to some head
    chain_first = step_total;
    for (int n = 0; n < 8; n++) begin
      for (int h = 0; h < 8; h++) head_exponents[h] = (8 * n + 3 * h + n / 2) % 16;
      void'(new_head_exponent_step($sformatf("head exponents %s", exponent_list(head_exponents)), n % 2,
                                   full_rate_keys, 1100 + 2 * n, head_exponents, n % 3 == 2));
    end
    chain_last = step_total - 1;
    fork
      submit_all(chain_first, chain_last);
    join_none
    wait_results(chain_last + 1);
    check_full_rate(chain_first, chain_last, "head exponents back to back");

    // queries at the edges of the exponent rule
    fetch_jitter = 1'b1;
    result_backpressure = 1'b1;
    chain_first = step_total;
    id_a = new_step("all-zero queries", 0, 40, 940, 4, 8);
    for (int e = 0; e < 512; e++) steps[id_a].queries[e] = 0;
    void'(new_exponent_step("only -1 and 0", 1, 33, 942, 15, 0));
    void'(new_exponent_step("only -1", 0, 33, 944, 15, 1));
    void'(new_exponent_step("only negative, full range", 1, 40, 946, 0, 1));
    void'(new_exponent_step("only negative, exponent 9", 0, 40, 948, 9, 1));
    void'(new_planted_step("-32768 in head 0 among small elements", 1, 950, -32768, 0, 0));
    void'(new_planted_step("-16384 in head 2 among small elements", 0, 952, -16384, 2, 1));
    void'(new_planted_step("16384 in head 5 among small elements", 1, 954, 16384, 5, 0));
    void'(new_planted_step("-17 in head 6 among small elements", 0, 956, -17, 6, 10));
    void'(new_planted_step("-32768 in head 7 among small elements", 1, 1120, -32768, 7, 0));
    void'(new_zero_heads_step("heads 1, 3, 5 and 7 all zero, -32768 in the others", 0, 1122, 8'hAA, -32768, 0));
    void'(new_zero_heads_step("head 0 all zero", 1, 1124, 8'h01, -9, 11));
    void'(new_zero_heads_step("head 5 alone not zero", 0, 1126, 8'hDF, 1000, 5));
    for (int id = chain_first; id < step_total; id++) begin
      submit(id);
      wait_results(id + 1);
    end
    check_monitors("query exponents");

    // total shifts from 1 to 79, every product rounding to zero from 60 on
    fetch_jitter = 1'b0;
    result_backpressure = 1'b0;
    foreach (shift_cases[n]) begin
      wait_results(step_total);
      program_bank(n % 2, n % 2, 10, shift_cases[n][2], shift_cases[n][0], bank_increments[n % 2]);
      // head 0 takes the case's exponent and the other heads spread the total shift around it
      for (int h = 0; h < 8; h++) head_exponents[h] = (shift_cases[n][1] + 5 * h) % 16;
      id_a = new_head_exponent_step($sformatf("shift %0d + %s + 1, multiplier %0d", shift_cases[n][0],
                                              exponent_list(head_exponents), shift_cases[n][2]), n % 2, 33, 960 + 2 * n,
                                    head_exponents, 0);
      submit(id_a);
    end
    wait_results(step_total);
    standard_banks();
    check_monitors("score shifts");

    // core reset in the middle of a step with another queued, then an access in the first cycle after it
    id_a = new_step("cut by a reset", 0, 300, 700, 0, 8);
    id_b = new_step("queued when the reset comes", 1, 64, 710, 0, 8);
    fork
      begin
        submit(id_a);
        submit(id_b);
      end
    join_none
    while (accepted <= id_b || steps[id_a].keys_issued < 100) drive_edge();
    #5;
    rst_n = 1'b0;
    written_sequence = 0;
    repeat (3) drive_edge();
    rst_n = 1'b1;
    reg_valid = 1'b1;
    reg_write = 1'b0;
    reg_address = 16'h1004;
    @(negedge clk);
    check(step_accept_ready === 1'b1 && step_queue_full === 1'b0 && bank_in_use === 2'b00 &&
          result_valid === 1'b0 && fetch_valid === 1'b0 && page_valid === '0,
          "outputs in the first cycle after a reset");
    drive_edge();
    reg_valid = 1'b0;
    @(negedge clk);
    check(engine_reg_hit === 1'b1 && engine_reg_read_data === 32'd10,
          $sformatf("KEY_FRACTION_0 read in the first cycle after a reset gave %08h", engine_reg_read_data));
    expect_register(16'h1000, 32'd0, "PAIRING_0 after a reset");
    expect_register(16'h1208, 32'd0, "SCORE_MULTIPLIER_1 after a reset");
    expect_register(16'h0080, 32'd0, "ENGINE_STATUS_0 after a reset");
    expect_register(16'h0050, 32'd0, "CORRECTED_COUNT_0 after a reset");
    standard_banks();
    id_a = new_step("after a reset", 1, 64, 720, 10, 8);
    id_b = new_step("after a reset, queued", 0, 100, 730, 90, 10);
    fork
      begin
        submit(id_a);
        submit(id_b);
      end
    join_none
    wait_results(id_b + 1);
    check_monitors("core reset");

    wait_cycles(100);
    expect_register(16'h0080, {16'(results_since_reset), 16'd0}, "ENGINE_STATUS_0 at the end");
    check(results_done == step_total, $sformatf("%0d results for %0d steps", results_done, step_total));
    $display("score engine: %0d steps, %0d keys read, %0d pages fetched", step_total, issue_total, fetch_total);
    finish_report();
  end

  initial begin
    #(TIMEOUT_CYCLES * 25.0);
    check(1'b0, "bench timed out");
    finish_report();
  end

endmodule
