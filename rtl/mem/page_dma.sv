module page_dma
  import memory_path_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            bridge_up,
  input  logic            memory_ready,

  input  logic            load_command_valid,
  output logic            load_command_ready,
  input  logic [31:0]     load_command_sequence,
  input  logic [14:0]     load_command_page,
  input  logic [4:0]      load_command_first_slot,
  input  logic [5:0]      load_command_count,
  input  logic            load_data_valid,
  output logic            load_data_ready,
  input  logic [31:0]     load_data,
  output logic            load_done_valid,
  output logic [31:0]     load_done_sequence,
  output logic [31:0]     written_sequence,
  input  logic            load_expected_write_valid,
  input  logic [31:0]     load_expected_write_data,
  output logic            load_write_event_valid,
  output logic [14:0]     load_write_event_page,
  output logic [4:0]      load_write_event_first_slot,
  output logic [5:0]      load_write_event_count,
  output logic [31:0]     load_write_event_sequence,
  output logic            memory_reset_event,
  input  logic            cache_lost,

  input  logic [1:0]      fetch_valid,
  output logic [1:0]      fetch_ready,
  input  logic [14:0]     fetch_page [2],
  input  logic [5:0]      fetch_key_count [2],

  output logic [1:0]      store_write_enable,
  output logic [1:0]      store_write_poison,
  output logic [13:0]     store_write_address [2],
  output logic [63:0]     store_write_data [2],
  output logic [1:0]      page_fill_done_valid,
  output logic [5:0]      page_fill_done_slot [2],

  output logic            command_valid,
  input  logic            command_ready,
  output bridge_command_t command,
  output logic            write_data_valid,
  input  logic            write_data_ready,
  output logic [31:0]     write_data,
  input  logic            read_data_valid,
  output logic            read_data_ready,
  input  logic [63:0]     read_data,
  input  logic [COMPLETION_BITS-1:0] completed_loads,
  input  logic [COMPLETION_BITS-1:0] started_loads,
  input  logic            bridge_cleared,
  output logic            load_cut_valid,
  output logic [31:0]     load_cut_sequence
);

  typedef struct packed {
    logic       poison;
    logic       lost;
    logic       engine;
    logic [5:0] slot;
    logic [5:0] count;
  } page_read_t;

  localparam int ORDER_BITS = $clog2(READS_IN_FLIGHT + 1);
  localparam int READ_BITS = $bits(page_read_t);
  localparam logic [READS_IN_FLIGHT*READ_BITS-1:0] POISON_ALL =
    {READS_IN_FLIGHT{1'b1, (READ_BITS - 1)'(0)}};
  localparam int SEQUENCE_BITS = $clog2(LOADS_IN_FLIGHT + 1);

  logic bridge_was_up, abort;

  assign abort = bridge_was_up && !bridge_up;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) bridge_was_up <= 1'b0;
    else bridge_was_up <= bridge_up;
  end

  // load intake
  logic        load_active, load_discard, load_command_legal;
  logic [9:0]  load_words_left;
  logic [31:0] load_sequence;
  logic [14:0] load_page;
  logic [4:0]  load_slot;
  logic [5:0]  load_count;
  logic        pending_valid;
  logic [31:0] pending_sequence;
  logic [14:0] pending_page;
  logic [4:0]  pending_slot;
  logic [5:0]  pending_count;
  logic        load_last_word, load_data_fire, load_command_fire;

  assign load_last_word = load_words_left == 10'd1;
  assign load_command_legal = load_command_count != '0
                              && {2'b00, load_command_first_slot} + {1'b0, load_command_count} <= 7'd32;
  assign load_command_ready = memory_ready && !load_active;
  assign load_command_fire = load_command_valid && load_command_ready;
  assign load_data_ready = load_active
                           && (load_discard || !bridge_up
                               || write_data_ready && !(load_last_word && pending_valid));
  assign load_data_fire = load_data_valid && load_data_ready;
  assign write_data_valid = load_data_fire && !load_discard && bridge_up;
  assign write_data = load_data;

  // command order
  logic [ORDER_BITS-1:0]    order_count;
  logic [SEQUENCE_BITS-1:0] sequence_count;
  logic [1:0]  read_request, read_grant;
  logic        last_engine, load_grant, commit_allowed;
  logic [5:0]  ring_slot [2];

  assign commit_allowed = memory_ready && command_ready;

  always_comb begin
    for (int e = 0; e < 2; e++) begin
      read_request[e] = fetch_valid[e] && commit_allowed
                        && order_count < ORDER_BITS'(READS_IN_FLIGHT);
    end
    read_grant = '0;
    if (read_request == 2'b11) read_grant[!last_engine] = 1'b1;
    else read_grant = read_request;
  end

  assign load_grant = read_request == '0 && pending_valid && commit_allowed
                      && sequence_count < SEQUENCE_BITS'(LOADS_IN_FLIGHT);
  assign fetch_ready = read_grant;

  always_comb begin
    command = '0;
    command_valid = read_grant != '0 || load_grant;
    if (load_grant) begin
      command.write = 1'b1;
      command.page = pending_page;
      command.first_slot = pending_slot;
      command.count = pending_count;
    end else begin
      command.page = read_grant[1] ? fetch_page[1] : fetch_page[0];
    end
  end

  assign load_write_event_valid = load_grant;
  assign load_write_event_page = pending_page;
  assign load_write_event_first_slot = pending_slot;
  assign load_write_event_count = pending_count;
  assign load_write_event_sequence = pending_sequence;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_active <= 1'b0;
      load_discard <= 1'b0;
      load_words_left <= '0;
      load_sequence <= '0;
      load_page <= '0;
      load_slot <= '0;
      load_count <= '0;
      pending_valid <= 1'b0;
      pending_sequence <= '0;
      pending_page <= '0;
      pending_slot <= '0;
      pending_count <= '0;
      last_engine <= 1'b1;
      for (int e = 0; e < 2; e++) ring_slot[e] <= '0;
      memory_reset_event <= 1'b0;
    end else begin
      memory_reset_event <= abort;

      // an illegal count is taken with its words and dropped whole, so it can neither write
      // past its page nor leave the controller waiting for words that never come
      if (load_command_fire) begin
        load_active <= load_command_count != '0;
        load_discard <= !load_command_legal;
        load_words_left <= {1'b0, load_command_count, 3'b000} + 10'(load_command_count);
        load_sequence <= load_command_sequence;
        load_page <= load_command_page;
        load_slot <= load_command_first_slot;
        load_count <= load_command_count;
      end

      if (load_data_fire) begin
        load_words_left <= load_words_left - 1'b1;
        if (load_last_word) begin
          load_active <= 1'b0;
          if (!load_discard && bridge_up) begin
            pending_valid <= 1'b1;
            pending_sequence <= load_sequence;
            pending_page <= load_page;
            pending_slot <= load_slot;
            pending_count <= load_count;
          end
        end
      end

      if (load_grant) pending_valid <= 1'b0;

      for (int e = 0; e < 2; e++) begin
        if (read_grant[e]) begin
          ring_slot[e] <= ring_slot[e] + 1'b1;
          last_engine <= 1'(e);
        end
      end

      // the rest of a load already accepted is taken and dropped to keep the host stream
      // aligned, and the load is reported through memory_reset_event
      if (abort) begin
        pending_valid <= 1'b0;
        if (load_active && !(load_data_fire && load_last_word)) load_discard <= 1'b1;
      end
    end
  end

  // loads written, oldest first
  logic [LOADS_IN_FLIGHT-1:0][31:0] sequence_entries, sequence_next;
  logic [COMPLETION_BITS-1:0] completed_count;
  logic sequence_pop;

  // The loads still in the order at an abort are dropped, and the first of them of which no WRITE
  // reached the pads is found CUT_DELAY cycles later, once the started count has crossed: the loads
  // started since the last clear, less those completed, are the oldest entries. load_cut_sequence is
  // its sequence, or the sequence after the last load to enter the order when every dropped load had
  // a WRITE. The base is taken again at the end of every clear, because the controller finishes its
  // running write after a core reset.
  localparam int CUT_DELAY = 4;

  logic [COMPLETION_BITS-1:0] started_base, started_in_order;
  logic [31:0] order_next_sequence;
  logic [CUT_DELAY-1:0] abort_delay;
  logic cut;

  assign started_in_order = started_loads - started_base - completed_count;
  assign cut = abort_delay[CUT_DELAY-1];

  assign sequence_pop = bridge_up && completed_count != completed_loads && sequence_count != '0;

  always_comb begin
    sequence_next = sequence_entries;
    if (sequence_pop) sequence_next = sequence_entries >> 32;
    if (load_grant) sequence_next[sequence_count - SEQUENCE_BITS'(sequence_pop)] = pending_sequence;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sequence_entries <= '0;
      sequence_count <= '0;
      completed_count <= '0;
      load_done_valid <= 1'b0;
      load_done_sequence <= '0;
      written_sequence <= '0;
      started_base <= '0;
      order_next_sequence <= '0;
      abort_delay <= '0;
      load_cut_valid <= 1'b0;
      load_cut_sequence <= '0;
    end else begin
      sequence_entries <= sequence_next;
      sequence_count <= sequence_count + SEQUENCE_BITS'(load_grant) - SEQUENCE_BITS'(sequence_pop);
      load_done_valid <= sequence_pop;
      if (sequence_pop) begin
        completed_count <= completed_count + 1'b1;
        load_done_sequence <= sequence_entries[0];
        written_sequence <= sequence_entries[0];
      end
      // LOAD_EXPECTED moves the acknowledged sequence, which the engines wait on
      if (load_expected_write_valid) written_sequence <= load_expected_write_data - 1'b1;
      if (load_grant) order_next_sequence <= pending_sequence + 1'b1;
      abort_delay <= {abort_delay[CUT_DELAY-2:0], abort};
      load_cut_valid <= cut;
      if (cut) begin
        load_cut_sequence <= started_in_order < COMPLETION_BITS'(sequence_count)
                             ? sequence_entries[started_in_order[$clog2(LOADS_IN_FLIGHT)-1:0]]
                             : order_next_sequence;
        completed_count <= '0;
        sequence_count <= '0;
      end
      if (cut || bridge_cleared) started_base <= started_loads;
    end
  end

  // page reads in command order
  logic [READS_IN_FLIGHT-1:0][READ_BITS-1:0] order_entries, order_next;
  page_read_t  order_push, head;
  logic        order_pop;

  assign head = order_entries[0];

  always_comb begin
    order_push = '0;
    // a page read while the key cache flag is set still takes its data from the SDRAM, so the read
    // data stays in order, and is written poisoned
    order_push.lost = cache_lost;
    order_push.engine = read_grant[1];
    order_push.slot = read_grant[1] ? ring_slot[1] : ring_slot[0];
    order_push.count = read_grant[1] ? fetch_key_count[1] : fetch_key_count[0];

    order_next = order_entries;
    if (order_pop) order_next = order_entries >> READ_BITS;
    if (abort) order_next = order_next | POISON_ALL;
    if (read_grant != '0) order_next[order_count - ORDER_BITS'(order_pop)] = order_push;
  end

  // unpack into the pair layout
  logic [3:0]  pair, step;
  logic [31:0] carry, even_scale, odd_scale;
  logic [63:0] entry;
  logic        even_present, odd_present, needs_entry, advance, page_last;
  logic        write_next;
  logic [3:0]  word_next;
  logic [63:0] data_next;
  logic        fill_pending, fill_engine;
  logic [5:0]  fill_slot;

  assign even_present = {1'b0, pair, 1'b0} < head.count;
  assign odd_present = {1'b0, pair, 1'b1} < head.count;
  assign needs_entry = step != 4'd9 && !head.poison;
  assign advance = order_count != '0 && (!needs_entry || read_data_valid);
  assign read_data_ready = order_count != '0 && needs_entry;
  assign entry = head.poison || head.lost ? '0 : read_data;
  assign page_last = pair == 4'd15 && step == 4'd9;
  assign order_pop = advance && page_last;

  always_comb begin
    write_next = even_present;
    word_next = step;
    data_next = entry;
    case (step)
      4'd0, 4'd1, 4'd2, 4'd3: ;
      4'd4: write_next = 1'b0;
      4'd5, 4'd6, 4'd7, 4'd8: begin
        word_next = step - 1'b1;
        data_next = odd_present ? {entry[31:0], carry} : '0;
      end
      default: begin
        word_next = 4'd8;
        data_next = {odd_present ? odd_scale : 32'h0, even_scale};
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      order_entries <= '0;
      order_count <= '0;
      pair <= '0;
      step <= '0;
      carry <= '0;
      even_scale <= '0;
      odd_scale <= '0;
      store_write_enable <= '0;
      store_write_poison <= '0;
      for (int e = 0; e < 2; e++) begin
        store_write_address[e] <= '0;
        store_write_data[e] <= '0;
        page_fill_done_slot[e] <= '0;
      end
      fill_pending <= 1'b0;
      fill_engine <= 1'b0;
      fill_slot <= '0;
      page_fill_done_valid <= '0;
    end else begin
      order_entries <= order_next;
      order_count <= order_count + ORDER_BITS'(read_grant != '0) - ORDER_BITS'(order_pop);

      store_write_enable <= '0;
      if (advance) begin
        if (step == 4'd9) begin
          step <= '0;
          pair <= pair + 1'b1;
        end else begin
          step <= step + 1'b1;
        end
        if (step >= 4'd4 && step <= 4'd8) carry <= entry[63:32];
        if (step == 4'd4) even_scale <= entry[31:0];
        if (step == 4'd8) odd_scale <= entry[63:32];

        for (int e = 0; e < 2; e++) begin
          if (head.engine == 1'(e)) begin
            store_write_enable[e] <= write_next;
            store_write_poison[e] <= head.poison || head.lost;
            store_write_address[e] <= {word_next, head.slot, pair};
            store_write_data[e] <= data_next;
          end
        end
      end

      fill_pending <= order_pop;
      if (order_pop) begin
        fill_engine <= head.engine;
        fill_slot <= head.slot;
      end

      page_fill_done_valid <= '0;
      if (fill_pending) begin
        page_fill_done_valid[fill_engine] <= 1'b1;
        page_fill_done_slot[fill_engine] <= fill_slot;
      end
    end
  end

endmodule
