module trace_usb_writer
  import trace_pkg::*;
(
  input  logic        usb_clk,
  input  logic        usb_rst_n,

  input  logic        link_request,
  output logic        link_acknowledge,
  output logic        fresh,
  output logic        delivered,

  output logic        fifo_reset_n,
  input  logic        fifo_read_valid,
  output logic        fifo_read_ready,
  input  logic [16:0] fifo_read_data,

  /* verilator lint_off UNUSEDSIGNAL */
  // the drain only writes, so the receive side of the chip is never read
  input  logic [7:0]  usb_data_in,
  input  logic        usb_rxf_n,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  usb_data_out,
  output logic        usb_data_oe,
  input  logic        usb_txe_n,
  output logic        usb_rd_n,
  output logic        usb_wr_n,
  output logic        usb_oe_n,
  output logic        usb_siwu_n
);

  typedef enum logic [1:0] {
    LINK_DOWN,
    LINK_ACKNOWLEDGE,
    LINK_UP
  } link_state_t;

  link_state_t link_state;
  logic request_synced, up;

  sync_bit request_sync (
    .clk(usb_clk), .rst_n(usb_rst_n), .async_in(link_request), .sync_out(request_synced)
  );

  // link handshake
  always_ff @(posedge usb_clk or negedge usb_rst_n) begin
    if (!usb_rst_n) begin
      link_state <= LINK_DOWN;
      link_acknowledge <= 1'b0;
      fresh <= 1'b1;
      fifo_reset_n <= 1'b0;
    end else begin
      case (link_state)
        LINK_DOWN: begin
          if (request_synced) begin
            link_state <= LINK_ACKNOWLEDGE;
            link_acknowledge <= 1'b1;
            fresh <= 1'b0;
          end
        end
        LINK_ACKNOWLEDGE: begin
          if (!request_synced) begin
            link_state <= LINK_UP;
            link_acknowledge <= 1'b0;
            fifo_reset_n <= 1'b1;
          end
        end
        default: begin
          if (request_synced) begin
            link_state <= LINK_ACKNOWLEDGE;
            link_acknowledge <= 1'b1;
            fifo_reset_n <= 1'b0;
          end
        end
      endcase
    end
  end

  assign up = link_state == LINK_UP;

  // TXE# capture
  logic txe_delayed, txe_registered;

  input_delay #(.DELAY_STEPS(TXE_DELAY_STEPS)) txe_delay (.pad(usb_txe_n), .delayed(txe_delayed));
  io_in_reg txe_capture (.clk(usb_clk), .pad(txe_delayed), .data(txe_registered));

  // words to bytes, low byte first
  // A byte stays in the ring until the chip is known to have taken it. The bytes from the
  // acknowledge pointer to the send pointer have been presented, those up to the fill pointer wait.
  localparam int RING_DEPTH = 1 << WRITER_RING_LOG2;

  logic [8:0] ring [RING_DEPTH];
  logic [WRITER_RING_LOG2:0] acknowledge_pointer, send_pointer, fill_pointer;
  logic byte_select, push, ring_full;
  logic [8:0] push_byte;

  assign ring_full = fill_pointer - acknowledge_pointer == (WRITER_RING_LOG2 + 1)'(RING_DEPTH);
  assign push = up && fifo_read_valid && !ring_full;
  assign fifo_read_ready = push && byte_select;
  assign push_byte = byte_select ? {fifo_read_data[16], fifo_read_data[15:8]} : {1'b0, fifo_read_data[7:0]};

  // write strobe
  // A byte goes out only after TXE# was low at the last edge, and its verdict arrives a cycle after
  // the edge that judged it, with the next byte already on the bus. TXE# stays high for at least two
  // edges once it rises, so that byte is refused too and a refusal only rewinds to the refused byte.
  logic strobe, strobe_judged, taken, refused, present;

  assign taken = strobe_judged && !txe_registered;
  assign refused = strobe_judged && txe_registered;
  assign present = up && !txe_registered && send_pointer != fill_pointer;

  always_ff @(posedge usb_clk or negedge usb_rst_n) begin
    if (!usb_rst_n) begin
      acknowledge_pointer <= '0;
      send_pointer <= '0;
      fill_pointer <= '0;
      byte_select <= 1'b0;
      strobe <= 1'b0;
      strobe_judged <= 1'b0;
    end else begin
      if (!up) begin
        acknowledge_pointer <= '0;
        send_pointer <= '0;
        fill_pointer <= '0;
        byte_select <= 1'b0;
      end else begin
        if (push) begin
          fill_pointer <= fill_pointer + 1'b1;
          byte_select <= !byte_select;
        end
        if (taken) acknowledge_pointer <= acknowledge_pointer + 1'b1;
        if (refused) send_pointer <= acknowledge_pointer;
        else if (present) send_pointer <= send_pointer + 1'b1;
      end
      strobe <= present;
      strobe_judged <= strobe;
    end
  end

  // reset, because the data bus is driven from the end of reset on
  always_ff @(posedge usb_clk or negedge usb_rst_n) begin
    if (!usb_rst_n) begin
      for (int i = 0; i < RING_DEPTH; i++) ring[i] <= '0;
    end else if (push) begin
      ring[fill_pointer[WRITER_RING_LOG2-1:0]] <= push_byte;
    end
  end

  // send immediate once the last byte of a drain is known taken, so the host is not left
  // waiting for the chip's latency timer
  logic [1:0] immediate_count;

  always_ff @(posedge usb_clk or negedge usb_rst_n) begin
    if (!usb_rst_n) immediate_count <= '0;
    else if (up && taken && ring[acknowledge_pointer[WRITER_RING_LOG2-1:0]][8]) immediate_count <= 2'd3;
    else if (immediate_count != '0) immediate_count <= immediate_count - 1'b1;
  end

  // the drain is delivered once the last strobe low is loaded; an acknowledge clears it
  always_ff @(posedge usb_clk or negedge usb_rst_n) begin
    if (!usb_rst_n) delivered <= 1'b0;
    else delivered <= up && (delivered || immediate_count == 2'd1);
  end

  always_ff @(posedge usb_clk or negedge usb_rst_n) begin
    if (!usb_rst_n) usb_data_oe <= 1'b0;
    else usb_data_oe <= 1'b1;
  end

  // pads
  io_out_reg #(.WIDTH(10), .RESET_VALUE({8'h00, 1'b1, 1'b1})) pads (
    .clk(usb_clk),
    .rst_n(usb_rst_n),
    .data({ring[send_pointer[WRITER_RING_LOG2-1:0]][7:0], !present, immediate_count == '0}),
    .pad({usb_data_out, usb_wr_n, usb_siwu_n})
  );

  assign usb_rd_n = 1'b1;
  assign usb_oe_n = 1'b1;

endmodule
