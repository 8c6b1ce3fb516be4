// SDRAM pads of which only CS# is cleared asynchronously, for the pad reset check's planted case
module pad_reset_planted (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [57:0] command,
  output logic        sdram_cke,
  output logic        sdram_cs_n,
  output logic        sdram_ras_n,
  output logic        sdram_cas_n,
  output logic        sdram_we_n,
  output logic [1:0]  sdram_ba,
  output logic [12:0] sdram_address,
  output logic [3:0]  sdram_dqm,
  output logic [31:0] sdram_dq_out,
  output logic [31:0] sdram_dq_oe
);

  always_ff @(posedge clk) begin
    if (!rst_n) {sdram_cke, sdram_ras_n, sdram_cas_n, sdram_we_n, sdram_ba, sdram_address, sdram_dqm} <= '1;
    else {sdram_cke, sdram_ras_n, sdram_cas_n, sdram_we_n, sdram_ba, sdram_address, sdram_dqm} <= command[23:1];
    sdram_dq_out <= command[57:26];
    sdram_dq_oe <= {32{command[24]}};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) sdram_cs_n <= 1'b1;
    else sdram_cs_n <= command[0];
  end

endmodule
