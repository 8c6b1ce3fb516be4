module trace_unit
  import trace_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  core_rst_n,
  output logic                  clock_request,

  input  logic                  reg_valid,
  input  logic                  reg_write,
  input  logic [15:0]           reg_address,
  input  logic [31:0]           reg_write_data,
  output logic                  reg_hit,
  output logic [31:0]           reg_read_data,

  input  logic [DATA_WIDTH-1:0] probe_data [GROUPS],
  input  logic [GROUPS-1:0]     probe_qualifier,
  input  logic [1:0]            trigger_in,
  output logic                  trigger_out,

  input  logic                  usb_clk,
  input  logic                  usb_rst_n,
  input  logic [7:0]            usb_data_in,
  output logic [7:0]            usb_data_out,
  output logic                  usb_data_oe,
  input  logic                  usb_rxf_n,
  input  logic                  usb_txe_n,
  output logic                  usb_rd_n,
  output logic                  usb_wr_n,
  output logic                  usb_oe_n,
  output logic                  usb_siwu_n
);

  // registers
  logic arm, stop, software_trigger, drain, abort_drain, automatic_drain;
  logic [2:0] group_select;
  logic [ADDRESS_WIDTH-1:0] pre_trigger_depth;
  logic [ADDRESS_WIDTH:0] post_trigger_count;
  logic [3:0] first_sources, second_sources;
  logic [15:0] second_count;
  logic [DATA_WIDTH-1:0] compare_value [2];
  logic [DATA_WIDTH-1:0] compare_mask [2];

  capture_state_t capture_state;
  logic capture_busy, finished, triggered, stopped;
  logic [15:0] capture_number;
  logic [2:0] capture_group;
  logic [ADDRESS_WIDTH-1:0] capture_start, trigger_index;
  logic [ADDRESS_WIDTH:0] capture_count;

  drain_state_t drain_state;
  logic capture_done, drain_active, link_waiting, drain_abandon;

  trace_registers registers (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .reg_valid(reg_valid),
    .reg_write(reg_write),
    .reg_address(reg_address),
    .reg_write_data(reg_write_data),
    .reg_hit(reg_hit),
    .reg_read_data(reg_read_data),
    .arm(arm),
    .stop(stop),
    .software_trigger(software_trigger),
    .drain(drain),
    .abort_drain(abort_drain),
    .automatic_drain(automatic_drain),
    .group_select(group_select),
    .pre_trigger_depth(pre_trigger_depth),
    .post_trigger_count(post_trigger_count),
    .first_sources(first_sources),
    .second_sources(second_sources),
    .second_count(second_count),
    .compare_value(compare_value),
    .compare_mask(compare_mask),
    .capture_state(capture_state),
    .triggered(triggered),
    .stopped(stopped),
    .drain_state(drain_state),
    .drain_active(drain_active),
    .link_waiting(link_waiting),
    .drain_abandon(drain_abandon),
    .capture_number(capture_number),
    .capture_count(capture_count),
    .trigger_index(trigger_index)
  );

  // external triggers
  logic [1:0] external_level;

  sync_bit #(.WIDTH(2)) trigger_sync (
    .clk(core_clk), .rst_n(core_rst_n), .async_in(trigger_in), .sync_out(external_level)
  );

  io_out_reg trigger_pad (.clk(core_clk), .rst_n(core_rst_n), .data(triggered), .pad(trigger_out));

  // capture
  logic [1:0] write_enable;
  logic [ADDRESS_WIDTH-2:0] write_address [2];
  logic [ENTRY_WIDTH-1:0] write_data [2];

  trace_capture capture (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .probe_data(probe_data),
    .probe_qualifier(probe_qualifier),
    .external_level(external_level),
    .group_select(group_select),
    .compare_value(compare_value),
    .compare_mask(compare_mask),
    .first_sources(first_sources),
    .second_sources(second_sources),
    .second_count(second_count),
    .pre_trigger_depth(pre_trigger_depth),
    .post_trigger_count(post_trigger_count),
    .arm(arm),
    .stop(stop),
    .software_trigger(software_trigger),
    .write_enable(write_enable),
    .write_address(write_address),
    .write_data(write_data),
    .state(capture_state),
    .busy(capture_busy),
    .finished(finished),
    .triggered(triggered),
    .stopped(stopped),
    .capture_number(capture_number),
    .capture_group(capture_group),
    .capture_start(capture_start),
    .capture_count(capture_count),
    .trigger_index(trigger_index)
  );

  // buffer
  logic read_enable;
  logic [ADDRESS_WIDTH-1:0] read_address;
  logic [ENTRY_WIDTH-1:0] read_data;

  trace_buffer buffer (
    .clk(core_clk),
    .write_enable(write_enable),
    .write_address(write_address),
    .write_data(write_data),
    .read_enable(read_enable),
    .read_address(read_address),
    .read_data(read_data)
  );

  // drain, core side
  logic core_fifo_reset_n, fifo_write_valid, fifo_write_ready;
  logic [16:0] fifo_write_data;
  logic [FIFO_DEPTH_LOG2:0] fifo_write_level;
  logic link_request, link_acknowledge, usb_fresh, usb_delivered;
  logic link_acknowledge_synced, usb_fresh_synced, usb_delivered_synced;

  assign capture_done = capture_state == CAPTURE_DONE;

  trace_drain drainer (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .capture_done(capture_done),
    .finished(finished),
    .automatic_drain(automatic_drain),
    .drain(drain),
    .abort_drain(abort_drain),
    .triggered(triggered),
    .stopped(stopped),
    .capture_number(capture_number),
    .capture_group(capture_group),
    .capture_start(capture_start),
    .capture_count(capture_count),
    .trigger_index(trigger_index),
    .read_enable(read_enable),
    .read_address(read_address),
    .read_data(read_data),
    .fifo_reset_n(core_fifo_reset_n),
    .fifo_write_valid(fifo_write_valid),
    .fifo_write_ready(fifo_write_ready),
    .fifo_write_data(fifo_write_data),
    .fifo_write_level(fifo_write_level),
    .link_request(link_request),
    .link_acknowledge(link_acknowledge_synced),
    .usb_fresh(usb_fresh_synced),
    .usb_delivered(usb_delivered_synced),
    .state(drain_state),
    .active(drain_active),
    .link_waiting(link_waiting),
    .abandon(drain_abandon)
  );

  sync_bit #(.WIDTH(3)) link_sync (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .async_in({usb_delivered, usb_fresh, link_acknowledge}),
    .sync_out({usb_delivered_synced, usb_fresh_synced, link_acknowledge_synced})
  );

  // clock crossing
  logic usb_fifo_reset_n, fifo_read_valid, fifo_read_ready;
  logic [16:0] fifo_read_data;

  async_fifo #(.WIDTH(17), .DEPTH_LOG2(FIFO_DEPTH_LOG2)) crossing (
    .write_clk(core_clk),
    .write_rst_n(core_fifo_reset_n),
    .write_valid(fifo_write_valid),
    .write_ready(fifo_write_ready),
    .write_data(fifo_write_data),
    .write_level(fifo_write_level),
    .read_clk(usb_clk),
    .read_rst_n(usb_fifo_reset_n),
    .read_valid(fifo_read_valid),
    .read_ready(fifo_read_ready),
    .read_data(fifo_read_data)
  );

  // drain, usb side
  trace_usb_writer writer (
    .usb_clk(usb_clk),
    .usb_rst_n(usb_rst_n),
    .link_request(link_request),
    .link_acknowledge(link_acknowledge),
    .fresh(usb_fresh),
    .delivered(usb_delivered),
    .fifo_reset_n(usb_fifo_reset_n),
    .fifo_read_valid(fifo_read_valid),
    .fifo_read_ready(fifo_read_ready),
    .fifo_read_data(fifo_read_data),
    .usb_data_in(usb_data_in),
    .usb_data_out(usb_data_out),
    .usb_data_oe(usb_data_oe),
    .usb_rxf_n(usb_rxf_n),
    .usb_txe_n(usb_txe_n),
    .usb_rd_n(usb_rd_n),
    .usb_wr_n(usb_wr_n),
    .usb_oe_n(usb_oe_n),
    .usb_siwu_n(usb_siwu_n)
  );

  // clock request
  // the request covers the cycle of a register access and the two after it, when the response,
  // any command pulse and the delayed stop are clocked, and the cycle of the finished pulse
  logic [1:0] register_pending;
  logic [3:0] settle_count;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      register_pending <= '0;
      settle_count <= 4'd15;
    end else begin
      register_pending <= {register_pending[0], reg_valid};
      if (settle_count != '0) settle_count <= settle_count - 1'b1;
    end
  end

  assign clock_request = reg_valid || register_pending != '0 || capture_busy || finished || drain_active
                         || settle_count != '0;

endmodule
