module mac_receive
  import host_port_pkg::*;
(
  input  logic        rx_clk,
  input  logic        rx_rst_n,

  input  logic        data_valid,
  input  logic        data_error,
  input  logic [7:0]  data,

  output logic        word_valid,
  input  logic        word_ready,
  output logic [31:0] word_data,

  output logic        frame_end_valid,
  output logic        frame_good,
  output logic [31:0] frame_header,
  output logic        frame_dropped_full,
  output logic        frame_dropped_error,
  output logic        frame_dropped_checksum
);

  localparam int MIN_FRAME_BYTES = 64;
  localparam int MAX_FRAME_BYTES = 1518;

  typedef enum logic [2:0] {IDLE, PREAMBLE, BODY, DISCARD, FLUSH, FINISH} state_t;

  state_t      state;
  logic [10:0] byte_count;
  logic [31:0] crc;
  logic [31:0] assembly;
  logic [15:0] first_bytes;
  logic        bad, at_limit, header_word, length_good, checksum_good;
  logic        lost, fault, space_lost, frame_fault;
  logic [1:0]  lane;

  always_ff @(posedge rx_clk) begin
    if (!rx_rst_n) begin
      state <= IDLE;
      byte_count <= '0;
      crc <= '1;
      assembly <= '0;
      first_bytes <= '0;
      bad <= 1'b0;
      at_limit <= 1'b0;
      header_word <= 1'b1;
      lane <= 2'd2;
      word_valid <= 1'b0;
      word_data <= '0;
      frame_end_valid <= 1'b0;
      frame_good <= 1'b0;
      frame_header <= '0;
      length_good <= 1'b0;
      lost <= 1'b0;
      fault <= 1'b0;
      frame_dropped_full <= 1'b0;
      frame_dropped_error <= 1'b0;
      frame_dropped_checksum <= 1'b0;
    end else begin
      word_valid <= 1'b0;
      frame_end_valid <= 1'b0;
      frame_dropped_full <= 1'b0;
      frame_dropped_error <= 1'b0;
      frame_dropped_checksum <= 1'b0;

      // a word dropped for lack of space spoils the frame
      if (word_valid && !word_ready) begin
        bad <= 1'b1;
        lost <= 1'b1;
      end

      case (state)
        // frame byte k sits in buffer byte k + 2, so the first byte takes lane 2
        IDLE: begin
          byte_count <= '0;
          crc <= '1;
          bad <= 1'b0;
          lost <= 1'b0;
          fault <= 1'b0;
          at_limit <= 1'b0;
          header_word <= 1'b1;
          lane <= 2'd2;
          if (data_valid) begin
            if (data == 8'h55) state <= PREAMBLE;
            else if (data == 8'hD5) state <= BODY;
            else state <= DISCARD;
          end
        end

        PREAMBLE: begin
          if (!data_valid) state <= IDLE;
          else if (data == 8'hD5) state <= BODY;
          else if (data != 8'h55) state <= DISCARD;
        end

        BODY: begin
          if (data_valid) begin
            crc <= crc32_byte(crc, data);
            if (data_error || at_limit) begin
              bad <= 1'b1;
              fault <= 1'b1;
            end
            if (!at_limit) begin
              byte_count <= byte_count + 1'b1;
              at_limit <= byte_count == 11'(MAX_FRAME_BYTES - 1);
            end

            assembly[8*lane +: 8] <= data;
            lane <= lane + 1'b1;
            if (lane == 2'd3) begin
              header_word <= 1'b0;
              if (header_word) first_bytes <= {data, assembly[23:16]};
              else if (!at_limit) begin
                word_valid <= 1'b1;
                word_data <= {data, assembly[23:0]};
              end
            end
          end else begin
            state <= FLUSH;
          end
        end

        DISCARD: begin
          if (!data_valid) state <= IDLE;
        end

        FLUSH: begin
          length_good <= byte_count >= 11'(MIN_FRAME_BYTES);

          // partly filled last word
          if (lane != 2'd0) begin
            word_valid <= 1'b1;
            word_data <= assembly;
          end
          state <= FINISH;
        end

        FINISH: begin
          frame_end_valid <= 1'b1;
          frame_good <= !bad && !(word_valid && !word_ready) && crc == CRC_RESIDUE && length_good
                        && checksum_good;
          frame_header <= {first_bytes, 5'd0, byte_count - 11'd4};
          frame_dropped_full <= space_lost;
          frame_dropped_error <= !space_lost && frame_fault;
          frame_dropped_checksum <= !space_lost && !frame_fault && !checksum_good;
          state <= IDLE;
        end

        default: state <= IDLE;
      endcase
    end
  end

  assign space_lost = lost || (word_valid && !word_ready);
  assign frame_fault = fault || crc != CRC_RESIDUE || !length_good;

  // udp checksum
  // The check runs a byte behind the MAC on its own copies of the byte and its
  // index, which keeps it apart from the word and CRC logic.
  logic        checksum_clear, checksum_byte_valid;
  logic [7:0]  checksum_byte;
  logic [10:0] checksum_index;
  logic [15:0] checksum_sum, checksum_operand, checksum_field, datagram_length, ether_type;
  logic [11:0] datagram_last;
  logic [7:0]  checksum_high, version_length, protocol;
  logic        checksum_carry, checksum_high_taken, checksum_take, checksum_started, datagram_ended;
  logic        udp_candidate;

  assign checksum_take = checksum_started && !datagram_ended;

  always_ff @(posedge rx_clk) begin
    if (!rx_rst_n) begin
      checksum_clear <= 1'b1;
      checksum_byte_valid <= 1'b0;
      checksum_byte <= '0;
      checksum_index <= '0;
      checksum_sum <= '0;
      checksum_carry <= 1'b0;
      checksum_operand <= '0;
      checksum_field <= '0;
      checksum_high <= '0;
      checksum_high_taken <= 1'b0;
      checksum_started <= 1'b0;
      datagram_ended <= 1'b0;
      datagram_length <= '0;
      datagram_last <= '1;
      ether_type <= '0;
      version_length <= '0;
      protocol <= '0;
      udp_candidate <= 1'b0;
      checksum_good <= 1'b0;
    end else begin
      checksum_clear <= state == IDLE;
      checksum_byte_valid <= state == BODY && data_valid;
      checksum_byte <= data;
      checksum_index <= byte_count;

      // The sum keeps its carry for the next cycle instead of folding it at once,
      // so the adder is one 16-bit chain. A zero operand folds the carry.
      {checksum_carry, checksum_sum} <= checksum_sum + checksum_operand + 17'(checksum_carry);

      udp_candidate <= ether_type == 16'h0800 && version_length == 8'h45 && protocol == 8'h11;

      // Both forms of a folded 0xFFFF are accepted, so the verdict is ready one
      // cycle after the last word is added and before the MAC asks for it.
      checksum_good <= !udp_candidate || checksum_field == 16'h0000
                       || (checksum_sum == 16'hFFFF && !checksum_carry) || (checksum_sum == 16'hFFFE && checksum_carry);

      // a new frame starts from the pseudo-header protocol word
      if (checksum_clear) begin
        checksum_sum <= 16'h0011;
        checksum_carry <= 1'b0;
        checksum_operand <= '0;
        checksum_started <= 1'b0;
        datagram_ended <= 1'b0;
        datagram_last <= '1;
      end else if (checksum_byte_valid) begin
        // even frame bytes are the high halves of the words
        if (!checksum_index[0]) begin
          checksum_high <= checksum_byte;
          checksum_high_taken <= checksum_take;
          checksum_operand <= checksum_index == 11'd40 ? datagram_length : 16'd0;
        end else begin
          checksum_operand <= {checksum_high_taken ? checksum_high : 8'd0, checksum_take ? checksum_byte : 8'd0};
        end

        // header fields of the check
        case (checksum_index)
          11'd12: ether_type[15:8] <= checksum_byte;
          11'd13: ether_type[7:0] <= checksum_byte;
          11'd14: version_length <= checksum_byte;
          11'd23: protocol <= checksum_byte;
          11'd25: checksum_started <= 1'b1;
          11'd38: datagram_length[15:8] <= checksum_byte;
          11'd39: datagram_length[7:0] <= checksum_byte;
          11'd40: begin
            checksum_field[15:8] <= checksum_byte;
            datagram_last <= 12'(datagram_length + 16'd33);
          end
          11'd41: checksum_field[7:0] <= checksum_byte;
          default: ;
        endcase
        if ({1'b0, checksum_index} == datagram_last) datagram_ended <= 1'b1;
      end else begin
        checksum_operand <= '0;
      end
    end
  end

endmodule
