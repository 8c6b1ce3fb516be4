module trace_capture
  import trace_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,

  input  logic [DATA_WIDTH-1:0]      probe_data [GROUPS],
  input  logic [GROUPS-1:0]          probe_qualifier,
  input  logic [1:0]                 external_level,

  input  logic [2:0]                 group_select,
  input  logic [DATA_WIDTH-1:0]      compare_value [2],
  input  logic [DATA_WIDTH-1:0]      compare_mask [2],
  input  logic [3:0]                 first_sources,
  input  logic [3:0]                 second_sources,
  input  logic [15:0]                second_count,
  input  logic [ADDRESS_WIDTH-1:0]   pre_trigger_depth,
  input  logic [ADDRESS_WIDTH:0]     post_trigger_count,
  input  logic                       arm,
  input  logic                       stop,
  input  logic                       software_trigger,

  output logic [1:0]                 write_enable,
  output logic [ADDRESS_WIDTH-2:0]   write_address [2],
  output logic [ENTRY_WIDTH-1:0]     write_data [2],

  output capture_state_t             state,
  output logic                       busy,
  output logic                       finished,
  output logic                       triggered,
  output logic                       stopped,
  output logic [15:0]                capture_number,
  output logic [2:0]                 capture_group,
  output logic [ADDRESS_WIDTH-1:0]   capture_start,
  output logic [ADDRESS_WIDTH:0]     capture_count,
  output logic [ADDRESS_WIDTH-1:0]   trigger_index
);

  localparam logic [ADDRESS_WIDTH:0] FULL = (ADDRESS_WIDTH + 1)'(ENTRIES);

  // probe select
  // the group is the one latched at the arm, which the header reports, so a TRACE_GROUP write
  // during a capture applies to the next one. The arming cycles flush the two select stages.
  logic [DATA_WIDTH-1:0] selected_data;
  logic selected_qualifier;
  logic [1:0] external_previous, selected_external;

  always_ff @(posedge clk) selected_data <= probe_data[capture_group];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      selected_qualifier <= 1'b0;
      external_previous <= '0;
      selected_external <= '0;
    end else begin
      selected_qualifier <= probe_qualifier[capture_group];
      external_previous <= external_level;
      selected_external <= external_level & ~external_previous;
    end
  end

  // comparators
  logic [DATA_WIDTH-1:0] sample_data;
  logic sample_qualifier;
  logic [1:0] sample_match, sample_external;

  always_ff @(posedge clk) sample_data <= selected_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_qualifier <= 1'b0;
      sample_match <= '0;
      sample_external <= '0;
    end else begin
      sample_qualifier <= selected_qualifier;
      for (int c = 0; c < 2; c++)
        sample_match[c] <= selected_qualifier && ((selected_data ^ compare_value[c]) & compare_mask[c]) == '0;
      sample_external <= selected_external;
    end
  end

  // the stop acts a cycle after its pulse, on the sample of the write's own cycle, as the
  // software trigger does
  logic stop_now;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) stop_now <= 1'b0;
    else stop_now <= stop;
  end

  // sequencer conditions
  logic [TIMESTAMP_WIDTH-1:0] timestamp;
  logic [WRAP_COUNT_WIDTH-1:0] wrap_count;
  logic [ADDRESS_WIDTH-1:0] write_pointer, trigger_address;
  logic [ADDRESS_WIDTH:0] pre_count, pre_kept, post_remaining, post_stored;
  logic [15:0] second_remaining;
  logic [3:0] settle_count;
  logic trigger_pending, wrap_pending;

  logic storing, sample_now, wrap_now, timestamp_wraps;
  logic [3:0] events;
  logic first_met, second_met, trigger_now;
  logic [1:0] entries_now;
  logic post_fits, commit;

  assign storing = state == CAPTURE_FIRST || state == CAPTURE_SECOND || state == CAPTURE_POST;
  assign timestamp_wraps = &timestamp;
  assign sample_now = storing && sample_qualifier;
  assign wrap_now = sample_now && wrap_pending;
  assign entries_now = {1'b0, sample_now} + {1'b0, wrap_now};
  assign events = {sample_external, sample_match};
  assign first_met = first_sources == '0 || (first_sources & events) != '0;
  assign second_met = (second_sources & events) != '0;
  assign trigger_now = (state == CAPTURE_FIRST || state == CAPTURE_SECOND)
                       && (trigger_pending || (state == CAPTURE_SECOND && second_met && second_remaining == 16'd1));
  assign post_fits = (ADDRESS_WIDTH + 1)'(entries_now) <= post_remaining;
  assign commit = storing && !arm && !stop_now && (state != CAPTURE_POST || post_fits);

  // depths at the trigger
  logic [ADDRESS_WIDTH:0] pre_total, pre_kept_now, post_wanted, post_room, post_limit;
  logic done_at_trigger;

  always_comb begin
    pre_total = pre_count == FULL ? FULL : pre_count + (ADDRESS_WIDTH + 1)'(wrap_now);
    pre_kept_now = pre_total < {1'b0, pre_trigger_depth} ? pre_total : {1'b0, pre_trigger_depth};
    if (post_trigger_count == '0) post_wanted = (ADDRESS_WIDTH + 1)'(1);
    else if (post_trigger_count > FULL) post_wanted = FULL;
    else post_wanted = post_trigger_count;
    post_room = FULL - pre_kept_now;
    post_limit = post_wanted < post_room ? post_wanted : post_room;
    done_at_trigger = sample_now && (post_wanted == (ADDRESS_WIDTH + 1)'(1) || pre_kept_now == FULL - 1'b1);
  end

  // capture state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= CAPTURE_IDLE;
      finished <= 1'b0;
      triggered <= 1'b0;
      stopped <= 1'b0;
      trigger_pending <= 1'b0;
      capture_number <= '0;
      capture_group <= '0;
      settle_count <= '0;
      timestamp <= '0;
      wrap_count <= '0;
      wrap_pending <= 1'b0;
      write_pointer <= '0;
      trigger_address <= '0;
      pre_count <= '0;
      pre_kept <= '0;
      post_remaining <= '0;
      post_stored <= '0;
      second_remaining <= '0;
    end else begin
      finished <= 1'b0;
      if (software_trigger) trigger_pending <= 1'b1;
      if (storing) timestamp <= timestamp + 1'b1;

      if (commit) begin
        write_pointer <= write_pointer + ADDRESS_WIDTH'(entries_now);
        if (sample_now) begin
          wrap_count <= WRAP_COUNT_WIDTH'(timestamp_wraps);
          wrap_pending <= timestamp_wraps;
        end else if (timestamp_wraps && wrap_count != '1) begin
          wrap_count <= wrap_count + 1'b1;
          wrap_pending <= 1'b1;
        end
      end

      if (arm) begin
        state <= CAPTURE_ARMING;
        settle_count <= 4'(ARM_SETTLE_CYCLES - 1);
        capture_number <= capture_number + 1'b1;
        capture_group <= group_select;
        triggered <= 1'b0;
        stopped <= 1'b0;
        trigger_pending <= software_trigger;
      end else begin
        case (state)
          CAPTURE_ARMING: begin
            timestamp <= '0;
            wrap_count <= '0;
            wrap_pending <= 1'b0;
            write_pointer <= '0;
            pre_count <= '0;
            pre_kept <= '0;
            post_stored <= '0;
            second_remaining <= second_count == '0 ? 16'd1 : second_count;
            settle_count <= settle_count - 1'b1;
            if (stop_now) begin
              state <= CAPTURE_DONE;
              stopped <= 1'b1;
              finished <= 1'b1;
            end else if (settle_count == '0) begin
              state <= CAPTURE_FIRST;
            end
          end

          CAPTURE_FIRST, CAPTURE_SECOND: begin
            if (stop_now) begin
              state <= CAPTURE_DONE;
              stopped <= 1'b1;
              finished <= 1'b1;
            end else if (trigger_now) begin
              triggered <= 1'b1;
              trigger_pending <= 1'b0;
              trigger_address <= write_pointer + ADDRESS_WIDTH'(wrap_now);
              pre_kept <= pre_kept_now;
              post_stored <= (ADDRESS_WIDTH + 1)'(sample_now);
              post_remaining <= post_limit - (ADDRESS_WIDTH + 1)'(sample_now);
              if (done_at_trigger) begin
                state <= CAPTURE_DONE;
                finished <= 1'b1;
              end else begin
                state <= CAPTURE_POST;
              end
            end else begin
              pre_count <= pre_count + (ADDRESS_WIDTH + 1)'(entries_now) > FULL
                           ? FULL : pre_count + (ADDRESS_WIDTH + 1)'(entries_now);
              if (state == CAPTURE_FIRST && first_met) state <= CAPTURE_SECOND;
              if (state == CAPTURE_SECOND && second_met) second_remaining <= second_remaining - 1'b1;
            end
          end

          CAPTURE_POST: begin
            if (stop_now) begin
              state <= CAPTURE_DONE;
              stopped <= 1'b1;
              finished <= 1'b1;
            end else if (entries_now != '0) begin
              if (post_fits) begin
                post_stored <= post_stored + (ADDRESS_WIDTH + 1)'(entries_now);
                post_remaining <= post_remaining - (ADDRESS_WIDTH + 1)'(entries_now);
              end
              // a wrap entry and its sample that no longer fit end the capture together
              if (!post_fits || post_remaining == (ADDRESS_WIDTH + 1)'(entries_now)) begin
                state <= CAPTURE_DONE;
                finished <= 1'b1;
              end
            end
          end

          default: ;
        endcase
      end
    end
  end

  assign busy = state == CAPTURE_ARMING || storing;

  // buffer writes
  logic [ENTRY_WIDTH-1:0] sample_entry, wrap_entry, first_entry;
  logic [ADDRESS_WIDTH-2:0] second_row;

  assign sample_entry = {1'b0, timestamp, sample_data};
  assign wrap_entry = {1'b1, timestamp, (DATA_WIDTH - WRAP_COUNT_WIDTH)'(0), wrap_count};
  assign first_entry = wrap_now ? wrap_entry : sample_entry;
  assign second_row = write_pointer[ADDRESS_WIDTH-1:1] + (ADDRESS_WIDTH - 1)'(write_pointer[0]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) write_enable <= '0;
    else begin
      for (int b = 0; b < 2; b++) begin
        if (write_pointer[0] == b[0]) write_enable[b] <= commit && entries_now != '0;
        else write_enable[b] <= commit && entries_now == 2'd2;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (write_pointer[0] == b[0]) begin
        write_address[b] <= write_pointer[ADDRESS_WIDTH-1:1];
        write_data[b] <= first_entry;
      end else begin
        write_address[b] <= second_row;
        write_data[b] <= sample_entry;
      end
    end
  end

  // stored capture, oldest entry first
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_start <= '0;
      capture_count <= '0;
      trigger_index <= '0;
    end else if (triggered) begin
      capture_start <= trigger_address - pre_kept[ADDRESS_WIDTH-1:0];
      capture_count <= pre_kept + post_stored;
      trigger_index <= pre_kept[ADDRESS_WIDTH-1:0];
    end else begin
      capture_start <= write_pointer - pre_count[ADDRESS_WIDTH-1:0];
      capture_count <= pre_count;
      trigger_index <= '0;
    end
  end

endmodule
