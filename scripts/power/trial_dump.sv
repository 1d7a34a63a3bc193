// Activity dump of the netlist under the locked bench.
module aer_trial_dump;

  string path;

  initial begin
    if (!$value$plusargs("saif=%s", path)) path = "nets.saif";
    $dumpfile(path);
    $dumpvars(0, aer_tb.dut);
  end

endmodule

bind aer_tb aer_trial_dump u_trial_dump ();
