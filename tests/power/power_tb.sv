`timescale 1ns/1ps

module smc_power_tb;

  smc_tb bench ();

  // activity of the design from the first strobe after configuration, or after the run's power window
  // opens, to the end of the run
  initial begin
    string dump_file;
    real period_ns;
    longint window_cycle;
    if (!$value$plusargs("dump=%s", dump_file))
      dump_file = "activity.vcd";
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.25;
    if ($value$plusargs("window_cycle=%d", window_cycle))
      #(window_cycle * period_ns);
    @(posedge bench.tim_strobe);
    $dumpfile(dump_file);
    $dumpvars(0, bench.dut);
  end

endmodule
