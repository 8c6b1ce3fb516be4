  // Tests of the memory path's edges reached from the host port.
  // run_memory_test starts the named test and sets known when the name is one of this file's.
  task automatic run_memory_test(input string name, output bit known);
    known = 1'b1;
    case (name)
      default: known = 1'b0;
    endcase
  endtask
