module angle_bind_monitor
  import angle_pkg::*;
(
  input logic            clk,
  input logic            rst_n,
  input logic            constant_valid,
  input logic [5:0]      constant_address,
  input constant_value_t constant_value,
  input logic            prepare_valid,
  input logic            prepare_ready,
  input logic            start,
  input logic            key_strobe,
  input logic            angle_valid,
  input logic [17:0]     angle_cos_0,
  input logic [17:0]     angle_sin_0
);

  int constants;
  int starts;
  int angles;
  int zero_angles;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      constants <= 0;
      starts <= 0;
      angles <= 0;
      zero_angles <= 0;
    end else begin
      if (constant_valid) constants <= constants + 1;
      if (start) starts <= starts + 1;
      if (angle_valid) angles <= angles + 1;
      if (angle_valid && angle_cos_0 == '0 && angle_sin_0 == '0) zero_angles <= zero_angles + 1;
    end
  end

`ifdef MONITOR_FAULT
  // planted fault, the monitor is no longer passive
  initial force angle_generator.angle_cos_0 = '0;
`endif

  final $display("MONITOR %m constants %0d starts %0d angles %0d zero %0d", constants, starts, angles, zero_angles);

endmodule

bind angle_generator angle_bind_monitor monitor (.*);
