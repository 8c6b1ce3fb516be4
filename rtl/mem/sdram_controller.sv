module sdram_controller
  import memory_path_pkg::*;
#(
  parameter int POWER_UP = POWER_UP_CYCLES
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            power_rst_n,

  input  logic            bridge_up,
  output logic            idle,
  output logic            initialized,

  input  logic            command_valid,
  output logic            command_ready,
  input  bridge_command_t command,

  input  logic            write_data_valid,
  output logic            write_data_ready,
  input  logic [31:0]     write_data,

  output logic            read_data_valid,
  output logic [63:0]     read_data,
  input  logic [READ_DATA_DEPTH_LOG2:0] read_data_level,

  output logic            write_done,
  output logic            write_started,

  output logic            sdram_cke,
  output logic            sdram_cs_n,
  output logic            sdram_ras_n,
  output logic            sdram_cas_n,
  output logic            sdram_we_n,
  output logic [1:0]      sdram_ba,
  output logic [12:0]     sdram_address,
  output logic [3:0]      sdram_dqm,
  output logic [31:0]     sdram_dq_out,
  output logic            sdram_dq_oe,
  input  logic [31:0]     sdram_dq_in
);

  localparam int READ_RETURN = 2 + READ_CAPTURE_CYCLES;
  localparam int READ_DATA_DEPTH = 1 << READ_DATA_DEPTH_LOG2;
  localparam int CREDIT_LIMIT = READ_DATA_DEPTH - PAGE_ENTRIES - 2;

  // a command decided in one cycle is issued in the next, so a wait of T cycles between
  // two issues counts down from T - 2. No decision is taken in the cycle of an issue,
  // except for the next word of a write.
  localparam logic [3:0] WAIT_ROW_CYCLE       = 4'(T_RC - 2);
  localparam logic [3:0] WAIT_PRECHARGE       = 4'(T_RP - 2);
  localparam logic [3:0] WAIT_REFRESH         = 4'(T_RFC - 2);
  localparam logic [3:0] WAIT_ROW_TO_COLUMN   = 4'(T_RCD - 2);
  localparam logic [3:0] WAIT_ROW_ACTIVE      = 4'(T_RAS - 2);
  localparam logic [3:0] WAIT_READ_PRECHARGE  = 4'(BURST_LENGTH - 2);
  localparam logic [3:0] WAIT_WRITE_PRECHARGE = 4'(T_WR + 1 - 2);
  localparam logic [3:0] WAIT_ROW_TO_ROW      = 4'(T_RRD - 2);
  localparam logic [3:0] WAIT_READ_READ       = 4'(BURST_LENGTH - 2);
  // three idle cycles on DQ between read and write data, because the DQ buffers turn on a cycle
  // before the first write word, and with two their turn-on overlaps the SDRAM's turn-off (tHZ)
  localparam logic [3:0] WAIT_READ_WRITE      = 4'(CAS_LATENCY + BURST_LENGTH + 3 - 2);

  // {cs_n, ras_n, cas_n, we_n}
  localparam logic [3:0] COMMAND_NOP       = 4'b0111;
  localparam logic [3:0] COMMAND_ACTIVE    = 4'b0011;
  localparam logic [3:0] COMMAND_READ      = 4'b0101;
  localparam logic [3:0] COMMAND_WRITE     = 4'b0100;
  localparam logic [3:0] COMMAND_PRECHARGE = 4'b0010;
  localparam logic [3:0] COMMAND_REFRESH   = 4'b0001;
  localparam logic [3:0] COMMAND_MODE      = 4'b0000;

  typedef enum logic [2:0] {
    INIT_POWER_UP,
    INIT_PRECHARGE,
    INIT_REFRESH,
    INIT_MODE,
    INIT_SETTLE,
    INIT_DONE
  } init_state_t;

  typedef enum logic [2:0] {
    ISSUE_NONE,
    ISSUE_READ,
    ISSUE_WRITE,
    ISSUE_PRECHARGE,
    ISSUE_ACTIVE_CURRENT,
    ISSUE_ACTIVE_NEXT,
    ISSUE_PRECHARGE_ALL,
    ISSUE_REFRESH
  } issue_t;

  typedef enum logic [1:0] {
    INIT_ISSUE_NONE,
    INIT_ISSUE_PRECHARGE,
    INIT_ISSUE_REFRESH,
    INIT_ISSUE_MODE
  } init_issue_t;

  init_state_t init_state;
  init_issue_t init_issue;
  logic [14:0] init_wait;
  logic [3:0]  init_refreshes;

  // staged command and write data
  logic             next_valid, next_opened;
  bridge_command_t  next_command;
  logic [8:0]       next_column, next_words;
  logic [1:0]       next_bank;
  logic [12:0]      next_row;
  logic             write_space, arrive_valid, arrive_move, arrive_next;
  logic [31:0]      arrive_word;
  logic [2:0]       queue_count, queue_count_next;
  logic [3:0][31:0] queue_word;
  logic             queue_clear, write_delivery;
  logic [10:0]      read_occupancy;

  // current command
  logic        current_active, current_write, current_open, current_last, current_final;
  logic [1:0]  current_bank;
  logic [12:0] current_row;
  logic [8:0]  current_column;
  logic [8:0]  current_left;
  logic        start_command;
  logic [3:0]  current_access_wait;
  logic        current_access_ready;

  // bank state and waits
  logic [3:0]      bank_open, bank_closing, bank_open_next, bank_closing_next;
  logic [3:0]      bank_free, bank_startable, bank_closable, bank_blocking;
  logic [3:0][3:0] active_wait, access_wait, precharge_wait;
  logic [3:0]      active_ready;
  logic [3:0]      row_to_row_wait, read_read_wait, read_write_wait;
  logic            row_to_row_ready, read_read_ready, read_write_ready;
  logic            read_read_soon, read_slot_next;

  // refresh
  logic [9:0] refresh_timer;
  logic       refresh_pending;

  // decision and issue
  issue_t      decision, issue;
  logic [1:0]  precharge_bank;
  logic        issue_free, write_follows;
  logic        closing_ready;
  logic [1:0]  closing_bank;
  logic        all_closed, all_active_ready, precharge_blocked;
  logic        current_bank_free, next_bank_free, write_data_ok;
  logic        read_candidate, write_candidate, precharge_candidate;
  logic        activate_current_candidate, activate_next_candidate;
  logic        refresh_candidate, precharge_all_candidate;

  // read return
  logic [READ_RETURN-1:0] read_pipe;
  logic [2:0]  capture_left;
  logic        capture_active;
  logic [31:0] low_word;
  logic [9:0]  reserved_entries;
  logic        read_started;
  logic [1:0]  write_done_pipe;

  assign next_bank = next_command.page[1:0];
  assign next_row = next_command.page[14:2];

  // both bridge outputs land in a register first and every ready toward the bridge comes
  // from a register, which keeps the fifo read enables short. The write queue holds five
  // words, enough for one word a cycle with a registered ready.
  assign command_ready = bridge_up && !next_valid;
  assign write_data_ready = write_space;
  assign write_delivery = write_data_valid && write_space;
  assign queue_clear = !bridge_up && !current_active;
  assign arrive_move = arrive_valid && (queue_count != 3'd4 || issue == ISSUE_WRITE);

  always_comb begin
    queue_count_next = queue_count + 3'(arrive_move) - 3'(issue == ISSUE_WRITE);
    arrive_next = arrive_valid && !arrive_move || write_delivery;
    if (queue_clear) begin
      queue_count_next = '0;
      arrive_next = 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_space <= 1'b0;
      arrive_valid <= 1'b0;
      arrive_word <= '0;
      queue_count <= '0;
      queue_word <= '0;
      read_occupancy <= '0;
    end else begin
      arrive_valid <= arrive_next;
      if (write_delivery) arrive_word <= write_data;

      if (issue == ISSUE_WRITE) queue_word <= queue_word >> 32;
      if (arrive_move) queue_word[2'(queue_count - 3'(issue == ISSUE_WRITE))] <= arrive_word;
      queue_count <= queue_count_next;
      write_space <= !queue_clear && queue_count_next + 3'(arrive_next) <= 3'd3;

      read_occupancy <= 11'(read_data_level) + 11'(reserved_entries);
    end
  end

  // initialisation
  // only a power-up needs the long wait; after any other reset the sequence starts at the
  // precharge, so no bank stays open and no refresh is missed during it
  logic power_up_pending;

  always_ff @(posedge clk or negedge power_rst_n) begin
    if (!power_rst_n) power_up_pending <= 1'b1;
    else if (initialized) power_up_pending <= 1'b0;
  end

  // each initialisation command is decided a cycle before the pads register it, like the
  // commands after it, which keeps the wait counter off the command output path
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      init_state <= INIT_POWER_UP;
      init_issue <= INIT_ISSUE_NONE;
      init_wait <= 15'(POWER_UP - 1);
      init_refreshes <= '0;
    end else begin
      if (init_wait != '0) init_wait <= init_wait - 1'b1;
      init_issue <= INIT_ISSUE_NONE;
      case (init_state)
        INIT_POWER_UP: if (init_wait == '0 || !power_up_pending) init_state <= INIT_PRECHARGE;
        INIT_PRECHARGE: begin
          init_issue <= INIT_ISSUE_PRECHARGE;
          init_wait <= 15'(T_RP - 1);
          init_refreshes <= 4'(INIT_REFRESHES);
          init_state <= INIT_REFRESH;
        end
        INIT_REFRESH: begin
          if (init_wait == '0) begin
            init_issue <= INIT_ISSUE_REFRESH;
            init_wait <= 15'(T_RFC - 1);
            init_refreshes <= init_refreshes - 1'b1;
            if (init_refreshes == 4'd1) init_state <= INIT_MODE;
          end
        end
        INIT_MODE: begin
          if (init_wait == '0) begin
            init_issue <= INIT_ISSUE_MODE;
            init_wait <= 15'(T_MRD - 1);
            init_state <= INIT_SETTLE;
          end
        end
        INIT_SETTLE: if (init_wait == '0) init_state <= INIT_DONE;
        default: ;
      endcase
    end
  end

  assign initialized = init_state == INIT_DONE;

  // decision

  always_comb begin
    closing_ready = 1'b0;
    closing_bank = '0;
    for (int b = 3; b >= 0; b--) begin
      if (bank_closable[b]) begin
        closing_ready = 1'b1;
        closing_bank = 2'(b);
      end
    end
    all_closed = bank_open == '0;
    all_active_ready = &active_ready;
    precharge_blocked = |bank_blocking;
  end

  // start_ready holds the staged command's own start terms: it has been in place for a cycle, the
  // bridge was up, and it is a write or the read data FIFO has room for a page. A page read reaches
  // the occupancy four cycles after its start and no command is shorter than nine cycles, so the
  // room is current at every start. Taking these terms from a flop keeps start_command one gate
  // ahead of the registers that it loads.
  logic start_ready, issue_active_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) start_ready <= 1'b0;
    else start_ready <= next_valid && !start_command && bridge_up
                        && (command_valid && command_ready ? command.write : next_command.write
                            || read_occupancy <= 11'(CREDIT_LIMIT));
  end

  assign start_command = initialized && !refresh_pending && bridge_up && start_ready && !current_active
                         && !issue_active_next;

  assign current_bank_free = bank_free[current_bank];
  assign next_bank_free = bank_startable[next_bank];
  assign write_data_ok = write_follows ? queue_count >= 3'd2 && !current_last : queue_count != '0;

  // every candidate is a short AND of registered flags
  assign read_candidate = current_active && !current_write && current_open && current_access_ready
                          && read_read_ready;
  assign write_candidate = current_active && current_write && current_open && current_access_ready
                           && read_write_ready && write_data_ok;
  assign precharge_candidate = closing_ready;

  // no other command is decided in the cycle before a page read's next READ, because the cycle
  // after any issue decides nothing and the READ would slip by one
  assign read_slot_next = read_read_soon && current_active && !current_write && current_open;
  assign activate_current_candidate = current_active && !current_open && current_bank_free
                                      && row_to_row_ready;
  assign refresh_candidate = refresh_pending && !current_active && all_closed && all_active_ready;
  assign precharge_all_candidate = refresh_pending && !current_active && !all_closed && !precharge_blocked;
  assign activate_next_candidate = current_active && bridge_up && next_valid && !next_opened
                                   && !refresh_pending && next_bank != current_bank && next_bank_free
                                   && row_to_row_ready;

  always_comb begin
    decision = ISSUE_NONE;
    if (write_candidate && (issue_free || write_follows)) decision = ISSUE_WRITE;
    else if (!issue_free) decision = ISSUE_NONE;
    else if (read_candidate) decision = ISSUE_READ;
    else if (read_slot_next) decision = ISSUE_NONE;
    else if (precharge_candidate) decision = ISSUE_PRECHARGE;
    else if (activate_current_candidate) decision = ISSUE_ACTIVE_CURRENT;
    else if (precharge_all_candidate) decision = ISSUE_PRECHARGE_ALL;
    else if (refresh_candidate) decision = ISSUE_REFRESH;
    else if (activate_next_candidate) decision = ISSUE_ACTIVE_NEXT;
  end

  // issue_free, write_follows and issue_active_next are copies of the issue decode in their own
  // flops, which keeps the decision off the logic that the write queue shares with the issue register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue <= ISSUE_NONE;
      issue_free <= 1'b1;
      write_follows <= 1'b0;
      issue_active_next <= 1'b0;
      precharge_bank <= '0;
    end else begin
      issue <= decision;
      issue_free <= decision == ISSUE_NONE;
      write_follows <= decision == ISSUE_WRITE;
      issue_active_next <= decision == ISSUE_ACTIVE_NEXT;
      precharge_bank <= closing_bank;
    end
  end

`ifndef SYNTHESIS
  bit reset_seen;

  initial reset_seen = 1'b0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) reset_seen <= 1'b1;
  end

  // the terms that start_ready and the bank flags stand for, kept in flops of the simulation only
  logic  next_prepared, read_credit;
  string instance_name;

  initial instance_name = $sformatf("%m");

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_prepared <= 1'b0;
      read_credit <= 1'b0;
    end else begin
      next_prepared <= next_valid && !start_command && bridge_up;
      read_credit <= read_occupancy <= 11'(CREDIT_LIMIT);
    end
  end

  always_ff @(posedge clk) begin
    if (reset_seen && (issue_free != (issue == ISSUE_NONE) || write_follows != (issue == ISSUE_WRITE)
                       || issue_active_next != (issue == ISSUE_ACTIVE_NEXT)))
      $error("sdram_controller %m: issue flags differ from the issue register");
    if (reset_seen && start_ready != (next_prepared && (next_command.write || read_credit)))
      $error("sdram_controller %m: start_ready differs from the terms it stands for");
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      if (reset_seen && active_ready[b] != (active_wait[b] == '0))
        $error("sdram_controller %s: the ready flag of bank %0d differs from its wait", instance_name, b);
      if (reset_seen && (bank_free[b] != (!bank_open[b] && active_ready[b])
                         || bank_startable[b] != (!bank_open[b] && !bank_closing[b] && active_ready[b])
                         || bank_closable[b] != (bank_closing[b] && precharge_wait[b] == '0)
                         || bank_blocking[b] != (bank_open[b] && precharge_wait[b] != '0)))
        $error("sdram_controller %s: the decision flags of bank %0d differ from its state", instance_name, b);
    end
  end
`endif

  // issue: command state and waits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_valid <= 1'b0;
      next_opened <= 1'b0;
      next_command <= '0;
      next_column <= '0;
      next_words <= '0;
      current_active <= 1'b0;
      current_write <= 1'b0;
      current_open <= 1'b0;
      current_last <= 1'b0;
      current_final <= 1'b0;
      current_access_wait <= '0;
      current_access_ready <= 1'b1;
      current_bank <= '0;
      current_row <= '0;
      current_column <= '0;
      current_left <= '0;
      refresh_timer <= '0;
      refresh_pending <= 1'b0;
    end else begin
      if (command_valid && command_ready) begin
        next_valid <= 1'b1;
        next_command <= command;
      end

      // column and length a cycle after the command lands, off the block RAM path
      if (next_command.write) begin
        next_column <= {next_command.first_slot, 3'b000} + 9'(next_command.first_slot);
        next_words <= {next_command.count, 3'b000} + 9'(next_command.count);
      end else begin
        next_column <= '0;
        next_words <= 9'(PAGE_BURSTS);
      end

      if (start_command) begin
        next_valid <= 1'b0;
        next_opened <= 1'b0;
        current_active <= 1'b1;
        current_write <= next_command.write;
        current_open <= next_opened;
        current_bank <= next_bank;
        current_row <= next_row;
        current_access_wait <= access_wait[next_bank] - 4'(access_wait[next_bank] != '0);
        current_access_ready <= access_wait[next_bank] <= 4'd1;
        current_column <= next_column;
        current_left <= next_words;
        current_last <= 1'b0;
        current_final <= next_words == 9'd1;
      end

      // a flushed command leaves its row to be closed
      if (!bridge_up) begin
        next_valid <= 1'b0;
        next_opened <= 1'b0;
      end

      if (!start_command) begin
        current_access_wait <= current_access_wait - 4'(current_access_wait != '0);
        current_access_ready <= current_access_wait <= 4'd1;
      end

      if (initialized) begin
        if (refresh_timer != '1) refresh_timer <= refresh_timer + 1'b1;
        if (refresh_timer >= 10'(REFRESH_INTERVAL - REFRESH_MARGIN)) refresh_pending <= 1'b1;
      end

      case (issue)
        ISSUE_READ, ISSUE_WRITE: begin
          current_column <= current_column + (issue == ISSUE_READ ? 9'(BURST_LENGTH) : 9'd1);
          current_left <= current_left - 1'b1;
          current_last <= current_left == 9'd2;
          // current_final is current_left == 1 kept in a flop, which takes the count compare off
          // the bank_closing path
          current_final <= current_left == 9'd2;
          if (current_final) current_active <= 1'b0;
        end
        ISSUE_ACTIVE_CURRENT: begin
          current_open <= 1'b1;
          current_access_wait <= WAIT_ROW_TO_COLUMN;
          current_access_ready <= WAIT_ROW_TO_COLUMN == '0;
        end
        ISSUE_ACTIVE_NEXT: if (bridge_up) next_opened <= 1'b1;
        ISSUE_PRECHARGE_ALL: next_opened <= 1'b0;
        ISSUE_REFRESH: begin
          refresh_timer <= '0;
          refresh_pending <= 1'b0;
        end
        default: ;
      endcase
    end
  end

  // bank rows
  // A flushed command leaves its opened row to be closed, and so does the last access of a command.
  always_comb begin
    bank_open_next = bank_open;
    bank_closing_next = bank_closing;
    if (!bridge_up && next_opened) bank_closing_next[next_bank] = 1'b1;

    case (issue)
      ISSUE_READ, ISSUE_WRITE: if (current_final) bank_closing_next[current_bank] = 1'b1;
      ISSUE_PRECHARGE: begin
        bank_open_next[precharge_bank] = 1'b0;
        bank_closing_next[precharge_bank] = 1'b0;
      end
      ISSUE_ACTIVE_CURRENT: bank_open_next[current_bank] = 1'b1;
      ISSUE_ACTIVE_NEXT: begin
        bank_open_next[next_bank] = 1'b1;
        if (!bridge_up) bank_closing_next[next_bank] = 1'b1;
      end
      ISSUE_PRECHARGE_ALL: begin
        bank_open_next = '0;
        bank_closing_next = '0;
      end
      default: ;
    endcase
  end

  // per-bank waits, each with a registered ready, and the bank terms of the decision in flops of
  // their own, formed from the next row state and readies
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_open <= '0;
      bank_closing <= '0;
      active_wait <= '0;
      access_wait <= '0;
      precharge_wait <= '0;
      active_ready <= '1;
      bank_free <= '1;
      bank_startable <= '1;
      bank_closable <= '0;
      bank_blocking <= '0;
    end else begin
      bank_open <= bank_open_next;
      bank_closing <= bank_closing_next;

      for (int b = 0; b < 4; b++) begin
        logic [3:0] active_next, access_next, precharge_next;
        logic       opened, accessed, precharged, active_ready_next, precharge_ready_next;

        // each issue names its bank by its own field, so no bank select sits in front of the compare
        opened = issue == ISSUE_ACTIVE_NEXT ? next_bank == 2'(b) : current_bank == 2'(b);
        accessed = current_bank == 2'(b);
        precharged = precharge_bank == 2'(b);
        active_next = active_wait[b] - 4'(active_wait[b] != '0);
        access_next = access_wait[b] - 4'(access_wait[b] != '0);
        precharge_next = precharge_wait[b] - 4'(precharge_wait[b] != '0);

        case (issue)
          ISSUE_ACTIVE_CURRENT, ISSUE_ACTIVE_NEXT: begin
            if (opened) begin
              active_next = WAIT_ROW_CYCLE;
              access_next = WAIT_ROW_TO_COLUMN;
              precharge_next = WAIT_ROW_ACTIVE;
            end
          end
          ISSUE_READ: begin
            if (accessed && precharge_next < WAIT_READ_PRECHARGE) precharge_next = WAIT_READ_PRECHARGE;
          end
          ISSUE_WRITE: begin
            if (accessed && precharge_next < WAIT_WRITE_PRECHARGE) precharge_next = WAIT_WRITE_PRECHARGE;
          end
          ISSUE_PRECHARGE: begin
            if (precharged && active_next < WAIT_PRECHARGE) active_next = WAIT_PRECHARGE;
          end
          ISSUE_PRECHARGE_ALL: begin
            if (active_next < WAIT_PRECHARGE) active_next = WAIT_PRECHARGE;
          end
          ISSUE_REFRESH: active_next = WAIT_REFRESH;
          default: ;
        endcase

        active_wait[b] <= active_next;
        access_wait[b] <= access_next;
        precharge_wait[b] <= precharge_next;

        // each ready equals its next wait being zero, taken from the wait register and the
        // issue decode rather than from the next wait, which keeps the bank compare off a
        // chain of subtract, compare and select: the next wait is zero when the count reaches
        // zero and no issue loads a nonzero wait, or when an issue loads a zero wait
        active_ready_next = (issue == ISSUE_ACTIVE_CURRENT || issue == ISSUE_ACTIVE_NEXT) && opened
                            ? WAIT_ROW_CYCLE == '0
                            : issue == ISSUE_REFRESH
                            ? WAIT_REFRESH == '0
                            : active_wait[b] <= 4'd1
                              && !(issue == ISSUE_PRECHARGE && precharged && WAIT_PRECHARGE != '0)
                              && !(issue == ISSUE_PRECHARGE_ALL && WAIT_PRECHARGE != '0);
        precharge_ready_next = (issue == ISSUE_ACTIVE_CURRENT || issue == ISSUE_ACTIVE_NEXT) && opened
                               ? WAIT_ROW_ACTIVE == '0
                               : precharge_wait[b] <= 4'd1
                                 && !(issue == ISSUE_READ && accessed && WAIT_READ_PRECHARGE != '0)
                                 && !(issue == ISSUE_WRITE && accessed && WAIT_WRITE_PRECHARGE != '0);
        active_ready[b] <= active_ready_next;
        bank_free[b] <= !bank_open_next[b] && active_ready_next;
        bank_startable[b] <= !bank_open_next[b] && !bank_closing_next[b] && active_ready_next;
        bank_closable[b] <= bank_closing_next[b] && precharge_ready_next;
        bank_blocking[b] <= bank_open_next[b] && !precharge_ready_next;
      end
    end
  end

  // bus waits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_to_row_wait <= '0;
      read_read_wait <= '0;
      read_write_wait <= '0;
      row_to_row_ready <= 1'b1;
      read_read_ready <= 1'b1;
      read_read_soon <= 1'b0;
      read_write_ready <= 1'b1;
    end else begin
      logic [3:0] row_next, read_next, turnaround_next;

      row_next = row_to_row_wait - 4'(row_to_row_wait != '0);
      read_next = read_read_wait - 4'(read_read_wait != '0);
      turnaround_next = read_write_wait - 4'(read_write_wait != '0);
      if (issue == ISSUE_ACTIVE_CURRENT || issue == ISSUE_ACTIVE_NEXT) row_next = WAIT_ROW_TO_ROW;
      if (issue == ISSUE_READ) begin
        read_next = WAIT_READ_READ;
        turnaround_next = WAIT_READ_WRITE;
      end

      row_to_row_wait <= row_next;
      read_read_wait <= read_next;
      read_write_wait <= turnaround_next;
      row_to_row_ready <= row_next == '0;
      read_read_ready <= read_next == '0;
      read_read_soon <= read_next == 4'd1;
      read_write_ready <= turnaround_next == '0;
    end
  end

  // write_started rises with the first WRITE of each load at the command outputs, so it counts the
  // loads of which a WRITE reaches the pads. Every command starts from an idle cycle, and the flag
  // takes only registered inputs, which keeps it off the decision path.
  logic current_unwritten;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) current_unwritten <= 1'b1;
    else if (!current_active) current_unwritten <= 1'b1;
    else if (issue == ISSUE_WRITE) current_unwritten <= 1'b0;
  end

  // command outputs
  // The board reset is held from power-up, which an event-driven simulator sees as no edge at
  // all, so the reset values are also the start values.
  initial begin
    {sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n} = 4'b1111;
    sdram_cke = 1'b1;
    sdram_ba = '0;
    sdram_address = '0;
    sdram_dqm = '1;
    sdram_dq_out = '0;
    sdram_dq_oe = 1'b0;
    write_started = 1'b0;
  end

  // The domain reset is taken on an edge, so the I/O registers behind these flops load the
  // deselect on the next edge and never see a command that a clear reaches bit by bit. Only the
  // board reset clears them at once, so the pads load the deselect at the first edge after
  // power-up. The part is initialised again after it, from its power-up wait. The DQ enable
  // leads the data by one cycle and falls a cycle after the last word of a write run.
  always_ff @(posedge clk or negedge power_rst_n) begin
    if (!power_rst_n) begin
      {sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n} <= 4'b1111;
      sdram_cke <= 1'b1;
      sdram_ba <= '0;
      sdram_address <= '0;
      sdram_dqm <= '1;
      sdram_dq_out <= '0;
      sdram_dq_oe <= 1'b0;
      write_started <= 1'b0;
    end else if (!rst_n) begin
      {sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n} <= 4'b1111;
      sdram_cke <= 1'b1;
      sdram_ba <= '0;
      sdram_address <= '0;
      sdram_dqm <= '1;
      sdram_dq_out <= '0;
      sdram_dq_oe <= 1'b0;
      write_started <= 1'b0;
    end else begin
      sdram_cke <= 1'b1;
      write_started <= issue == ISSUE_WRITE && current_unwritten;
      {sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n} <= COMMAND_NOP;
      sdram_dq_oe <= decision == ISSUE_WRITE || write_follows;
      sdram_dqm <= initialized ? 4'h0 : 4'hF;

      case (init_issue)
        INIT_ISSUE_PRECHARGE: begin
          {sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n} <= COMMAND_PRECHARGE;
          sdram_address <= 13'h0400;
        end
        INIT_ISSUE_REFRESH: {sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n} <= COMMAND_REFRESH;
        INIT_ISSUE_MODE: begin
          {sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n} <= COMMAND_MODE;
          sdram_ba <= '0;
          sdram_address <= MODE_REGISTER;
        end
        default: ;
      endcase

      case (issue)
        ISSUE_READ: begin
          {sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n} <= COMMAND_READ;
          sdram_ba <= current_bank;
          sdram_address <= {4'b0000, current_column};
        end
        ISSUE_WRITE: begin
          {sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n} <= COMMAND_WRITE;
          sdram_ba <= current_bank;
          sdram_address <= {4'b0000, current_column};
          sdram_dq_out <= queue_word[0];
        end
        ISSUE_PRECHARGE: begin
          {sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n} <= COMMAND_PRECHARGE;
          sdram_ba <= precharge_bank;
          sdram_address <= 13'h0000;
        end
        ISSUE_ACTIVE_CURRENT, ISSUE_ACTIVE_NEXT: begin
          {sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n} <= COMMAND_ACTIVE;
          sdram_ba <= issue == ISSUE_ACTIVE_NEXT ? next_bank : current_bank;
          sdram_address <= issue == ISSUE_ACTIVE_NEXT ? next_row : current_row;
        end
        ISSUE_PRECHARGE_ALL: begin
          {sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n} <= COMMAND_PRECHARGE;
          sdram_address <= 13'h0400;
        end
        ISSUE_REFRESH: begin
          {sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n} <= COMMAND_REFRESH;
        end
        default: ;
      endcase
    end
  end

  // read return and packing
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pipe <= '0;
      capture_left <= '0;
      capture_active <= 1'b0;
      low_word <= '0;
      read_data_valid <= 1'b0;
      read_data <= '0;
      reserved_entries <= '0;
      read_started <= 1'b0;
      write_done_pipe <= '0;
    end else begin
      read_pipe <= {read_pipe[READ_RETURN-2:0], issue == ISSUE_READ};

      if (read_pipe[READ_RETURN-1]) begin
        capture_active <= 1'b1;
        capture_left <= 3'(BURST_LENGTH - 1);
      end else if (capture_left != '0) begin
        capture_left <= capture_left - 1'b1;
      end else begin
        capture_active <= 1'b0;
      end

      read_data_valid <= 1'b0;
      if (read_pipe[READ_RETURN-1] || capture_active && capture_left != '0) begin
        if (read_pipe[READ_RETURN-1] || !capture_left[0]) begin
          low_word <= sdram_dq_in;
        end else begin
          read_data_valid <= 1'b1;
          read_data <= {sdram_dq_in, low_word};
        end
      end

      read_started <= start_command && !next_command.write;
      case ({read_started, read_data_valid})
        2'b10: reserved_entries <= reserved_entries + 10'(PAGE_ENTRIES);
        2'b11: reserved_entries <= reserved_entries + 10'(PAGE_ENTRIES - 1);
        2'b01: reserved_entries <= reserved_entries - 1'b1;
        default: ;
      endcase

      write_done_pipe <= {write_done_pipe[0], issue == ISSUE_WRITE && current_final};
    end
  end

  assign write_done = write_done_pipe[1];

  assign idle = !current_active && issue_free && read_pipe == '0 && !capture_active
                && !read_data_valid;

endmodule
