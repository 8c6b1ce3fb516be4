  // Tests of the trace drain's completion and the decided trace behaviours.
  // run_trace_drain_test starts the named test and sets known when the name is one of this file's.
  task automatic run_trace_drain_test(input string name, output bit known);
    known = 1'b1;
    case (name)
      default: known = 1'b0;
    endcase
  endtask
