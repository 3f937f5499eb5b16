module smc_gate_rules (
  input logic clock,
  input logic enable,
  input logic test_enable,
  input logic gated_clock
);

  // The rules are bound into the gate cells and name only their pins and the block's ports, because the mutants check
  // simulates a flattened netlist in which only cell instances and ports keep the design's names. The sign-off gate
  // simulation writes every cell as logic and so carries none of them, and make gate-check runs them on a netlist.

  // A gate on the core clock, behind other gates or not, sees its clock pin rise only with core_clk, so a rise that
  // finds core_clk low marks a gate on the MAC clock.
  bit mac_side = 1'b0;
  int clock_rises = 0;

  always @(posedge clock) begin
    clock_rises <= clock_rises + 1;
    if (!smc.core_clk) begin
      mac_side <= 1'b1;
    end
  end

  // The bench simulator samples a hierarchical name after the time step and a name of this module before it, so the
  // block's clocks are compared through wires of this module. Checks at both edges of both clocks then each see one
  // settled instant.
  wire core_clk = smc.core_clk;
  wire mac_clk = smc.mac_clk;

  let from_block_clock = mac_side ? clock == mac_clk : !clock || core_clk;

  on_block_clock: assert property (@(edge core_clk)
    from_block_clock);

  on_block_clock_mac: assert property (@(edge mac_clk)
    from_block_clock);

  low_with_clock: assert property (@(edge core_clk)
    !clock |-> !gated_clock);

  low_with_clock_mac: assert property (@(edge mac_clk)
    !clock |-> !gated_clock);

  // A gate whose clock pin stays low at a core edge lost that edge if it was open for it. The enable is taken at the
  // falling edge before and the rise is counted at the falling edge after, where neither of them changes.
  int rises_seen = 0;
  bit open_due = 1'b0;
  bit judged = 1'b0;
  bit edge_lost = 1'b0;

  // enables are power-up values until the core reset has met a clock edge
  always @(posedge smc.core_clk) begin
    if (!smc.core_rst_n) begin
      judged <= 1'b1;
    end
  end

  always @(negedge smc.core_clk) begin
    edge_lost <= judged && !mac_side && open_due && clock_rises == rises_seen;
    rises_seen <= clock_rises;
    open_due <= enable || test_enable;
  end

  no_lost_edge: assert property (@(posedge smc.core_clk)
    !edge_lost);

  // the builder's enable stays asserted to cycle 236 after a hand-off strobe, the latest of the idle cycles
  localparam int IdleEnd = 237;

  // A message behind at most 127 words in the FIFO arrives within 14 strobes at the minimum spacing, because each
  // word brings at most 14 rows and the merge takes a cycle for each row, or two during a pass in revision B. Its
  // slot is handed off, and its set read, within the next 28 strobes.
  localparam int QuietStrobes = 42;

  // cycles since the latest strobe, strobes since the latest message, reset or scan shift, and whether the latest
  // mask used grid data, which the block sends only while running
  int strobe_cycles = 0;
  int quiet_strobes = 0;
  logic live = 1'b0;

  let traffic = smc.ing_tvalid || smc.sts_tvalid || !smc.core_rst_n || !smc.mac_rst_n || smc.scan_en;

  always_ff @(posedge smc.core_clk) begin
    strobe_cycles <= smc.tim_strobe ? 1 : strobe_cycles + 1;
    if (traffic) begin
      quiet_strobes <= 0;
      live <= 1'b0;
    end else begin
      if (smc.tim_strobe) begin
        quiet_strobes <= quiet_strobes + 1;
      end
      if (smc.mask_valid) begin
        live <= smc.mask_ports != '1;
      end
    end
  end

  // the FIFO's write gate opens with the first beat, before the count can see it
  let idle_late = !traffic && live && (quiet_strobes >= QuietStrobes) && (strobe_cycles >= IdleEnd) && !smc.tim_strobe;

  closed_in_idle: assert property (@(posedge smc.core_clk)
    idle_late |-> !enable);

endmodule

