module smc_ram (
  input  logic        read_clk,
  input  logic        read_reset,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write_clk,
  input  logic        write_reset,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data,
  input  logic        scan_en
);

  logic read_gated_clk;
  logic write_gated_clk;

  // each port is clocked only when it is used
  smc_clock_gate u_read_gate (
    .clk        (read_clk),
    .enable     (read_enable),
    .reset      (read_reset),
    .test_enable(scan_en),
    .gated_clk  (read_gated_clk)
  );

  smc_clock_gate u_write_gate (
    .clk        (write_clk),
    .enable     (write_enable),
    .reset      (write_reset),
    .test_enable(scan_en),
    .gated_clk  (write_gated_clk)
  );

  fakeregfile_128x64 u_macro (
    .rclk     (read_gated_clk),
    .wclk     (write_gated_clk),
    .ren_in   (read_enable),
    .wen_in   (write_enable),
    .raddr_in (read_address),
    .waddr_in (write_address),
    .wdata_in (write_data),
    .wmask_in ({64{1'b1}}),
    .rdata_out(read_data)
  );

endmodule
