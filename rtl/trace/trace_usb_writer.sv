module trace_usb_writer
  import trace_pkg::*;
(
  input  logic        usb_clk,
  input  logic        usb_rst_n,

  input  logic        link_request,
  output logic        link_acknowledge,
  output logic        fresh,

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

  // words to bytes, low byte first
  logic [8:0] skid [2];
  logic skid_head, skid_tail, byte_select, push, pop;
  logic [1:0] skid_count;
  logic [8:0] push_byte;

  assign push = up && fifo_read_valid && skid_count != 2'd2;
  assign fifo_read_ready = push && byte_select;
  assign push_byte = byte_select ? {fifo_read_data[16], fifo_read_data[15:8]} : {1'b0, fifo_read_data[7:0]};

  // write strobe
  // TXE# is used before any register because the chip judges a byte on the same
  // edge that this logic does. The path from the pin is kept to two LUT levels, and
  // the delay cell covers the hold time against the clock tree
  logic [7:0] out_byte, out_byte_next;
  logic out_valid, out_last, wire_active, accepted, out_free;
  logic out_valid_next, out_last_next, wire_active_next;
  logic txe_n;

  input_delay #(.DELAY_STEPS(TXE_DELAY_STEPS)) txe_delay (.pad(usb_txe_n), .delayed(txe_n));

  assign accepted = wire_active && !txe_n;
  assign out_free = !out_valid || accepted;
  assign pop = up && out_free && skid_count != 2'd0;
  assign out_valid_next = up && (out_free ? skid_count != 2'd0 : out_valid);
  assign out_byte_next = pop ? skid[skid_head][7:0] : out_byte;
  assign out_last_next = pop ? skid[skid_head][8] : out_last;
  assign wire_active_next = out_valid_next && !txe_n;

  always_ff @(posedge usb_clk or negedge usb_rst_n) begin
    if (!usb_rst_n) begin
      skid_head <= 1'b0;
      skid_tail <= 1'b0;
      skid_count <= '0;
      byte_select <= 1'b0;
      out_valid <= 1'b0;
      out_last <= 1'b0;
      wire_active <= 1'b0;
    end else begin
      if (!up) begin
        skid_head <= 1'b0;
        skid_tail <= 1'b0;
        skid_count <= '0;
        byte_select <= 1'b0;
      end else begin
        if (push) begin
          skid_tail <= !skid_tail;
          byte_select <= !byte_select;
        end
        if (pop) skid_head <= !skid_head;
        skid_count <= skid_count + 2'(push) - 2'(pop);
      end
      out_valid <= out_valid_next;
      out_last <= out_last_next;
      wire_active <= wire_active_next;
    end
  end

  always_ff @(posedge usb_clk) begin
    if (push) skid[skid_tail] <= push_byte;
  end

  // reset, because the data bus is driven from the end of reset on
  always_ff @(posedge usb_clk or negedge usb_rst_n) begin
    if (!usb_rst_n) out_byte <= '0;
    else out_byte <= out_byte_next;
  end

  // send immediate after the last byte of a drain, so the host is not left waiting
  // for the chip's latency timer
  logic [1:0] immediate_count;

  always_ff @(posedge usb_clk or negedge usb_rst_n) begin
    if (!usb_rst_n) immediate_count <= '0;
    else if (accepted && out_last) immediate_count <= 2'd3;
    else if (immediate_count != '0) immediate_count <= immediate_count - 1'b1;
  end

  always_ff @(posedge usb_clk or negedge usb_rst_n) begin
    if (!usb_rst_n) usb_data_oe <= 1'b0;
    else usb_data_oe <= 1'b1;
  end

  // pads
  io_out_reg #(.WIDTH(10), .RESET_VALUE({8'h00, 1'b1, 1'b1})) pads (
    .clk(usb_clk),
    .rst_n(usb_rst_n),
    .data({out_byte_next, !wire_active_next, immediate_count == '0}),
    .pad({usb_data_out, usb_wr_n, usb_siwu_n})
  );

  assign usb_rd_n = 1'b1;
  assign usb_oe_n = 1'b1;

endmodule