// Every clock gate master of the three threshold libraries that the flow reads is bound. A master that a netlist does
// not use binds nothing.
bind ICGx1_ASAP7_75t_R smc_gate_rules u_rules (.clock(CLK), .enable(ENA), .test_enable(SE), .gated_clock(GCLK));
bind ICGx2_ASAP7_75t_R smc_gate_rules u_rules (.clock(CLK), .enable(ENA), .test_enable(SE), .gated_clock(GCLK));
bind ICGx2p67DC_ASAP7_75t_R smc_gate_rules u_rules (.clock(CLK), .enable(ENA), .test_enable(SE), .gated_clock(GCLK));
bind ICGx3_ASAP7_75t_R smc_gate_rules u_rules (.clock(CLK), .enable(ENA), .test_enable(SE), .gated_clock(GCLK));
bind ICGx4_ASAP7_75t_R smc_gate_rules u_rules (.clock(CLK), .enable(ENA), .test_enable(SE), .gated_clock(GCLK));
bind ICGx4DC_ASAP7_75t_R smc_gate_rules u_rules (.clock(CLK), .enable(ENA), .test_enable(SE), .gated_clock(GCLK));
bind ICGx5_ASAP7_75t_R smc_gate_rules u_rules (.clock(CLK), .enable(ENA), .test_enable(SE), .gated_clock(GCLK));
bind ICGx5p33DC_ASAP7_75t_R smc_gate_rules u_rules (.clock(CLK), .enable(ENA), .test_enable(SE), .gated_clock(GCLK));
bind ICGx6p67DC_ASAP7_75t_R smc_gate_rules u_rules (.clock(CLK), .enable(ENA), .test_enable(SE), .gated_clock(GCLK));
bind ICGx8DC_ASAP7_75t_R smc_gate_rules u_rules (.clock(CLK), .enable(ENA), .test_enable(SE), .gated_clock(GCLK));
bind ICGx1_ASAP7_75t_L smc_gate_rules u_rules (.clock(CLK), .enable(ENA), .test_enable(SE), .gated_clock(GCLK));
bind ICGx2_ASAP7_75t_L smc_gate_rules u_rules (.clock(CLK), .enable(ENA), .test_enable(SE), .gated_clock(GCLK));
bind ICGx2p67DC_ASAP7_75t_L smc_gate_rules u_rules (.clock(CLK), .enable(ENA), .test_enable(SE), .gated_clock(GCLK));
bind ICGx3_ASAP7_75t_L smc_gate_rules u_rules (.clock(CLK), .enable(ENA), .test_enable(SE), .gated_clock(GCLK));
bind ICGx4_ASAP7_75t_L smc_gate_rules u_rules (.clock(CLK), .enable(ENA), .test_enable(SE), .gated_clock(GCLK));
bind ICGx4DC_ASAP7_75t_L smc_gate_rules u_rules (.clock(CLK), .enable(ENA), .test_enable(SE), .gated_clock(GCLK));
bind ICGx5_ASAP7_75t_L smc_gate_rules u_rules (.clock(CLK), .enable(ENA), .test_enable(SE), .gated_clock(GCLK));
bind ICGx5p33DC_ASAP7_75t_L smc_gate_rules u_rules (.clock(CLK), .enable(ENA), .test_enable(SE), .gated_clock(GCLK));
bind ICGx6p67DC_ASAP7_75t_L smc_gate_rules u_rules (.clock(CLK), .enable(ENA), .test_enable(SE), .gated_clock(GCLK));
bind ICGx8DC_ASAP7_75t_L smc_gate_rules u_rules (.clock(CLK), .enable(ENA), .test_enable(SE), .gated_clock(GCLK));
bind ICGx1_ASAP7_75t_SL smc_gate_rules u_rules (.clock(CLK), .enable(ENA), .test_enable(SE), .gated_clock(GCLK));
bind ICGx2_ASAP7_75t_SL smc_gate_rules u_rules (.clock(CLK), .enable(ENA), .test_enable(SE), .gated_clock(GCLK));
bind ICGx2p67DC_ASAP7_75t_SL smc_gate_rules u_rules (.clock(CLK), .enable(ENA), .test_enable(SE), .gated_clock(GCLK));
bind ICGx3_ASAP7_75t_SL smc_gate_rules u_rules (.clock(CLK), .enable(ENA), .test_enable(SE), .gated_clock(GCLK));
bind ICGx4_ASAP7_75t_SL smc_gate_rules u_rules (.clock(CLK), .enable(ENA), .test_enable(SE), .gated_clock(GCLK));
bind ICGx4DC_ASAP7_75t_SL smc_gate_rules u_rules (.clock(CLK), .enable(ENA), .test_enable(SE), .gated_clock(GCLK));
bind ICGx5_ASAP7_75t_SL smc_gate_rules u_rules (.clock(CLK), .enable(ENA), .test_enable(SE), .gated_clock(GCLK));
bind ICGx5p33DC_ASAP7_75t_SL smc_gate_rules u_rules (.clock(CLK), .enable(ENA), .test_enable(SE), .gated_clock(GCLK));
bind ICGx6p67DC_ASAP7_75t_SL smc_gate_rules u_rules (.clock(CLK), .enable(ENA), .test_enable(SE), .gated_clock(GCLK));
bind ICGx8DC_ASAP7_75t_SL smc_gate_rules u_rules (.clock(CLK), .enable(ENA), .test_enable(SE), .gated_clock(GCLK));
