module attn_subsystem (
  input  logic        core_clk,
  input  logic        sdram_clk,
  input  logic        sdram_clk_forward,
  input  logic        tx_clk,
  input  logic        tx_clk90,
  input  logic [2:0]  pll_locked,
  input  logic        reset_button_n,

  input  logic        rgmii_rxc,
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

  output logic        sdram_clk_out,
  output logic        sdram_cke,
  output logic        sdram_cs_n,
  output logic        sdram_ras_n,
  output logic        sdram_cas_n,
  output logic        sdram_we_n,
  output logic [1:0]  sdram_ba,
  output logic [12:0] sdram_address,
  output logic [3:0]  sdram_dqm,
  input  logic [31:0] sdram_dq_in,
  output logic [31:0] sdram_dq_out,
  output logic [31:0] sdram_dq_oe,

  input  logic        usb_clk,
  input  logic [7:0]  usb_data_in,
  output logic [7:0]  usb_data_out,
  output logic        usb_data_oe,
  input  logic        usb_rxf_n,
  input  logic        usb_txe_n,
  output logic        usb_rd_n,
  output logic        usb_wr_n,
  output logic        usb_oe_n,
  output logic        usb_siwu_n,

  output logic [7:0]  led,
  input  logic [1:0]  trigger_in,
  output logic        trigger_out
);

  // clocks and resets
  logic core_rst_n, core_cache_rst_n, sdram_rst_n, sdram_power_rst_n, rx_rst_n, tx_rst_n, usb_rst_n;
  logic rx_clk_present, usb_clk_present;
  logic [2:0] pll_locked_core;
  logic [4:0] soft_reset_request;

  clock_reset clocks (
    .core_clk(core_clk),
    .sdram_clk(sdram_clk),
    .rx_clk(rgmii_rxc),
    .tx_clk(tx_clk),
    .usb_clk(usb_clk),
    .pll_locked(pll_locked),
    .reset_button_n(reset_button_n),
    .soft_reset_request(soft_reset_request),
    .core_rst_n(core_rst_n),
    .core_cache_rst_n(core_cache_rst_n),
    .sdram_rst_n(sdram_rst_n),
    .sdram_power_rst_n(sdram_power_rst_n),
    .rx_rst_n(rx_rst_n),
    .tx_rst_n(tx_rst_n),
    .usb_rst_n(usb_rst_n),
    .rx_clk_present(rx_clk_present),
    .usb_clk_present(usb_clk_present),
    .pll_locked_core(pll_locked_core)
  );

  // register bus
  logic        reg_valid, reg_write;
  logic [15:0] reg_address;
  logic [31:0] reg_write_data;
  logic [1:0]  engine_reg_hit, store_reg_hit;
  logic [31:0] engine_reg_read_data [2];
  logic [31:0] store_reg_read_data [2];
  logic        trace_reg_hit;
  logic [31:0] trace_reg_read_data;
  logic        performance_reg_hit;
  logic [31:0] performance_reg_read_data;
  logic        reg_hit;
  logic [31:0] reg_read_data;

  assign reg_hit = |engine_reg_hit | |store_reg_hit | trace_reg_hit | performance_reg_hit;
  assign reg_read_data = engine_reg_read_data[0] | engine_reg_read_data[1]
                       | store_reg_read_data[0] | store_reg_read_data[1] | trace_reg_read_data
                       | performance_reg_read_data;

  // performance counter taps
  performance_pkg::engine_activity_t [1:0] engine_activity;
  logic receive_frame_end, receive_dropped_full, receive_dropped_error, receive_dropped_checksum;
  logic frame_dropped_filter, frame_dropped_checksum, transmit_frame_sent;
  logic sdram_read_issued, sdram_write_issued, sdram_refresh_issued;

  // memory path and host port links
  logic        load_command_valid, load_command_ready;
  logic [31:0] load_command_sequence;
  logic [14:0] load_command_page;
  logic [4:0]  load_command_first_slot;
  logic [5:0]  load_command_count;
  logic        load_data_valid, load_data_ready;
  logic [31:0] load_data;
  logic        load_done_valid;
  logic [31:0] load_done_sequence;
  logic [31:0] written_sequence;
  logic        load_expected_write_valid;
  logic [31:0] load_expected_write_data;
  logic        load_write_event_valid;
  logic [14:0] load_write_event_page;
  logic [4:0]  load_write_event_first_slot;
  logic [5:0]  load_write_event_count;
  logic [31:0] load_write_event_sequence;
  logic        load_cut_valid;
  logic [31:0] load_cut_sequence;
  logic        memory_ready, memory_reset_event;
  logic        cache_lost;

  logic [1:0]  engine_enable;
  logic [31:0] step_timeout;
  logic [1:0]  bank_in_use;
  logic [1:0]  engine_bank_in_use [2];

  // per-engine links
  logic [1:0]  step_queue_full, step_accept_ready;
  logic [1:0]  query_valid;
  logic [31:0] query_data;
  logic [1:0]  step_valid;
  logic [15:0] step_tag;
  logic        step_bank;
  logic        step_causal, step_sliding_window;
  logic [15:0] step_sliding_length;
  logic [31:0] step_query_position, step_first_position, step_depends_on;
  logic [16:0] step_key_count;
  logic [14:0] step_base_page;
  logic [15:0] step_window_first;
  logic [5:0]  step_window_count;
  logic [1:0]  result_valid, result_ready, result_last;
  logic [31:0] result_data [2];

  logic [1:0]  fetch_valid, fetch_ready;
  logic [14:0] fetch_page [2];
  logic [5:0]  fetch_key_count [2];

  logic [1:0]  store_write_enable, store_write_poison;
  logic [13:0] store_write_address [2];
  logic [63:0] store_write_data [2];
  logic [1:0]  page_fill_done_valid;
  logic [5:0]  page_fill_done_slot [2];

  logic [1:0]  store_read_enable;
  logic [13:0] store_read_address [2];
  logic [63:0] store_read_data [2];
  logic [1:0]  store_read_corrected, store_read_uncorrectable;
  logic [63:0] page_valid [2];
  logic [1:0]  page_release_valid;
  logic [5:0]  page_release_slot [2];

  logic [1:0]  inject_performed;
  logic [1:0]  engine_clock_request;
  logic [1:0]  engine_clk;

  assign bank_in_use = engine_bank_in_use[0] | engine_bank_in_use[1];

  host_port host (
    .power_rst_n(reset_button_n),
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .core_cache_rst_n(core_cache_rst_n),
    .rx_clk(rgmii_rxc),
    .rx_rst_n(rx_rst_n),
    .tx_clk(tx_clk),
    .tx_clk90(tx_clk90),
    .tx_rst_n(tx_rst_n),
    .rgmii_rxd(rgmii_rxd),
    .rgmii_rx_ctl(rgmii_rx_ctl),
    .rgmii_txc(rgmii_txc),
    .rgmii_txd(rgmii_txd),
    .rgmii_tx_ctl(rgmii_tx_ctl),
    .mdio_mdc(mdio_mdc),
    .mdio_in(mdio_in),
    .mdio_out(mdio_out),
    .mdio_oe(mdio_oe),
    .phy_reset_n(phy_reset_n),
    .reg_valid(reg_valid),
    .reg_write(reg_write),
    .reg_address(reg_address),
    .reg_write_data(reg_write_data),
    .reg_hit(reg_hit),
    .reg_read_data(reg_read_data),
    .engine_enable(engine_enable),
    .soft_reset_request(soft_reset_request),
    .step_timeout(step_timeout),
    .pll_locked(pll_locked_core),
    .rx_clk_present(rx_clk_present),
    .usb_clk_present(usb_clk_present),
    .memory_ready(memory_ready),
    .cache_lost(cache_lost),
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
    .load_expected_write_valid(load_expected_write_valid),
    .load_expected_write_data(load_expected_write_data),
    .step_queue_full(step_queue_full),
    .step_accept_ready(step_accept_ready),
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
    .result_valid(result_valid),
    .result_ready(result_ready),
    .result_data(result_data),
    .result_last(result_last),
    .bank_in_use(bank_in_use),
    .receive_frame_end(receive_frame_end),
    .receive_dropped_full(receive_dropped_full),
    .receive_dropped_error(receive_dropped_error),
    .receive_dropped_checksum(receive_dropped_checksum),
    .frame_dropped_filter(frame_dropped_filter),
    .frame_dropped_checksum(frame_dropped_checksum),
    .transmit_frame_sent(transmit_frame_sent)
  );

  memory_path memory (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .sdram_clk(sdram_clk),
    .sdram_clk_forward(sdram_clk_forward),
    .sdram_rst_n(sdram_rst_n),
    .sdram_power_rst_n(sdram_power_rst_n),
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
    .written_sequence(written_sequence),
    .load_expected_write_valid(load_expected_write_valid),
    .load_expected_write_data(load_expected_write_data),
    .load_write_event_valid(load_write_event_valid),
    .load_write_event_page(load_write_event_page),
    .load_write_event_first_slot(load_write_event_first_slot),
    .load_write_event_count(load_write_event_count),
    .load_write_event_sequence(load_write_event_sequence),
    .load_cut_valid(load_cut_valid),
    .load_cut_sequence(load_cut_sequence),
    .memory_ready(memory_ready),
    .memory_reset_event(memory_reset_event),
    .cache_lost(cache_lost),
    .fetch_valid(fetch_valid),
    .fetch_ready(fetch_ready),
    .fetch_page(fetch_page),
    .fetch_key_count(fetch_key_count),
    .store_write_enable(store_write_enable),
    .store_write_poison(store_write_poison),
    .store_write_address(store_write_address),
    .store_write_data(store_write_data),
    .page_fill_done_valid(page_fill_done_valid),
    .page_fill_done_slot(page_fill_done_slot),
    .sdram_clk_out(sdram_clk_out),
    .sdram_cke(sdram_cke),
    .sdram_cs_n(sdram_cs_n),
    .sdram_ras_n(sdram_ras_n),
    .sdram_cas_n(sdram_cas_n),
    .sdram_we_n(sdram_we_n),
    .sdram_ba(sdram_ba),
    .sdram_address(sdram_address),
    .sdram_dqm(sdram_dqm),
    .sdram_dq_in(sdram_dq_in),
    .sdram_dq_out(sdram_dq_out),
    .sdram_dq_oe(sdram_dq_oe),
    .sdram_read_issued(sdram_read_issued),
    .sdram_write_issued(sdram_write_issued),
    .sdram_refresh_issued(sdram_refresh_issued)
  );

  // score engines with their page stores
  for (genvar e = 0; e < 2; e++) begin : g_engine
    // the clock also runs in reset, so every flop of the engine sees its reset on a clock edge
    clock_gate gate (
      .clk(core_clk),
      .enable(engine_clock_request[e] | !core_rst_n),
      .test_enable(1'b0),
      .gated_clk(engine_clk[e])
    );

    page_store #(.ENGINE_INDEX(e)) store (
      .clk(core_clk),
      .rst_n(core_rst_n),
      .reg_valid(reg_valid),
      .reg_write(reg_write),
      .reg_address(reg_address),
      .reg_write_data(reg_write_data),
      .reg_hit(store_reg_hit[e]),
      .reg_read_data(store_reg_read_data[e]),
      .store_write_enable(store_write_enable[e]),
      .store_write_poison(store_write_poison[e]),
      .store_write_address(store_write_address[e]),
      .store_write_data(store_write_data[e]),
      .page_fill_done_valid(page_fill_done_valid[e]),
      .page_fill_done_slot(page_fill_done_slot[e]),
      .store_read_enable(store_read_enable[e]),
      .store_read_address(store_read_address[e]),
      .store_read_data(store_read_data[e]),
      .store_read_corrected(store_read_corrected[e]),
      .store_read_uncorrectable(store_read_uncorrectable[e]),
      .page_valid(page_valid[e]),
      .page_release_valid(page_release_valid[e]),
      .page_release_slot(page_release_slot[e]),
      .inject_performed(inject_performed[e]),
      .peer_inject_performed(inject_performed[1-e])
    );

    score_engine #(.ENGINE_INDEX(e)) engine (
      .clk(engine_clk[e]),
      .rst_n(core_rst_n),
      .clock_request(engine_clock_request[e]),
      .activity(engine_activity[e]),
      .reg_valid(reg_valid),
      .reg_write(reg_write),
      .reg_address(reg_address),
      .reg_write_data(reg_write_data),
      .reg_hit(engine_reg_hit[e]),
      .reg_read_data(engine_reg_read_data[e]),
      .engine_enable(engine_enable[e]),
      .step_timeout(step_timeout),
      .step_queue_full(step_queue_full[e]),
      .step_accept_ready(step_accept_ready[e]),
      .query_valid(query_valid[e]),
      .query_data(query_data),
      .step_valid(step_valid[e]),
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
      .result_valid(result_valid[e]),
      .result_ready(result_ready[e]),
      .result_data(result_data[e]),
      .result_last(result_last[e]),
      .bank_in_use(engine_bank_in_use[e]),
      .written_sequence(written_sequence),
      .load_write_event_valid(load_write_event_valid),
      .load_write_event_page(load_write_event_page),
      .load_write_event_first_slot(load_write_event_first_slot),
      .load_write_event_count(load_write_event_count),
      .load_write_event_sequence(load_write_event_sequence),
      .load_done_valid(load_done_valid),
      .load_done_sequence(load_done_sequence),
      .load_cut_valid(load_cut_valid),
      .load_cut_sequence(load_cut_sequence),
      .fetch_valid(fetch_valid[e]),
      .fetch_ready(fetch_ready[e]),
      .fetch_page(fetch_page[e]),
      .fetch_key_count(fetch_key_count[e]),
      .cache_lost(cache_lost),
      .store_read_enable(store_read_enable[e]),
      .store_read_address(store_read_address[e]),
      .store_read_data(store_read_data[e]),
      .store_read_corrected(store_read_corrected[e]),
      .store_read_uncorrectable(store_read_uncorrectable[e]),
      .page_valid(page_valid[e]),
      .page_release_valid(page_release_valid[e]),
      .page_release_slot(page_release_slot[e])
    );
  end

  performance_counters performance (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .reg_valid(reg_valid),
    .reg_write(reg_write),
    .reg_address(reg_address),
    .reg_write_data(reg_write_data[1:0]),
    .reg_hit(performance_reg_hit),
    .reg_read_data(performance_reg_read_data),
    .engine_activity(engine_activity),
    .result_valid(result_valid),
    .result_ready(result_ready),
    .result_last(result_last),
    .fetch_valid(fetch_valid),
    .fetch_ready(fetch_ready),
    .page_fill_done_valid(page_fill_done_valid),
    .frame_dropped_filter(frame_dropped_filter),
    .frame_dropped_checksum(frame_dropped_checksum),
    .sdram_clk(sdram_clk),
    .sdram_read_issued(sdram_read_issued),
    .sdram_write_issued(sdram_write_issued),
    .sdram_refresh_issued(sdram_refresh_issued),
    .rx_clk(rgmii_rxc),
    .receive_frame_end(receive_frame_end),
    .receive_dropped_full(receive_dropped_full),
    .receive_dropped_error(receive_dropped_error),
    .receive_dropped_checksum(receive_dropped_checksum),
    .tx_clk(tx_clk),
    .transmit_frame_sent(transmit_frame_sent)
  );

  // trace probes
  // read data reaches the engine STORE_READ_LATENCY cycles after its read enable, so the
  // enable and the address are delayed by as much to stay with the word they fetched
  logic [page_store_pkg::STORE_READ_LATENCY-1:0] store_read_pending [2];
  logic [13:0] store_read_address_pipe [2][page_store_pkg::STORE_READ_LATENCY];
  logic [127:0] probe_data [8];
  logic [7:0]   probe_qualifier;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      store_read_pending[0] <= '0;
      store_read_pending[1] <= '0;
    end else begin
      for (int e = 0; e < 2; e++)
        store_read_pending[e] <= {store_read_pending[e][page_store_pkg::STORE_READ_LATENCY-2:0], store_read_enable[e]};
    end
  end

  always_ff @(posedge core_clk) begin
    for (int e = 0; e < 2; e++) begin
      store_read_address_pipe[e][0] <= store_read_address[e];
      for (int stage = 1; stage < page_store_pkg::STORE_READ_LATENCY; stage++)
        store_read_address_pipe[e][stage] <= store_read_address_pipe[e][stage-1];
    end
  end

  for (genvar e = 0; e < 2; e++) begin : g_key_probe
    assign probe_data[e] = 128'({store_read_address_pipe[e][page_store_pkg::STORE_READ_LATENCY-1],
                            store_read_corrected[e], store_read_uncorrectable[e], store_read_data[e]});
    assign probe_qualifier[e] = store_read_pending[e][page_store_pkg::STORE_READ_LATENCY-1];

    assign probe_data[2 + e] = 128'({result_last[e], result_ready[e], result_data[e]});
    assign probe_qualifier[2 + e] = result_valid[e] && result_ready[e];
  end

  assign probe_data[4] = 128'({fetch_valid, fetch_ready, fetch_page[1], fetch_key_count[1], fetch_page[0],
                          fetch_key_count[0], page_fill_done_valid, page_fill_done_slot[1], page_fill_done_slot[0],
                          page_release_valid, page_release_slot[1], page_release_slot[0],
                          load_write_event_valid, load_write_event_page, load_write_event_first_slot,
                          load_write_event_count});
  assign probe_qualifier[4] = |(fetch_valid & fetch_ready) | |page_fill_done_valid | |page_release_valid
                              | load_write_event_valid;

  assign probe_data[5] = 128'({load_command_valid, load_command_ready, load_data_valid, load_data_ready,
                          load_done_valid, memory_ready, memory_reset_event, load_command_page,
                          load_command_first_slot, load_command_count, load_data, load_command_sequence,
                          load_done_sequence[15:0]});
  assign probe_qualifier[5] = (load_command_valid && load_command_ready) || (load_data_valid && load_data_ready)
                              || load_done_valid || memory_reset_event;

  assign probe_data[6] = 128'({step_valid, query_valid, step_bank, step_tag, step_key_count, step_base_page,
                          step_window_count, step_depends_on, step_query_position});
  assign probe_qualifier[6] = |step_valid;

  // every register slave answers one cycle after the request, so the request is delayed to its response
  logic        probe_reg_valid, probe_reg_write;
  logic [15:0] probe_reg_address;
  logic [31:0] probe_reg_write_data;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) probe_reg_valid <= 1'b0;
    else probe_reg_valid <= reg_valid;
  end

  always_ff @(posedge core_clk) begin
    probe_reg_write <= reg_write;
    probe_reg_address <= reg_address;
    probe_reg_write_data <= reg_write_data;
  end

  assign probe_data[7] = 128'({probe_reg_valid, probe_reg_write, reg_hit, probe_reg_address, probe_reg_write_data,
                          reg_read_data, bank_in_use, engine_enable, step_queue_full, step_accept_ready,
                          engine_clock_request});
  assign probe_qualifier[7] = probe_reg_valid;

  // trace capture and drain
  logic trace_clock_request, trace_clk;

  clock_gate trace_gate (
    .clk(core_clk),
    .enable(trace_clock_request | !core_rst_n),
    .test_enable(1'b0),
    .gated_clk(trace_clk)
  );

  trace_unit trace (
    .core_clk(trace_clk),
    .core_rst_n(core_rst_n),
    .clock_request(trace_clock_request),
    .reg_valid(reg_valid),
    .reg_write(reg_write),
    .reg_address(reg_address),
    .reg_write_data(reg_write_data),
    .reg_hit(trace_reg_hit),
    .reg_read_data(trace_reg_read_data),
    .probe_data(probe_data),
    .probe_qualifier(probe_qualifier),
    .trigger_in(trigger_in),
    .trigger_out(trigger_out),
    .usb_clk(usb_clk),
    .usb_rst_n(usb_rst_n),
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

  // status lamps
  assign led = {usb_clk_present, rx_clk_present, memory_ready, engine_enable, pll_locked_core};

endmodule
