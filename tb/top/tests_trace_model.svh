  // requests driven on each side of a busy control write or pin pulse
  localparam int BUSY_AROUND = 12;

`ifndef NETLIST
  // reads of ID, one a cycle, each tagged by its write data so that every sample is a different value
  int busy_tag = 0;

  task automatic busy_reads(input int count);
    repeat (count) begin
      bus_request(1'b0, ID, 32'hC000_0000 | busy_tag);
      busy_tag++;
    end
  endtask
`endif

  // TRACE_CONTROL writes at the given cycle offsets from the first, with a request in every cycle
  // from BUSY_AROUND cycles before the first write to BUSY_AROUND cycles after the last
  task automatic busy_control(input logic [31:0] values[$], input int offsets[$]);
`ifndef NETLIST
    int next = 0;
    @(negedge core_clk);
    bus_take();
    busy_reads(BUSY_AROUND);
    foreach (values[i]) begin
      busy_reads(offsets[i] - next);
      bus_request(1'b1, TRACE_CONTROL, values[i]);
      next = offsets[i] + 1;
    end
    busy_reads(BUSY_AROUND);
    bus_give_back();
`endif
  endtask

  // a pin pulse with a request in every cycle until well after its event
  task automatic busy_pulse(input int pin, trace_capture_model model);
`ifndef NETLIST
    @(negedge core_clk);
    bus_take();
    fork
      trigger_pulse_edges(pin, model);
      busy_reads(BUSY_AROUND + 8);
    join
    bus_give_back();
`endif
  endtask

  // Tests of trace triggers and stops against the trace chapter's figures.
  task automatic run_trace_model_test(input string name, output bit known);
    known = 1'b1;
    case (name)
      "trace_model_control": begin
        trace_busy = 1'b1;
        test_trace_control();
      end
      default: known = 1'b0;
    endcase
  endtask
