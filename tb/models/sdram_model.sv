`timescale 1ns / 1ps
// verilator lint_off BLKSEQ
// verilator lint_off PROCASSINIT
// verilator lint_off WIDTHEXPAND
// verilator lint_off UNUSEDSIGNAL

// Behavioural model of the board SDRAM, an ISSI IS42S32160F (16M x 32, four
// banks of 8,192 rows by 512 columns), speed grade -7, CKE held high.
//
// Figures marked "datasheet" are from the IS42R32160F/IS45R32160F/
// IS42S32160F/IS45S32160F datasheet (ISSI, Rev. B), section Features.
// Figures marked "die B" are from the IS42S32160B/IS45S32160B datasheet,
// section Key Timing Parameters, and are taken to hold for die F.
// Figures marked "assumed" were not found in either document. They are the
// slowest figures of comparable 143 MHz SDR SDRAMs, so a controller that
// passes this model has margin on them.
module sdram_model #(
  parameter longint CLOCK_PERIOD_PS = 8000,

  // datasheet: 143 MHz at -7. die B: tCK3 7 ns, tCK2 10 ns, tAC3 5.4 ns, tAC2 6.5 ns
  parameter longint T_CK3_PS = 7000,
  parameter longint T_CK2_PS = 10000,
  parameter longint T_AC3_PS = 5400,
  parameter longint T_AC2_PS = 6500,

  // assumed
  parameter longint T_OH_PS = 2500,
  parameter longint T_IS_PS = 1500,
  parameter longint T_IH_PS = 800,
  parameter longint T_RCD_PS = 21000,
  parameter longint T_RP_PS = 21000,
  parameter longint T_RAS_PS = 42000,
  parameter longint T_RAS_MAX_PS = 100_000_000,
  parameter longint T_RC_PS = 63000,
  parameter longint T_RRD_PS = 14000,
  parameter longint T_WR_PS = 14000,
  parameter longint T_RFC_PS = 70000,
  parameter int T_MRD_CYCLES = 2,
  parameter longint POWER_UP_PS = 200_000_000,
  parameter int INIT_REFRESHES = 8,
  parameter int REFRESH_POSTPONE = 8,

  // datasheet: 8,192 refresh cycles every 64 ms
  parameter longint REFRESH_WINDOW_PS = 64'd64_000_000_000,
  parameter int REFRESH_ROWS = 8192,

  // Retention of a row that is neither refreshed nor opened. 0 keeps the contents for ever, and
  // +sdram_retention_us=N overrides the figure.
  parameter longint RETENTION_PS = REFRESH_WINDOW_PS,

  parameter bit CHECK_INPUT_TIMING = 1
) (
  input  logic        clk,
  input  logic        cke,
  input  logic        cs_n,
  input  logic        ras_n,
  input  logic        cas_n,
  input  logic        we_n,
  input  logic [1:0]  ba,
  input  logic [12:0] address,
  input  logic [3:0]  dqm,
  input  logic [31:0] dq_in,
  output logic [31:0] dq_out,
  output logic [3:0]  dq_out_enable,
  output int unsigned error_count
);

  localparam int BANKS = 4;
  localparam int ROWS = 8192;
  localparam int COLUMNS = 512;

  function automatic int to_cycles(longint picoseconds);
    return int'((picoseconds + CLOCK_PERIOD_PS - 1) / CLOCK_PERIOD_PS);
  endfunction

  localparam int RCD = to_cycles(T_RCD_PS);
  localparam int RP = to_cycles(T_RP_PS);
  localparam int RAS = to_cycles(T_RAS_PS);
  localparam int RAS_MAX = int'(T_RAS_MAX_PS / CLOCK_PERIOD_PS);
  localparam int RC = to_cycles(T_RC_PS);
  localparam int RRD = to_cycles(T_RRD_PS);
  localparam int WR = to_cycles(T_WR_PS);
  localparam int RFC = to_cycles(T_RFC_PS);
  localparam longint REFRESH_INTERVAL_PS = REFRESH_WINDOW_PS / REFRESH_ROWS;

  // retention
  // Each AUTO REFRESH restores a group of rows from an internal counter. The group is sized so that
  // a controller keeping the refresh rule, with every refresh it may postpone, reaches each row again
  // within the retention time, so a short retention for a test keeps the contents under normal
  // refresh. A row left longer loses every stored bit: the word reads inverted. The page store adds
  // its check bits after the SDRAM, so the lost words reach it as clean, wrong data.
  longint retention_ps = RETENTION_PS;
  int refresh_group = 1;
  int refresh_row = 0;
  int unsigned rows_lost = 0;
  realtime restored [0:BANKS*ROWS-1];

  typedef enum logic [3:0] {
    command_deselect, command_nop, command_active, command_read, command_write,
    command_terminate, command_precharge, command_refresh, command_mode
  } command_t;

  // commands seen at the pins, with their times in ps, for the testbench's counts
  longint read_times [$];
  longint write_times [$];
  longint refresh_times [$];

  // error reporting
  longint cycle = 0;
  int unsigned errors = 0;
  string error_log [$];

  assign error_count = errors;

  // A Verilator simulation stops at the first $error unless it is run with
  // +verilator+error+limit+N, which a testbench that expects violations must pass.
  function automatic void report(string kind, string detail);
    errors = errors + 1;
    error_log.push_back(kind);
    $error("sdram_model: %s violated at cycle %0d: %s", kind, cycle, detail);
  endfunction

  // sparse storage
  // Rows are allocated on their first write. A queue of rows is used rather
  // than an associative array because Icarus does not support the latter.
  int row_slot [0:BANKS*ROWS-1];
  logic [31:0] storage [$];
  bit word_lost [$];

  // A word already lost stays as it is until it is written again, so a second loss of the row
  // cannot bring the old value back.
  function automatic void check_retention(int index);
    int slot;
    slot = row_slot[index];
    if (retention_ps == 0 || slot < 0) return;
    if (($realtime - restored[index]) * 1000.0 <= retention_ps) return;
    for (int c = slot * COLUMNS; c < (slot + 1) * COLUMNS; c++)
      if (!word_lost[c]) begin
        storage[c] = ~storage[c];
        word_lost[c] = 1;
      end
    rows_lost = rows_lost + 1;
    restored[index] = $realtime;
  endfunction

  function automatic void restore_row(int index);
    check_retention(index);
    restored[index] = $realtime;
  endfunction

  function automatic logic [31:0] read_word(int bank, int row, int column);
    int slot;
    check_retention(bank * ROWS + row);
    slot = row_slot[bank * ROWS + row];
    if (slot < 0) return 'x;
    return storage[slot * COLUMNS + column];
  endfunction

  function automatic void write_word(int bank, int row, int column, logic [31:0] data, logic [3:0] mask);
    int slot;
    logic [31:0] word;
    check_retention(bank * ROWS + row);
    slot = row_slot[bank * ROWS + row];
    if (slot < 0) begin
      slot = storage.size() / COLUMNS;
      row_slot[bank * ROWS + row] = slot;
      restored[bank * ROWS + row] = $realtime;
      for (int i = 0; i < COLUMNS; i++) begin
        storage.push_back('x);
        word_lost.push_back(0);
      end
    end
    word = storage[slot * COLUMNS + column];
    for (int b = 0; b < 4; b++)
      if (!mask[b]) word[8*b +: 8] = data[8*b +: 8];
    storage[slot * COLUMNS + column] = word;
    if (mask == 4'b0000) word_lost[slot * COLUMNS + column] = 0;
  endfunction

  // mode register
  int burst_length_setting = 1;
  bit interleaved = 0;
  int cas_latency = 3;
  bit single_write = 0;
  bit mode_loaded = 0;

  // bank state
  bit bank_open [BANKS];
  int bank_row [BANKS];
  longint activate_cycle [BANKS];
  longint precharge_cycle [BANKS];
  longint last_write_cycle [BANKS];

  longint last_activate_any = -1000;
  longint last_refresh = -1000;
  longint last_mode = -1000;
  int init_refreshes = 0;
  bit init_precharged = 0;
  bit initialized = 0;
  int refresh_debt = 0;
  longint refresh_elapsed_ps = 0;
  bit refresh_lapsed = 0;
  bit lapse_reported = 0;

  // burst state
  bit burst_active = 0;
  bit burst_write = 0;
  bit burst_auto_precharge = 0;
  int burst_bank;
  int burst_row;
  int burst_start;
  int burst_index;
  int burst_length;

  // read output pipeline, one stage per cycle of CAS latency beyond the first
  bit pipe_valid [2];
  logic [31:0] pipe_data [2];
  logic [3:0] dqm_previous = '0;
  logic [3:0] driving = '0;

  realtime last_edge = -1.0e9;
  realtime last_input_change = -1.0e9;
  realtime last_data_change = -1.0e9;

  // A testbench that models the turn-on of the device's DQ buffers clears this while they are
  // off, so that a write samples its word only from a bus driven for tIS.
  bit dq_driven = 1'b1;
  realtime dq_driven_time = -1.0e9;

  initial begin
    longint value;
    longint intervals;
    dq_out = 'x;
    dq_out_enable = '0;
    foreach (row_slot[i]) begin
      row_slot[i] = -1;
      restored[i] = 0.0;
    end
    if ($value$plusargs("sdram_retention_us=%d", value)) retention_ps = value * 1_000_000;
    intervals = retention_ps / REFRESH_INTERVAL_PS - REFRESH_POSTPONE;
    if (intervals < 1) intervals = 1;
    refresh_group = int'((ROWS + intervals - 1) / intervals);
    if (refresh_group > ROWS) refresh_group = ROWS;
    if (retention_ps != RETENTION_PS)
      $display("NOTE  sdram_model: retention %0d us, %0d rows a refresh", retention_ps / 1_000_000, refresh_group);
    for (int b = 0; b < BANKS; b++) begin
      bank_open[b] = 0;
      bank_row[b] = 0;
      activate_cycle[b] = -1000;
      precharge_cycle[b] = -1000;
      last_write_cycle[b] = -1000;
    end
    pipe_valid[0] = 0;
    pipe_valid[1] = 0;
  end

  function automatic command_t decode();
    if ((^{cs_n, ras_n, cas_n, we_n}) === 1'bx) begin
      if ($realtime * 1000.0 >= POWER_UP_PS)
        report("unknown command", $sformatf("CS_n RAS_n CAS_n WE_n = %b", {cs_n, ras_n, cas_n, we_n}));
      return command_deselect;
    end
    if (cs_n) return command_deselect;
    case ({ras_n, cas_n, we_n})
      3'b111: return command_nop;
      3'b011: return command_active;
      3'b101: return command_read;
      3'b100: return command_write;
      3'b110: return command_terminate;
      3'b010: return command_precharge;
      3'b001: return command_refresh;
      default: return command_mode;
    endcase
  endfunction

  function automatic int burst_column(int index);
    int mask;
    if (burst_length == COLUMNS) return (burst_start + index) % COLUMNS;
    mask = burst_length - 1;
    if (interleaved) return (burst_start & ~mask) | ((burst_start ^ index) & mask);
    return (burst_start & ~mask) | ((burst_start + index) & mask);
  endfunction

  function automatic bit bank_idle(int bank);
    return !bank_open[bank] && cycle - precharge_cycle[bank] >= RP;
  endfunction

  function automatic void start_precharge(int bank, longint start, string cause);
    if (start - activate_cycle[bank] < RAS)
      report("tRAS", $sformatf("bank %0d %s %0d cycles after ACTIVE, %0d required",
             bank, cause, start - activate_cycle[bank], RAS));
    bank_open[bank] = 0;
    precharge_cycle[bank] = start;
  endfunction

  // Auto precharge of a read starts after its last access, and of a write
  // tWR after its last data, so the write case may set a start in the future.
  // No tRAS lock-out is assumed, so an early start is an error.
  function automatic void end_burst();
    if (burst_active && burst_auto_precharge)
      start_precharge(burst_bank, burst_write ? last_write_cycle[burst_bank] + WR : cycle, "auto precharge");
    burst_active = 0;
  endfunction

  // input setup and hold
  always @(cs_n, ras_n, cas_n, we_n, ba, address, dqm) begin
    last_input_change = $realtime;
    if (CHECK_INPUT_TIMING && ($realtime - last_edge) * 1000.0 < T_IH_PS)
      report("tIH", $sformatf("command, address or DQM changed %0.3f ns after the clock", $realtime - last_edge));
  end

  always @(dq_in) begin
    last_data_change = $realtime;
    if (CHECK_INPUT_TIMING && burst_active && burst_write && ($realtime - last_edge) * 1000.0 < T_IH_PS)
      report("tIH", $sformatf("write data changed %0.3f ns after the clock", $realtime - last_edge));
  end

  always @(dq_driven) begin
    if (dq_driven) dq_driven_time = $realtime;
    else if (CHECK_INPUT_TIMING && burst_active && burst_write && ($realtime - last_edge) * 1000.0 < T_IH_PS)
      report("DQ drive", $sformatf("DQ buffers turned off %0.3f ns after the clock", $realtime - last_edge));
  end

  always @(posedge clk) begin
    command_t command;
    int bank;
    int row;
    int column;
    bit access_valid;
    logic [31:0] access_data;
    logic [31:0] launch_data;
    logic [3:0] launch_enable;
    bit launch_valid;
    realtime period;
    string name;

    cycle = cycle + 1;
    period = $realtime - last_edge;
    last_edge = $realtime;
    command = decode();
    bank = ba;

    // clock and input timing
    if (cycle > 2 && (period * 1000.0 > CLOCK_PERIOD_PS * 1.05 || period * 1000.0 < CLOCK_PERIOD_PS * 0.95))
      report("clock period", $sformatf("period %0.3f ns, the cycle checks assume %0.3f ns", period, CLOCK_PERIOD_PS / 1000.0));
    if (cycle > 2 && period * 1000.0 < (cas_latency == 2 ? T_CK2_PS : T_CK3_PS))
      report("tCK", $sformatf("clock period %0.3f ns at CAS latency %0d", period, cas_latency));
    if (CHECK_INPUT_TIMING && ($realtime - last_input_change) * 1000.0 < T_IS_PS)
      report("tIS", $sformatf("command, address or DQM changed %0.3f ns before the clock", $realtime - last_input_change));
    if (cke !== 1'b1 && $realtime * 1000.0 >= POWER_UP_PS)
      report("CKE", "CKE is not high (power-down and self refresh are not modelled)");

    // refresh interval
    // Past the postponed refreshes the contents are no longer assured, which is legal only while the
    // controller is held in reset. The part then needs a new initialisation, and any access before
    // it is reported as the refresh violation.
    if (initialized) begin
      refresh_elapsed_ps = refresh_elapsed_ps + CLOCK_PERIOD_PS;
      if (refresh_elapsed_ps >= REFRESH_INTERVAL_PS) begin
        refresh_elapsed_ps = refresh_elapsed_ps - REFRESH_INTERVAL_PS;
        refresh_debt = refresh_debt + 1;
        if (refresh_debt == REFRESH_POSTPONE + 1) begin
          refresh_lapsed = 1;
          initialized = 0;
          init_precharged = 0;
          init_refreshes = 0;
          mode_loaded = 0;
        end
      end
    end

    // tRAS maximum
    for (int b = 0; b < BANKS; b++)
      if (bank_open[b] && cycle - activate_cycle[b] == RAS_MAX + 1)
        report("tRAS max", $sformatf("bank %0d open for more than %0d cycles", b, RAS_MAX));

    // auto precharge at the end of a fixed burst
    if (burst_active && burst_index >= burst_length && burst_length != COLUMNS) end_burst();

    // power-up and initialization
    if (command != command_deselect && command != command_nop) begin
      if ($realtime * 1000.0 < POWER_UP_PS)
        report("power-up", $sformatf("command before the %0d us power-up wait", POWER_UP_PS / 1_000_000));
      if (cycle - last_mode < T_MRD_CYCLES)
        report("tMRD", $sformatf("command %0d cycles after LOAD MODE REGISTER, %0d required",
               cycle - last_mode, T_MRD_CYCLES));
      if (!initialized && refresh_lapsed && (command == command_active || command == command_read || command == command_write)) begin
        if (!lapse_reported) report("refresh interval", $sformatf("access after more than %0d refreshes were postponed, with no new initialisation",
               REFRESH_POSTPONE));
        lapse_reported = 1;
      end else if (!initialized && (command == command_active || command == command_read || command == command_write))
        report("initialization", "access before PRECHARGE ALL, the initial refreshes and LOAD MODE REGISTER");
    end

    case (command)
      command_active: begin
        row = address;
        if (bank_open[bank])
          report("ACTIVE to an open bank", $sformatf("bank %0d row %0d is open", bank, bank_row[bank]));
        else if (cycle - precharge_cycle[bank] < RP)
          report("tRP", $sformatf("bank %0d ACTIVE %0d cycles after PRECHARGE, %0d required",
                 bank, cycle - precharge_cycle[bank], RP));
        if (cycle - activate_cycle[bank] < RC)
          report("tRC", $sformatf("bank %0d ACTIVE %0d cycles after the last ACTIVE, %0d required",
                 bank, cycle - activate_cycle[bank], RC));
        if (cycle - last_activate_any < RRD)
          report("tRRD", $sformatf("ACTIVE %0d cycles after an ACTIVE to another bank, %0d required",
                 cycle - last_activate_any, RRD));
        if (cycle - last_refresh < RFC)
          report("tRFC", $sformatf("ACTIVE %0d cycles after AUTO REFRESH, %0d required", cycle - last_refresh, RFC));
        restore_row(bank * ROWS + row);
        bank_open[bank] = 1;
        bank_row[bank] = row;
        activate_cycle[bank] = cycle;
        last_activate_any = cycle;
      end

      command_read, command_write: begin
        if (command == command_read) read_times.push_back(longint'($realtime * 1000.0));
        else write_times.push_back(longint'($realtime * 1000.0));
        column = address[8:0];
        name = command == command_read ? "READ" : "WRITE";
        if (!bank_open[bank]) begin
          report("access to a closed bank", $sformatf("%0s to bank %0d, which is not active", name, bank));
        end else begin
          if (cycle - activate_cycle[bank] < RCD)
            report("tRCD", $sformatf("bank %0d %0s %0d cycles after ACTIVE, %0d required",
                   bank, name, cycle - activate_cycle[bank], RCD));
          if (burst_active && burst_auto_precharge && burst_bank == bank)
            report("auto precharge", $sformatf("bank %0d accessed during its auto precharge burst", bank));
          end_burst();
          burst_active = 1;
          burst_write = command == command_write;
          burst_auto_precharge = address[10];
          burst_bank = bank;
          burst_row = bank_row[bank];
          burst_start = column;
          burst_index = 0;
          burst_length = burst_write && single_write ? 1 : burst_length_setting;
          if (burst_auto_precharge && burst_length == COLUMNS)
            report("auto precharge", "full-page burst with auto precharge");
        end
      end

      command_terminate: begin
        if (burst_active && burst_auto_precharge)
          report("auto precharge", "BURST TERMINATE on a burst with auto precharge");
        burst_active = 0;
      end

      command_precharge: begin
        for (int b = 0; b < BANKS; b++) begin
          if (address[10] || b == bank) begin
            if (burst_active && burst_bank == b) begin
              if (burst_auto_precharge)
                report("auto precharge", $sformatf("PRECHARGE to bank %0d during its auto precharge burst", b));
              burst_active = 0;
            end
            if (bank_open[b]) begin
              if (cycle - last_write_cycle[b] < WR)
                report("tWR", $sformatf("bank %0d PRECHARGE %0d cycles after the last data, %0d required",
                       b, cycle - last_write_cycle[b], WR));
              start_precharge(b, cycle, "PRECHARGE");
            end
          end
        end
        if (address[10] && $realtime * 1000.0 >= POWER_UP_PS) init_precharged = 1;
      end

      command_refresh: begin
        refresh_times.push_back(longint'($realtime * 1000.0));
        for (int b = 0; b < BANKS; b++)
          if (bank_open[b])
            report("refresh with a bank open", $sformatf("bank %0d is active", b));
          else if (cycle - precharge_cycle[b] < RP)
            report("tRP", $sformatf("AUTO REFRESH %0d cycles after PRECHARGE of bank %0d, %0d required",
                   cycle - precharge_cycle[b], b, RP));
        if (cycle - last_refresh < RFC)
          report("tRFC", $sformatf("AUTO REFRESH %0d cycles after AUTO REFRESH, %0d required", cycle - last_refresh, RFC));
        last_refresh = cycle;
        if (refresh_debt > -REFRESH_POSTPONE) refresh_debt = refresh_debt - 1;
        for (int g = 0; g < refresh_group; g++) begin
          for (int b = 0; b < BANKS; b++) restore_row(b * ROWS + refresh_row);
          refresh_row = (refresh_row + 1) % ROWS;
        end
        if (init_precharged) init_refreshes = init_refreshes + 1;
      end

      command_mode: begin
        for (int b = 0; b < BANKS; b++)
          if (!bank_idle(b))
            report("mode register with a bank open", $sformatf("bank %0d is active or precharging", b));
        if (cycle - last_refresh < RFC)
          report("tRFC", $sformatf("LOAD MODE REGISTER %0d cycles after AUTO REFRESH, %0d required",
                 cycle - last_refresh, RFC));
        case (address[2:0])
          3'b000: burst_length_setting = 1;
          3'b001: burst_length_setting = 2;
          3'b010: burst_length_setting = 4;
          3'b011: burst_length_setting = 8;
          3'b111: burst_length_setting = COLUMNS;
          default: report("mode register", $sformatf("reserved burst length code %b", address[2:0]));
        endcase
        case (address[6:4])
          3'b010: cas_latency = 2;
          3'b011: cas_latency = 3;
          default: report("mode register", $sformatf("reserved CAS latency code %b", address[6:4]));
        endcase
        if (address[8:7] != 2'b00 || address[12:10] != 3'b000)
          report("mode register", $sformatf("reserved bits set in %h", address));
        interleaved = address[3];
        single_write = address[9];
        mode_loaded = 1;
        last_mode = cycle;
      end

      default: ;
    endcase

    if (init_precharged && init_refreshes >= INIT_REFRESHES && mode_loaded && !initialized) begin
      initialized = 1;
      refresh_lapsed = 0;
      lapse_reported = 0;
      refresh_debt = 0;
      refresh_elapsed_ps = 0;
    end

    // burst access in this cycle
    access_valid = 0;
    access_data = 'x;
    if (burst_active && (burst_length == COLUMNS || burst_index < burst_length)) begin
      column = burst_column(burst_index);
      if (burst_write) begin
        if (driving != 4'b0000)
          report("bus contention", "write data while the SDRAM drives DQ (mask the read with DQM)");
        if (CHECK_INPUT_TIMING && ($realtime - last_data_change) * 1000.0 < T_IS_PS)
          report("tIS", $sformatf("write data changed %0.3f ns before the clock", $realtime - last_data_change));
        if (CHECK_INPUT_TIMING && !dq_driven)
          report("DQ drive", "write data sampled with the DQ buffers off");
        else if (CHECK_INPUT_TIMING && ($realtime - dq_driven_time) * 1000.0 < T_IS_PS)
          report("DQ drive", $sformatf("write data driven only %0.3f ns before the clock", $realtime - dq_driven_time));
        write_word(burst_bank, burst_row, column, dq_in, dqm);
        last_write_cycle[burst_bank] = cycle;
      end else begin
        access_valid = 1;
        access_data = read_word(burst_bank, burst_row, column);
      end
      burst_index = burst_index + 1;
    end

    // read data launch for the next edge
    launch_valid = cas_latency == 2 ? pipe_valid[0] : pipe_valid[1];
    launch_data = cas_latency == 2 ? pipe_data[0] : pipe_data[1];
    pipe_valid[1] = pipe_valid[0];
    pipe_data[1] = pipe_data[0];
    pipe_valid[0] = access_valid;
    pipe_data[0] = access_data;

    // DQM masks read data two cycles after it is sampled
    launch_enable = launch_valid ? ~dqm_previous : 4'b0000;
    dqm_previous = dqm;
    for (int b = 0; b < 4; b++)
      if (!launch_enable[b]) launch_data[8*b +: 8] = 'x;

    // Old data holds until tOH after this edge and new data is valid tAC
    // after it. Undriven bytes read as X, and dq_out_enable gives the drive.
    dq_out <= #(T_OH_PS / 1000.0) 'x;
    dq_out_enable <= #(T_OH_PS / 1000.0) launch_enable | driving;
    if (cas_latency == 2) begin
      dq_out <= #(T_AC2_PS / 1000.0) launch_data;
      dq_out_enable <= #(T_AC2_PS / 1000.0) launch_enable;
    end else begin
      dq_out <= #(T_AC3_PS / 1000.0) launch_data;
      dq_out_enable <= #(T_AC3_PS / 1000.0) launch_enable;
    end
    driving = launch_enable;
  end

endmodule
