module angle_generator
  import angle_pkg::*;
#(
  parameter int ENGINE_INDEX = 0
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        reg_valid,
  input  logic        reg_write,
  input  logic [15:0] reg_address,
  input  logic [31:0] reg_write_data,
  output logic        reg_hit,
  output logic [31:0] reg_read_data,

  input  logic        prepare_valid,
  output logic        prepare_ready,
  input  logic        prepare_bank,
  input  logic [31:0] prepare_query_position,
  input  logic [31:0] prepare_first_position,
  input  logic [16:0] prepare_key_count,
  input  logic        prepare_query_set,
  input  logic [7:0][3:0] prepare_query_exponent,
  output logic        prepare_done,
  output logic        rotation_busy,

  output logic        raw_query_read,
  output logic [9:0]  raw_query_address_a,
  output logic [9:0]  raw_query_address_b,
  input  logic [15:0] raw_query_data_a,
  input  logic [15:0] raw_query_data_b,

  output logic        rotated_query_write_valid,
  output logic        rotated_query_write_set,
  output logic [2:0]  rotated_query_write_head,
  output logic [4:0]  rotated_query_write_frequency,
  output logic [17:0] rotated_query_write_a,
  output logic [17:0] rotated_query_write_b,

  input  logic        start,
  input  logic        key_strobe,
  output logic        angle_valid,
  output logic [17:0] angle_cos_0,
  output logic [17:0] angle_sin_0,
  output logic [17:0] angle_cos_1,
  output logic [17:0] angle_sin_1
);

  typedef enum logic {
    TARGET_QUERY_VALUE,
    TARGET_SEED
  } target_t;

  typedef struct packed {
    target_t    target;
    logic [1:0] region;
    logic [4:0] frequency;
    logic       prepare_last;
  } evaluation_tag_t;

  // bank registers
  logic [1:0]  pairing;
  logic        phase_busy;
  logic        phase_write;
  logic [5:0]  phase_write_address;
  logic        phase_read_enable;
  logic [5:0]  phase_read_address;
  logic [31:0] phase_read_data;

  angle_registers #(.ENGINE_INDEX(ENGINE_INDEX)) registers (
    .clk, .rst_n,
    .reg_valid, .reg_write, .reg_address, .reg_write_data, .reg_hit, .reg_read_data,
    .pairing, .phase_busy, .phase_write, .phase_write_address, .phase_read_enable, .phase_read_address,
    .phase_read_data
  );

  // next step
  logic        preparing;
  logic        prepared;
  logic        next_bank;
  logic [31:0] next_query_position;
  logic [31:0] next_first_position;
  logic [16:0] next_key_count;
  logic        prepare_accept;
  logic        evaluations_finished;
  logic        rotation_far;
  logic        rotation_ready;
  logic        last_prepare_written;
  logic [1:0]  bank_waiting;

  // the next step may be offered in the cycle of start, which frees the next-step bank. A step
  // whose model bank still has constants to compute waits here.
  assign prepare_ready = !preparing && (!prepared || start) && !bank_waiting[prepare_bank];
  assign prepare_accept = prepare_valid && prepare_ready;

  always_ff @(posedge clk) begin
    if (prepare_accept) begin
      next_bank <= prepare_bank;
      next_query_position <= prepare_query_position;
      next_first_position <= prepare_first_position;
      next_key_count <= prepare_key_count;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      preparing <= 1'b0;
      prepared <= 1'b0;
      evaluations_finished <= 1'b0;
      rotation_far <= 1'b0;
      prepare_done <= 1'b0;
    end else begin
      prepare_done <= 1'b0;
      if (prepare_accept) begin
        preparing <= 1'b1;
        evaluations_finished <= 1'b0;
        rotation_far <= 1'b0;
      end else if (preparing) begin
        if (last_prepare_written) evaluations_finished <= 1'b1;
        if (rotation_ready) rotation_far <= 1'b1;
        if ((evaluations_finished || last_prepare_written) && (rotation_far || rotation_ready)) begin
          preparing <= 1'b0;
          prepared <= 1'b1;
          prepare_done <= 1'b1;
        end
      end
      if (start) prepared <= 1'b0;
    end
  end

  // running step
  logic        step_bank;
  logic [31:0] step_first_position;
  logic [16:0] step_key_count;
  logic [16:0] key_index;
  logic [1:0]  current_region;
  logic [1:0]  following_region;
  logic [1:0]  step_region;

  // a key_strobe in the cycle of start is the new step's first key, so the
  // strobe sees the step state as start leaves it
  logic [31:0] key_first_position;
  logic [16:0] key_count;
  logic [16:0] key_number;
  logic [1:0]  key_current_region;
  logic        key_bank;
  logic        page_start;
  logic        page_turn;
  logic [17:0] following_page_key;
  logic        following_page_exists;

  assign key_first_position = start ? next_first_position : step_first_position;
  assign key_count = start ? next_key_count : step_key_count;
  assign key_number = start ? '0 : key_index;
  assign key_current_region = start ? step_region : current_region;
  assign key_bank = start ? next_bank : step_bank;

  assign page_start = key_number[4:0] == 5'd0;
  assign page_turn = key_strobe && page_start && key_number != '0;
  assign following_page_key = {1'b0, key_number} + 18'(PAGE_KEYS);
  assign following_page_exists = following_page_key < {1'b0, key_count};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      key_index <= '0;
      current_region <= 2'd0;
      following_region <= 2'd1;
      step_region <= 2'd2;
    end else begin
      if (start) begin
        key_index <= '0;
        current_region <= step_region;
        step_region <= current_region;
      end
      if (key_strobe) key_index <= key_number + 1'b1;
      if (page_turn) begin
        current_region <= following_region;
        following_region <= key_current_region;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      step_bank <= next_bank;
      step_first_position <= next_first_position;
      step_key_count <= next_key_count;
    end
  end

  // page seed fill
  // at start the following region is idle, and at a page turn the region that
  // the page before used is free, because only a page's first key reads seeds.
  // a step that ends early can leave a fill pending, and the next request
  // restarts it in the same region, which is safe because no key reads it
  logic        fill_pending;
  logic        fill_request;
  logic [31:0] fill_request_position;
  logic [1:0]  fill_request_region;
  logic [31:0] fill_position;
  logic [1:0]  fill_region;
  logic        fill_bank;

  // at start the key number reads zero, so one adder serves both cases
  assign fill_request = (start || page_turn) && following_page_exists;
  assign fill_request_position = key_first_position + 32'(following_page_key);
  assign fill_request_region = page_turn ? key_current_region : following_region;

  // evaluator issue
  // arbitration happens only at even frequencies, so both halves of a pair
  // come from one job and the pair writer needs a single holding register
  logic            prepare_job;
  logic            prepare_evaluating;
  logic [4:0]      prepare_frequency;
  logic            prepare_issuing;
  logic            issue_job;
  logic [4:0]      issue_frequency;
  logic            issue_bank;
  logic [4:0]      fill_frequency;
  logic            serving_fill;
  logic            issue_valid;
  logic            issue_fill;
  logic [31:0]     issue_position;
  evaluation_tag_t issue_tag;
  logic [5:0]      issue_read_address;

  // the first value at P is issued in the handshake cycle from the prepare inputs,
  // because every cycle before it adds to the prepare time
  assign prepare_issuing = prepare_accept || prepare_evaluating;
  assign issue_job = prepare_accept ? 1'b0 : prepare_job;
  assign issue_frequency = prepare_accept ? 5'd0 : prepare_frequency;
  assign issue_bank = prepare_accept ? prepare_bank : next_bank;

  always_comb begin
    issue_fill = serving_fill;
    if (!serving_fill && !prepare_issuing && fill_pending) issue_fill = 1'b1;
    issue_valid = !phase_busy && (issue_fill ? fill_pending : prepare_issuing);

    issue_tag.prepare_last = 1'b0;
    if (issue_fill) begin
      issue_position = fill_position;
      issue_tag.target = TARGET_SEED;
      issue_tag.region = fill_region;
      issue_tag.frequency = fill_frequency;
      issue_read_address = {fill_bank, fill_frequency};
    end else begin
      issue_read_address = {issue_bank, issue_frequency};
      issue_tag.frequency = issue_frequency;

      // the values at P go first, so the seed region that the previous step's
      // last key may still read is written at least 40 cycles later
      if (!issue_job) begin
        issue_position = prepare_accept ? prepare_query_position : next_query_position;
        issue_tag.target = TARGET_QUERY_VALUE;
        issue_tag.region = 2'd0;
      end else begin
        issue_position = next_first_position;
        issue_tag.target = TARGET_SEED;
        issue_tag.region = step_region;
        issue_tag.prepare_last = issue_frequency == 5'd31;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prepare_evaluating <= 1'b0;
      prepare_job <= '0;
      prepare_frequency <= '0;
      fill_pending <= 1'b0;
      fill_frequency <= '0;
      serving_fill <= 1'b0;
    end else begin
      if (prepare_accept) begin
        prepare_evaluating <= 1'b1;
        prepare_job <= '0;
        prepare_frequency <= '0;
      end

      if (issue_valid) begin
        serving_fill <= issue_fill && !issue_tag.frequency[0];
        if (issue_fill) begin
          fill_frequency <= fill_frequency + 1'b1;
          if (fill_frequency == 5'd31) fill_pending <= 1'b0;
        end else begin
          prepare_frequency <= issue_frequency + 1'b1;
          if (issue_frequency == 5'd31) begin
            prepare_job <= 1'b1;
            if (issue_job) prepare_evaluating <= 1'b0;
          end
        end
      end

      if (fill_request) begin
        fill_pending <= 1'b1;
        fill_frequency <= '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fill_request) begin
      fill_position <= fill_request_position;
      fill_region <= fill_request_region;
      fill_bank <= start ? next_bank : step_bank;
    end
  end

  // seed evaluator
  logic            result_valid;
  evaluation_tag_t result_tag;
  angle_value_t    result_value;

  seed_evaluator #(.TAG_BITS($bits(evaluation_tag_t))) evaluator (
    .clk, .rst_n,
    .issue_valid,
    .issue_position,
    .issue_tag,
    .phase_increment(phase_read_data),
    .result_valid,
    .result_tag,
    .result_value
  );

  // pair writer
  angle_value_t    even_value;
  logic            pair_write;
  evaluation_tag_t pair_tag;
  angle_pair_t     pair_data;

  always_ff @(posedge clk) begin
    if (result_valid && !result_tag.frequency[0]) even_value <= result_value;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) pair_write <= 1'b0;
    else pair_write <= result_valid && result_tag.frequency[0];
  end

  always_ff @(posedge clk) begin
    pair_tag <= result_tag;
    pair_data <= {result_value, even_value};
  end

  assign last_prepare_written = pair_write && pair_tag.prepare_last;

  // rotation constants by bank
  // a constant is computed only after a write of its increment, so nothing is pending after reset and a
  // bank is complete once all 32 increments are written. Steps on other banks never reach the generator.
  logic [63:0]     constant_pending;
  logic [3:0]      quarter_pending;
  logic [3:0][3:0] quarter_first;
  logic [1:0]      bank_pending;
  logic            preferred_bank;
  logic            selected_bank;
  logic            selected_half;
  logic            next_valid;
  logic [5:0]      next_address;
  logic            constant_read;
  logic            constant_read_returning;
  logic [5:0]      constant_read_address;
  logic            cordic_busy;
  logic            cordic_ending;
  logic            constant_valid;
  logic [5:0]      constant_address;
  constant_value_t constant_value;
  logic [1:0][1:0] constants_in_flight;
  logic [1:0]      bank_written;

  // choice of the next constant, two register stages
  // the lowest pending frequency of each 16-entry quarter is registered first, then the bank of the
  // last offered step is preferred and its lower half taken first. The choice lags the pending bits
  // by two cycles, which is safe because reads are 26 cycles apart, so a read always finds its bit
  // still set and the bit that the read before cleared already gone.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quarter_pending <= '0;
    end else begin
      for (int quarter = 0; quarter < 4; quarter++)
        quarter_pending[quarter] <= |constant_pending[16*quarter +: 16];
    end
  end

  function automatic logic [3:0] lowest_set(input logic [15:0] bits);
    lowest_set = '0;
    for (int index = 15; index >= 0; index--)
      if (bits[index]) lowest_set = 4'(index);
  endfunction

  always_ff @(posedge clk) begin
    for (int quarter = 0; quarter < 4; quarter++)
      quarter_first[quarter] <= lowest_set(constant_pending[16*quarter +: 16]);
  end

  assign bank_pending = {|quarter_pending[3:2], |quarter_pending[1:0]};
  assign selected_bank = bank_pending[preferred_bank] ? preferred_bank : !preferred_bank;
  assign selected_half = !quarter_pending[{selected_bank, 1'b0}];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_valid <= 1'b0;
      preferred_bank <= 1'b0;
    end else begin
      next_valid <= bank_pending != 2'b00;
      if (prepare_valid) preferred_bank <= prepare_bank;
    end
  end

  always_ff @(posedge clk) begin
    next_address <= {selected_bank, selected_half, quarter_first[{selected_bank, selected_half}]};
    if (constant_read) constant_read_address <= next_address;
  end

  // increment read
  // the CORDIC reads its increment in its last iteration or while idle, in a cycle that neither the
  // evaluator nor a register access uses, so it never delays them. Write cycles are skipped to avoid
  // reading the address being written.
  assign constant_read = next_valid && !issue_valid && !phase_busy && !phase_write
                         && ((!cordic_busy && !constant_read_returning) || cordic_ending);

  assign phase_read_enable = issue_valid || constant_read;
  assign phase_read_address = issue_valid ? issue_read_address : next_address;

  // a rewrite of an increment whose constant is being computed marks it again, so the table always ends
  // with the constant of the last value written
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      constant_pending <= '0;
      constant_read_returning <= 1'b0;
    end else begin
      constant_read_returning <= constant_read;
      if (constant_read) constant_pending[next_address] <= 1'b0;
      if (phase_write) constant_pending[phase_write_address] <= 1'b1;
    end
  end

  // bank wait
  // a bank waits from the write of an increment until the table write of its constant. The quarter
  // bits show a write from the second cycle after it, so the registered write covers the first.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      constants_in_flight <= '0;
      bank_written <= '0;
    end else begin
      for (int bank = 0; bank < 2; bank++) begin
        constants_in_flight[bank] <= constants_in_flight[bank]
                                     + 2'(constant_read && next_address[5] == 1'(bank))
                                     - 2'(constant_valid && constant_address[5] == 1'(bank));
        bank_written[bank] <= phase_write && phase_write_address[5] == 1'(bank);
      end
    end
  end

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank_waiting
    assign bank_waiting[bank] = bank_pending[bank] || constants_in_flight[bank] != 2'd0 || bank_written[bank];
  end

  rotation_cordic #(.TAG_BITS(6)) cordic (
    .clk, .rst_n,
    .load(constant_read_returning),
    .load_tag(constant_read_address),
    .phase_increment(phase_read_data),
    .busy(cordic_busy),
    .ending(cordic_ending),
    .result_valid(constant_valid),
    .result_tag(constant_address),
    .result_value(constant_value)
  );

  // query rotation
  // prepare_done comes before the last rotated pairs are written, see ROTATION_TAIL
  query_rotator rotator (
    .clk, .rst_n,
    .begin_step(prepare_accept),
    .split_half(pairing[prepare_bank]),
    .query_set(prepare_query_set),
    .query_exponent(prepare_query_exponent),
    .value_write_enable(result_valid && result_tag.target == TARGET_QUERY_VALUE),
    .value_write_address(result_tag.frequency),
    .value_write_data(result_value),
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
    .busy(rotation_busy),
    .start_ready(rotation_ready)
  );

  // recurrence
  angle_recurrence recurrence (
    .clk, .rst_n,
    .key_strobe,
    .page_start,
    .seed_region(page_turn ? following_region : key_current_region),
    .bank(key_bank),
    .seed_write_enable(pair_write && pair_tag.target == TARGET_SEED),
    .seed_write_address({pair_tag.region, pair_tag.frequency[4:1]}),
    .seed_write_data(pair_data),
    .constant_write_enable(constant_valid),
    .constant_write_address(constant_address),
    .constant_write_data(constant_value),
    .angle_valid,
    .angle_cos_0,
    .angle_sin_0,
    .angle_cos_1,
    .angle_sin_1
  );

`ifndef SYNTHESIS
  logic [ANGLE_LATENCY-1:0] strobe_history;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) strobe_history <= '0;
    else strobe_history <= {strobe_history[ANGLE_LATENCY-2:0], key_strobe};
  end

  // flops hold random values until the first reset, so the checks wait for it
  bit reset_seen;

  initial reset_seen = 1'b0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) reset_seen <= 1'b1;
  end

  always @(posedge clk) begin
    if (reset_seen && strobe_history[ANGLE_LATENCY-1] && !angle_valid)
      $error("angle_generator %m: angles do not follow key_strobe by ANGLE_LATENCY");
    if (reset_seen && start && !prepared)
      $error("angle_generator %m: start without a prepared step");
    if (reset_seen && constant_read && !constant_pending[next_address])
      $error("angle_generator %m: constant %0d read without its pending bit", next_address);
  end
`endif

endmodule
