module host_registers
  import host_port_pkg::*;
(
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        core_cache_rst_n,

  input  logic        reg_valid,
  input  logic        reg_write,
  input  logic [15:0] reg_address,
  input  logic [31:0] reg_write_data,
  output logic        own_hit,
  output logic [31:0] own_read_data,

  input  logic [2:0]  pll_locked,
  input  logic        rx_clk_present,
  input  logic        usb_clk_present,
  input  logic        link_up,
  input  logic        memory_ready,
  input  logic [31:0] load_acknowledged,
  input  logic [31:0] load_expected,
  input  logic        mdio_busy,
  input  logic [15:0] mdio_read_data,

  output logic [1:0]  engine_enable,
  output logic [4:0]  soft_reset_request,
  output logic [31:0] step_timeout,
  output logic [47:0] mac_address,
  output logic [31:0] ip_address,
  output logic [15:0] udp_port,
  output logic        load_expected_write_valid,
  output logic [31:0] load_expected_write_data,
  output logic        mdio_start,
  output logic [26:0] mdio_command,
  output logic        cache_invalid,
  output logic        cache_lost,
  output logic [31:0] reset_count
);

  logic [31:0] mac_low;
  logic [15:0] mac_high;
  logic        write, cache_valid_request;

  assign mac_address = {mac_high, mac_low};
  assign write = reg_valid && reg_write;

  // writes
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      engine_enable <= 2'b11;
      soft_reset_request <= '0;
      cache_valid_request <= 1'b0;
      step_timeout <= 32'd40_000_000;
      mac_low <= 32'h0000_0001;
      mac_high <= 16'h0200;
      ip_address <= 32'hC0A8_0164;
      udp_port <= 16'h7A11;
      load_expected_write_valid <= 1'b0;
      load_expected_write_data <= '0;
      mdio_start <= 1'b0;
      mdio_command <= '0;
    end else begin
      soft_reset_request <= '0;
      cache_valid_request <= 1'b0;
      load_expected_write_valid <= 1'b0;
      mdio_start <= 1'b0;

      if (write) begin
        case (reg_address)
          ADDRESS_CONTROL: begin
            engine_enable <= reg_write_data[1:0];
            soft_reset_request <= reg_write_data[12:8];
            cache_valid_request <= reg_write_data[16];
          end
          ADDRESS_MAC_LOW: mac_low <= reg_write_data;
          ADDRESS_MAC_HIGH: mac_high <= reg_write_data[15:0];
          ADDRESS_IP_ADDRESS: ip_address <= reg_write_data;
          ADDRESS_UDP_PORT: udp_port <= reg_write_data[15:0];
          ADDRESS_STEP_TIMEOUT: step_timeout <= reg_write_data;
          ADDRESS_LOAD_EXPECTED: begin
            load_expected_write_valid <= 1'b1;
            load_expected_write_data <= reg_write_data;
          end
          ADDRESS_MDIO_COMMAND: begin
            // a start while a transaction runs is ignored, and the command is kept
            if (!mdio_busy) begin
              mdio_command <= reg_write_data[26:0];
              mdio_start <= reg_write_data[31];
            end
          end
          default: ;
        endcase
      end
    end
  end

  // key cache flag, which survives the soft resets, because only the board reset and a PLL B lock
  // loss can lose the SDRAM contents
  always_ff @(posedge core_clk or negedge core_cache_rst_n) begin
    if (!core_cache_rst_n) cache_invalid <= 1'b1;
    else if (cache_valid_request) cache_invalid <= 1'b0;
  end

  // the page DMA and the engines take the flag from one synchronizer, because the reset sets it
  // asynchronously, and both must agree about a page read committed as it is set
  logic cache_lost_meta;

  always_ff @(posedge core_clk) begin
    cache_lost_meta <= cache_invalid;
    cache_lost <= cache_lost_meta;
  end

  // reset counts
  // The counts have no reset and start at 0 from their configuration value, which silicon does not
  // have. Any start value serves, because the host takes its first reading as the reference and
  // compares later ones modulo 2^16. Each reset is counted once when its release is seen, so a reset
  // held for many cycles of a running clock counts once.
  logic        core_reset_pending;
  logic [2:0]  cache_reset_sampled;
  logic        core_reset_counted, cache_reset_counted;
  logic [15:0] core_reset_count, cache_reset_count;

  initial begin
    core_reset_count = '0;
    cache_reset_count = '0;
    cache_reset_sampled = '0;
  end

  // the port's own reset is asserted on a clock edge, so it is taken as data here
  always_ff @(posedge core_clk) core_reset_pending <= !core_rst_n;

  // the key cache reset is asserted asynchronously, so it is sampled as data through two flops. It is
  // held low for at least the reset synchronizer's stages of a running core_clk, so no assertion is missed
  /* verilator lint_off SYNCASYNCNET */
  always_ff @(posedge core_clk) cache_reset_sampled <= {cache_reset_sampled[1:0], core_cache_rst_n};
  /* verilator lint_on SYNCASYNCNET */

  assign core_reset_counted = core_reset_pending && core_rst_n;
  assign cache_reset_counted = !cache_reset_sampled[2] && cache_reset_sampled[1];

  always_ff @(posedge core_clk) begin
    if (core_reset_counted) core_reset_count <= core_reset_count + 1'b1;
    if (cache_reset_counted) cache_reset_count <= cache_reset_count + 1'b1;
  end

  // a read in the cycle of the increment already returns the new count
  assign reset_count = {core_reset_count + 16'(core_reset_counted), cache_reset_count + 16'(cache_reset_counted)};

  // read response, one cycle after the request
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      own_hit <= 1'b0;
      own_read_data <= '0;
    end else begin
      own_hit <= 1'b0;
      own_read_data <= '0;
      if (reg_valid) begin
        own_hit <= 1'b1;
        case (reg_address)
          ADDRESS_ID: own_read_data <= reg_write ? '0 : ID_VALUE;
          ADDRESS_VERSION: own_read_data <= reg_write ? '0 : VERSION_VALUE;
          ADDRESS_CONTROL: own_read_data <= reg_write ? '0 : {30'd0, engine_enable};
          ADDRESS_STATUS:
            own_read_data <= reg_write ? '0 : {24'd0, cache_invalid, memory_ready, link_up,
                                               usb_clk_present, rx_clk_present, pll_locked};
          ADDRESS_MAC_LOW: own_read_data <= reg_write ? '0 : mac_low;
          ADDRESS_MAC_HIGH: own_read_data <= reg_write ? '0 : {16'd0, mac_high};
          ADDRESS_IP_ADDRESS: own_read_data <= reg_write ? '0 : ip_address;
          ADDRESS_UDP_PORT: own_read_data <= reg_write ? '0 : {16'd0, udp_port};
          ADDRESS_STEP_TIMEOUT: own_read_data <= reg_write ? '0 : step_timeout;
          ADDRESS_LOAD_ACKNOWLEDGED: own_read_data <= reg_write ? '0 : load_acknowledged;
          ADDRESS_LOAD_EXPECTED: own_read_data <= reg_write ? '0 : load_expected;
          ADDRESS_RESET_COUNT: own_read_data <= reg_write ? '0 : reset_count;
          ADDRESS_MDIO_COMMAND: own_read_data <= reg_write ? '0 : {5'd0, mdio_command};
          ADDRESS_MDIO_STATUS: own_read_data <= reg_write ? '0 : {mdio_busy, 15'd0, mdio_read_data};
          default: own_hit <= 1'b0;
        endcase
      end
    end
  end

endmodule
