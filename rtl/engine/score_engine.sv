module score_engine
  import page_store_pkg::STORE_READ_LATENCY;
  import angle_pkg::ANGLE_LATENCY;
  import angle_pkg::ROTATION_TAIL;
#(
  parameter int ENGINE_INDEX = 0,
  parameter string EXP2_TABLE_FILE = "rtl/engine/exp2_table.mem"
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        reg_valid,
  input  logic        reg_write,
  input  logic [15:0] reg_address,
  input  logic [31:0] reg_write_data,
  output logic        reg_hit,
  output logic [31:0] reg_read_data,

  input  logic        engine_enable,
  input  logic [31:0] step_timeout,

  output logic        step_queue_full,
  output logic        step_accept_ready,
  input  logic        query_valid,
  input  logic [31:0] query_data,
  input  logic        step_valid,
  input  logic [15:0] step_tag,
  input  logic        step_bank,
  input  logic        step_causal,
  input  logic        step_sliding_window,
  input  logic [15:0] step_sliding_length,
  input  logic [31:0] step_query_position,
  input  logic [31:0] step_first_position,
  input  logic [16:0] step_key_count,
  input  logic [14:0] step_base_page,
  input  logic [15:0] step_window_first,
  input  logic [5:0]  step_window_count,
  input  logic [31:0] step_depends_on,

  output logic        result_valid,
  input  logic        result_ready,
  output logic [31:0] result_data,
  output logic        result_last,

  output logic        fetch_valid,
  input  logic        fetch_ready,
  output logic [14:0] fetch_page,
  output logic [5:0]  fetch_key_count,
  input  logic        cache_lost,
  input  logic [31:0] written_sequence,
  input  logic        load_write_event_valid,
  input  logic [14:0] load_write_event_page,
  input  logic [4:0]  load_write_event_first_slot,
  input  logic [5:0]  load_write_event_count,
  input  logic [31:0] load_write_event_sequence,
  input  logic        load_done_valid,
  input  logic [31:0] load_done_sequence,
  input  logic        load_cut_valid,
  input  logic [31:0] load_cut_sequence,

  output logic        store_read_enable,
  output logic [13:0] store_read_address,
  input  logic [63:0] store_read_data,
  input  logic        store_read_corrected,
  input  logic        store_read_uncorrectable,
  input  logic [63:0] page_valid,
  output logic        page_release_valid,
  output logic [5:0]  page_release_slot,

  output logic [1:0]  bank_in_use,
  output logic        clock_request,

  output performance_pkg::engine_activity_t activity
);

  // pipeline offsets, in cycles after the key issue (I) or after the select stage (P = I + SELECT_DELAY)
  localparam int SELECT_DELAY = STORE_READ_LATENCY + 8;
  localparam int ROTATE_DELAY = ANGLE_LATENCY + 1 > SELECT_DELAY + 3 ? ANGLE_LATENCY + 1 - SELECT_DELAY - 3 : 0;
  localparam int STROBE_DELAY = SELECT_DELAY + 3 + ROTATE_DELAY - ANGLE_LATENCY;
  localparam int QUERY_STAGE = 4 + ROTATE_DELAY;
  localparam int ACCUMULATE_STAGE = 9 + ROTATE_DELAY;
  localparam int DOT_STAGE = 10 + ROTATE_DELAY;
  localparam int QUERY_READ_OFFSET = SELECT_DELAY + 1 + QUERY_STAGE;
  localparam int HEADER_WORDS = 29;

  // the first key of a step may issue in the cycle after prepare_done while the generator still
  // writes the last rotated pairs, so its read of pair 15 must come after the last write
  if (ROTATION_TAIL - 16 >= QUERY_READ_OFFSET) begin : g_rotation_tail_check
    $error("score_engine: a first key would read rotated queries before the generator writes them");
  end

  localparam logic [15:0] STATUS_ADDRESS = 16'h0080 + 16'(32 * ENGINE_INDEX);

  typedef struct packed {
    logic       valid;
    logic       slot;
    logic       bank;
    logic       first;
    logic       last;
    logic       masked;
    logic       in_window;
    logic [4:0] window_index;
  } key_token_t;

  typedef struct packed {
    logic       valid;
    logic [3:0] cycle;
    logic       slot;
    logic       bank;
    logic       first;
    logic       last;
    logic       masked;
    logic       in_window;
    logic [4:0] window_index;
  } lane_control_t;

  typedef struct packed {
    logic       valid;
    logic [3:0] word;
    logic       slot;
    logic       release_page;
    logic [5:0] ring_slot;
  } read_tag_t;

  // bank registers and status
  logic [1:0]       bank_pairing;
  logic [1:0][4:0]  bank_key_fraction;
  logic [1:0][17:0] bank_score_multiplier;
  logic [1:0][5:0]  bank_score_shift;
  logic [1:0]       slot_occupied;
  logic [15:0]      steps_completed;
  logic             bank_space;
  logic             status_space;
  logic             own_hit;
  logic [31:0]      own_read_data;
  logic             reply_pending;
  logic             angle_reg_hit;
  logic [31:0]      angle_reg_read_data;

  assign bank_space = reg_address[15:10] == 6'b000100 && reg_address[8:4] == 5'd0 && reg_address[1:0] == 2'd0;
  assign status_space = reg_address == STATUS_ADDRESS;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_pairing <= '0;
      bank_key_fraction <= {5'd10, 5'd10};
      bank_score_multiplier <= '0;
      bank_score_shift <= '0;
    end else if (reg_valid && reg_write && bank_space) begin
      case (reg_address[3:2])
        2'd0: bank_pairing[reg_address[9]] <= reg_write_data[0];
        2'd1: bank_key_fraction[reg_address[9]] <= reg_write_data[4:0];
        2'd2: bank_score_multiplier[reg_address[9]] <= reg_write_data[17:0];
        default: bank_score_shift[reg_address[9]] <= reg_write_data[5:0];
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      own_hit <= 1'b0;
      own_read_data <= '0;
      reply_pending <= 1'b0;
    end else begin
      reply_pending <= reg_valid;
      own_hit <= 1'b0;
      own_read_data <= '0;
      if (reg_valid && status_space) begin
        own_hit <= 1'b1;
        if (!reg_write) own_read_data <= {steps_completed, 14'd0, 2'(slot_occupied[0]) + 2'(slot_occupied[1])};
      end else if (reg_valid && bank_space && (reg_write || ENGINE_INDEX == 0)) begin
        // both engines keep the banks, engine 0 alone answers reads
        own_hit <= 1'b1;
        if (!reg_write) begin
          case (reg_address[3:2])
            2'd0: own_read_data <= 32'(bank_pairing[reg_address[9]]);
            2'd1: own_read_data <= 32'(bank_key_fraction[reg_address[9]]);
            2'd2: own_read_data <= 32'(bank_score_multiplier[reg_address[9]]);
            default: own_read_data <= 32'(bank_score_shift[reg_address[9]]);
          endcase
        end
      end
    end
  end

  assign reg_hit = own_hit || angle_reg_hit;
  assign reg_read_data = own_read_data | angle_reg_read_data;

  // step slots, filled in acceptance order and freed when the result is captured
  logic [15:0] slot_tag [2];
  logic [1:0]  slot_bank;
  logic [31:0] slot_query_position [2];
  logic [31:0] slot_first_position [2];
  logic [16:0] slot_key_count [2];
  logic [14:0] slot_base_page [2];
  logic [15:0] slot_window_first [2];
  logic [5:0]  slot_window_count [2];
  logic [31:0] slot_depends_on [2];
  logic [1:0]  slot_causal;
  logic [1:0]  slot_sliding_window;
  logic [15:0] slot_sliding_length [2];
  logic [31:0] slot_distance [2];
  logic [7:0][3:0] slot_query_exponent [2];
  logic [31:0] slot_wait [2];
  logic [10:0] slot_pages_fetched [2];
  logic [31:0] slot_corrected [2];
  logic [1:0]  slot_prepare_issued;
  logic [1:0]  slot_prepared;
  logic [1:0]  slot_dependency_met;
  logic [1:0]  slot_rejected;
  logic [1:0]  slot_fetch_done;
  logic [1:0]  slot_started;
  logic [1:0]  slot_issue_done;
  logic [1:0]  slot_scored;
  logic [1:0]  slot_conflict;
  logic [1:0]  slot_conflict_pending;
  logic [31:0] slot_conflict_first [2];
  logic [1:0]  slot_uncorrectable;
  logic [1:0]  slot_cache_lost;

  logic        result_slot;
  logic        capture;
  logic        emit_busy;
  logic        emit_parity;
  logic        softmax_done_valid;
  logic        softmax_done_slot;
  logic        accept_slot;
  logic        accept;
  logic        accept_conflict;
  logic        uploading;
  logic [7:0]  query_count;
  logic [14:0] head_magnitude;
  logic [14:0] head_magnitude_next;
  logic [14:0] word_magnitude;
  logic [3:0]  head_exponent;
  logic [7:0][3:0] upload_exponent;

  assign step_queue_full = &slot_occupied;
  assign step_accept_ready = !slot_occupied[accept_slot] && !uploading;
  assign accept = step_valid && !slot_occupied[accept_slot];

  // raw queries, one half per slot and one copy per generator read port
  logic        raw_query_read;
  logic [31:0] raw_word_a, raw_word_b;
  logic        raw_half_a, raw_half_b;
  logic [9:0]  raw_query_address_a, raw_query_address_b;
  logic [15:0] raw_query_data_a, raw_query_data_b;

  sram_sdp #(.WIDTH(32), .DEPTH(512), .LATENCY(1), .KIND("block")) raw_queries_a (
    .clk,
    .write_enable(query_valid),
    .write_address({accept_slot, query_count}),
    .write_data(query_data),
    .read_enable(raw_query_read),
    .read_address(raw_query_address_a[9:1]),
    .read_data(raw_word_a)
  );

  sram_sdp #(.WIDTH(32), .DEPTH(512), .LATENCY(1), .KIND("block")) raw_queries_b (
    .clk,
    .write_enable(query_valid),
    .write_address({accept_slot, query_count}),
    .write_data(query_data),
    .read_enable(raw_query_read),
    .read_address(raw_query_address_b[9:1]),
    .read_data(raw_word_b)
  );

  always_ff @(posedge clk) begin
    if (raw_query_read) begin
      raw_half_a <= raw_query_address_a[0];
      raw_half_b <= raw_query_address_b[0];
    end
  end

  // query exponent of each head, the leading zeros of its magnitude bits. A head's 64 elements are
  // words 32 h to 32 h + 31 of the upload, so one register collects them and its first word restarts it.
  assign word_magnitude = (query_data[14:0] ^ {15{query_data[15]}}) | (query_data[30:16] ^ {15{query_data[31]}});

  assign head_magnitude_next = (query_count[4:0] == 5'd0 ? 15'd0 : head_magnitude) | word_magnitude;

  always_comb begin
    head_exponent = 4'd15;
    for (int bit_index = 0; bit_index < 15; bit_index++)
      if (head_magnitude_next[bit_index]) head_exponent = 4'(14 - bit_index);
  end

  assign raw_query_data_a = raw_half_a ? raw_word_a[31:16] : raw_word_a[15:0];
  assign raw_query_data_b = raw_half_b ? raw_word_b[31:16] : raw_word_b[15:0];

  // query rotation in acceptance order, offered as soon as the step is held, because the generator
  // takes the offer only once its next-step bank is free
  logic prepare_valid;
  logic prepare_ready;
  logic prepare_done;
  logic prepare_slot;
  logic preparing_slot;
  logic prepare_next;
  logic prepare_issue;
  logic prepare_skip;
  logic rotation_busy;

  assign prepare_issue = slot_occupied[prepare_next] && !slot_prepare_issued[prepare_next]
                         && !slot_rejected[prepare_next] && !prepare_valid;
  assign prepare_skip = slot_occupied[prepare_next] && !slot_prepare_issued[prepare_next]
                        && slot_rejected[prepare_next];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      uploading <= 1'b0;
      query_count <= '0;
      head_magnitude <= '0;
      upload_exponent <= '0;
      accept_slot <= 1'b0;
      prepare_valid <= 1'b0;
      prepare_slot <= 1'b0;
      preparing_slot <= 1'b0;
      prepare_next <= 1'b0;
    end else begin
      if (query_valid) begin
        uploading <= 1'b1;
        query_count <= query_count + 1'b1;
        head_magnitude <= head_magnitude_next;
        if (query_count[4:0] == 5'd31) upload_exponent[query_count[7:5]] <= head_exponent;
      end
      if (step_valid) begin
        uploading <= 1'b0;
        query_count <= '0;
      end
      if (accept) accept_slot <= !accept_slot;
      if (prepare_issue || prepare_skip) prepare_next <= !prepare_next;
      if (prepare_issue) begin
        prepare_valid <= 1'b1;
        prepare_slot <= prepare_next;
      end else if (prepare_valid && prepare_ready) begin
        prepare_valid <= 1'b0;
      end
      // the next held step is offered right after a handshake, and the generator can hold an offer back
      // while it computes the bank's rotation constants, so prepare_done needs the slot of its own handshake
      if (prepare_valid && prepare_ready) preparing_slot <= prepare_slot;
    end
  end

  // page fetch, in acceptance order and ring order
  logic        fetch_slot;
  logic        fetch_active;
  logic [16:0] fetch_remaining;
  logic [5:0]  ring_write;
  logic [6:0]  ring_issued;
  logic [6:0]  pages_unread;
  logic        fetch_accept;
  logic        fetch_last;
  logic        fetch_begin;
  logic        fetch_skip;
  logic        page_done;

  assign fetch_valid = fetch_active && ring_issued != 7'd64;
  assign fetch_key_count = fetch_remaining > 17'd32 ? 6'd32 : fetch_remaining[5:0];
  assign fetch_accept = fetch_valid && fetch_ready;
  assign fetch_last = fetch_remaining <= 17'd32;
  assign fetch_begin = !fetch_active && slot_occupied[fetch_slot] && !slot_fetch_done[fetch_slot]
                       && !slot_rejected[fetch_slot] && slot_dependency_met[fetch_slot] && engine_enable;
  assign fetch_skip = !fetch_active && slot_occupied[fetch_slot] && !slot_fetch_done[fetch_slot]
                      && slot_rejected[fetch_slot];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_slot <= 1'b0;
      fetch_active <= 1'b0;
      fetch_page <= '0;
      fetch_remaining <= '0;
      ring_write <= '0;
    end else begin
      if (fetch_begin) begin
        fetch_active <= 1'b1;
        fetch_page <= slot_base_page[fetch_slot];
        fetch_remaining <= slot_key_count[fetch_slot];
      end
      if (fetch_skip) fetch_slot <= !fetch_slot;
      if (fetch_accept) begin
        ring_write <= ring_write + 1'b1;
        fetch_page <= fetch_page + 1'b1;
        fetch_remaining <= fetch_remaining - 17'd32;
        if (fetch_last) begin
          fetch_active <= 1'b0;
          fetch_slot <= !fetch_slot;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_issued <= '0;
      pages_unread <= '0;
    end else begin
      ring_issued <= ring_issued + 7'(fetch_accept) - 7'(page_release_valid);
      pages_unread <= pages_unread + 7'(fetch_accept) - 7'(page_done);
    end
  end

  // load conflicts against keys whose page is not yet fetched
  // loads up to the step's dependency are the keys it waits for, so only later loads count.
  // A load that enters the command order before a step's read of its page makes the conflict
  // pending with the load's sequence. It becomes the step's conflict once that load is reported
  // written (load_done) or, when an sdram reset drops it, if a WRITE of it reached the pads
  // (load_cut_sequence after it); otherwise it is cleared. The earliest pending load is kept,
  // because loads reach the pads in command order.
  logic [19:0] event_key;
  logic        event_present;
  logic [1:0]  conflict_hit;

  assign event_key = {load_write_event_page, load_write_event_first_slot};
  assign event_present = load_write_event_valid && load_write_event_count != 6'd0;

  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      conflict_hit[slot] = event_present && slot_occupied[slot] && !slot_fetch_done[slot] && !slot_rejected[slot]
                           && $signed(load_write_event_sequence - slot_depends_on[slot]) > 0
                           && 16'(load_write_event_page)
                              >= 16'(slot_base_page[slot]) + 16'(slot_pages_fetched[slot])
                           && 21'(event_key) < {1'b0, slot_base_page[slot], 5'd0} + 21'(slot_key_count[slot]);
    end
  end

  assign accept_conflict = event_present && load_write_event_page >= step_base_page
                           && $signed(load_write_event_sequence - step_depends_on) > 0
                           && 21'(event_key) < {1'b0, step_base_page, 5'd0} + 21'(step_key_count);

  // key issue, one key every 16 cycles
  logic        seq_slot;
  logic        seq_running;
  logic        seq_busy;
  logic [3:0]  seq_phase;
  logic [16:0] seq_key;
  logic [5:0]  ring_read;
  logic        seq_free;
  logic        page_ready;
  logic        step_ready;
  logic        seq_skip;
  logic        discard_start;
  logic        strobe_pending;
  logic        issue;
  logic [16:0] issue_key_index;
  logic        issue_last_key;
  logic        issue_page_last;
  logic [31:0] seq_distance;
  logic [31:0] issue_distance;
  logic        issue_masked;

  key_token_t  issue_token;
  logic [3:0]  issue_pair;
  logic        issue_odd;
  logic        issue_release;
  logic [5:0]  issue_ring_slot;

  assign seq_free = !seq_busy || seq_phase == 4'd15;
  assign page_ready = pages_unread != 7'd0 && page_valid[ring_read];
  // the window and softmax result memories of a slot still hold the captured result of the step
  // before, so the next step of that slot waits for its words to leave
  assign step_ready = slot_occupied[seq_slot] && slot_prepared[seq_slot] && !slot_rejected[seq_slot]
                      && !slot_started[seq_slot] && engine_enable && !(emit_busy && emit_parity == seq_slot);
  // a rejected step that the generator has prepared is started without keys, so that the generator
  // frees its next-step bank, and only once the previous step's strobes have left
  assign seq_skip = !seq_running && slot_occupied[seq_slot] && slot_rejected[seq_slot] && !slot_started[seq_slot]
                    && slot_prepared[seq_slot] && !strobe_pending;
  assign issue = seq_free && page_ready && (seq_running || step_ready);
  assign issue_key_index = seq_running ? seq_key : '0;
  assign issue_last_key = issue_key_index == slot_key_count[seq_slot] - 1'b1;
  assign issue_page_last = issue_last_key || issue_key_index[4:0] == 5'd31;
  assign page_done = issue && issue_page_last;

  // mask by the key's distance to the query, which wraps modulo 2^32 like the positions
  assign issue_distance = seq_running ? seq_distance : slot_distance[seq_slot];
  assign issue_masked = (slot_causal[seq_slot] && issue_distance[31])
                        || (slot_sliding_window[seq_slot] && !issue_distance[31]
                            && (issue_distance[30:16] != 15'd0
                                || issue_distance[15:0] >= slot_sliding_length[seq_slot]));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seq_slot <= 1'b0;
      seq_running <= 1'b0;
      seq_busy <= 1'b0;
      seq_phase <= '0;
      seq_key <= '0;
      seq_distance <= '0;
      ring_read <= '0;
      issue_token <= '0;
      discard_start <= 1'b0;
      issue_pair <= '0;
      issue_odd <= 1'b0;
      issue_release <= 1'b0;
      issue_ring_slot <= '0;
    end else begin
      issue_token.valid <= issue;
      discard_start <= seq_skip && slot_prepare_issued[seq_slot];
      if (seq_skip) seq_slot <= !seq_slot;
      if (seq_free) begin
        seq_busy <= issue;
        seq_phase <= '0;
      end else begin
        seq_phase <= seq_phase + 1'b1;
      end
      if (issue) begin
        issue_token.slot <= seq_slot;
        issue_token.bank <= slot_bank[seq_slot];
        issue_token.first <= !seq_running;
        issue_token.last <= issue_last_key;
        issue_token.masked <= issue_masked;
        issue_token.in_window <= issue_key_index >= 17'(slot_window_first[seq_slot])
                                 && issue_key_index
                                    < 17'(slot_window_first[seq_slot]) + 17'(slot_window_count[seq_slot]);
        issue_token.window_index <= 5'(issue_key_index - 17'(slot_window_first[seq_slot]));
        issue_pair <= issue_key_index[4:1];
        issue_odd <= issue_key_index[0];
        issue_release <= issue_page_last;
        issue_ring_slot <= ring_read;
        seq_key <= issue_key_index + 1'b1;
        seq_distance <= issue_distance - 1'b1;
        if (issue_last_key) begin
          seq_running <= 1'b0;
          seq_slot <= !seq_slot;
        end else begin
          seq_running <= 1'b1;
        end
        if (issue_page_last) ring_read <= ring_read + 1'b1;
      end
    end
  end

  // page-store reads, nine words per key pair: 0 to 3 and 8 for the even key, 4 to 7 for the odd key
  read_tag_t [STORE_READ_LATENCY:0] read_tag;
  logic [3:0] read_count;
  logic [3:0] read_word;
  logic       read_now;

  assign read_count = issue_odd ? 4'd4 : 4'd5;
  assign read_now = seq_busy && seq_phase < read_count;
  assign read_word = issue_odd ? 4'd4 + seq_phase : (seq_phase == 4'd4 ? 4'd8 : seq_phase);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      store_read_enable <= 1'b0;
      store_read_address <= '0;
      for (int stage = 0; stage <= STORE_READ_LATENCY; stage++) read_tag[stage] <= '0;
    end else begin
      store_read_enable <= read_now;
      store_read_address <= {read_word, issue_ring_slot, issue_pair};
      read_tag[0].valid <= read_now;
      read_tag[0].word <= read_word;
      read_tag[0].slot <= issue_token.slot;
      read_tag[0].release_page <= issue_release && seq_phase == read_count - 4'd1;
      read_tag[0].ring_slot <= issue_ring_slot;
      for (int stage = 1; stage <= STORE_READ_LATENCY; stage++) read_tag[stage] <= read_tag[stage-1];
    end
  end

  // read data, registered at the engine edge of the long route from the page store
  logic        word_valid;
  logic [3:0]  word_index;
  logic        word_slot;
  logic [63:0] word_data;
  logic        word_corrected;
  logic        word_uncorrectable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      word_index <= '0;
      word_slot <= 1'b0;
      word_corrected <= 1'b0;
      word_uncorrectable <= 1'b0;
      page_release_valid <= 1'b0;
      page_release_slot <= '0;
    end else begin
      word_valid <= read_tag[STORE_READ_LATENCY].valid;
      word_index <= read_tag[STORE_READ_LATENCY].word;
      word_slot <= read_tag[STORE_READ_LATENCY].slot;
      word_corrected <= read_tag[STORE_READ_LATENCY].valid && store_read_corrected;
      word_uncorrectable <= read_tag[STORE_READ_LATENCY].valid && store_read_uncorrectable;
      page_release_valid <= read_tag[STORE_READ_LATENCY].valid && read_tag[STORE_READ_LATENCY].release_page;
      page_release_slot <= read_tag[STORE_READ_LATENCY].ring_slot;
    end
  end

  always_ff @(posedge clk) word_data <= store_read_data;

  // step slot state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_occupied <= '0;
      slot_bank <= '0;
      slot_prepare_issued <= '0;
      slot_prepared <= '0;
      slot_dependency_met <= '0;
      slot_rejected <= '0;
      slot_fetch_done <= '0;
      slot_started <= '0;
      slot_issue_done <= '0;
      slot_scored <= '0;
      slot_conflict <= '0;
      slot_conflict_pending <= '0;
      slot_uncorrectable <= '0;
      slot_cache_lost <= '0;
      for (int slot = 0; slot < 2; slot++) begin
        slot_wait[slot] <= '0;
        slot_pages_fetched[slot] <= '0;
        slot_corrected[slot] <= '0;
        slot_conflict_first[slot] <= '0;
      end
    end else begin
      for (int slot = 0; slot < 2; slot++) begin
        if (slot_occupied[slot] && !slot_dependency_met[slot] && !slot_rejected[slot]) begin
          if ($signed(written_sequence - slot_depends_on[slot]) >= 0) slot_dependency_met[slot] <= 1'b1;
          else if (slot_wait[slot] >= step_timeout) slot_rejected[slot] <= 1'b1;
          else slot_wait[slot] <= slot_wait[slot] + 1'b1;
        end
        if (slot_conflict_pending[slot]) begin
          if (load_done_valid && $signed(load_done_sequence - slot_conflict_first[slot]) >= 0) begin
            slot_conflict[slot] <= 1'b1;
            slot_conflict_pending[slot] <= 1'b0;
          end
          if (load_cut_valid) begin
            slot_conflict_pending[slot] <= 1'b0;
            if ($signed(slot_conflict_first[slot] - load_cut_sequence) < 0) slot_conflict[slot] <= 1'b1;
          end
        end else if (conflict_hit[slot]) begin
          slot_conflict_pending[slot] <= 1'b1;
          slot_conflict_first[slot] <= load_write_event_sequence;
        end
      end

      if (prepare_issue) slot_prepare_issued[prepare_next] <= 1'b1;
      if (prepare_done) slot_prepared[preparing_slot] <= 1'b1;
      if (prepare_skip) slot_prepared[prepare_next] <= 1'b1;

      if (fetch_skip) slot_fetch_done[fetch_slot] <= 1'b1;
      if (fetch_accept) begin
        slot_pages_fetched[fetch_slot] <= slot_pages_fetched[fetch_slot] + 1'b1;
        if (fetch_last) slot_fetch_done[fetch_slot] <= 1'b1;
        if (cache_lost) slot_cache_lost[fetch_slot] <= 1'b1;
      end

      if (seq_skip) begin
        slot_started[seq_slot] <= 1'b1;
        slot_issue_done[seq_slot] <= 1'b1;
      end
      if (issue) begin
        slot_started[seq_slot] <= 1'b1;
        if (issue_last_key) slot_issue_done[seq_slot] <= 1'b1;
      end

      if (word_corrected) slot_corrected[word_slot] <= slot_corrected[word_slot] + 1'b1;
      if (word_uncorrectable) slot_uncorrectable[word_slot] <= 1'b1;

      if (softmax_done_valid) slot_scored[softmax_done_slot] <= 1'b1;

      if (capture) slot_occupied[result_slot] <= 1'b0;

      if (accept) begin
        slot_occupied[accept_slot] <= 1'b1;
        slot_bank[accept_slot] <= step_bank;
        slot_prepare_issued[accept_slot] <= 1'b0;
        slot_prepared[accept_slot] <= 1'b0;
        slot_dependency_met[accept_slot] <= 1'b0;
        slot_rejected[accept_slot] <= 1'b0;
        slot_fetch_done[accept_slot] <= 1'b0;
        slot_started[accept_slot] <= 1'b0;
        slot_issue_done[accept_slot] <= 1'b0;
        slot_scored[accept_slot] <= 1'b0;
        slot_conflict[accept_slot] <= 1'b0;
        slot_conflict_pending[accept_slot] <= accept_conflict;
        slot_conflict_first[accept_slot] <= load_write_event_sequence;
        slot_uncorrectable[accept_slot] <= 1'b0;
        slot_cache_lost[accept_slot] <= 1'b0;
        slot_wait[accept_slot] <= '0;
        slot_pages_fetched[accept_slot] <= '0;
        slot_corrected[accept_slot] <= '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      slot_tag[accept_slot] <= step_tag;
      slot_query_position[accept_slot] <= step_query_position;
      slot_first_position[accept_slot] <= step_first_position;
      slot_key_count[accept_slot] <= step_key_count;
      slot_base_page[accept_slot] <= step_base_page;
      slot_window_first[accept_slot] <= step_window_first;
      slot_window_count[accept_slot] <= step_window_count;
      slot_depends_on[accept_slot] <= step_depends_on;
      slot_causal[accept_slot] <= step_causal;
      slot_sliding_window[accept_slot] <= step_sliding_window;
      slot_sliding_length[accept_slot] <= step_sliding_length;
      slot_distance[accept_slot] <= step_query_position - step_first_position;
      slot_query_exponent[accept_slot] <= upload_exponent;
    end
  end

  always_comb begin
    for (int bank = 0; bank < 2; bank++)
      bank_in_use[bank] = (slot_occupied[0] && slot_bank[0] == bank[0])
                          || (slot_occupied[1] && slot_bank[1] == bank[0]);
  end

  // key token to the select stage, and the strobe that asks the generator for the key's angles
  key_token_t [SELECT_DELAY-1:1] token_delay;
  logic [STROBE_DELAY:1]         issue_history;
  logic [STROBE_DELAY-1:1]       first_history;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 1; stage < SELECT_DELAY; stage++) token_delay[stage] <= '0;
      issue_history <= '0;
      first_history <= '0;
    end else begin
      token_delay[1] <= issue_token;
      for (int stage = 2; stage < SELECT_DELAY; stage++) token_delay[stage] <= token_delay[stage-1];
      issue_history <= {issue_history[STROBE_DELAY-1:1], issue_token.valid};
      first_history <= {first_history[STROBE_DELAY-2:1], issue_token.valid && issue_token.first};
    end
  end

  logic angle_start;
  logic key_strobe;

  assign key_strobe = issue_history[STROBE_DELAY];
  assign angle_start = first_history[STROBE_DELAY-1] || discard_start;
  assign strobe_pending = issue_token.valid || (|issue_history[STROBE_DELAY-1:1]);

  // select stage, 16 cycles per key
  key_token_t    process_token;
  logic [3:0]    process_cycle;
  lane_control_t [DOT_STAGE:1] lane_control;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      process_token <= '0;
      process_cycle <= '0;
    end else if (token_delay[SELECT_DELAY-1].valid) begin
      process_token <= token_delay[SELECT_DELAY-1];
      process_cycle <= '0;
    end else if (process_token.valid) begin
      process_cycle <= process_cycle + 1'b1;
      if (process_cycle == 4'd15) process_token.valid <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 1; stage <= DOT_STAGE; stage++) lane_control[stage] <= '0;
    end else begin
      lane_control[1].valid <= process_token.valid;
      lane_control[1].cycle <= process_cycle;
      lane_control[1].slot <= process_token.slot;
      lane_control[1].bank <= process_token.bank;
      lane_control[1].first <= process_token.first;
      lane_control[1].last <= process_token.last;
      lane_control[1].masked <= process_token.masked;
      lane_control[1].in_window <= process_token.in_window;
      lane_control[1].window_index <= process_token.window_index;
      for (int stage = 2; stage <= DOT_STAGE; stage++) lane_control[stage] <= lane_control[stage-1];
    end
  end

  logic [3:0][3:0]  lane_element;
  logic [3:0]       lane_negative;
  logic [3:0][10:0] lane_mantissa;
  logic [3:0][6:0]  lane_shift;

  key_select select (
    .clk,
    .word_valid,
    .word_index,
    .word_data,
    .key_load(token_delay[SELECT_DELAY-1].valid),
    .select_cycle(process_cycle),
    .pairing(bank_pairing[process_token.bank]),
    .key_fraction(bank_key_fraction[process_token.bank]),
    .lane_element,
    .lane_negative,
    .lane_mantissa,
    .lane_shift
  );

  // dequantize and rotate
  logic [3:0][17:0] dequantized;
  logic [3:0][17:0] rotate_input;
  logic [3:0][17:0] rotated;

  for (genvar lane = 0; lane < 4; lane++) begin : g_dequantizer
    key_dequantizer dequantizer (
      .clk,
      .element(lane_element[lane]),
      .negative(lane_negative[lane]),
      .mantissa(lane_mantissa[lane]),
      .shift(lane_shift[lane]),
      .dequantized(dequantized[lane])
    );
  end

  if (ROTATE_DELAY == 0) begin : g_rotate_direct
    assign rotate_input = dequantized;
  end else begin : g_rotate_delay
    logic [3:0][17:0] delay [ROTATE_DELAY];

    always_ff @(posedge clk) begin
      delay[0] <= dequantized;
      for (int stage = 1; stage < ROTATE_DELAY; stage++) delay[stage] <= delay[stage-1];
    end

    assign rotate_input = delay[ROTATE_DELAY-1];
  end

  logic        angle_valid;
  logic [17:0] angle_cos_0, angle_sin_0, angle_cos_1, angle_sin_1;

  key_rotator rotator_even (
    .clk,
    .first(rotate_input[0]),
    .second(rotate_input[1]),
    .cosine(angle_cos_0),
    .sine(angle_sin_0),
    .rotated_first(rotated[0]),
    .rotated_second(rotated[1])
  );

  key_rotator rotator_odd (
    .clk,
    .first(rotate_input[2]),
    .second(rotate_input[3]),
    .cosine(angle_cos_1),
    .sine(angle_sin_1),
    .rotated_first(rotated[2]),
    .rotated_second(rotated[3])
  );

  // rotated queries and the eight columns
  logic        rotated_query_write_valid;
  logic        rotated_query_write_set;
  logic [2:0]  rotated_query_write_head;
  logic [4:0]  rotated_query_write_frequency;
  logic [17:0] rotated_query_write_a;
  logic [17:0] rotated_query_write_b;
  logic [7:0][41:0] dot;

  dot_product_array columns (
    .clk,
    .write_valid(rotated_query_write_valid),
    .write_set(rotated_query_write_set),
    .write_head(rotated_query_write_head),
    .write_frequency(rotated_query_write_frequency),
    .write_first(rotated_query_write_a),
    .write_second(rotated_query_write_b),
    .read_enable(lane_control[QUERY_STAGE].valid),
    .read_set(lane_control[QUERY_STAGE].slot),
    .read_cycle(lane_control[QUERY_STAGE].cycle),
    .key_lane(rotated),
    .accumulate(lane_control[ACCUMULATE_STAGE].valid),
    .restart(lane_control[ACCUMULATE_STAGE].cycle == 4'd0),
    .dot
  );

  angle_generator #(.ENGINE_INDEX(ENGINE_INDEX)) angle (
    .clk,
    .rst_n,
    .reg_valid,
    .reg_write,
    .reg_address,
    .reg_write_data,
    .reg_hit(angle_reg_hit),
    .reg_read_data(angle_reg_read_data),
    .prepare_valid,
    .prepare_ready,
    .prepare_bank(slot_bank[prepare_slot]),
    .prepare_query_position(slot_query_position[prepare_slot]),
    .prepare_first_position(slot_first_position[prepare_slot]),
    .prepare_key_count(slot_key_count[prepare_slot]),
    .prepare_query_set(prepare_slot),
    .prepare_query_exponent(slot_query_exponent[prepare_slot]),
    .prepare_done,
    .rotation_busy,
    .raw_query_read,
    .raw_query_address_a,
    .raw_query_address_b,
    .raw_query_data_a,
    .raw_query_data_b,
    .rotated_query_write_valid,
    .rotated_query_write_set,
    .rotated_query_write_head,
    .rotated_query_write_frequency,
    .rotated_query_write_a,
    .rotated_query_write_b,
    .start(angle_start),
    .key_strobe,
    .angle_valid,
    .angle_cos_0,
    .angle_sin_0,
    .angle_cos_1,
    .angle_sin_1
  );

  // score scaling, window capture and softmax, one head every two cycles
  logic               score_next_valid;
  logic               score_next_slot;
  logic [2:0]         score_next_head;
  logic               score_valid;
  logic [2:0]         score_head;
  logic               score_slot;
  logic               score_first;
  logic               score_last;
  logic               score_masked;
  logic               score_in_window;
  logic [4:0]         score_window_index;
  logic signed [31:0] score;

  score_scaler scaler (
    .clk,
    .rst_n,
    .capture(lane_control[DOT_STAGE].valid && lane_control[DOT_STAGE].cycle == 4'd15),
    .dot,
    .capture_slot(lane_control[DOT_STAGE].slot),
    .capture_bank(lane_control[DOT_STAGE].bank),
    .capture_first(lane_control[DOT_STAGE].first),
    .capture_last(lane_control[DOT_STAGE].last),
    .capture_masked(lane_control[DOT_STAGE].masked),
    .capture_in_window(lane_control[DOT_STAGE].in_window),
    .capture_window_index(lane_control[DOT_STAGE].window_index),
    .score_multiplier(bank_score_multiplier),
    .score_shift(bank_score_shift),
    .query_exponent({slot_query_exponent[1], slot_query_exponent[0]}),
    .score_next_valid,
    .score_next_slot,
    .score_next_head,
    .score_valid,
    .score_head,
    .score_slot,
    .score_first,
    .score_last,
    .score_masked,
    .score_in_window,
    .score_window_index,
    .score
  );

  logic [2:0]  result_head;
  logic        result_state_read;
  logic [2:0]  result_state_head;
  logic [31:0] result_maximum;
  logic [39:0] result_sum;
  softmax_unit #(.EXP2_TABLE_FILE(EXP2_TABLE_FILE)) softmax (
    .clk,
    .rst_n,
    .state_read(score_next_valid),
    .state_read_slot(score_next_slot),
    .state_read_head(score_next_head),
    .score_valid,
    .score_head,
    .score_slot,
    .score_first,
    .score_last,
    .score_masked,
    .score,
    .result_read(result_state_read),
    .result_slot(emit_parity),
    .result_head(result_state_head),
    .result_maximum,
    .result_sum,
    .done_valid(softmax_done_valid),
    .done_slot(softmax_done_slot)
  );

  logic        window_read_enable;
  logic [7:0]  window_read_index;
  logic [31:0] window_read_data;

  sram_sdp #(.WIDTH(32), .DEPTH(512), .LATENCY(1), .KIND("block")) window (
    .clk,
    .write_enable(score_valid && score_in_window),
    .write_address({score_slot, score_window_index, score_head}),
    .write_data(score),
    .read_enable(window_read_enable),
    .read_address({emit_parity, window_read_index}),
    .read_data(window_read_data)
  );

  // results in acceptance order. A finished step is captured when no earlier result is still
  // leaving: its own fields are copied, its slot is freed, and the memories keep its scores.
  typedef enum logic [1:0] {
    EMIT_HEADER,
    EMIT_HEADS,
    EMIT_CORRECTED,
    EMIT_WINDOW
  } emit_section_t;

  emit_section_t emit_section;
  logic          emit_active;
  logic [8:0]    emit_index;
  logic [8:0]    emit_total;
  logic [1:0]    emit_part;
  logic          emit_load;
  logic          emit_ready;
  logic          result_free;
  logic [31:0]   header_word;
  logic [31:0]   result_status;
  logic [5:0]    result_window_count;
  logic [8:0]    next_index;

  logic [15:0]   captured_tag;
  logic [31:0]   captured_status;
  logic [16:0]   captured_key_count;
  logic [15:0]   captured_window_first;
  logic [5:0]    captured_window_count;
  logic          captured_rejected;
  logic [31:0]   captured_corrected;

  // a rejected step's rotation may still read its raw query half, which the next upload rewrites
  assign emit_ready = slot_occupied[result_slot] && slot_prepared[result_slot]
                      && (slot_scored[result_slot]
                          || (slot_rejected[result_slot] && slot_fetch_done[result_slot]
                              && slot_issue_done[result_slot] && !rotation_busy));
  assign capture = emit_ready && !emit_busy;
  assign emit_load = emit_active && (!result_valid || result_ready);
  assign result_free = result_valid && result_ready && result_last;
  assign result_window_count = slot_rejected[result_slot] ? 6'd0 : slot_window_count[result_slot];
  assign result_status = slot_rejected[result_slot]
                         ? 32'h4
                         : {22'd0, slot_cache_lost[result_slot], 2'd0, slot_corrected[result_slot] != 32'd0,
                            slot_conflict[result_slot] || slot_conflict_pending[result_slot],
                            slot_uncorrectable[result_slot], 3'd0, 1'b1};
  assign next_index = emit_index + 1'b1;
  assign window_read_enable = emit_load && (emit_section == EMIT_CORRECTED || emit_section == EMIT_WINDOW);

  always_ff @(posedge clk) begin
    if (capture) begin
      captured_tag <= slot_tag[result_slot];
      captured_status <= result_status;
      captured_key_count <= slot_key_count[result_slot];
      captured_window_first <= slot_window_first[result_slot];
      captured_window_count <= result_window_count;
      captured_rejected <= slot_rejected[result_slot];
      captured_corrected <= slot_rejected[result_slot] ? 32'd0 : slot_corrected[result_slot];
    end
  end

  // both memories hold their output until the next read, so each is read once, at the load before the
  // first word that needs it
  assign result_state_read = emit_load
                             && ((emit_section == EMIT_HEADER && emit_index[1:0] == 2'd3)
                                 || (emit_section == EMIT_HEADS && emit_part == 2'd2 && result_head != 3'd7));
  assign result_state_head = emit_section == EMIT_HEADER ? 3'd0 : result_head + 1'b1;

  always_comb begin
    header_word = '0;
    case (emit_section)
      EMIT_HEADER: begin
        case (emit_index[1:0])
          2'd0: header_word = {captured_tag, 8'(ENGINE_INDEX), 8'h84};
          2'd1: header_word = captured_status;
          2'd2: header_word = 32'(captured_key_count);
          default: header_word = {10'd0, captured_window_count, captured_window_first};
        endcase
      end
      EMIT_HEADS: begin
        if (!captured_rejected) begin
          case (emit_part)
            2'd0: header_word = result_maximum;
            2'd1: header_word = result_sum[31:0];
            default: header_word = {24'd0, result_sum[39:32]};
          endcase
        end
      end
      EMIT_CORRECTED: header_word = captured_corrected;
      default: header_word = window_read_data;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      emit_section <= EMIT_HEADER;
      emit_active <= 1'b0;
      emit_busy <= 1'b0;
      emit_parity <= 1'b0;
      emit_index <= '0;
      emit_total <= '0;
      emit_part <= '0;
      result_head <= '0;
      window_read_index <= '0;
      result_valid <= 1'b0;
      result_data <= '0;
      result_last <= 1'b0;
      result_slot <= 1'b0;
      steps_completed <= '0;
    end else begin
      if (capture) begin
        emit_busy <= 1'b1;
        emit_active <= 1'b1;
        emit_parity <= result_slot;
        result_slot <= !result_slot;
        emit_section <= EMIT_HEADER;
        emit_index <= '0;
        emit_part <= '0;
        result_head <= '0;
        window_read_index <= '0;
        emit_total <= 9'(HEADER_WORDS) + {result_window_count, 3'd0};
      end
      if (emit_load) begin
        result_valid <= 1'b1;
        result_data <= header_word;
        result_last <= next_index == emit_total;
        emit_index <= next_index;
        if (next_index == emit_total) emit_active <= 1'b0;
        if (window_read_enable) window_read_index <= window_read_index + 1'b1;
        case (emit_section)
          EMIT_HEADER: if (emit_index[1:0] == 2'd3) emit_section <= EMIT_HEADS;
          EMIT_HEADS: begin
            emit_part <= emit_part == 2'd2 ? 2'd0 : emit_part + 1'b1;
            if (emit_part == 2'd2) begin
              result_head <= result_head + 1'b1;
              if (result_head == 3'd7) emit_section <= EMIT_CORRECTED;
            end
          end
          default: emit_section <= EMIT_WINDOW;
        endcase
      end else if (result_ready) begin
        result_valid <= 1'b0;
      end
      if (result_free) begin
        emit_busy <= 1'b0;
        steps_completed <= steps_completed + 1'b1;
      end
    end
  end

  // clock request
  logic [3:0] settle_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) settle_count <= 4'd15;
    else if (settle_count != 4'd0) settle_count <= settle_count - 1'b1;
  end

  assign clock_request = reg_valid || query_valid || reply_pending || uploading || (|slot_occupied) || emit_busy
                         || rotation_busy || settle_count != 4'd0;

  // activity for the performance counters
  assign activity.scoring = seq_busy;
  assign activity.held = |slot_occupied;
  assign activity.key_gap = seq_running;
  assign activity.head_waiting = slot_occupied[seq_slot] && !slot_started[seq_slot] && !slot_rejected[seq_slot];
  assign activity.head_offered = prepare_valid && !prepare_ready && prepare_slot == seq_slot;
  assign activity.head_rotating = !slot_prepared[seq_slot];
  assign activity.head_dependency = !slot_dependency_met[seq_slot];
  assign activity.head_page_wait = !page_ready;
  assign activity.disabled = !engine_enable;
  assign activity.key_issue = issue;
  assign activity.key_masked = issue && issue_masked;

`ifndef SYNTHESIS
  // the generator must deliver angles exactly when the rotator uses them, checked
  // from the first reset on because flops hold random values until then
  bit reset_seen;

  initial reset_seen = 1'b0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) reset_seen <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (reset_seen && lane_control[3+ROTATE_DELAY].valid && !angle_valid)
      $error("score_engine %m: angles missing at the rotator");
  end

  // a pending load is in the command order ahead of the step's read of its page, so it is reported
  // written, or cut by a reset, long before the step's last key is scored
  always_ff @(posedge clk) begin
    if (reset_seen && capture && !slot_rejected[result_slot] && slot_conflict_pending[result_slot])
      $error("score_engine %m: a result is formed while a load that conflicts with it is undecided");
  end

  // a key may start before the last rotated pairs of its step are written, so every read of the
  // rotated queries must find all 16 pairs of its word written since the step's prepare
  int pairs_written [2][16];

  initial begin
    for (int set = 0; set < 2; set++)
      for (int word = 0; word < 16; word++) pairs_written[set][word] = 0;
  end

  always @(posedge clk) begin
    if (reset_seen && lane_control[QUERY_STAGE].valid
        && pairs_written[lane_control[QUERY_STAGE].slot][lane_control[QUERY_STAGE].cycle] != 16)
      $error("score_engine %m: rotated query word %0d of set %0d read with %0d of 16 pairs written",
             lane_control[QUERY_STAGE].cycle, lane_control[QUERY_STAGE].slot,
             pairs_written[lane_control[QUERY_STAGE].slot][lane_control[QUERY_STAGE].cycle]);
    if (prepare_valid && prepare_ready)
      for (int word = 0; word < 16; word++) pairs_written[prepare_slot][word] <= 0;
    if (rotated_query_write_valid)
      pairs_written[rotated_query_write_set][rotated_query_write_frequency[4:1]]
        <= pairs_written[rotated_query_write_set][rotated_query_write_frequency[4:1]] + 1;
  end
`endif

endmodule
