module rgmii_receive #(
  parameter int DELAY_STEPS = 0
) (
  input  logic       rx_clk,
  input  logic       rx_rst_n,

  input  logic [3:0] rgmii_rxd,
  input  logic       rgmii_rx_ctl,

  output logic       data_valid,
  output logic       data_error,
  output logic [7:0] data,
  output logic       link_up
);

  logic [4:0] delayed;
  logic [4:0] rise, fall;

  input_delay #(.WIDTH(5), .DELAY_STEPS(DELAY_STEPS)) delay (
    .pad({rgmii_rx_ctl, rgmii_rxd}),
    .delayed(delayed)
  );

  ddr_in #(.WIDTH(5)) capture (
    .clk(rx_clk),
    .pad(delayed),
    .rise_data(rise),
    .fall_data(fall)
  );

  // rx_ctl carries dv on the rising edge and dv ^ er on the falling edge
  always_ff @(posedge rx_clk) begin
    if (!rx_rst_n) begin
      data_valid <= 1'b0;
      data_error <= 1'b0;
      data <= '0;
      link_up <= 1'b0;
    end else begin
      data_valid <= rise[4];
      data_error <= rise[4] ^ fall[4];
      data <= {fall[3:0], rise[3:0]};

      // in-band status in the gap: rxd[0] link, rxd[2:1] speed (2 is 1000 Mb/s)
      if (!rise[4] && !fall[4]) link_up <= rise[0] && rise[2:1] == 2'b10;
    end
  end

endmodule
