`timescale 1ns / 1ps
module trace_four_state_tb;

  import trace_pkg::*;

  int passed = 0;
  int failed = 0;

  task automatic check(bit ok, string what);
    if (ok) passed++;
    else begin
      failed++;
      $display("FAIL [%0t] %s", $time, what);
    end
  endtask

  // the reduction is unknown when any bit is
  function automatic bit unknown(logic [63:0] value);
    return (^value) === 1'bx;
  endfunction

  logic free_clk = 1'b0, usb_clk = 1'b0;
  logic core_clk, clock_request;
  logic core_rst_n = 1'b1, usb_rst_n = 1'b1;

  always #12.5 free_clk = !free_clk;
  always #8.333 usb_clk = !usb_clk;

  clock_gate gate (.clk(free_clk), .enable(clock_request), .test_enable(1'b0), .gated_clk(core_clk));

  logic reg_valid = 1'b0, reg_write = 1'b0, reg_hit;
  logic [15:0] reg_address = '0;
  logic [31:0] reg_write_data = '0, reg_read_data;
  logic [DATA_WIDTH-1:0] probe_data [GROUPS];
  logic [GROUPS-1:0] probe_qualifier = '1;
  logic trigger_out;
  logic [7:0] usb_data_out;
  logic usb_data_oe, usb_rd_n, usb_wr_n, usb_oe_n, usb_siwu_n;
  logic usb_txe_n = 1'b0;
  int written = 0;

  initial for (int g = 0; g < GROUPS; g++) probe_data[g] = {16{8'(g + 1)}};

  trace_unit dut (
    .core_clk(core_clk), .core_rst_n(core_rst_n), .clock_request(clock_request),
    .reg_valid(reg_valid), .reg_write(reg_write), .reg_address(reg_address), .reg_write_data(reg_write_data),
    .reg_hit(reg_hit), .reg_read_data(reg_read_data),
    .probe_data(probe_data), .probe_qualifier(probe_qualifier), .trigger_in(2'b00), .trigger_out(trigger_out),
    .usb_clk(usb_clk), .usb_rst_n(usb_rst_n), .usb_data_in(8'h00), .usb_data_out(usb_data_out),
    .usb_data_oe(usb_data_oe), .usb_rxf_n(1'b1), .usb_txe_n(usb_txe_n), .usb_rd_n(usb_rd_n),
    .usb_wr_n(usb_wr_n), .usb_oe_n(usb_oe_n), .usb_siwu_n(usb_siwu_n)
  );

  always @(posedge usb_clk) begin
    if (usb_rst_n && !unknown(usb_wr_n) && !usb_wr_n && !usb_txe_n) begin
      written++;
      if (unknown(usb_data_out)) check(1'b0, "usb data known when written");
    end
  end

  task automatic write_register(logic [15:0] address, logic [31:0] value);
    @(negedge free_clk);
    reg_valid = 1'b1;
    reg_write = 1'b1;
    reg_address = address;
    reg_write_data = value;
    @(negedge free_clk);
    reg_valid = 1'b0;
    reg_write = 1'b0;
  endtask

  task automatic check_known(string when);
    check(!unknown({reg_hit, reg_read_data, clock_request, trigger_out}), {when, ": core outputs known"});
    check(!unknown({usb_data_oe, usb_rd_n, usb_wr_n, usb_oe_n, usb_siwu_n}), {when, ": usb strobes known"});
  endtask

  initial begin
    #1;
    core_rst_n = 1'b0;
    usb_rst_n = 1'b0;
    #200;
    check(!unknown({reg_hit, clock_request, usb_data_oe}), "in reset: outputs with a reset known");
    core_rst_n = 1'b1;
    #100;
    @(negedge usb_clk);
    usb_rst_n = 1'b1;
    repeat (40) @(negedge free_clk);
    check_known("after reset");

    write_register(TRACE_PRE_TRIGGER, 32'd2);
    write_register(TRACE_POST_TRIGGER, 32'd2);
    write_register(TRACE_CONTROL, 32'h101);
    repeat (20) @(negedge free_clk);
    write_register(TRACE_CONTROL, 32'h104);
    repeat (400) @(negedge free_clk);
    check_known("after a capture and drain");
    check(written == 18 * 5, $sformatf("capture of four entries drained (%0d bytes)", written));
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
