module clock_reset #(
  parameter int RESET_STAGES = 2,
  parameter int PRESENCE_DIVIDE = 16,
  parameter int PRESENT_TOGGLES = 16,
  parameter int SILENCE_CYCLES = 128,
  parameter int SOFT_RESET_CYCLES = 8
) (
  input  logic       core_clk,
  input  logic       sdram_clk,
  input  logic       rx_clk,
  input  logic       tx_clk,
  input  logic       usb_clk,
  input  logic [2:0] pll_locked,
  input  logic       reset_button_n,
  input  logic [4:0] soft_reset_request,

  output logic       core_rst_n,
  output logic       core_cache_rst_n,
  output logic       sdram_rst_n,
  output logic       sdram_power_rst_n,
  output logic       rx_rst_n,
  output logic       tx_rst_n,
  output logic       usb_rst_n,

  output logic [2:0] pll_locked_core,
  output logic       rx_clk_present,
  output logic       usb_clk_present
);

  localparam int CORE = 0;
  localparam int SDRAM = 1;
  localparam int RX = 2;
  localparam int TX = 3;
  localparam int USB = 4;

  localparam int STRETCH_BITS = $clog2(SOFT_RESET_CYCLES);
  localparam int SILENCE_BITS = $clog2(SILENCE_CYCLES + 1);
  localparam int TOGGLE_BITS = $clog2(PRESENT_TOGGLES + 1);

  // monitor reset
  // The detectors and stretchers answer only to the core PLL, so a soft or
  // button reset never clears the presence state that releases rx and usb.
  logic monitor_rst_n;

  reset_sync #(.STAGES(RESET_STAGES)) monitor_reset (
    .clk(core_clk), .power_rst_n(1'b1), .async_rst_n(pll_locked[0]), .rst_n(monitor_rst_n)
  );

  // lock status
  sync_bit #(.WIDTH(3), .STAGES(2)) lock_sync (
    .clk(core_clk), .rst_n(monitor_rst_n), .async_in(pll_locked), .sync_out(pll_locked_core)
  );

  // soft reset stretch
  logic [4:0] soft_hold;

  for (genvar d = 0; d < 5; d++) begin : g_stretch
    logic [STRETCH_BITS-1:0] remaining;

    always_ff @(posedge core_clk or negedge monitor_rst_n) begin
      if (!monitor_rst_n) begin
        remaining <= '0;
        soft_hold[d] <= 1'b0;
      end else begin
        if (soft_reset_request[d]) remaining <= STRETCH_BITS'(SOFT_RESET_CYCLES - 1);
        else if (remaining != '0) remaining <= remaining - 1'b1;
        soft_hold[d] <= soft_reset_request[d] || remaining != '0;
      end
    end
  end

  // clock presence
  logic [1:0] external_clk;
  logic [1:0] present;
  logic [1:0] divider_rst_n;

  assign external_clk = {usb_clk, rx_clk};

  // the dividers take the board reset alone, so they show the clock while its domain is held
  reset_sync #(.STAGES(RESET_STAGES)) rx_divider_reset (
    .clk(rx_clk), .power_rst_n(reset_button_n), .async_rst_n(1'b1), .rst_n(divider_rst_n[0])
  );

  reset_sync #(.STAGES(RESET_STAGES)) usb_divider_reset (
    .clk(usb_clk), .power_rst_n(reset_button_n), .async_rst_n(1'b1), .rst_n(divider_rst_n[1])
  );

  for (genvar c = 0; c < 2; c++) begin : g_presence
    logic divided, divided_phase;
    logic divided_synced, divided_last, toggled;
    logic [SILENCE_BITS-1:0] silence;
    logic [TOGGLE_BITS-1:0] toggles;

    clock_divider #(.DIVIDE(PRESENCE_DIVIDE)) divider (
      .clk(external_clk[c]), .rst_n(divider_rst_n[c]), .divided_clk(divided), .phase_enable(divided_phase)
    );

    sync_bit #(.STAGES(2)) divided_sync (
      .clk(core_clk), .rst_n(monitor_rst_n), .async_in(divided), .sync_out(divided_synced)
    );

    assign toggled = divided_synced ^ divided_last;

    always_ff @(posedge core_clk or negedge monitor_rst_n) begin
      if (!monitor_rst_n) begin
        divided_last <= 1'b0;
        silence <= '0;
        toggles <= '0;
        present[c] <= 1'b0;
      end else begin
        divided_last <= divided_synced;

        if (toggled) silence <= '0;
        else if (silence != SILENCE_BITS'(SILENCE_CYCLES)) silence <= silence + 1'b1;

        if (silence == SILENCE_BITS'(SILENCE_CYCLES)) begin
          toggles <= '0;
          present[c] <= 1'b0;
        end else if (toggled && toggles != TOGGLE_BITS'(PRESENT_TOGGLES)) begin
          toggles <= toggles + 1'b1;
        end else if (toggles == TOGGLE_BITS'(PRESENT_TOGGLES)) begin
          present[c] <= 1'b1;
        end
      end
    end
  end

  assign rx_clk_present = present[0];
  assign usb_clk_present = present[1];

  // release conditions on core_clk
  // Each condition is one register so that the asynchronous reset inputs
  // below see no glitch from the core logic.
  logic [4:0] release_request;

  always_ff @(posedge core_clk or negedge monitor_rst_n) begin
    if (!monitor_rst_n) begin
      release_request <= 5'b01011;
    end else begin
      release_request[CORE] <= !soft_hold[CORE];
      release_request[SDRAM] <= !soft_hold[SDRAM];
      release_request[RX] <= rx_clk_present && !soft_hold[RX];
      release_request[TX] <= !soft_hold[TX];
      release_request[USB] <= usb_clk_present && !soft_hold[USB];
    end
  end

  // domain resets
  // The board reset is the power-on reset on silicon. It clears every synchronizer
  // asynchronously, so each domain is held from power-up even before its clock runs.
  reset_sync #(.STAGES(RESET_STAGES)) core_reset (
    .clk(core_clk),
    .power_rst_n(reset_button_n),
    .async_rst_n(pll_locked[0] && release_request[CORE]),
    .rst_n(core_rst_n)
  );

  // the board reset and a PLL B lock loss on core_clk, for the key cache flag. Either can stop the
  // refresh for longer than the SDRAM keeps its contents, and a lock loss is not timed
  reset_sync #(.STAGES(RESET_STAGES)) core_cache_reset (
    .clk(core_clk),
    .power_rst_n(reset_button_n),
    .async_rst_n(pll_locked[1]),
    .rst_n(core_cache_rst_n)
  );

  // a soft reset and a PLL B lock loss are asserted on an sdram_clk edge, so the command pads,
  // which reset to a deselect, change only on a clock edge and keep their setup and hold at the SDRAM
  reset_sync #(.STAGES(RESET_STAGES), .SYNC_ASSERT(1'b1)) sdram_reset (
    .clk(sdram_clk),
    .power_rst_n(reset_button_n),
    .async_rst_n(pll_locked[1] && release_request[SDRAM]),
    .rst_n(sdram_rst_n)
  );

  // the board reset alone, so the controller knows when the part needs its full power-up wait;
  // after a soft reset or a PLL B lock loss it only closes and refreshes the banks again
  reset_sync #(.STAGES(RESET_STAGES)) sdram_power_reset (
    .clk(sdram_clk),
    .power_rst_n(reset_button_n),
    .async_rst_n(1'b1),
    .rst_n(sdram_power_rst_n)
  );

  reset_sync #(.STAGES(RESET_STAGES)) tx_reset (
    .clk(tx_clk),
    .power_rst_n(reset_button_n),
    .async_rst_n(pll_locked[2] && release_request[TX]),
    .rst_n(tx_rst_n)
  );

  reset_sync #(.STAGES(RESET_STAGES)) usb_reset (
    .clk(usb_clk),
    .power_rst_n(reset_button_n),
    .async_rst_n(release_request[USB]),
    .rst_n(usb_rst_n)
  );

  // A soft reset and a loss of rx_clk are asserted on rx_clk edges because the
  // receive FIFO keeps its committed pointer across them. A stopped clock therefore
  // applies the reset on its second returning edge.
  reset_sync #(.STAGES(RESET_STAGES), .SYNC_ASSERT(1'b1)) rx_reset (
    .clk(rx_clk),
    .power_rst_n(reset_button_n),
    .async_rst_n(release_request[RX]),
    .rst_n(rx_rst_n)
  );

endmodule
