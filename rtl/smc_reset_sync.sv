module smc_reset_sync (
  input  logic clk,
  input  logic reset_n,
  output logic reset
);

  // asserted asynchronously, released after two clock edges
  logic meta_q;
  logic sync_q;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      meta_q <= 1'b1;
      sync_q <= 1'b1;
    end else begin
      meta_q <= 1'b0;
      sync_q <= meta_q;
    end
  end

  assign reset = sync_q;

endmodule
