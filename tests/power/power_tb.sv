`timescale 1ns/1ps

module smc_power_tb;

  smc_tb bench ();

  // activity of the design from the first strobe, after configuration, to the end of the run
  initial begin
    string dump_file;
    if (!$value$plusargs("dump=%s", dump_file))
      dump_file = "activity.vcd";
    @(posedge bench.tim_strobe);
    $dumpfile(dump_file);
    $dumpvars(0, bench.dut);
  end

endmodule
