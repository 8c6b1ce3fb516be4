module host_port
  import host_port_pkg::*;
#(
  parameter int RECEIVE_DELAY_STEPS = 80,
  parameter int PHY_RESET_CYCLES = 524_288,
  parameter int STEP_WAIT_CYCLES = 65_536
) (
  input  logic        power_rst_n,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        core_cache_rst_n,
  input  logic        rx_clk,
  input  logic        rx_rst_n,
  input  logic        tx_clk,
  input  logic        tx_clk90,
  input  logic        tx_rst_n,

  input  logic [3:0]  rgmii_rxd,
  input  logic        rgmii_rx_ctl,
  output logic        rgmii_txc,
  output logic [3:0]  rgmii_txd,
  output logic        rgmii_tx_ctl,
  output logic        mdio_mdc,
  input  logic        mdio_in,
  output logic        mdio_out,
  output logic        mdio_oe,
  output logic        phy_reset_n,

  output logic        reg_valid,
  output logic        reg_write,
  output logic [15:0] reg_address,
  output logic [31:0] reg_write_data,
  input  logic        reg_hit,
  input  logic [31:0] reg_read_data,

  output logic [1:0]  engine_enable,
  output logic [4:0]  soft_reset_request,
  output logic [31:0] step_timeout,
  input  logic [2:0]  pll_locked,
  input  logic        rx_clk_present,
  input  logic        usb_clk_present,
  input  logic        memory_ready,
  output logic        cache_lost,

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
  output logic        load_expected_write_valid,
  output logic [31:0] load_expected_write_data,

  input  logic [1:0]  step_queue_full,
  input  logic [1:0]  step_accept_ready,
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
  input  logic [1:0]  result_valid,
  output logic [1:0]  result_ready,
  input  logic [31:0] result_data [2],
  input  logic [1:0]  result_last,
  input  logic [1:0]  bank_in_use,

  output logic        receive_frame_end,
  output logic        receive_dropped_full,
  output logic        receive_dropped_error,
  output logic        receive_dropped_checksum,
  output logic        frame_dropped_filter,
  output logic        frame_dropped_checksum,
  output logic        transmit_frame_sent
);

  localparam int RECEIVE_DEPTH_LOG2 = 11;
  localparam int TRANSMIT_DEPTH_LOG2 = 10;

  // core and transmit resets asserted on a clock edge as well, because the
  // frame buffers keep pointers across them. Only the board reset, after which
  // no frame is kept, asserts them at once.
  logic core_local_rst_n, tx_local_rst_n;

  reset_sync #(.STAGES(2), .SYNC_ASSERT(1'b1)) core_reset (
    .clk(core_clk), .power_rst_n(power_rst_n), .async_rst_n(core_rst_n), .rst_n(core_local_rst_n)
  );

  reset_sync #(.STAGES(2), .SYNC_ASSERT(1'b1)) transmit_reset (
    .clk(tx_clk), .power_rst_n(power_rst_n), .async_rst_n(tx_rst_n), .rst_n(tx_local_rst_n)
  );

  // the board reset alone, for the state that the core resets keep
  logic core_power_rst_n;

  reset_sync #(.STAGES(2)) core_power_reset (
    .clk(core_clk), .power_rst_n(power_rst_n), .async_rst_n(1'b1), .rst_n(core_power_rst_n)
  );

  // receive
  logic        receive_valid, receive_error, receive_link_up;
  logic [7:0]  receive_data;
  logic        receive_word_valid, receive_word_ready;
  logic [31:0] receive_word;
  logic        receive_end_valid, receive_good;
  logic [31:0] receive_header;
  logic        receive_full, receive_fault, receive_checksum_bad;

  rgmii_receive #(.DELAY_STEPS(RECEIVE_DELAY_STEPS)) rgmii_in (
    .rx_clk(rx_clk),
    .rx_rst_n(rx_rst_n),
    .rgmii_rxd(rgmii_rxd),
    .rgmii_rx_ctl(rgmii_rx_ctl),
    .data_valid(receive_valid),
    .data_error(receive_error),
    .data(receive_data),
    .link_up(receive_link_up)
  );

  mac_receive mac_in (
    .rx_clk(rx_clk),
    .rx_rst_n(rx_rst_n),
    .data_valid(receive_valid),
    .data_error(receive_error),
    .data(receive_data),
    .word_valid(receive_word_valid),
    .word_ready(receive_word_ready),
    .word_data(receive_word),
    .frame_end_valid(receive_end_valid),
    .frame_good(receive_good),
    .frame_header(receive_header),
    .frame_dropped_full(receive_full),
    .frame_dropped_error(receive_fault),
    .frame_dropped_checksum(receive_checksum_bad)
  );

  // The MAC's flags hold their power-up values until the first rx_clk edge, so the
  // events are counted only outside the receive reset.
  assign receive_frame_end = receive_end_valid && rx_rst_n;
  assign receive_dropped_full = receive_full && rx_rst_n;
  assign receive_dropped_error = receive_fault && rx_rst_n;
  assign receive_dropped_checksum = receive_checksum_bad && rx_rst_n;

  logic        frame_valid, frame_ready;
  logic [31:0] frame_data;

  receive_frame_fifo #(.DEPTH_LOG2(RECEIVE_DEPTH_LOG2)) receive_buffer (
    .rx_clk(rx_clk),
    .rx_rst_n(rx_rst_n),
    .word_valid(receive_word_valid),
    .word_ready(receive_word_ready),
    .word_data(receive_word),
    .frame_end_valid(receive_end_valid),
    .frame_good(receive_good),
    .frame_header(receive_header),
    .core_clk(core_clk),
    .core_rst_n(core_local_rst_n),
    .read_valid(frame_valid),
    .read_ready(frame_ready),
    .read_data(frame_data)
  );

  // status crossings
  logic link_up_synced, link_up, transmit_running;

  sync_bit #(.WIDTH(1)) link_sync (
    .clk(core_clk), .rst_n(1'b1), .async_in(receive_link_up), .sync_out(link_up_synced)
  );

  sync_bit #(.WIDTH(1)) transmit_sync (
    .clk(core_clk), .rst_n(1'b1), .async_in(tx_rst_n), .sync_out(transmit_running)
  );

  assign link_up = link_up_synced && rx_clk_present;

  // registers
  logic        own_hit, bus_hit;
  logic [31:0] own_read_data, bus_read_data;
  logic [47:0] mac_address;
  logic [31:0] ip_address;
  logic [15:0] udp_port;
  logic [31:0] load_expected, load_acknowledged;
  logic        mdio_start, mdio_busy;
  logic [26:0] mdio_command;
  logic        cache_invalid;
  logic [31:0] reset_count;
  logic [15:0] mdio_read_data;

  assign bus_hit = reg_hit || own_hit;
  assign bus_read_data = reg_read_data | own_read_data;

  host_registers registers (
    .core_clk(core_clk),
    .core_rst_n(core_local_rst_n),
    .core_cache_rst_n(core_cache_rst_n),
    .reg_valid(reg_valid),
    .reg_write(reg_write),
    .reg_address(reg_address),
    .reg_write_data(reg_write_data),
    .own_hit(own_hit),
    .own_read_data(own_read_data),
    .pll_locked(pll_locked),
    .rx_clk_present(rx_clk_present),
    .usb_clk_present(usb_clk_present),
    .link_up(link_up),
    .memory_ready(memory_ready),
    .load_acknowledged(load_acknowledged),
    .load_expected(load_expected),
    .mdio_busy(mdio_busy),
    .mdio_read_data(mdio_read_data),
    .engine_enable(engine_enable),
    .soft_reset_request(soft_reset_request),
    .step_timeout(step_timeout),
    .mac_address(mac_address),
    .ip_address(ip_address),
    .udp_port(udp_port),
    .load_expected_write_valid(load_expected_write_valid),
    .load_expected_write_data(load_expected_write_data),
    .mdio_start(mdio_start),
    .mdio_command(mdio_command),
    .cache_invalid(cache_invalid),
    .cache_lost(cache_lost),
    .reset_count(reset_count)
  );

  // command protocol
  logic             reply_valid, reply_ready, reply_arp;
  logic [5:0][31:0] reply_word;
  reply_fill_t      reply_fill;
  logic [8:0]       reply_length;
  logic [47:0]      arp_target_mac, destination_mac;
  logic [31:0]      arp_target_ip, destination_ip;
  logic [15:0]      destination_port;
  logic             acknowledgement_valid, acknowledgement_take;
  logic [15:0]      acknowledgement_tag;

  command_processor #(.STEP_WAIT_CYCLES(STEP_WAIT_CYCLES)) commands (
    .core_clk(core_clk),
    .core_rst_n(core_local_rst_n),
    .frame_valid(frame_valid),
    .frame_ready(frame_ready),
    .frame_data(frame_data),
    .mac_address(mac_address),
    .ip_address(ip_address),
    .udp_port(udp_port),
    .reg_valid(reg_valid),
    .reg_write(reg_write),
    .reg_address(reg_address),
    .reg_write_data(reg_write_data),
    .reg_hit(bus_hit),
    .reg_read_data(bus_read_data),
    .load_expected_write_valid(load_expected_write_valid),
    .load_expected_write_data(load_expected_write_data),
    .load_expected(load_expected),
    .load_acknowledged(load_acknowledged),
    .load_command_valid(load_command_valid),
    .load_command_ready(load_command_ready),
    .load_command_sequence(load_command_sequence),
    .load_command_page(load_command_page),
    .load_command_first_slot(load_command_first_slot),
    .load_command_count(load_command_count),
    .load_data_valid(load_data_valid),
    .load_data_ready(load_data_ready),
    .load_data(load_data),
    .load_done_valid(load_done_valid),
    .load_done_sequence(load_done_sequence),
    .memory_reset_event(memory_reset_event),
    .step_queue_full(step_queue_full),
    .step_accept_ready(step_accept_ready),
    .bank_in_use(bank_in_use),
    .cache_invalid(cache_invalid),
    .query_valid(query_valid),
    .query_data(query_data),
    .step_valid(step_valid),
    .step_tag(step_tag),
    .step_bank(step_bank),
    .step_causal(step_causal),
    .step_sliding_window(step_sliding_window),
    .step_sliding_length(step_sliding_length),
    .step_query_position(step_query_position),
    .step_first_position(step_first_position),
    .step_key_count(step_key_count),
    .step_base_page(step_base_page),
    .step_window_first(step_window_first),
    .step_window_count(step_window_count),
    .step_depends_on(step_depends_on),
    .reply_valid(reply_valid),
    .reply_ready(reply_ready),
    .reply_arp(reply_arp),
    .reply_word(reply_word),
    .reply_fill(reply_fill),
    .reply_length(reply_length),
    .arp_target_mac(arp_target_mac),
    .arp_target_ip(arp_target_ip),
    .destination_mac(destination_mac),
    .destination_ip(destination_ip),
    .destination_port(destination_port),
    .acknowledgement_valid(acknowledgement_valid),
    .acknowledgement_take(acknowledgement_take),
    .acknowledgement_tag(acknowledgement_tag),
    .link_up(link_up),
    .frame_dropped_filter(frame_dropped_filter),
    .frame_dropped_checksum(frame_dropped_checksum)
  );

  // replies
  logic                           transmit_write_enable, transmit_commit_valid;
  logic [TRANSMIT_DEPTH_LOG2-1:0] transmit_write_offset;
  logic [31:0]                    transmit_write_data;
  logic [TRANSMIT_DEPTH_LOG2:0]   transmit_commit_words, transmit_free_words;

  reply_builder #(.DEPTH_LOG2(TRANSMIT_DEPTH_LOG2)) replies (
    .core_clk(core_clk),
    .core_rst_n(core_local_rst_n),
    .mac_address(mac_address),
    .ip_address(ip_address),
    .udp_port(udp_port),
    .destination_mac(destination_mac),
    .destination_ip(destination_ip),
    .destination_port(destination_port),
    .reply_valid(reply_valid),
    .reply_ready(reply_ready),
    .reply_arp(reply_arp),
    .reply_word(reply_word),
    .reply_fill(reply_fill),
    .reply_length(reply_length),
    .arp_target_mac(arp_target_mac),
    .arp_target_ip(arp_target_ip),
    .acknowledgement_valid(acknowledgement_valid),
    .acknowledgement_take(acknowledgement_take),
    .acknowledgement_tag(acknowledgement_tag),
    .load_acknowledged(load_acknowledged),
    .load_expected(load_expected),
    .reset_count(reset_count),
    .result_valid(result_valid),
    .result_ready(result_ready),
    .result_data(result_data),
    .result_last(result_last),
    .transmit_running(transmit_running),
    .fifo_write_enable(transmit_write_enable),
    .fifo_write_offset(transmit_write_offset),
    .fifo_write_data(transmit_write_data),
    .fifo_commit_valid(transmit_commit_valid),
    .fifo_commit_words(transmit_commit_words),
    .fifo_free_words(transmit_free_words)
  );

  // transmit
  logic        transmit_word_valid, transmit_word_ready, transmit_word_first;
  logic [31:0] transmit_word;
  logic [4:0]  transmit_word_level;

  transmit_frame_fifo #(.DEPTH_LOG2(TRANSMIT_DEPTH_LOG2), .CROSSING_LOG2(4)) transmit_buffer (
    .core_clk(core_clk),
    .core_power_rst_n(core_power_rst_n),
    .core_rst_n(core_local_rst_n),
    .core_async_rst_n(core_rst_n),
    .write_enable(transmit_write_enable),
    .write_offset(transmit_write_offset),
    .write_data(transmit_write_data),
    .commit_valid(transmit_commit_valid),
    .commit_words(transmit_commit_words),
    .free_words(transmit_free_words),
    .tx_clk(tx_clk),
    .tx_rst_n(tx_local_rst_n),
    .word_valid(transmit_word_valid),
    .word_ready(transmit_word_ready),
    .word_data(transmit_word),
    .word_first(transmit_word_first),
    .word_level(transmit_word_level)
  );

  mac_transmit #(.CROSSING_LOG2(4)) mac_out (
    .tx_clk(tx_clk),
    .tx_clk90(tx_clk90),
    .tx_rst_n(tx_local_rst_n),
    .word_valid(transmit_word_valid),
    .word_ready(transmit_word_ready),
    .word_data(transmit_word),
    .word_first(transmit_word_first),
    .word_level(transmit_word_level),
    .rgmii_txc(rgmii_txc),
    .rgmii_txd(rgmii_txd),
    .rgmii_tx_ctl(rgmii_tx_ctl)
  );

  // a frame starts when the MAC takes its first word
  assign transmit_frame_sent = transmit_word_valid && transmit_word_ready && transmit_word_first && tx_local_rst_n;

  // management
  logic phase_enable;

  clock_divider #(.DIVIDE(16)) management_clock (
    .clk(core_clk),
    .rst_n(core_power_rst_n),
    .divided_clk(mdio_mdc),
    .phase_enable(phase_enable)
  );

  mdio_master management (
    .core_clk(core_clk),
    .core_rst_n(core_local_rst_n),
    .phase_enable(phase_enable),
    .start(mdio_start),
    .command(mdio_command),
    .busy(mdio_busy),
    .read_data(mdio_read_data),
    .mdio_in(mdio_in),
    .mdio_out(mdio_out),
    .mdio_oe(mdio_oe)
  );

  // phy reset held from power-up and after every core reset
  logic [$clog2(PHY_RESET_CYCLES + 1)-1:0] phy_reset_count;

  always_ff @(posedge core_clk or negedge core_power_rst_n) begin
    if (!core_power_rst_n) begin
      phy_reset_count <= '0;
      phy_reset_n <= 1'b0;
    end else if (!core_local_rst_n) begin
      phy_reset_count <= '0;
      phy_reset_n <= 1'b0;
    end else if (phy_reset_count != ($clog2(PHY_RESET_CYCLES + 1))'(PHY_RESET_CYCLES)) begin
      phy_reset_count <= phy_reset_count + 1'b1;
    end else begin
      phy_reset_n <= 1'b1;
    end
  end

endmodule
