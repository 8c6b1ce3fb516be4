// two register stages split the parity chain, for pointers read at 125 MHz
module gray_decoder #(
  parameter int WIDTH = 12
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] gray,
  output logic [WIDTH-1:0] binary
);

  localparam int LOW = WIDTH / 2;

  logic [WIDTH-1:LOW] upper;
  logic [LOW-1:0]     lower_gray;

  always_ff @(posedge clk) begin
    for (int i = LOW; i < WIDTH; i++) upper[i] <= ^(gray[WIDTH-1:0] >> i);
    lower_gray <= gray[LOW-1:0];
  end

  always_ff @(posedge clk) begin
    binary[WIDTH-1:LOW] <= upper;
    for (int i = 0; i < LOW; i++) binary[i] <= upper[LOW] ^ (^(lower_gray >> i));
  end

endmodule
