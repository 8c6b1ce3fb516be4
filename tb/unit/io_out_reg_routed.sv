// The pad ring's output flops behind the routed delay of their reset, one flop a pin. The view
// under test is renamed io_out_reg_launch. A pad flop whose reset acts asynchronously therefore
// changes that long after the clock edge that asserted the reset, as on the device, where a
// zero-delay simulation shows the change at the edge itself. Each pin takes its own delay between
// +pad_reset_min_ps and +pad_reset_max_ps.
module io_out_reg #(
  parameter int WIDTH = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] data,
  output logic [WIDTH-1:0] pad
);

  timeunit 1ns;
  timeprecision 1ps;

  // routed figures of the command pad reset, 2.75 to 5.44 ns on one seed and 8.58 ns on another
  function automatic realtime route(int pin);
    int minimum = 2750;
    int maximum = 8580;
    void'($value$plusargs("pad_reset_min_ps=%d", minimum));
    void'($value$plusargs("pad_reset_max_ps=%d", maximum));
    if (WIDTH == 1) return minimum / 1000.0;
    return (minimum + (maximum - minimum) * ((pin * 7) % WIDTH) / (WIDTH - 1)) / 1000.0;
  endfunction

  for (genvar i = 0; i < WIDTH; i++) begin : g_pin
    logic routed_rst_n = 1'b0;

    // a reset tied off never changes, so its level is also taken once at the start
    initial #(route(i)) routed_rst_n = rst_n;

    always @(rst_n)
      if (rst_n) routed_rst_n <= #(route(i)) 1'b1;
      else routed_rst_n <= #(route(i)) 1'b0;

    io_out_reg_launch #(.WIDTH(1), .RESET_VALUE(RESET_VALUE[i])) launch (
      .clk, .rst_n(routed_rst_n), .data(data[i]), .pad(pad[i])
    );
  end

endmodule
