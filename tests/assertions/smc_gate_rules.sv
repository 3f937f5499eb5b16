module smc_gate_rules (
  input logic clock,
  input logic enable,
  input logic test_enable,
  input logic gated_clock
);

  // The rules are bound into the gate cells and name only their pins and the block's ports, because the mutants check
  // simulates a flattened netlist in which only cell instances and ports keep the design's names. The sign-off gate
  // simulation writes every cell as logic and so carries none of them, and make gate-check runs them on a netlist.

  // The clock pin follows core_clk or mac_clk through cells without delay and changes after its block clock, so at
  // each edge of the pin its own block clock already has the pin's new level. The gate's side is set at the first
  // edge that only one block clock matches, and until then the pin is held to what either side allows. An edge that
  // its side's clock does not match, or that neither matches, is a fault. A change from the start value is no edge.
  bit core_side = 1'b0;
  bit mac_side = 1'b0;
  bit stray_edge = 1'b0;
  bit with_core;
  bit with_mac;
  logic last_clock = 1'bx;
  int clock_rises = 0;

  always @(posedge clock) begin
    clock_rises <= clock_rises + 1;
  end

  always @(clock) begin
    if ((last_clock === 1'b0 || last_clock === 1'b1) && (clock === 1'b0 || clock === 1'b1) && clock !== last_clock) begin
      with_core = smc.core_clk === clock;
      with_mac = smc.mac_clk === clock;
      if (core_side ? !with_core : mac_side ? !with_mac : !with_core && !with_mac) begin
        stray_edge <= 1'b1;
      end
      if (!core_side && !mac_side) begin
        core_side <= with_core && !with_mac;
        mac_side <= with_mac && !with_core;
      end
    end
    last_clock = clock;
  end

  // The bench simulator samples a hierarchical name after the time step and a name of this module before it, so the
  // block's clocks are compared through wires of this module. Checks at both edges of both clocks then each see one
  // settled instant.
  wire core_clk = smc.core_clk;
  wire mac_clk = smc.mac_clk;

  let from_block_clock = !stray_edge && (core_side ? !clock || core_clk : mac_side ? clock == mac_clk :
    !clock || core_clk || mac_clk);

  on_block_clock: assert property (@(edge core_clk)
    from_block_clock);

  on_block_clock_mac: assert property (@(edge mac_clk)
    from_block_clock);

  low_with_clock: assert property (@(edge core_clk)
    !clock |-> !gated_clock);

  low_with_clock_mac: assert property (@(edge mac_clk)
    !clock |-> !gated_clock);

  // A gate whose clock pin stays low at a core edge lost that edge if it was open for it. The enable is taken at the
  // falling edge before and the rise is counted at the falling edge after, where neither of them changes. A gate of
  // no side yet is on the core clock once mac_clk has risen without its pin, since a pin on mac_clk rises with it.
  int rises_seen = 0;
  int mac_rises = 0;
  int mac_rises_seen = 0;
  bit open_due = 1'b0;
  bit judged = 1'b0;
  bit edge_lost = 1'b0;

  // enables are power-up values until the core reset has met a clock edge
  always @(posedge smc.core_clk) begin
    if (!smc.core_rst_n) begin
      judged <= 1'b1;
    end
  end

  always @(posedge smc.mac_clk) begin
    mac_rises <= mac_rises + 1;
  end

  always @(negedge smc.core_clk) begin
    edge_lost <= judged && open_due && clock_rises == rises_seen
                 && (core_side || !mac_side && mac_rises != mac_rises_seen);
    rises_seen <= clock_rises;
    mac_rises_seen <= mac_rises;
    open_due <= enable || test_enable;
  end

  no_lost_edge: assert property (@(posedge smc.core_clk)
    !edge_lost);

  // A gate passes every rise of its clock pin while its domain is in reset. The core reset is asserted as core_rst_n
  // falls and released at the second core rise with core_rst_n high; the MAC reset is synchronous, and the level of
  // mac_rst_n at a MAC rise holds the gate open for the third rise after it. The rules judge the rises that a
  // synchronizer of any depth holds in reset: a core rise when core_rst_n was low at the fall before it or at the
  // rise before it, once the reset has met a core edge, and a MAC rise when mac_rst_n was low at each of the three
  // rises before it. The last rises of each reset, which depend on the synchronizer's depth, are not judged: in the
  // netlist run the zero-delay cell models let a synchronizer's second stage take its first stage's new value at the
  // same edge, so the reset there ends one rise early. A rise in reset is judged at the fall after it, across its
  // high phase. Each reset is read at the rises as its synchronizer reads it, so one that changes in the time step of
  // a rise may be taken otherwise by the two.
  logic core_low_at_fall = 1'b0;
  logic core_low_at_rise = 1'b0;
  logic [2:0] mac_low_at_rises = 3'b000;
  bit core_reset_rise = 1'b0;
  bit mac_reset_rise = 1'b0;

  always @(negedge smc.core_clk) begin
    core_low_at_fall <= !smc.core_rst_n;
  end

  always @(posedge smc.core_clk) begin
    core_reset_rise <= judged && (core_low_at_fall || core_low_at_rise);
    core_low_at_rise <= !smc.core_rst_n;
  end

  always @(posedge smc.mac_clk) begin
    mac_reset_rise <= &mac_low_at_rises;
    mac_low_at_rises <= {mac_low_at_rises[1:0], !smc.mac_rst_n};
  end

  open_in_reset: assert property (@(negedge core_clk)
    core_side && core_reset_rise |-> gated_clock == clock);

  open_in_reset_mac: assert property (@(negedge mac_clk)
    mac_side && mac_reset_rise |-> gated_clock == clock);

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
