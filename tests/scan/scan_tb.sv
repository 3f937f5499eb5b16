`timescale 1ns/1ps

module scan_tb;

  localparam real ShiftPeriod = 10.0;
  localparam int Chains = 16;
  localparam int Extra = 200;
  localparam int MaxCycles = 4096;

  logic clock = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  smc dut (
    .core_clk(clock),
    .core_rst_n(1'b1),
    .mac_clk(clock),
    .mac_rst_n(1'b1),
    .ing_tdata(64'd0),
    .ing_tkeep(8'd0),
    .ing_tlast(1'b0),
    .ing_tvalid(1'b0),
    .ing_tready(),
    .tim_strobe(1'b0),
    .tim_frame(8'd0),
    .tim_subframe(4'd0),
    .tim_slot(6'd0),
    .tim_symbol(4'd0),
    .mask_valid(),
    .mask_ports(),
    .mask_symbol(),
    .mask_slot(),
    .sts_tdata(),
    .sts_tvalid(),
    .sts_tlast(),
    .sts_tready(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  int length [Chains];
  int inverted [Chains];
  int errors [Chains];
  int checked [Chains];
  bit [MaxCycles-1:0] pattern [Chains];

  always #(ShiftPeriod / 2) clock = ~clock;

  initial begin
    string path;
    int file;
    int cycles;
    int total;

    if (!$value$plusargs("chains=%s", path)) begin
      $display("SCAN FAIL: no +chains file");
      $finish;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("SCAN FAIL: cannot open %s", path);
      $finish;
    end
    cycles = 0;
    for (int chain = 0; chain < Chains; chain++) begin
      if ($fscanf(file, "%d %d", length[chain], inverted[chain]) != 2 || length[chain] < 1) begin
        $display("SCAN FAIL: chain %0d unread in %s", chain, path);
        $finish;
      end
      if (length[chain] + Extra > cycles)
        cycles = length[chain] + Extra;
    end
    if (cycles > MaxCycles) begin
      $display("SCAN FAIL: chains longer than %0d flops", MaxCycles - Extra);
      $finish;
    end

    // scan_out shows the bit that entered length cycles earlier
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clock);
      for (int chain = 0; chain < Chains; chain++) begin
        if (cycle >= length[chain]) begin
          checked[chain]++;
          if (scan_out[chain] !== (pattern[chain][cycle - length[chain]] ^ inverted[chain][0])) begin
            errors[chain]++;
            if (errors[chain] <= 3)
              $display("SCAN chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain],
                       pattern[chain][cycle - length[chain]] ^ inverted[chain][0]);
          end
        end
        pattern[chain][cycle] = $urandom_range(0, 1);
        scan_in[chain] = pattern[chain][cycle];
      end
    end

    total = 0;
    for (int chain = 0; chain < Chains; chain++) begin
      $display("SCAN chain %0d: %0d flops, %0d bits checked, %0d wrong", chain, length[chain], checked[chain],
               errors[chain]);
      total += errors[chain];
    end
    if (total == 0)
      $display("SCAN PASS");
    else
      $display("SCAN FAIL: %0d wrong bits", total);
    $finish;
  end

endmodule
