module memory_path
  import memory_path_pkg::*;
#(
  parameter int POWER_UP = POWER_UP_CYCLES
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        sdram_clk,
  input  logic        sdram_clk_forward,
  input  logic        sdram_rst_n,
  input  logic        sdram_power_rst_n,

  input  logic        load_command_valid,
  output logic        load_command_ready,
  input  logic [31:0] load_command_sequence,
  input  logic [14:0] load_command_page,
  input  logic [4:0]  load_command_first_slot,
  input  logic [5:0]  load_command_count,
  input  logic        load_data_valid,
  output logic        load_data_ready,
  input  logic [31:0] load_data,
  output logic        load_done_valid,
  output logic [31:0] load_done_sequence,
  output logic [31:0] written_sequence,
  input  logic        load_expected_write_valid,
  input  logic [31:0] load_expected_write_data,
  output logic        load_write_event_valid,
  output logic [14:0] load_write_event_page,
  output logic [4:0]  load_write_event_first_slot,
  output logic [5:0]  load_write_event_count,
  output logic [31:0] load_write_event_sequence,
  output logic        load_cut_valid,
  output logic [31:0] load_cut_sequence,
  output logic        memory_ready,
  output logic        memory_reset_event,
  input  logic        cache_lost,

  input  logic [1:0]  fetch_valid,
  output logic [1:0]  fetch_ready,
  input  logic [14:0] fetch_page [2],
  input  logic [5:0]  fetch_key_count [2],

  output logic [1:0]  store_write_enable,
  output logic [1:0]  store_write_poison,
  output logic [13:0] store_write_address [2],
  output logic [63:0] store_write_data [2],
  output logic [1:0]  page_fill_done_valid,
  output logic [5:0]  page_fill_done_slot [2],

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

  output logic        sdram_read_issued,
  output logic        sdram_write_issued,
  output logic        sdram_refresh_issued
);

  logic core_fifo_rst_n, core_up, core_cleared;
  logic sdram_fifo_rst_n, sdram_up, sdram_idle, initialized, initialized_synced;

  // the domain reset is registered once more, so the net from the synchronizer across the die
  // has a whole cycle. The reset is asserted on an sdram_clk edge, so this only delays its
  // assertion and release by one edge. The board reset clears the copy at once as well, which
  // holds the controller and the pads from power-up before sdram_clk has run. The controller's
  // command outputs take it synchronously, the pads and their counter copies not at all, and
  // every other flop asynchronously.
  /* verilator lint_off SYNCASYNCNET */
  logic domain_rst_n;
  /* verilator lint_on SYNCASYNCNET */

  always_ff @(posedge sdram_clk or negedge sdram_power_rst_n) begin
    if (!sdram_power_rst_n) domain_rst_n <= 1'b0;
    else domain_rst_n <= sdram_rst_n;
  end

  bridge_reset bridge (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .core_fifo_rst_n(core_fifo_rst_n),
    .core_up(core_up),
    .core_cleared(core_cleared),
    .sdram_clk(sdram_clk),
    .sdram_rst_n(domain_rst_n),
    .sdram_idle(sdram_idle),
    .sdram_fifo_rst_n(sdram_fifo_rst_n),
    .sdram_up(sdram_up)
  );

  sync_bit initialized_sync (
    .clk(core_clk), .rst_n(core_rst_n), .async_in(initialized), .sync_out(initialized_synced)
  );

  assign memory_ready = core_up && initialized_synced;

  // speed bridge
  bridge_command_t core_command, sdram_command;
  logic        core_command_valid, core_command_ready;
  logic        sdram_command_valid, sdram_command_ready;
  logic        core_write_valid, core_write_ready;
  logic        sdram_write_valid, sdram_write_ready;
  logic [31:0] core_write_data, sdram_write_data;
  logic        sdram_read_valid, core_read_valid, core_read_ready;
  logic [63:0] sdram_read_data, core_read_data;
  logic [READ_DATA_DEPTH_LOG2:0] sdram_read_level;
  logic        write_done, write_started, sdram_read_ready;

  /* verilator lint_off UNUSEDSIGNAL */
  logic [COMMAND_DEPTH_LOG2:0]    command_level;
  logic [WRITE_DATA_DEPTH_LOG2:0] write_data_level;
  /* verilator lint_on UNUSEDSIGNAL */

  // the fifos read on sdram_clk take the block RAM output register, because the RAM's own
  // clock-to-output leaves too little of the sdram_clk period for the route to a register
  async_fifo #(
    .WIDTH($bits(bridge_command_t)), .DEPTH_LOG2(COMMAND_DEPTH_LOG2), .OUTPUT_REGISTER(1'b1)
  ) command_fifo (
    .write_clk(core_clk),
    .write_rst_n(core_fifo_rst_n),
    .write_valid(core_command_valid),
    .write_ready(core_command_ready),
    .write_data(core_command),
    .write_level(command_level),
    .read_clk(sdram_clk),
    .read_rst_n(sdram_fifo_rst_n),
    .read_valid(sdram_command_valid),
    .read_ready(sdram_command_ready),
    .read_data(sdram_command)
  );

  async_fifo #(.WIDTH(32), .DEPTH_LOG2(WRITE_DATA_DEPTH_LOG2), .OUTPUT_REGISTER(1'b1)) write_data_fifo (
    .write_clk(core_clk),
    .write_rst_n(core_fifo_rst_n),
    .write_valid(core_write_valid),
    .write_ready(core_write_ready),
    .write_data(core_write_data),
    .write_level(write_data_level),
    .read_clk(sdram_clk),
    .read_rst_n(sdram_fifo_rst_n),
    .read_valid(sdram_write_valid),
    .read_ready(sdram_write_ready),
    .read_data(sdram_write_data)
  );

  // space is reserved before each page read is issued, so write_ready is never low here
  async_fifo #(.WIDTH(64), .DEPTH_LOG2(READ_DATA_DEPTH_LOG2)) read_data_fifo (
    .write_clk(sdram_clk),
    .write_rst_n(sdram_fifo_rst_n),
    .write_valid(sdram_read_valid),
    .write_ready(sdram_read_ready),
    .write_data(sdram_read_data),
    .write_level(sdram_read_level),
    .read_clk(core_clk),
    .read_rst_n(core_fifo_rst_n),
    .read_valid(core_read_valid),
    .read_ready(core_read_ready),
    .read_data(core_read_data)
  );

