// The source count has no reset, so a reset of the source domain neither adds nor loses an
// event. The core side takes the count it finds after its own reset as its reference.
module event_crossing #(
  parameter int WIDTH = 4
) (
  input  logic             source_clk,
  input  logic             source_event,

  input  logic             clk,
  input  logic             rst_n,
  output logic [WIDTH-1:0] added
);

  // source count, gray coded
  // The count is kept in gray code alone and stepped from its own decode, so any
  // power-up value is a valid count and every step changes exactly one bit.
  logic [WIDTH-1:0] source_gray, source_count, source_next;

  initial source_gray = '0;

  always_comb begin
    for (int i = 0; i < WIDTH; i++) source_count[i] = ^(source_gray >> i);
  end

  assign source_next = source_count + 1'b1;

  always_ff @(posedge source_clk) begin
    if (source_event) source_gray <= source_next ^ (source_next >> 1);
  end

  // core side
  logic [WIDTH-1:0] synced_gray, synced_count, reference;
  logic             primed;

  // the stages keep the count through a core reset, so the reference taken in the first cycle
  // after it is already the current count
  sync_bit #(.WIDTH(WIDTH)) gray_sync (
    .clk(clk),
    .rst_n(1'b1),
    .async_in(source_gray),
    .sync_out(synced_gray)
  );

  always_comb begin
    for (int i = 0; i < WIDTH; i++) synced_count[i] = ^(synced_gray >> i);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      primed <= 1'b0;
      reference <= '0;
    end else begin
      primed <= 1'b1;
      reference <= synced_count;
    end
  end

  assign added = primed ? synced_count - reference : '0;

endmodule
