module power_workload_dump;

  string path;

  // the whole model is dumped whatever the scope given here, so the bench's
  // own signals come along and the analysis passes them over. Keeping them
  // out by file would also drop the design's ports, which alias them.
  initial begin
    if (!$value$plusargs("vcd=%s", path))
      path = "power_workload.vcd";
    $dumpfile(path);
    $dumpvars(0, sorrento_xtc_tb.dut);
  end

endmodule

bind sorrento_xtc_tb power_workload_dump u_power_dump ();
