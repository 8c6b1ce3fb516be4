  // Tests of trace triggers and stops against the trace chapter's figures.
  task automatic run_trace_model_test(input string name, output bit known);
    known = 1'b1;
    case (name)
      default: known = 1'b0;
    endcase
  endtask
