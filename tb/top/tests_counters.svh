  // Tests of performance counters.
  task automatic run_counters_test(input string name, output bit known);
    known = 1'b1;
    case (name)
      default: known = 1'b0;
    endcase
  endtask
