  // Tests of key cache losses and the reset counts.
  task automatic run_keycache_test(input string name, output bit known);
    known = 1'b1;
    case (name)
      default: known = 1'b0;
    endcase
  endtask
