  // Soft sdram resets taken while loads are written
  task automatic run_sdram_reset_test(input string name, output bit known);
    known = 1'b1;
    case (name)
      "sdram_reset_writes": test_sdram_reset_writes();
      default: known = 1'b0;
    endcase
  endtask

  // A write run at the memory's pins was cut by a reset when the re-initialisation's PRECHARGE ALL
  // is the next PRECHARGE after it, more than 16 cycles on, because the controller closes every row
  // within a few cycles of its last access.
  longint memory_edges = 0;
  longint last_write_edge = -1000;
  bit write_run_open = 1'b0;
  int cut_write_runs = 0;

  always @(posedge sdram_clk_at_memory) begin
    memory_edges++;
    if (sdram_cke_at_memory && !sdram_cs_n_at_memory) begin
      case ({sdram_ras_n_at_memory, sdram_cas_n_at_memory, sdram_we_n_at_memory})
        3'b100: begin
          write_run_open = 1'b1;
          last_write_edge = memory_edges;
        end
        3'b101: write_run_open = 1'b0;
        3'b010: begin
          if (sdram_address_at_memory[10] && write_run_open && memory_edges - last_write_edge > 16) cut_write_runs++;
          write_run_open = 1'b0;
        end
        default: ;
      endcase
    end
  end

  // The first quarter of every page is loaded and acknowledged first, and the loads around the
  // resets fill the rest of the same rows, three pages a reset and each page once, so that a WRITE
  // torn by the reset lands beside acknowledged keys and no cut load overwrites one. The reset frame
  // follows the last load frame on the wire, which puts it into that load's write run. After every
  // reset the SDRAM must hold each acknowledged key as loaded.
  task automatic test_sdram_reset_writes();
    int cut_before;
    int tag;
    int status;
    logic [31:0] value;
    logic [31:0] last;
    bit arrived;
    int resets = 0;

    bring_up();
    configure_default_banks();
    for (int page = 8; page < 8 + 3 * 12; page++) load_keys(32 * page, 8, 0, last);

    for (int attempt = 0; attempt < 12 && cut_write_runs < 3; attempt++) begin
      key_load loads[$];
      cut_before = cut_write_runs;
      for (int i = 0; i < 3; i++) begin
        int page = 8 + 3 * attempt + i;
        key_load load = random_load(next_sequence, 32 * page + 8, 24);
        next_sequence++;
        loads.push_back(load);
        agent.send_load(load);
      end
      agent.post_register(1'b1, CONTROL, 32'h3 | (32'h1 << RESET_SDRAM), tag);
      agent.collect_register(tag, 1'b1, 300_000_000, value, status);
      resets++;
      #10_000_000;
      foreach (loads[i]) agent.wait_tag(loads[i].tag, 100_000_000, arrived);
      agent.forget_outstanding();
      resume_loads();
      agent.expect_register(CONTROL, 32'h1F03, 32'h3);
      tb_note($sformatf("sdram reset %0d: %s", resets, cut_write_runs > cut_before ? "a write run cut at the memory"
                                                                                  : "no write run cut"));
      check_sdram_keys();
    end
    tb_check(cut_write_runs > 0, $sformatf("none of %0d sdram resets cut a write run at the memory", resets));
    tb_note($sformatf("%0d of %0d sdram resets cut a write run at the memory", cut_write_runs, resets));

    // the pages are whole again once the loads cut by the resets have been sent once more
    for (int page = 8; page < 16; page++) load_keys(32 * page + 8, 24, 0, last);
    for (int engine = 0; engine < 2; engine++) begin
      step_request step = new_step(engine, engine, 8, 256);
      run_step(step);
    end
  endtask
