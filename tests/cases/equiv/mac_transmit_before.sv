// Reference for `make equiv-check`: rtl/host/mac_transmit.sv as of da12784, before
// word_ready was taken from the registers idle and next_word. Only the module name
// and the kept idle wire, which lets the check pair the new register by name, differ.
module mac_transmit_before
  import host_port_pkg::*;
#(
  parameter int CROSSING_LOG2 = 4
) (
  input  logic                   tx_clk,
  input  logic                   tx_clk90,
  input  logic                   tx_rst_n,

  input  logic                   word_valid,
  output logic                   word_ready,
  input  logic [31:0]            word_data,
  input  logic                   word_first,
  input  logic [CROSSING_LOG2:0] word_level,

  output logic                   rgmii_txc,
  output logic [3:0]             rgmii_txd,
  output logic                   rgmii_tx_ctl
);

  localparam int MIN_DATA_BYTES = 60;
  localparam int GAP_BYTES = 12;
  // words waiting before a frame starts, so that the stream from core_clk
  // (40 Mword/s against 31.25 Mword/s sent) cannot fall behind
  localparam int START_LEVEL = 8;

  typedef enum logic [2:0] {IDLE, PREAMBLE, BODY, PAD, CHECK, GAP} state_t;

  state_t      state;
  logic [3:0]  count;
  logic [10:0] length, last_byte, before_last_byte, sent;
  logic        needs_pad, last_now;
  logic [1:0]  lane;
  logic [31:0] word, crc;
  logic        next_word, starved;
  logic        stage_enable, stage_error, stage_check, stage_frame_check;
  logic [1:0]  stage_check_index;
  logic [7:0]  stage_byte;
  logic        enable_out, error_out;
  logic [7:0]  byte_out;

  // words that do not start a frame are dropped while idle
  assign next_word = state == BODY && lane == 2'd3 && !last_now;
  assign starved = !word_valid || word_first;
  // named for the equivalence check, which matches registers and wires by name
  (* keep *) wire idle = state == IDLE;
  assign word_ready = (state == IDLE && word_valid && (!word_first || word_level >= (CROSSING_LOG2 + 1)'(START_LEVEL)))
                      || (next_word && !starved);

  always_ff @(posedge tx_clk) begin
    if (!tx_rst_n) begin
      state <= IDLE;
      count <= '0;
      length <= '0;
      last_byte <= '0;
      before_last_byte <= '0;
      needs_pad <= 1'b0;
      last_now <= 1'b0;
      sent <= '0;
      lane <= '0;
      word <= '0;
      stage_enable <= 1'b0;
      stage_error <= 1'b0;
      stage_check <= 1'b0;
      stage_frame_check <= 1'b0;
      stage_check_index <= '0;
      stage_byte <= '0;
    end else begin
      stage_check <= 1'b0;
      stage_frame_check <= 1'b0;
      stage_error <= 1'b0;

      case (state)
        IDLE: begin
          stage_enable <= 1'b0;
          stage_byte <= '0;
          count <= '0;
          if (word_ready && word_first) begin
            word <= word_data;
            length <= word_data[10:0];
            state <= PREAMBLE;
          end
        end

        PREAMBLE: begin
          if (count == 4'd0) begin
            last_byte <= length - 1'b1;
            before_last_byte <= length - 11'd2;
            needs_pad <= length < 11'(MIN_DATA_BYTES);
          end
          stage_enable <= 1'b1;
          stage_byte <= count == 4'd7 ? 8'hD5 : 8'h55;
          count <= count + 1'b1;
          if (count == 4'd7) begin
            state <= BODY;
            lane <= 2'd2;
            sent <= '0;
            last_now <= last_byte == '0;
          end
        end

        BODY: begin
          stage_byte <= word[8*lane +: 8];
          stage_check <= 1'b1;
          sent <= sent + 1'b1;
          lane <= lane + 1'b1;
          count <= '0;
          last_now <= sent == before_last_byte;
          if (next_word) begin
            word <= word_data;
            // a word missing in mid-frame means the core side was reset, so the
            // frame is ended here with an error symbol
            if (starved) begin
              stage_error <= 1'b1;
              state <= GAP;
            end
          end
          if (last_now) begin
            if (needs_pad) state <= PAD;
            else state <= CHECK;
          end
        end

        PAD: begin
          stage_byte <= '0;
          stage_check <= 1'b1;
          sent <= sent + 1'b1;
          if (sent == 11'(MIN_DATA_BYTES - 1)) state <= CHECK;
        end

        CHECK: begin
          stage_frame_check <= 1'b1;
          stage_check_index <= count[1:0];
          count <= count + 1'b1;
          if (count == 4'd3) begin
            state <= GAP;
            count <= '0;
          end
        end

        GAP: begin
          stage_enable <= 1'b0;
          stage_byte <= '0;
          count <= count + 1'b1;
          if (count == 4'(GAP_BYTES - 1)) begin
            state <= IDLE;
            count <= '0;
          end
        end

        default: state <= IDLE;
      endcase
    end
  end

  // the check runs a byte behind the selected byte, so its four bytes are
  // inserted on the way to the pads, where they line up with the data again
  always_ff @(posedge tx_clk) begin
    if (!tx_rst_n) begin
      crc <= '1;
      enable_out <= 1'b0;
      error_out <= 1'b0;
      byte_out <= '0;
    end else begin
      if (stage_check) crc <= crc32_byte(crc, stage_byte);
      else if (state == PREAMBLE) crc <= '1;

      enable_out <= stage_enable;
      error_out <= stage_error;
      byte_out <= stage_frame_check ? ~crc[8*stage_check_index +: 8] : stage_byte;
    end
  end

  // rgmii pads, tx_ctl carries en on the rising edge and en ^ er on the falling edge.
  // The reset gates tx_ctl as well, because the board reset asserts it from power-up
  // while the flops above keep their power-up values until the first tx_clk edge.
  ddr_out #(.WIDTH(5)) data_pads (
    .clk(tx_clk),
    .rise_data({enable_out && tx_rst_n, byte_out[3:0]}),
    .fall_data({(enable_out ^ error_out) && tx_rst_n, byte_out[7:4]}),
    .pad({rgmii_tx_ctl, rgmii_txd})
  );

  // txc from the 90 degree phase puts its edges in the middle of the data eye
  ddr_out #(.WIDTH(1)) clock_pad (
    .clk(tx_clk90),
    .rise_data(1'b1),
    .fall_data(1'b0),
    .pad(rgmii_txc)
  );

endmodule
