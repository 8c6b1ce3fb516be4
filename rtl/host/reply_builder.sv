module reply_builder
  import host_port_pkg::*;
#(
  parameter int DEPTH_LOG2 = 10
) (
  input  logic        core_clk,
  input  logic        core_rst_n,

  input  logic [47:0] mac_address,
  input  logic [31:0] ip_address,
  input  logic [15:0] udp_port,
  input  logic [47:0] destination_mac,
  input  logic [31:0] destination_ip,
  input  logic [15:0] destination_port,

  input  logic        reply_valid,
  output logic        reply_ready,
  input  logic        reply_arp,
  input  logic [5:0][31:0] reply_word,
  input  reply_fill_t reply_fill,
  input  logic [8:0]  reply_length,
  input  logic [47:0] arp_target_mac,
  input  logic [31:0] arp_target_ip,

  input  logic        acknowledgement_valid,
  output logic        acknowledgement_take,
  input  logic [15:0] acknowledgement_tag,
  input  logic [31:0] load_acknowledged,
  input  logic [31:0] load_expected,
  input  logic [31:0] reset_count,

  input  logic [1:0]  result_valid,
  output logic [1:0]  result_ready,
  input  logic [31:0] result_data [2],
  input  logic [1:0]  result_last,

  input  logic        transmit_running,
  output logic                  fifo_write_enable,
  output logic [DEPTH_LOG2-1:0] fifo_write_offset,
  output logic [31:0]           fifo_write_data,
  output logic                  fifo_commit_valid,
  output logic [DEPTH_LOG2:0]   fifo_commit_words,
  input  logic [DEPTH_LOG2:0]   fifo_free_words
);

  localparam int FRAME_WORDS = HEADER_WORDS + MAX_REPLY_PAYLOAD_WORDS;

  typedef enum logic [2:0] {IDLE, PAYLOAD, PREPARE, HEADER, COMMIT} state_t;

  state_t      state;
  logic [1:0]  source, turn;
  logic        discard, arp;
  logic [5:0][31:0] words;
  logic [8:0]  length, index;
  logic [47:0] target_mac;
  logic [31:0] target_ip;
  logic [15:0] target_port, identification, checksum;
  logic [47:0] own_mac;
  logic [31:0] own_ip;
  logic [15:0] own_port;
  logic [3:0]  requests;
  logic        room, grant;
  logic [1:0]  chosen;
  logic        load_before;

  // A command reply waits while either engine offers a result. An engine's step count
  // leaves a step out from the cycle before its result is offered, and a STATUS reply
  // that reads it so must not reach the store ahead of that result.
  assign requests = {result_valid, acknowledgement_valid, reply_valid && !(|result_valid)};
  // word 1 of an at-once load reply holds the load's sequence until the grant
  assign load_before = reply_word[1] - load_expected >= 32'h8000_0000;
  assign room = !transmit_running || fifo_free_words >= (DEPTH_LOG2 + 1)'(FRAME_WORDS);

  // round robin over command replies, acknowledgements and the two engines
  always_comb begin
    grant = 1'b0;
    chosen = turn;
    for (int i = 3; i >= 0; i--) begin
      if (requests[2'(turn + 2'(i))]) begin
        grant = 1'b1;
        chosen = 2'(turn + 2'(i));
      end
    end
  end

  // header bytes in buffer order, the length first. The port's own MAC, IP and UDP port are copied
  // from the registers in the PREPARE cycle, the cycle whose IP_ADDRESS the header checksum sums, and
  // every header word is written from the copy, so a register write while the header is written
  // changes the next reply, never this one.
  logic [7:0]  header_byte [44];
  logic [15:0] frame_length, ip_length, udp_length;
  logic [19:0] checksum_sum;
  logic [16:0] checksum_fold;

  assign ip_length = 16'd28 + {5'd0, length, 2'b00};
  assign udp_length = 16'd8 + {5'd0, length, 2'b00};
  assign frame_length = arp ? 16'd42 : 16'd42 + {5'd0, length, 2'b00};

  always_comb begin
    checksum_sum = 20'h04500 + 20'h04000 + 20'h04011 + {4'd0, ip_length} + {4'd0, identification}
                   + {4'd0, ip_address[31:16]} + {4'd0, ip_address[15:0]}
                   + {4'd0, target_ip[31:16]} + {4'd0, target_ip[15:0]};
    checksum_fold = {1'b0, checksum_sum[15:0]} + {13'd0, checksum_sum[19:16]};
  end

  always_comb begin
    header_byte[0] = frame_length[7:0];
    header_byte[1] = frame_length[15:8];
    for (int i = 0; i < 6; i++) begin
      header_byte[2 + i] = target_mac[47 - 8*i -: 8];
      header_byte[8 + i] = own_mac[47 - 8*i -: 8];
    end
    header_byte[14] = 8'h08;
    header_byte[15] = arp ? 8'h06 : 8'h00;
    for (int i = 16; i < 44; i++) header_byte[i] = 8'h00;

    if (arp) begin
      header_byte[17] = 8'h01;
      header_byte[18] = 8'h08;
      header_byte[20] = 8'h06;
      header_byte[21] = 8'h04;
      header_byte[23] = 8'h02;
      for (int i = 0; i < 6; i++) begin
        header_byte[24 + i] = own_mac[47 - 8*i -: 8];
        header_byte[34 + i] = target_mac[47 - 8*i -: 8];
      end
      for (int i = 0; i < 4; i++) begin
        header_byte[30 + i] = own_ip[31 - 8*i -: 8];
        header_byte[40 + i] = target_ip[31 - 8*i -: 8];
      end
    end else begin
      header_byte[16] = 8'h45;
      header_byte[18] = ip_length[15:8];
      header_byte[19] = ip_length[7:0];
      header_byte[20] = identification[15:8];
      header_byte[21] = identification[7:0];
      header_byte[22] = 8'h40;
      header_byte[24] = 8'h40;
      header_byte[25] = 8'h11;
      header_byte[26] = checksum[15:8];
      header_byte[27] = checksum[7:0];
      for (int i = 0; i < 4; i++) begin
        header_byte[28 + i] = own_ip[31 - 8*i -: 8];
        header_byte[32 + i] = target_ip[31 - 8*i -: 8];
      end
      header_byte[36] = own_port[15:8];
      header_byte[37] = own_port[7:0];
      header_byte[38] = target_port[15:8];
      header_byte[39] = target_port[7:0];
      header_byte[40] = udp_length[15:8];
      header_byte[41] = udp_length[7:0];
    end
  end

  // transmit frame writes
  logic        payload_write;
  logic [31:0] payload_data;
  logic        from_engine;

  assign from_engine = source[1];
  assign payload_write = from_engine ? result_valid[source[0]] && index < 9'(MAX_REPLY_PAYLOAD_WORDS)
                                     : 1'b1;
  assign payload_data = from_engine ? result_data[source[0]] : (index < 9'd6 ? words[index[2:0]] : '0);

  always_comb begin
    result_ready = '0;
    if (state == PAYLOAD && from_engine) result_ready[source[0]] = 1'b1;
  end

  always_comb begin
    fifo_write_enable = 1'b0;
    fifo_write_offset = DEPTH_LOG2'(HEADER_WORDS) + DEPTH_LOG2'(index);
    fifo_write_data = payload_data;
    if (state == PAYLOAD) begin
      fifo_write_enable = !discard && payload_write;
    end else if (state == HEADER) begin
      fifo_write_enable = !discard;
      fifo_write_offset = DEPTH_LOG2'(index);
      fifo_write_data = {header_byte[4*index + 3], header_byte[4*index + 2],
                         header_byte[4*index + 1], header_byte[4*index]};
    end
  end

  assign fifo_commit_valid = state == COMMIT && !discard;
  assign fifo_commit_words = (DEPTH_LOG2 + 1)'(HEADER_WORDS) + (DEPTH_LOG2 + 1)'(arp ? 9'd0 : length);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      state <= IDLE;
      source <= '0;
      turn <= '0;
      discard <= 1'b0;
      arp <= 1'b0;
      words <= '0;
      length <= '0;
      index <= '0;
      target_mac <= '0;
      target_ip <= '0;
      target_port <= '0;
      identification <= '0;
      checksum <= '0;
      own_mac <= '0;
      own_ip <= '0;
      own_port <= '0;
      reply_ready <= 1'b0;
      acknowledgement_take <= 1'b0;
    end else begin
      reply_ready <= 1'b0;
      acknowledgement_take <= 1'b0;

      case (state)
        IDLE: begin
          index <= '0;
          // while the transmit side is in reset every reply is consumed and dropped
          discard <= !transmit_running;
          target_mac <= destination_mac;
          target_ip <= destination_ip;
          target_port <= destination_port;
          arp <= 1'b0;
          if (grant && room && !reply_ready && !acknowledgement_take) begin
            source <= chosen;
            turn <= chosen + 1'b1;
            state <= PAYLOAD;
            case (chosen)
              // A command reply can wait here behind results while LOAD_ACKs of later writes
              // pass it, so its sequences and reset count are those of this cycle, as a LOAD_ACK's
              // are. An at-once load reply is ordered against the expected sequence it carries,
              // because an sdram reset during the wait can roll that sequence back to the load.
              2'd0: begin
                reply_ready <= 1'b1;
                words <= reply_word;
                case (reply_fill)
                  FILL_STATUS: begin
                    words[1] <= load_acknowledged;
                    words[2] <= load_expected;
                    words[5] <= reset_count;
                  end
                  FILL_LOAD: begin
                    words[1] <= load_acknowledged;
                    words[2] <= load_expected;
                    if (reply_word[3] != 32'd3) words[3] <= load_before ? 32'd1 : 32'd2;
                  end
                  FILL_ACKNOWLEDGED: words[2] <= load_acknowledged;
                  FILL_EXPECTED: words[2] <= load_expected;
                  FILL_RESET_COUNT: words[2] <= reset_count;
                  default: ;
                endcase
                length <= reply_length;
                arp <= reply_arp;
                if (reply_arp) begin
                  target_mac <= arp_target_mac;
                  target_ip <= arp_target_ip;
                  state <= PREPARE;
                end
              end
              2'd1: begin
                acknowledgement_take <= 1'b1;
                words <= {96'd0, load_expected, load_acknowledged,
                          {acknowledgement_tag, 8'd0, OPCODE_KEY_LOAD | 8'h80}};
                length <= 9'd4;
              end
              default: length <= '0;
            endcase
          end
        end

        PAYLOAD: begin
          if (from_engine) begin
            if (result_valid[source[0]]) begin
              if (index < 9'(MAX_REPLY_PAYLOAD_WORDS)) begin
                index <= index + 1'b1;
                length <= index + 1'b1;
              end
              if (result_last[source[0]]) state <= PREPARE;
            end
          end else begin
            index <= index + 1'b1;
            if (index == length - 1'b1) state <= PREPARE;
          end
        end

        PREPARE: begin
          index <= '0;
          checksum <= ~(checksum_fold[15:0] + {15'd0, checksum_fold[16]});
          own_mac <= mac_address;
          own_ip <= ip_address;
          own_port <= udp_port;
          state <= HEADER;
        end

        HEADER: begin
          index <= index + 1'b1;
          if (index == 9'(HEADER_WORDS - 1)) state <= COMMIT;
        end

        COMMIT: begin
          if (!arp) identification <= identification + 1'b1;
          state <= IDLE;
        end

        default: state <= IDLE;
      endcase
    end
  end

endmodule
