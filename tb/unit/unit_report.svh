  int passed = 0;
  int failed = 0;

  // only the first failures are printed, the count covers all of them
  function automatic void check(bit ok, string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 40) $display("FAIL [cycle %0d] %s", cycle, what);
    end
  endfunction

  task automatic finish_report();
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  endtask
