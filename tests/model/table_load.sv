module table_load #(
  parameter string SINE_FILE = "sine_table.mem",
  parameter string EXP2_FILE = "exp2_table.mem"
);
  logic [17:0] sine [0:1023];
  logic [17:0] exp2 [0:511];
  int failures = 0;

  initial begin
    $readmemh(SINE_FILE, sine);
    $readmemh(EXP2_FILE, exp2);
    foreach (sine[j]) if ($isunknown(sine[j])) failures++;
    foreach (exp2[j]) if ($isunknown(exp2[j])) failures++;
    if (sine[0] != 18'h00065 || sine[511] != 18'h169c3 || sine[1023] != 18'h1ffff) failures++;
    if (exp2[0] != 18'h10000 || exp2[255] != 18'h08059 || exp2[256] != 18'h10000 || exp2[511] != 18'h0ff4f)
      failures++;
    if (failures == 0) $display("table load passed");
    else $display("table load failed: %0d", failures);
    $finish;
  end
endmodule
