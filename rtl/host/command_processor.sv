module command_processor
  import host_port_pkg::*;
#(
  parameter int STEP_WAIT_CYCLES = 65536,
  parameter int LOAD_TAG_DEPTH_LOG2 = 4
) (
  input  logic        core_clk,
  input  logic        core_rst_n,

  input  logic        frame_valid,
  output logic        frame_ready,
  input  logic [31:0] frame_data,

  input  logic [47:0] mac_address,
  input  logic [31:0] ip_address,
  input  logic [15:0] udp_port,

  output logic        reg_valid,
  output logic        reg_write,
  output logic [15:0] reg_address,
  output logic [31:0] reg_write_data,
  input  logic        reg_hit,
  input  logic [31:0] reg_read_data,

  input  logic        load_expected_write_valid,
  input  logic [31:0] load_expected_write_data,
  output logic [31:0] load_expected,
  output logic [31:0] load_acknowledged,

  output logic        load_command_valid,
  input  logic        load_command_ready,
  output logic [31:0] load_command_sequence,
  output logic [14:0] load_command_page,
  output logic [4:0]  load_command_first_slot,
  output logic [5:0]  load_command_count,
  output logic        load_data_valid,
  input  logic        load_data_ready,
  output logic [31:0] load_data,
  input  logic        load_done_valid,
  input  logic [31:0] load_done_sequence,
  input  logic        memory_reset_event,

  input  logic [1:0]  step_queue_full,
  input  logic [1:0]  step_accept_ready,
  input  logic [1:0]  bank_in_use,
  input  logic        cache_invalid,
  output logic [1:0]  query_valid,
  output logic [31:0] query_data,
  output logic [1:0]  step_valid,
  output logic [15:0] step_tag,
  output logic        step_bank,
  output logic        step_causal,
  output logic        step_sliding_window,
  output logic [15:0] step_sliding_length,
  output logic [31:0] step_query_position,
  output logic [31:0] step_first_position,
  output logic [16:0] step_key_count,
  output logic [14:0] step_base_page,
  output logic [15:0] step_window_first,
  output logic [5:0]  step_window_count,
  output logic [31:0] step_depends_on,

  output logic        reply_valid,
  input  logic        reply_ready,
  output logic        reply_arp,
  output logic [5:0][31:0] reply_word,
  output reply_fill_t reply_fill,
  output logic [8:0]  reply_length,
  output logic [47:0] arp_target_mac,
  output logic [31:0] arp_target_ip,

  output logic [47:0] destination_mac,
  output logic [31:0] destination_ip,
  output logic [15:0] destination_port,

  output logic        acknowledgement_valid,
  input  logic        acknowledgement_take,
  output logic [15:0] acknowledgement_tag,
  input  logic        link_up,

  output logic        frame_dropped_filter,
  output logic        frame_dropped_checksum
);

  typedef enum logic [4:0] {
    HEADER, CHECK, OPCODE, ARGUMENTS, EXECUTE, BUS_REQUEST, BUS_RESPONSE,
    LOAD_WAIT, LOAD_DATA, STEP_WAIT, STEP_QUERIES, STEP_ISSUE, REPLY, SKIP
  } state_t;

  state_t state;

  logic        consume;
  logic [10:0][31:0] header;
  logic [3:0]  header_index;
  logic [9:0]  frame_words_left;
  logic [19:0] checksum_sum;

  logic [8:0]  payload_words, payload_index;
  logic        payload_partial;
  logic [7:0]  opcode, engine_field;
  logic [15:0] tag;
  logic [7:1][31:0] argument;
  logic [2:0]  arguments_needed;
  logic        status_second;
  logic [1:0]  status_steps_0;
  logic [8:0]  transfer_count;
  logic [16:0] wait_count;
  logic [8:0]  load_words;
  logic        load_busy;
  logic        arguments_done;

  assign consume = frame_valid && frame_ready;
  assign arguments_done = payload_index > {6'd0, arguments_needed} || payload_index >= payload_words;

  // word w of the header sits in header[w], so buffer byte b is bits 8b + 7 to 8b
  function automatic logic [7:0] frame_byte(input logic [11*32-1:0] words, input int index);
    return words[8 * (index + 2) +: 8];
  endfunction

  // header fields
  logic [15:0] frame_length, ether_type, total_length, udp_destination, udp_length;
  logic [13:0] fragment;
  logic [15:0] arp_hardware, arp_protocol, arp_operation;
  logic [47:0] frame_destination, frame_source, arp_sender_mac;
  logic [31:0] ip_destination, ip_source, arp_sender_ip, arp_target;
  logic [7:0]  version_length, protocol, arp_sizes_hardware, arp_sizes_protocol;
  logic [15:0] udp_source;
  logic [16:0] checksum_fold;
  logic [15:0] checksum_total;
  logic [15:0] payload_bytes;
  logic        ip_addressed, ip_accepted, arp_accepted;

  always_comb begin
    frame_length = header[0][15:0];
    for (int i = 0; i < 6; i++) begin
      frame_destination[47 - 8*i -: 8] = frame_byte(header, i);
      frame_source[47 - 8*i -: 8] = frame_byte(header, 6 + i);
      arp_sender_mac[47 - 8*i -: 8] = frame_byte(header, 22 + i);
    end
    for (int i = 0; i < 4; i++) begin
      ip_source[31 - 8*i -: 8] = frame_byte(header, 26 + i);
      ip_destination[31 - 8*i -: 8] = frame_byte(header, 30 + i);
      arp_sender_ip[31 - 8*i -: 8] = frame_byte(header, 28 + i);
      arp_target[31 - 8*i -: 8] = frame_byte(header, 38 + i);
    end
    ether_type = {frame_byte(header, 12), frame_byte(header, 13)};
    version_length = frame_byte(header, 14);
    total_length = {frame_byte(header, 16), frame_byte(header, 17)};
    fragment = 14'({frame_byte(header, 20), frame_byte(header, 21)});
    protocol = frame_byte(header, 23);
    udp_source = {frame_byte(header, 34), frame_byte(header, 35)};
    udp_destination = {frame_byte(header, 36), frame_byte(header, 37)};
    udp_length = {frame_byte(header, 38), frame_byte(header, 39)};
    arp_hardware = {frame_byte(header, 14), frame_byte(header, 15)};
    arp_protocol = {frame_byte(header, 16), frame_byte(header, 17)};
    arp_sizes_hardware = frame_byte(header, 18);
    arp_sizes_protocol = frame_byte(header, 19);
    arp_operation = {frame_byte(header, 20), frame_byte(header, 21)};

    checksum_fold = {1'b0, checksum_sum[15:0]} + {13'd0, checksum_sum[19:16]};
    checksum_total = checksum_fold[15:0] + {15'd0, checksum_fold[16]};
    payload_bytes = udp_length - 16'd8;

    ip_addressed = ether_type == 16'h0800 && frame_destination == mac_address
                   && version_length == 8'h45 && fragment == '0
                   && protocol == 8'd17 && ip_destination == ip_address
                   && total_length >= 16'd28 && {1'b0, total_length} + 17'd14 <= {1'b0, frame_length}
                   && udp_destination == udp_port && udp_length == total_length - 16'd20
                   && payload_bytes >= 16'd4;
    ip_accepted = ip_addressed && checksum_total == 16'hFFFF;
    arp_accepted = ether_type == 16'h0806
                   && (frame_destination == mac_address || frame_destination == '1)
                   && arp_hardware == 16'd1 && arp_protocol == 16'h0800
                   && arp_sizes_hardware == 8'd6 && arp_sizes_protocol == 8'd4
                   && arp_operation == 16'd1 && arp_target == ip_address;
  end

  // drops by class for the performance counters
  assign frame_dropped_checksum = state == CHECK && ip_addressed && !ip_accepted;
  assign frame_dropped_filter = state == CHECK && !arp_accepted && !ip_addressed;

  // load sequence and acknowledgement tags
  localparam int TAG_DEPTH = 1 << LOAD_TAG_DEPTH_LOG2;

  logic [LOAD_TAG_DEPTH_LOG2:0] tag_write_pointer, tag_done_pointer, tag_read_pointer;
  logic tag_full, tag_fetch, tag_pending, load_accept;

  assign tag_full = (tag_write_pointer - tag_read_pointer) == (LOAD_TAG_DEPTH_LOG2 + 1)'(TAG_DEPTH);
  assign tag_fetch = !acknowledgement_valid && !tag_pending && tag_done_pointer != tag_read_pointer;
  assign load_accept = state == LOAD_WAIT && !tag_full && load_command_ready && !memory_reset_event;
  assign load_command_valid = state == LOAD_WAIT && !tag_full && !memory_reset_event;
  assign load_busy = tag_write_pointer != tag_done_pointer || state == LOAD_WAIT || state == LOAD_DATA;

  sram_sdp #(.WIDTH(16), .DEPTH(TAG_DEPTH), .LATENCY(1), .KIND("distributed")) tag_store (
    .clk(core_clk),
    .write_enable(load_accept),
    .write_address(tag_write_pointer[LOAD_TAG_DEPTH_LOG2-1:0]),
    .write_data(tag),
    .read_enable(tag_fetch),
    .read_address(tag_read_pointer[LOAD_TAG_DEPTH_LOG2-1:0]),
    .read_data(acknowledgement_tag)
  );

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      load_expected <= 32'd1;
      load_acknowledged <= '0;
      tag_write_pointer <= '0;
      tag_done_pointer <= '0;
      tag_read_pointer <= '0;
      tag_pending <= 1'b0;
      acknowledgement_valid <= 1'b0;
    end else begin
      logic [31:0] acknowledged_next;
      logic [LOAD_TAG_DEPTH_LOG2:0] done_next;

      acknowledged_next = load_done_valid ? load_done_sequence : load_acknowledged;
      done_next = tag_done_pointer;
      if (load_done_valid && tag_done_pointer != tag_write_pointer) done_next = tag_done_pointer + 1'b1;
      load_acknowledged <= acknowledged_next;
      tag_done_pointer <= done_next;

      // a memory reset loses every load that is not yet written. A LOAD_EXPECTED write in the same
      // cycle wins, because the memory path applies it too and no load is in flight then.
      if (memory_reset_event) tag_write_pointer <= done_next;
      if (load_expected_write_valid) begin
        load_expected <= load_expected_write_data;
        load_acknowledged <= load_expected_write_data - 1'b1;
      end else if (memory_reset_event) begin
        load_expected <= acknowledged_next + 1'b1;
      end else if (load_accept) begin
        load_expected <= load_expected + 1'b1;
        tag_write_pointer <= tag_write_pointer + 1'b1;
      end

      tag_pending <= tag_fetch;
      if (tag_pending) acknowledgement_valid <= 1'b1;
      if (acknowledgement_take) begin
        acknowledgement_valid <= 1'b0;
        tag_read_pointer <= tag_read_pointer + 1'b1;
      end
    end
  end

  // argument checks
  logic [31:0] load_sequence, load_first_key, load_count, load_difference;
  logic        load_malformed;
  logic [31:0] step_count;
  logic [16:0] window_end;
  logic [16:0] page_end;
  logic        step_bad, bank_address, bank_refused;

  assign load_sequence = argument[1];
  assign load_first_key = argument[2];
  assign load_count = argument[3];
  assign load_difference = load_sequence - load_expected;
  assign load_words = {load_count[5:0], 3'b000} + {3'd0, load_count[5:0]};
  assign load_malformed = payload_partial || load_count == 0 || load_count > 32
                          || {1'b0, load_first_key[4:0]} + load_count[5:0] > 6'd32
                          || load_first_key[31:20] != '0
                          || payload_words != 9'd4 + load_words;

  assign step_count = argument[4];
  assign window_end = {1'b0, argument[6][15:0]} + {11'd0, argument[6][21:16]};
  assign page_end = {2'b0, argument[5][14:0]} + {5'd0, step_count[16:5]} + {16'd0, step_count[4:0] != 0};
  assign step_bad = engine_field > 8'd1 || step_count == 0 || step_count > 32768
                    || argument[6][21:16] > 6'd32 || {15'd0, window_end} > step_count
                    || page_end > 17'd32768 || (argument[1][2] && argument[1][31:16] == 16'd0);

  assign bank_address = argument[1][15:10] == 6'b000100;
  assign bank_refused = bank_address && bank_in_use[argument[1][9]];

  // bank registers written since reset
  // a bank is set once its four registers and all 32 PHASE_INCREMENT_i have been written on the bus. A core
  // reset returns SCORE_MULTIPLIER to 0, so a bank set by its increments alone would score every key 0.
  logic [63:0]     increment_written;
  logic [7:0]      register_written;
  logic [1:0]      bank_set;
  logic            bank_write;

  assign bank_write = reg_valid && reg_write && reg_address[15:10] == 6'b000100 && reg_address[1:0] == 2'b00;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      increment_written <= '0;
      register_written <= '0;
    end else if (bank_write) begin
      if (reg_address[8:7] == 2'b10) increment_written[{reg_address[9], reg_address[6:2]}] <= 1'b1;
      if (reg_address[8:4] == 5'd0) register_written[{reg_address[9], reg_address[3:2]}] <= 1'b1;
    end
  end

  assign bank_set = {&increment_written[63:32] && &register_written[7:4], &increment_written[31:0] && &register_written[3:0]};

  // outputs to the memory path and engines
  assign load_command_sequence = load_sequence;
  assign load_command_page = load_first_key[19:5];
  assign load_command_first_slot = load_first_key[4:0];
  assign load_command_count = load_count[5:0];
  assign load_data_valid = state == LOAD_DATA && frame_valid;
  assign load_data = frame_data;

  assign query_data = frame_data;
  always_comb begin
    query_valid = '0;
    step_valid = '0;
    query_valid[engine_field[0]] = state == STEP_QUERIES && frame_valid;
    step_valid[engine_field[0]] = state == STEP_ISSUE;
  end
  assign step_tag = tag;
  assign step_bank = argument[1][0];
  assign step_causal = argument[1][1];
  assign step_sliding_window = argument[1][2];
  assign step_sliding_length = argument[1][31:16];
  assign step_query_position = argument[2];
  assign step_first_position = argument[3];
  assign step_key_count = step_count[16:0];
  assign step_base_page = argument[5][14:0];
  assign step_window_first = argument[6][15:0];
  assign step_window_count = argument[6][21:16];
  assign step_depends_on = argument[7];

  always_comb begin
    case (state)
      HEADER, OPCODE: frame_ready = 1'b1;
      ARGUMENTS: frame_ready = !arguments_done;
      SKIP: frame_ready = frame_words_left != 0;
      LOAD_DATA: frame_ready = load_data_ready;
      STEP_QUERIES: frame_ready = 1'b1;
      default: frame_ready = 1'b0;
    endcase
  end

  assign reply_valid = state == REPLY;

  // frame walk
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      state <= HEADER;
      header <= '0;
      header_index <= '0;
      frame_words_left <= '0;
      checksum_sum <= '0;
      payload_words <= '0;
      payload_index <= '0;
      payload_partial <= 1'b0;
      opcode <= '0;
      engine_field <= '0;
      tag <= '0;
      argument <= '0;
      arguments_needed <= '0;
      status_second <= 1'b0;
      status_steps_0 <= '0;
      transfer_count <= '0;
      wait_count <= '0;
      reg_valid <= 1'b0;
      reg_write <= 1'b0;
      reg_address <= '0;
      reg_write_data <= '0;
      reply_arp <= 1'b0;
      reply_word <= '0;
      reply_length <= '0;
      reply_fill <= FILL_NONE;
      arp_target_mac <= '0;
      arp_target_ip <= '0;
      destination_mac <= '0;
      destination_ip <= '0;
      destination_port <= '0;
    end else begin
      reg_valid <= 1'b0;
      if (consume) frame_words_left <= frame_words_left - 1'b1;

      case (state)
        HEADER: begin
          if (consume) begin
            header <= {frame_data, header[10:1]};
            header_index <= header_index + 1'b1;
            if (header_index == 4'd0) begin
              checksum_sum <= '0;
              frame_words_left <= 10'((frame_data[15:0] + 16'd9) >> 2) - 1'b1;
            end
            if (header_index >= 4'd4 && header_index <= 4'd8)
              checksum_sum <= checksum_sum + {4'd0, frame_data[15:0]} + {4'd0, frame_data[31:16]};
            if (header_index == 4'd10) state <= CHECK;
          end
        end

        CHECK: begin
          header_index <= '0;
          payload_words <= payload_bytes[10:2];
          payload_partial <= payload_bytes[1:0] != 2'd0;
          payload_index <= '0;
          if (arp_accepted) begin
            reply_arp <= 1'b1;
            reply_length <= '0;
            reply_fill <= FILL_NONE;
            arp_target_mac <= arp_sender_mac;
            arp_target_ip <= arp_sender_ip;
            state <= REPLY;
          end else if (ip_accepted) begin
            destination_mac <= frame_source;
            destination_ip <= ip_source;
            destination_port <= udp_source;
            state <= OPCODE;
          end else begin
            state <= SKIP;
          end
        end

        OPCODE: begin
          if (consume) begin
            opcode <= frame_data[7:0];
            engine_field <= frame_data[15:8];
            tag <= frame_data[31:16];
            payload_index <= 9'd1;
            argument <= '0;
            case (frame_data[7:0])
              OPCODE_REG_WRITE: arguments_needed <= 3'd2;
              OPCODE_REG_READ: arguments_needed <= 3'd1;
              OPCODE_KEY_LOAD: arguments_needed <= 3'd3;
              OPCODE_QUERY_STEP: arguments_needed <= 3'd7;
              default: arguments_needed <= 3'd0;
            endcase
            state <= ARGUMENTS;
          end
        end

        ARGUMENTS: begin
          if (arguments_done) begin
            state <= EXECUTE;
          end else if (consume) begin
            argument[payload_index[2:0]] <= frame_data;
            payload_index <= payload_index + 1'b1;
          end
        end

        EXECUTE: begin
          reply_arp <= 1'b0;
          reply_length <= 9'd4;
          reply_word[0] <= {tag, engine_field, opcode | 8'h80};
          reply_word[1] <= argument[1];
          reply_word[2] <= argument[2];
          reply_word[3] <= '0;
          reply_word[4] <= '0;
          reply_word[5] <= '0;
          reply_fill <= FILL_NONE;
          state <= REPLY;

          case (opcode)
            OPCODE_REG_WRITE: begin
              if (payload_partial || payload_words != 9'd3) begin
                reply_word[0][7:0] <= OPCODE_ERROR;
                reply_word[1] <= 32'd2;
                reply_length <= 9'd2;
              end else if (bank_refused) begin
                reply_word[3] <= 32'd1;
              end else if (argument[1][15:0] == ADDRESS_LOAD_EXPECTED && (load_busy || bank_in_use != 0)) begin
                reply_word[3] <= 32'd3;
              end else begin
                reg_valid <= 1'b1;
                reg_write <= 1'b1;
                reg_address <= argument[1][15:0];
                reg_write_data <= argument[2];
                state <= BUS_REQUEST;
              end
            end

            OPCODE_REG_READ: begin
              if (payload_partial || payload_words != 9'd2) begin
                reply_word[0][7:0] <= OPCODE_ERROR;
                reply_word[1] <= 32'd2;
                reply_length <= 9'd2;
              end else begin
                reg_valid <= 1'b1;
                reg_write <= 1'b0;
                reg_address <= argument[1][15:0];
                state <= BUS_REQUEST;
              end
            end

            OPCODE_KEY_LOAD: begin
              reply_fill <= FILL_LOAD;
              // a memory reset in this cycle rolls LOAD_EXPECTED back under the check, so the
              // load is dropped as it would be in LOAD_WAIT
              if (load_malformed) reply_word[3] <= 32'd3;
              else if (load_difference == 0) state <= state_t'(memory_reset_event ? SKIP : LOAD_WAIT);
              else if (load_difference[31]) reply_word[3] <= 32'd1;
              else reply_word[3] <= 32'd2;
              transfer_count <= '0;
            end

            OPCODE_QUERY_STEP: begin
              reply_length <= 9'd29;
              reply_word[2] <= step_count;
              reply_word[3] <= {10'd0, argument[6][21:0]};
              wait_count <= '0;
              transfer_count <= '0;
              if (payload_partial || payload_words != 9'd264) begin
                reply_word[0][7:0] <= OPCODE_ERROR;
                reply_word[1] <= 32'd2;
                reply_length <= 9'd2;
              end else if (step_bad) begin
                reply_word[1] <= 32'd8;
              end else if (!bank_set[step_bank]) begin
                reply_word[1] <= 32'd128;
              end else if (step_queue_full[engine_field[0]]) begin
                reply_word[1] <= 32'd2;
              end else if (cache_invalid) begin
                reply_word[1] <= 32'd256;
              end else begin
                state <= STEP_WAIT;
              end
            end

            OPCODE_STATUS: begin
              if (payload_partial || payload_words != 9'd1) begin
                reply_word[0][7:0] <= OPCODE_ERROR;
                reply_word[1] <= 32'd2;
                reply_length <= 9'd2;
              end else begin
                reply_length <= 9'd6;
                reg_valid <= 1'b1;
                reg_write <= 1'b0;
                reg_address <= ADDRESS_ENGINE_STATUS_0;
                status_second <= 1'b0;
                state <= BUS_REQUEST;
              end
            end

            default: begin
              reply_word[0][7:0] <= OPCODE_ERROR;
              reply_word[1] <= 32'd1;
              reply_length <= 9'd2;
            end
          endcase
        end

        BUS_RESPONSE: begin
          state <= REPLY;
          if (opcode == OPCODE_STATUS) begin
            if (!status_second) begin
              status_steps_0 <= reg_hit ? reg_read_data[1:0] : 2'd0;
              status_second <= 1'b1;
              reg_valid <= 1'b1;
              reg_address <= ADDRESS_ENGINE_STATUS_1;
              state <= BUS_REQUEST;
            end else begin
              reply_fill <= FILL_STATUS;
              reply_word[3] <= {27'd0, link_up, reg_hit ? reg_read_data[1:0] : 2'd0, status_steps_0};
            end
          end else begin
            if (!reg_write) reply_word[2] <= reg_read_data;
            reply_word[3] <= reg_hit ? 32'd0 : 32'd2;
            if (!reg_write && reg_hit) begin
              case (reg_address)
                ADDRESS_LOAD_ACKNOWLEDGED: reply_fill <= FILL_ACKNOWLEDGED;
                ADDRESS_LOAD_EXPECTED: reply_fill <= FILL_EXPECTED;
                ADDRESS_RESET_COUNT: reply_fill <= FILL_RESET_COUNT;
                default: ;
              endcase
            end
          end
        end

        BUS_REQUEST: state <= BUS_RESPONSE;

        LOAD_WAIT: begin
          if (memory_reset_event) state <= SKIP;
          else if (load_accept) state <= LOAD_DATA;
        end

        // a load cut by a memory reset is still passed on to its last word, which the
        // memory path drops, because the memory path waits for every word it accepted
        LOAD_DATA: begin
          if (consume) begin
            transfer_count <= transfer_count + 1'b1;
            if (transfer_count == load_words - 1'b1) state <= SKIP;
          end
        end

        STEP_WAIT: begin
          wait_count <= wait_count + 1'b1;
          if (step_accept_ready[engine_field[0]]) begin
            state <= STEP_QUERIES;
          end else if (wait_count == 17'(STEP_WAIT_CYCLES - 1)) begin
            reply_word[1] <= 32'd2;
            state <= REPLY;
          end
        end

        STEP_QUERIES: begin
          if (consume) begin
            transfer_count <= transfer_count + 1'b1;
            if (transfer_count == 9'd255) state <= STEP_ISSUE;
          end
        end

        STEP_ISSUE: state <= SKIP;

        REPLY: begin
          if (reply_ready) begin
            reply_fill <= FILL_NONE;
            state <= SKIP;
          end
        end

        SKIP: begin
          if (frame_words_left == 0 || (consume && frame_words_left == 10'd1)) begin
            state <= HEADER;
            header_index <= '0;
          end
        end

        default: state <= HEADER;
      endcase
    end
  end

endmodule
