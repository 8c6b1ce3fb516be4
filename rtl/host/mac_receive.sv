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
  output logic [31:0] frame_header
);

  localparam int MIN_FRAME_BYTES = 64;
  localparam int MAX_FRAME_BYTES = 1518;

  typedef enum logic [2:0] {IDLE, PREAMBLE, BODY, DISCARD, FLUSH, FINISH} state_t;

  state_t      state;
  logic [10:0] byte_count;
  logic [31:0] crc;
  logic [31:0] assembly;
  logic [15:0] first_bytes;
  logic        bad, at_limit, header_word;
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
    end else begin
      word_valid <= 1'b0;
      frame_end_valid <= 1'b0;

      // a word dropped for lack of space spoils the frame
      if (word_valid && !word_ready) bad <= 1'b1;

      case (state)
        // frame byte k sits in buffer byte k + 2, so the first byte takes lane 2
        IDLE: begin
          byte_count <= '0;
          crc <= '1;
          bad <= 1'b0;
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
            if (data_error || at_limit) bad <= 1'b1;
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
          // partly filled last word
          if (lane != 2'd0) begin
            word_valid <= 1'b1;
            word_data <= assembly;
          end
          state <= FINISH;
        end

        FINISH: begin
          frame_end_valid <= 1'b1;
          frame_good <= !bad && !(word_valid && !word_ready) && crc == CRC_RESIDUE
                        && byte_count >= 11'(MIN_FRAME_BYTES);
          frame_header <= {first_bytes, 5'd0, byte_count - 11'd4};
          state <= IDLE;
        end

        default: state <= IDLE;
      endcase
    end
  end

endmodule
