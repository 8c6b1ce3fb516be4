  // sdram side of the board: traces, model and a bus monitor at the memory's pins
  logic sdram_clk_at_memory;
  logic sdram_cke_at_memory;
  logic sdram_cs_n_at_memory;
  logic sdram_ras_n_at_memory;
  logic sdram_cas_n_at_memory;
  logic sdram_we_n_at_memory;
  logic [1:0] sdram_ba_at_memory;
  logic [12:0] sdram_address_at_memory;
  logic [3:0] sdram_dqm_at_memory;

  // transport delays, because a pad and trace delay near half a clock period would swallow the
  // clock's pulses as an inertial delay
  always @(sdram_clk_out) sdram_clk_at_memory <= #(SDRAM_OUTPUT_PAD_PS + SDRAM_CLOCK_TRACE_PS) sdram_clk_out;
  always @(sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n, sdram_ba, sdram_address, sdram_dqm) begin
    sdram_cke_at_memory <= #(SDRAM_OUTPUT_PAD_PS + SDRAM_COMMAND_TRACE_PS) sdram_cke;
    sdram_cs_n_at_memory <= #(SDRAM_OUTPUT_PAD_PS + SDRAM_COMMAND_TRACE_PS) sdram_cs_n;
    sdram_ras_n_at_memory <= #(SDRAM_OUTPUT_PAD_PS + SDRAM_COMMAND_TRACE_PS) sdram_ras_n;
    sdram_cas_n_at_memory <= #(SDRAM_OUTPUT_PAD_PS + SDRAM_COMMAND_TRACE_PS) sdram_cas_n;
    sdram_we_n_at_memory <= #(SDRAM_OUTPUT_PAD_PS + SDRAM_COMMAND_TRACE_PS) sdram_we_n;
    sdram_ba_at_memory <= #(SDRAM_OUTPUT_PAD_PS + SDRAM_COMMAND_TRACE_PS) sdram_ba;
    sdram_address_at_memory <= #(SDRAM_OUTPUT_PAD_PS + SDRAM_COMMAND_TRACE_PS) sdram_address;
    sdram_dqm_at_memory <= #(SDRAM_OUTPUT_PAD_PS + SDRAM_COMMAND_TRACE_PS) sdram_dqm;
  end

  logic [31:0] sdram_dq_from_device;
  logic [31:0] sdram_dq_oe_at_memory;
  logic [31:0] sdram_dq_at_memory;
  logic [31:0] sdram_dq_from_memory;
  logic [3:0] sdram_dq_enable_from_memory;
  logic [31:0] sdram_dq_bus_at_device;
  int unsigned sdram_error_count = 0;

  always @(sdram_dq_out, sdram_dq_oe) begin
    sdram_dq_from_device <= #(SDRAM_OUTPUT_PAD_PS + SDRAM_DATA_TRACE_PS) sdram_dq_out;
    sdram_dq_oe_at_memory <= #(SDRAM_OUTPUT_PAD_PS + SDRAM_DATA_TRACE_PS) sdram_dq_oe;
  end

  // an undriven bus reads as a fixed pattern, so a capture outside the data window is seen
  assign sdram_dq_at_memory = sdram_dq_oe_at_memory & sdram_dq_from_device | ~sdram_dq_oe_at_memory & 32'hA5C3_5A3C;
  always_comb begin
    for (int b = 0; b < 4; b++)
      sdram_dq_bus_at_device[8*b +: 8] = sdram_dq_enable_from_memory[b] ? sdram_dq_from_memory[8*b +: 8]
                                                                         : sdram_dq_at_memory[8*b +: 8];
  end
  always @(sdram_dq_bus_at_device) sdram_dq_in <= #(SDRAM_DATA_TRACE_PS + SDRAM_INPUT_PAD_PS) sdram_dq_bus_at_device;

  always @(sdram_clk_at_memory)
    if (|sdram_dq_oe_at_memory && |sdram_dq_enable_from_memory)
      tb_error("board: sdram data bus driven by the device and the memory at once");

  sdram_model sdram (
    .clk(sdram_clk_at_memory),
    .cke(sdram_cke_at_memory),
    .cs_n(sdram_cs_n_at_memory),
    .ras_n(sdram_ras_n_at_memory),
    .cas_n(sdram_cas_n_at_memory),
    .we_n(sdram_we_n_at_memory),
    .ba(sdram_ba_at_memory),
    .address(sdram_address_at_memory),
    .dqm(sdram_dqm_at_memory),
    .dq_in(sdram_dq_at_memory),
    .dq_out(sdram_dq_from_memory),
    .dq_out_enable(sdram_dq_enable_from_memory),
    .error_count(sdram_error_count)
  );

  function automatic int sdram_errors();
    return sdram_error_count;
  endfunction

  function automatic string sdram_first_error();
    return sdram.error_log.size() != 0 ? sdram.error_log[0] : "";
  endfunction

  // every acknowledged key must be in the memory as its newest accepted version
  function automatic void check_sdram_keys();
    int mismatches = 0;
    int checked = 0;
    foreach (scoreboard.key_versions[key]) begin
      logic [287:0] record = scoreboard.key_versions[key][scoreboard.key_versions[key].size() - 1][287:0];
      int page = key / 32;
      for (int w = 0; w < 9; w++) begin
        logic [31:0] word = sdram.read_word(page & 3, page >> 2, 9 * (key % 32) + w);
        checked++;
        if (word !== record[32*w +: 32]) begin
          if (mismatches == 0)
            tb_error($sformatf("sdram holds 0x%08h in word %0d of key %0d, the load wrote 0x%08h", word, w, key,
                               record[32*w +: 32]));
          mismatches++;
        end
      end
    end
    tb_note($sformatf("sdram contents: %0d words of acknowledged keys compared, %0d differ", checked, mismatches));
  endfunction

  // The board reset stops refresh for the whole power-up wait, so the part loses what it held. A
  // test that presses the button overwrites every stored word and makes the model expect the full
  // initialisation again, with the refresh count starting afresh.
  function automatic void sdram_lose_contents();
    foreach (sdram.storage[i]) sdram.storage[i] = $urandom();
    sdram.initialized = 1'b0;
    sdram.init_precharged = 1'b0;
    sdram.init_refreshes = 0;
    sdram.mode_loaded = 1'b0;
    sdram.refresh_debt = 0;
    sdram.refresh_elapsed_ps = 0;
  endfunction

  // page p is row p[14:2] of bank p[1:0], record r at columns 9r to 9r+8
  function automatic void sdram_write_record(input int page, input int slot, input logic [287:0] record);
    for (int w = 0; w < 9; w++) sdram.write_word(page & 3, page >> 2, 9 * slot + w, record[32*w +: 32], 4'b0000);
  endfunction

  // data beats on the bus, counted from the commands and the programmed burst length
  int burst_length = 1;
  bit single_write = 0;
  int beats_remaining = 0;
  longint beats = 0;
  longint read_commands = 0;
  longint write_commands = 0;
  longint beat_log[$];

  int commands_traced = 0;
  int command_trace_limit = 0;

  initial if ($value$plusargs("sdram_trace=%d", command_trace_limit)) ;

  always @(posedge sdram_clk_at_memory) begin
    logic [2:0] command;
    command = {sdram_ras_n_at_memory, sdram_cas_n_at_memory, sdram_we_n_at_memory};
    if (commands_traced < command_trace_limit && sdram_cke_at_memory && !sdram_cs_n_at_memory && command != 3'b111) begin
      commands_traced++;
      tb_note($sformatf("sdram command %03b bank %0d address 0x%04h dqm %b", command, sdram_ba_at_memory,
                        sdram_address_at_memory, sdram_dqm_at_memory));
    end
    if (beats_remaining > 0) begin
      beats++;
      beats_remaining--;
    end
    if (sdram_cke_at_memory && !sdram_cs_n_at_memory) begin
      case (command)
        3'b000: begin
          burst_length = sdram_address_at_memory[2:0] == 3'b111 ? 512 : 1 << sdram_address_at_memory[2:0];
          single_write = sdram_address_at_memory[9];
        end
        3'b101: begin
          beats_remaining = burst_length;
          read_commands++;
        end
        3'b100: begin
          beats_remaining = single_write ? 1 : burst_length;
          write_commands++;
        end
        3'b110, 3'b010: beats_remaining = 0;
        default: ;
      endcase
    end
  end

  initial forever begin
    beat_log.push_back(beats);
    #1_000_000;
  end

  function automatic longint sdram_bytes_between(input longint start_time, input longint end_time);
    longint first = start_time / 1_000_000;
    longint last = end_time / 1_000_000;
    if (last >= beat_log.size()) last = beat_log.size() - 1;
    if (first > last) return 0;
    return 4 * (beat_log[last] - beat_log[first]);
  endfunction
