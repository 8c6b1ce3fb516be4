  // Tests of steps before and around their bank's rotation constants.
  // run_constants_test starts the named test and sets known when the name is one of this file's.
  task automatic run_constants_test(input string name, output bit known);
    known = 1'b1;
    case (name)
      default: known = 1'b0;
    endcase
  endtask
