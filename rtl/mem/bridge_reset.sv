module bridge_reset (
  input  logic core_clk,
  input  logic core_rst_n,
  output logic core_fifo_rst_n,
  output logic core_up,
  output logic core_cleared,

  input  logic sdram_clk,
  input  logic sdram_rst_n,
  input  logic sdram_idle,
  output logic sdram_fifo_rst_n,
  output logic sdram_up
);

  typedef enum logic [1:0] {
    CORE_REQUEST,
    CORE_CLEAR,
    CORE_RELEASE,
    CORE_UP
  } core_state_t;

  typedef enum logic [1:0] {
    SDRAM_WAIT,
    SDRAM_DRAIN,
    SDRAM_ACKNOWLEDGE,
    SDRAM_UP
  } sdram_state_t;

  core_state_t  core_state;
  sdram_state_t sdram_state;
  logic [1:0]   clear_count;
  logic         core_hold, sdram_hold;
  logic         request, request_synced;
  logic         acknowledge, acknowledge_synced;
  logic         needs_flush, needs_flush_synced;

  // core side
  assign request = core_state == CORE_REQUEST || core_state == CORE_CLEAR;
  assign core_up = core_state == CORE_UP;
  // the last cycle of the core side's clear in each round, by which the sdram side has been idle
  // since before its acknowledge
  assign core_cleared = core_state == CORE_CLEAR && &clear_count;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_state <= CORE_REQUEST;
      clear_count <= '0;
    end else begin
      case (core_state)
        CORE_REQUEST: begin
          clear_count <= '0;
          if (acknowledge_synced) core_state <= CORE_CLEAR;
        end
        CORE_CLEAR: begin
          clear_count <= clear_count + 1'b1;
          if (&clear_count) core_state <= CORE_RELEASE;
        end
        CORE_RELEASE: begin
          if (!acknowledge_synced) begin
            if (needs_flush_synced) core_state <= CORE_REQUEST;
            else core_state <= CORE_UP;
          end
        end
        default: begin
          if (needs_flush_synced) core_state <= CORE_REQUEST;
        end
      endcase
    end
  end

  // the fifo holds have no reset of their own. A domain reset must never clear one side
  // of a fifo while the other side is in use, and both up states are reached only
  // through a clear of both sides, so the power-up value does not matter.
  always_ff @(posedge core_clk) core_hold <= core_state == CORE_CLEAR;

  assign core_fifo_rst_n = !core_hold;

  // sdram side
  assign acknowledge = sdram_state == SDRAM_ACKNOWLEDGE;
  assign sdram_up = sdram_state == SDRAM_UP;

  always_ff @(posedge sdram_clk or negedge sdram_rst_n) begin
    if (!sdram_rst_n) begin
      sdram_state <= SDRAM_WAIT;
      needs_flush <= 1'b1;
    end else begin
      case (sdram_state)
        SDRAM_WAIT, SDRAM_UP: begin
          if (request_synced) sdram_state <= SDRAM_DRAIN;
        end
        SDRAM_DRAIN: begin
          if (sdram_idle) begin
            sdram_state <= SDRAM_ACKNOWLEDGE;
            needs_flush <= 1'b0;
          end
        end
        default: begin
          if (!request_synced) sdram_state <= SDRAM_UP;
        end
      endcase
    end
  end

  always_ff @(posedge sdram_clk) begin
    sdram_hold <= (sdram_state == SDRAM_DRAIN && sdram_idle)
                  || (sdram_state == SDRAM_ACKNOWLEDGE && request_synced);
  end

  assign sdram_fifo_rst_n = !sdram_hold;

  // handshake crossings
  sync_bit request_sync (
    .clk(sdram_clk), .rst_n(sdram_rst_n), .async_in(request), .sync_out(request_synced)
  );

  sync_bit #(.WIDTH(2), .RESET_VALUE(2'b10)) status_sync (
    .clk(core_clk), .rst_n(core_rst_n),
    .async_in({needs_flush, acknowledge}),
    .sync_out({needs_flush_synced, acknowledge_synced})
  );

endmodule