`ifndef SYNTHESIS
  // checked once each side has been reset, because from random start state the first edges act on
  // flops that silicon has already cleared
  bit sdram_reset_seen, core_reset_seen;

  initial begin
    sdram_reset_seen = 1'b0;
    core_reset_seen = 1'b0;
  end

  always @(posedge sdram_clk) begin
    if (!domain_rst_n) sdram_reset_seen <= 1'b1;
    if (sdram_reset_seen && sdram_read_valid && !sdram_read_ready)
      $error("memory_path: read data pushed into a full bridge");
  end

  // the in-flight limits of the dma keep the command fifo far from full
  always @(posedge core_clk) begin
    if (!core_rst_n) core_reset_seen <= 1'b1;
    if (core_reset_seen && core_up && command_level > (COMMAND_DEPTH_LOG2 + 1)'(READS_IN_FLIGHT + LOADS_IN_FLIGHT))
      $error("memory_path: %0d commands in the bridge, more than the in-flight limits", command_level);
  end
`endif

  // write completions as a gray count
  logic [COMPLETION_BITS-1:0] completion_count, completion_gray, completion_gray_synced;
  logic [COMPLETION_BITS-1:0] completed_loads;

  always_ff @(posedge sdram_clk or negedge sdram_fifo_rst_n) begin
    if (!sdram_fifo_rst_n) begin
      completion_count <= '0;
      completion_gray <= '0;
    end else if (write_done) begin
      completion_count <= completion_count + 1'b1;
      completion_gray <= (completion_count + 1'b1) ^ ((completion_count + 1'b1) >> 1);
    end
  end

  sync_bit #(.WIDTH(COMPLETION_BITS)) completion_sync (
    .clk(core_clk), .rst_n(core_fifo_rst_n),
    .async_in(completion_gray), .sync_out(completion_gray_synced)
  );

  always_comb begin
    completed_loads[COMPLETION_BITS-1] = completion_gray_synced[COMPLETION_BITS-1];
    for (int i = COMPLETION_BITS - 2; i >= 0; i--)
      completed_loads[i] = completed_loads[i+1] ^ completion_gray_synced[i];
  end

  // loads of which a WRITE has reached the pads, as a gray count. It is cleared only by the board
  // reset, which also holds the core in reset, so a domain reset cannot change it under the core's
  // read. The last WRITE that the pads complete as an sdram reset takes effect is counted one edge
  // after that reset, which reaches the core through two flops of the handshake. The DMA reads the
  // count four cycles after the abort that follows, and again at the end of each clear.
  logic [COMPLETION_BITS-1:0] start_count, start_gray, start_gray_synced;
  logic [COMPLETION_BITS-1:0] started_loads;

  always_ff @(posedge sdram_clk or negedge sdram_power_rst_n) begin
    if (!sdram_power_rst_n) begin
      start_count <= '0;
      start_gray <= '0;
    end else if (write_started) begin
      start_count <= start_count + 1'b1;
      start_gray <= (start_count + 1'b1) ^ ((start_count + 1'b1) >> 1);
    end
  end

  sync_bit #(.WIDTH(COMPLETION_BITS)) start_sync (
    .clk(core_clk), .rst_n(core_rst_n), .async_in(start_gray), .sync_out(start_gray_synced)
  );

  always_comb begin
    started_loads[COMPLETION_BITS-1] = start_gray_synced[COMPLETION_BITS-1];
    for (int i = COMPLETION_BITS - 2; i >= 0; i--)
      started_loads[i] = started_loads[i+1] ^ start_gray_synced[i];
  end

