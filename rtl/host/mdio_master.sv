module mdio_master (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        phase_enable,

  input  logic        start,
  input  logic [26:0] command,
  output logic        busy,
  output logic [15:0] read_data,

  input  logic        mdio_in,
  output logic        mdio_out,
  output logic        mdio_oe
);

  logic        read, pending;
  logic [63:0] frame;
  logic [5:0]  bit_index;
  logic [3:0]  phase;
  logic        mdio_synced;

  sync_bit #(.WIDTH(1), .RESET_VALUE(1'b1)) input_sync (
    .clk(core_clk), .rst_n(1'b1), .async_in(mdio_in), .sync_out(mdio_synced)
  );

  // phase follows the divider count, 0 just after mdc falls and 8 just after it rises
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) phase <= '0;
    else phase <= phase_enable ? 4'd0 : phase + 1'b1;
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      read <= 1'b0;
      pending <= 1'b0;
      busy <= 1'b0;
      frame <= '1;
      bit_index <= '0;
      read_data <= '0;
      mdio_out <= 1'b1;
      mdio_oe <= 1'b0;
    end else begin
      if (start && !busy) begin
        busy <= 1'b1;
        pending <= 1'b1;
        read <= command[26];
        // preamble, start, opcode, phy, register, turnaround, data
        frame <= {32'hFFFF_FFFF, 2'b01, command[26] ? 2'b10 : 2'b01, command[25:21], command[20:16],
                  command[26] ? 2'b11 : 2'b10, command[26] ? 16'hFFFF : command[15:0]};
      end

      // outputs change with the falling edge of mdc
      if (phase_enable && busy) begin
        if (pending) begin
          pending <= 1'b0;
          bit_index <= '0;
          mdio_out <= frame[63];
          mdio_oe <= 1'b1;
          frame <= {frame[62:0], 1'b1};
        end else if (bit_index == 6'd63) begin
          busy <= 1'b0;
          mdio_out <= 1'b1;
          mdio_oe <= 1'b0;
        end else begin
          bit_index <= bit_index + 1'b1;
          mdio_out <= frame[63];
          mdio_oe <= !(read && bit_index >= 6'd45);
          frame <= {frame[62:0], 1'b1};
        end
      end

      // the synchronizer is two cycles behind the pad, so phase 9 holds the
      // value seen at the rising edge of mdc
      if (busy && !pending && read && phase == 4'd9 && bit_index >= 6'd48)
        read_data <= {read_data[14:0], mdio_synced};
    end
  end

endmodule
