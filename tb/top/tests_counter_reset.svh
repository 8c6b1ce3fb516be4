  task automatic run_counter_reset_test(input string name, output bit known);
    known = 1'b1;
    case (name)
      "counters_sdram_reset": test_counters_sdram_reset();
      default: known = 1'b0;
    endcase
  endtask

  // commands that the pads take on the two sdram_clk edges from the one where the memory path's
  // registered domain reset falls. Sampled on the falling edge, where the pads and the reset are stable
  bit reset_edge_watch = 1'b0;
  bit domain_reset_high = 1'b1;
  int edges_after_reset = 2;
  int domain_resets_seen = 0;
  int reset_read_hits = 0;
  int reset_write_hits = 0;
  int reset_refresh_hits = 0;

`ifndef NETLIST
  always @(negedge sdram_clk) begin
    if (reset_edge_watch) begin
      if (domain_reset_high && !dut.memory.domain_rst_n) begin
        domain_resets_seen++;
        edges_after_reset = 0;
      end
      if (edges_after_reset < 2) begin
        if (sdram_cke && !sdram_cs_n)
          case ({sdram_ras_n, sdram_cas_n, sdram_we_n})
            3'b101: reset_read_hits++;
            3'b100: reset_write_hits++;
            3'b001: reset_refresh_hits++;
            default: ;
          endcase
        edges_after_reset++;
      end
    end
    domain_reset_high = dut.memory.domain_rst_n;
  end
`endif

  // the three SDRAM counters of the latest snapshot against the commands the SDRAM model took over the
  // cycles it covers
  task automatic check_memory_counters(input string label, input counter_mark baseline);
    counter_mark snapshot;
    logic [31:0] addresses[5] = '{PERF_PAGE_READ_WORDS, PERF_PAGE_READ_WORDS + 4, PERF_LOAD_WRITE_WORDS,
                                  PERF_LOAD_WRITE_WORDS + 4, PERF_REFRESHES};
    logic [31:0] words[5];
    int tags[5];
    longint read_words;
    longint write_words;
    longint refreshes;

    if (counter_snapshots.size() == 0) begin
      tb_error($sformatf("counters %s: no snapshot to compare", label));
      return;
    end
    snapshot = counter_snapshots[$];
    foreach (addresses[i]) agent.post_register(1'b0, addresses[i], 32'd0, tags[i]);
    foreach (tags[i]) begin
      int status;
      agent.collect_register(tags[i], 1'b1, agent.reply_timeout_ps, words[i], status);
      tb_check(status == 0, $sformatf("counters %s: read of 0x%04h gives status %0d", label, addresses[i], status));
    end
    read_words = {words[1], words[0]};
    write_words = {words[3], words[2]};
    refreshes = words[4];

    tb_check(read_words == 8 * crossed_between(sdram.read_times, baseline, snapshot),
             $sformatf("counters %s: PAGE_READ_WORDS reads %0d, %0d READ commands at the pins", label, read_words,
                       crossed_between(sdram.read_times, baseline, snapshot)));
    tb_check(write_words == crossed_between(sdram.write_times, baseline, snapshot),
             $sformatf("counters %s: LOAD_WRITE_WORDS reads %0d, %0d WRITE commands at the pins", label, write_words,
                       crossed_between(sdram.write_times, baseline, snapshot)));
    tb_check(refreshes == crossed_between(sdram.refresh_times, baseline, snapshot),
             $sformatf("counters %s: REFRESHES reads %0d, %0d AUTO REFRESH commands at the pins", label, refreshes,
                       crossed_between(sdram.refresh_times, baseline, snapshot)));
    tb_note($sformatf("counters %s: %0d words read, %0d written, %0d refreshes", label, read_words, write_words,
                      refreshes));
  endtask

  // Steps on both engines and loads to pages that no step reads, with a soft sdram reset 1 to 40 us
  // after the last of their frames leaves the host. About one reset in four lands on a READ or WRITE
  // at the pads, so rounds go on from six to twelve until both kinds have been hit, and to at most 24
  // while neither has.
  task automatic test_counters_sdram_reset();
    int rounds = 0;
    counter_mark unused;
    counter_mark baseline;

`ifdef NETLIST
    tb_error("counters_sdram_reset needs the memory path's domain reset, which the netlist does not keep");
    return;
`endif
    bring_up();
    configure_default_banks();
    load_pages(0, 30);
    reset_edge_watch = 1'b1;

    while (rounds < 6 || rounds < 24 && (reset_read_hits + reset_write_hits == 0
                                          || rounds < 12 && (reset_read_hits == 0 || reset_write_hits == 0))) begin
      step_request steps[$];
      key_load loads[$];
      longint delay_ps = $urandom_range(1_000_000, 40_000_000);
      int hits_before = reset_read_hits + reset_write_hits + reset_refresh_hits;
      int resets_before = domain_resets_seen;
      int tag;
      logic [31:0] value;
      int status;

      counter_control(2'b11, unused);
      for (int engine = 0; engine < 2; engine++) begin
        step_request step = new_step(engine, engine, 0, $urandom_range(200, 400));
        step.window_first = 0;
        step.window_count = 0;
        steps.push_back(step);
        agent.send_step(step);
      end
      for (int i = 0; i < 3; i++) begin
        key_load load = random_load(next_sequence, 32 * (32 + 3 * rounds + i), 32);
        next_sequence++;
        loads.push_back(load);
        agent.send_load(load);
      end
      agent.wait_sent();
      #(delay_ps);

      agent.post_register(1'b1, CONTROL, 32'h0000_0203, tag);
      agent.collect_register(tag, 1'b1, 300_000_000, value, status);
      rounds++;
      #10_000_000;
      wait_memory_ready();
      settle_traffic(RESET_SDRAM, steps, loads);
      agent.expect_register(CONTROL, 32'h1F03, 32'h3);
      wait_idle_engines();
      #20_000_000;

      tb_check(domain_resets_seen == resets_before + 1,
               $sformatf("sdram reset %0d: the domain reset fell %0d times", rounds, domain_resets_seen - resets_before));
      tb_note($sformatf("sdram reset %0d, %0d ns after the last frame: %0d READ, WRITE or AUTO REFRESH at the pads in its first two edges",
                        rounds, delay_ps / 1000, reset_read_hits + reset_write_hits + reset_refresh_hits - hits_before));
      // a snapshot alone, because counter_control writes again when a crossed event lies near the
      // request, and a clear in the first write would leave the second compared from that event
      counter_control(2'b01, baseline);
      check_memory_counters($sformatf("after sdram reset %0d", rounds), baseline);
    end

    tb_check(reset_read_hits + reset_write_hits > 0,
             $sformatf("none of %0d sdram resets had a READ or WRITE at the pads in its first two edges", rounds));
    tb_note($sformatf("%0d sdram resets: %0d READ, %0d WRITE and %0d AUTO REFRESH commands at the pads in their first two edges",
                      rounds, reset_read_hits, reset_write_hits, reset_refresh_hits));
  endtask
