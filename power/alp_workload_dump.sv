// Workload port dump

module alp_workload_dump;

  alp_tb bench ();

  // Dump the block's ports for the power estimate
  initial begin
    string file;
    if (!$value$plusargs("vcd=%s", file)) begin
      file = "workload.vcd";
    end
    $dumpfile(file);
    $dumpvars(1, bench.dut);
  end

endmodule
