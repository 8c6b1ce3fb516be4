// SYNC_ASSERT: a domain that feeds retained state also asserts its reset on a clock
// edge, so no flop that survives the reset sees an asynchronous change of its inputs.
// The board reset (power_rst_n) is the exception. It clears the stages at once in
// either mode, which holds the domain from power-up before its clock has run, and the
// state kept across the domain resets is cleared with it.
module reset_sync #(
  parameter int STAGES = 2,
  parameter bit SYNC_ASSERT = 1'b0
) (
  input  logic clk,
  input  logic power_rst_n,
  input  logic async_rst_n,
  output logic rst_n
);

  (* async_reg = "true" *) logic [STAGES-1:0] stage;

  if (SYNC_ASSERT) begin : g_sync_assert
    logic released;

    // Release needs STAGES high samples in a row, so a short high glitch on
    // the request cannot let the reset go for a cycle.
    always_ff @(posedge clk or negedge power_rst_n) begin
      if (!power_rst_n) begin
        stage <= '0;
        released <= 1'b0;
      end else begin
        stage <= {stage[STAGES-2:0], async_rst_n};
        released <= &stage;
      end
    end

    assign rst_n = released;
  end else begin : g_async_assert
    logic clear_n;

    assign clear_n = power_rst_n && async_rst_n;

    always_ff @(posedge clk or negedge clear_n) begin
      if (!clear_n) stage <= '0;
      else stage <= {stage[STAGES-2:0], 1'b1};
    end

    assign rst_n = stage[STAGES-1];
  end

endmodule
