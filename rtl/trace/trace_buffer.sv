module trace_buffer
  import trace_pkg::*;
(
  input  logic                     clk,

  input  logic [1:0]               write_enable,
  input  logic [ADDRESS_WIDTH-2:0] write_address [2],
  input  logic [ENTRY_WIDTH-1:0]   write_data [2],

  input  logic                     read_enable,
  input  logic [ADDRESS_WIDTH-1:0] read_address,
  output logic [ENTRY_WIDTH-1:0]   read_data
);

  // even and odd entries, so a wrap entry and its sample are written in one cycle
  logic [ENTRY_WIDTH-1:0] bank_data [2];
  logic read_bank;

  for (genvar b = 0; b < 2; b++) begin : g_bank
    sram_sdp #(
      .WIDTH(ENTRY_WIDTH),
      .DEPTH(ENTRIES / 2),
      .LATENCY(1),
      .KIND("block")
    ) bank (
      .clk(clk),
      .write_enable(write_enable[b]),
      .write_address(write_address[b]),
      .write_data(write_data[b]),
      .read_enable(read_enable && read_address[0] == b[0]),
      .read_address(read_address[ADDRESS_WIDTH-1:1]),
      .read_data(bank_data[b])
    );
  end

  always_ff @(posedge clk) begin
    if (read_enable) read_bank <= read_address[0];
  end

  assign read_data = bank_data[read_bank];

endmodule
