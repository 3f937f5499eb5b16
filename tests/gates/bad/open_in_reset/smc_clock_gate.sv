module smc_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic reset,
  input  logic test_enable,
  output logic gated_clk
);

  // reset left out of the cell enable
  logic cell_enable;

  assign cell_enable = enable;

  ICGx1_ASAP7_75t_R u_cell (
    .ENA (cell_enable),
    .SE  (test_enable),
    .CLK (clk),
    .GCLK(gated_clk)
  );

endmodule