`ifndef SYNTHESIS
  // the settling argument above, checked in every simulation at both reads
  logic [COMPLETION_BITS-1:0] start_gray_at_cut;

  always @(posedge core_clk) begin
    start_gray_at_cut <= start_gray_synced;
    if (core_reset_seen && load_cut_valid && start_gray_at_cut !== start_gray)
      $error("memory_path: the started load count had not crossed when the load cut was decided");
    if (core_reset_seen && core_cleared && start_gray_synced !== start_gray)
      $error("memory_path: the started load count has not crossed when the core side ends its clear");
  end
`endif

  page_dma dma (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .bridge_up(core_up),
    .memory_ready(memory_ready),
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
    .command_valid(core_command_valid),
    .command_ready(core_command_ready),
    .command(core_command),
    .write_data_valid(core_write_valid),
    .write_data_ready(core_write_ready),
    .write_data(core_write_data),
    .read_data_valid(core_read_valid),
    .read_data_ready(core_read_ready),
    .read_data(core_read_data),
    .completed_loads(completed_loads),
    .started_loads(started_loads),
    .bridge_cleared(core_cleared),
    .load_cut_valid(load_cut_valid),
    .load_cut_sequence(load_cut_sequence)
  );

  // sdram controller and pads
  logic        command_cke, command_cs_n, command_ras_n, command_cas_n, command_we_n;
  logic [1:0]  command_ba;
  logic [12:0] command_address;
  logic [3:0]  command_dqm;
  logic [31:0] command_dq_out, captured_dq;
  logic        command_dq_oe;

  sdram_controller #(.POWER_UP(POWER_UP)) controller (
    .clk(sdram_clk),
    .rst_n(domain_rst_n),
    .power_rst_n(sdram_power_rst_n),
    .bridge_up(sdram_up),
    .idle(sdram_idle),
    .initialized(initialized),
    .command_valid(sdram_command_valid),
    .command_ready(sdram_command_ready),
    .command(sdram_command),
    .write_data_valid(sdram_write_valid),
    .write_data_ready(sdram_write_ready),
    .write_data(sdram_write_data),
    .read_data_valid(sdram_read_valid),
    .read_data(sdram_read_data),
    .read_data_level(sdram_read_level),
    .write_done(write_done),
    .write_started(write_started),
    .sdram_cke(command_cke),
    .sdram_cs_n(command_cs_n),
    .sdram_ras_n(command_ras_n),
    .sdram_cas_n(command_cas_n),
    .sdram_we_n(command_we_n),
    .sdram_ba(command_ba),
    .sdram_address(command_address),
    .sdram_dqm(command_dqm),
    .sdram_dq_out(command_dq_out),
    .sdram_dq_oe(command_dq_oe),
    .sdram_dq_in(captured_dq)
  );

  ddr_out #(.WIDTH(1)) clock_forward (
    .clk(sdram_clk_forward), .rise_data(1'b1), .fall_data(1'b0), .pad(sdram_clk_out)
  );

  // the pads hold a deselect with CKE high and every byte masked while the domain is in reset,
  // which the part asks for during its power-up wait and which is a legal idle state at any time.
  // They load it from the controller's reset outputs on the next edge and have no reset of their
  // own, so no reset net runs to the pad ring. RESET_VALUE is their configured value.
  io_out_reg #(.WIDTH(24), .RESET_VALUE({1'b1, 4'b1111, 2'b00, 13'd0, 4'b1111})) command_out (
    .clk(sdram_clk),
    .rst_n(1'b1),
    .data({command_cke, command_cs_n, command_ras_n, command_cas_n, command_we_n,
           command_ba, command_address, command_dqm}),
    .pad({sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n,
          sdram_ba, sdram_address, sdram_dqm})
  );

  // commands as the pads drive them, for the performance counters. Like the pads these flops load
  // the controller's outputs on every edge through a domain reset, so the commands that the pads
  // complete as the reset takes effect are counted too. Only the board reset clears them, at once,
  // and it holds the core in reset, where nothing is counted, until long after the last of those.
  always_ff @(posedge sdram_clk or negedge sdram_power_rst_n) begin
    if (!sdram_power_rst_n) begin
      sdram_read_issued <= 1'b0;
      sdram_write_issued <= 1'b0;
      sdram_refresh_issued <= 1'b0;
    end else begin
      sdram_read_issued <= {command_cs_n, command_ras_n, command_cas_n, command_we_n} == 4'b0101;
      sdram_write_issued <= {command_cs_n, command_ras_n, command_cas_n, command_we_n} == 4'b0100;
      sdram_refresh_issued <= {command_cs_n, command_ras_n, command_cas_n, command_we_n} == 4'b0001;
    end
  end

  // no reset, because the input flop of the same I/O cell has none and the cell has one LSR
  io_out_reg #(.WIDTH(32)) data_out (
    .clk(sdram_clk), .rst_n(1'b1), .data(command_dq_out), .pad(sdram_dq_out)
  );

  io_in_reg #(.WIDTH(32)) data_in (
    .clk(sdram_clk), .pad(sdram_dq_in), .data(captured_dq)
  );

  // one tristate register per DQ pin, a cycle ahead of data_out like the controller's enable
  io_enable_reg #(.WIDTH(32)) data_enable (
    .clk(sdram_clk), .enable(command_dq_oe), .pad_enable(sdram_dq_oe)
  );

endmodule
