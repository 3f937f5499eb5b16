`timescale 1ns/1ps

// filled by the probe bound into every clock gate cell of the block, at each toggle of a sample bit
package smc_gates;
  localparam int MaxGates = 256;
  string name[$];
  string cell_name[$];
  bit enable[MaxGates];
  int unwatched = 0;
  bit enable_sample = 1'b0;
  bit core_low_sample = 1'b0;
  bit mac_low_sample = 1'b0;
  int high_samples = 0;
  string first_high = "";
endpackage

// the bench with a probe in every clock gate cell
module smc_gate_tb;

  // a message wakes the parser and the registers until its response has left: at most 10 cycles to arrival, and a
  // few more to respond
  localparam int IdleTrafficCycles = 32;

  typedef enum {GATE_OTHER, GATE_BUILDER, GATE_BUILDER_FINE, GATE_ISSUE, GATE_LANE, GATE_LANE_FINE} gate_role_t;

  smc_tb bench ();

  gate_role_t gate_role[$];
  int idle_lead = 0;
  int last_traffic_cycle = 0;
  bit sampled = 1'b0;
  int sampled_cycle = 0;
  int sampled_strobe = -1;
  bit sampled_quiet = 1'b0;
  int idle_cycles_checked = 0;
  int builder_open_cycles = 0;
  int low_samples = 0;

  function automatic bit starts_with(input string text, input string head);
    return text.len() >= head.len() && text.substr(0, head.len() - 1) == head;
  endfunction

  function automatic bit ends_with(input string text, input string tail);
    return text.len() >= tail.len() && text.substr(text.len() - tail.len(), text.len() - 1) == tail;
  endfunction

  function automatic gate_role_t classify(input string name);
    if (name == "u_build.u_unit_gate")
      return GATE_BUILDER;
    if (starts_with(name, "u_build."))
      return GATE_BUILDER_FINE;
    if (starts_with(name, "u_issue."))
      return GATE_ISSUE;
    if (starts_with(name, "g_lane[") && ends_with(name, ".u_lane.u_unit_gate"))
      return GATE_LANE;
    if (starts_with(name, "g_lane["))
      return GATE_LANE_FINE;
    return GATE_OTHER;
  endfunction

  // clock phases by the time of each clock's first rising edge
  real core_rise_ns;
  real mac_rise_ns;
  logic core_clock = 1'b0;
  logic mac_clock = 1'b0;

  initial begin
    if ($value$plusargs("core_rise_ns=%f", core_rise_ns)) begin
      force bench.core_clk = core_clock;
      #(core_rise_ns);
      forever begin
        core_clock = 1'b1;
        #(bench.core_period / 2.0);
        core_clock = 1'b0;
        #(bench.core_period / 2.0);
      end
    end
  end

  initial begin
    if ($value$plusargs("mac_rise_ns=%f", mac_rise_ns)) begin
      force bench.mac_clk = mac_clock;
      #(mac_rise_ns);
      forever begin
        mac_clock = 1'b1;
        #(bench.MacPeriod / 2.0);
        mac_clock = 1'b0;
        #(bench.MacPeriod / 2.0);
      end
    end
  end

  // the probes register at time 0; a unit gate that is not found would leave its rule unchecked
  initial begin
    string unit_gates[$];
    bit found;
    #1;
    if (smc_gates::unwatched != 0)
      bench.fail($sformatf("%0d clock gate cells beyond the %0d that the probes can watch", smc_gates::unwatched,
                           smc_gates::MaxGates));
    unit_gates = {"u_parse.u_unit_gate", "u_expand.u_unit_gate", "u_issue.u_unit_gate", "u_build.u_unit_gate",
                  "u_regs.u_unit_gate"};
    for (int lane = 0; lane < 5; lane++)
      unit_gates.push_back($sformatf("g_lane[%0d].u_lane.u_unit_gate", lane));
    foreach (unit_gates[i]) begin
      found = 1'b0;
      foreach (smc_gates::name[k])
        found |= smc_gates::name[k] == unit_gates[i];
      if (!found)
        bench.fail($sformatf("clock gate %s not found among the %0d gate cells", unit_gates[i], smc_gates::name.size()));
    end
    foreach (smc_gates::name[k])
      gate_role.push_back(classify(smc_gates::name[k]));
    foreach (bench.strobe_symbol[i]) begin
      if (bench.expect_symbol.exists(i)) begin
        idle_lead = (bench.expect_symbol[i] - bench.strobe_symbol[i] + 14) % 14;
        break;
      end
    end
  end

  // A gated clock is sampled at an edge of the other clock, while its own clock has been low since an earlier time
  // step and the gate's clock pin is low. A rise of its own clock in the same time step may be seen or not, but the
  // gate's output never rises before its pin. Enables are sampled at the falling core edge and judged at the next one.
  realtime core_rose = -1.0;
  realtime core_fell = -1.0;
  realtime mac_rose = -1.0;
  realtime mac_fell = -1.0;

  always @(posedge bench.core_clk)
    core_rose = $realtime;

  always @(negedge bench.core_clk)
    core_fell = $realtime;

  always @(posedge bench.mac_clk)
    mac_rose = $realtime;

  always @(negedge bench.mac_clk)
    mac_fell = $realtime;

  function automatic bit low_before(input logic clock, input realtime rose, input realtime fell);
    return clock === 1'b0 && rose <= fell && fell < $realtime;
  endfunction

  always @(negedge bench.mac_clk)
    if (low_before(bench.core_clk, core_rose, core_fell)) begin
      smc_gates::core_low_sample = ~smc_gates::core_low_sample;
      low_samples++;
    end

  always @(negedge bench.core_clk)
    if (!bench.finished && bench.reset_acted)
      core_edge();

  task automatic core_edge();
    int offset;

    if (smc_gates::high_samples != 0) begin
      bench.fail($sformatf("%0d gated clock samples high while their clock was low, first in clock gate %s",
                           smc_gates::high_samples, smc_gates::first_high));
      smc_gates::high_samples = 0;
    end
    if (low_before(bench.mac_clk, mac_rose, mac_fell))
      smc_gates::mac_low_sample = ~smc_gates::mac_low_sample;

    if (bench.ing_tvalid || bench.sts_tvalid === 1'b1)
      last_traffic_cycle = bench.cycle;
    offset = sampled_strobe >= 0 ? sampled_cycle - bench.strobe_cycle[sampled_strobe] : -1;
    if (bench.test_name == "idle" && sampled)
      check_idle(sampled_strobe, offset, sampled_quiet);
    sampled = bench.core_rst_n && bench.core_high_edges >= bench.KnownEdges;
    sampled_cycle = bench.cycle;
    sampled_strobe = bench.strobe_next - 1;
    sampled_quiet = bench.cycle - last_traffic_cycle > IdleTrafficCycles;
    smc_gates::enable_sample = ~smc_gates::enable_sample;
  endtask

  // idle: the first strobe restarts the block, no section is sent, and the pass starts at once
  task automatic check_idle(input int latest, input int offset, input bit quiet);
    bit restart;
    bit handoff;
    bit builder_open;
    bit issue_window;
    bit lane_open;
    bit enable;
    bit allowed;

    restart = latest == 0;
    handoff = latest > 0 && bench.strobe_symbol[latest] == 12 - idle_lead;
    builder_open = latest >= 0 && (offset <= 7 || (handoff && offset <= 236) || (restart && offset <= 120));
    issue_window = (handoff && offset >= 2 && offset <= 234) || (restart && offset >= 2 && offset <= 121);
    lane_open = (handoff && offset >= 8 && offset <= 232) || (restart && offset >= 9 && offset <= 120);
    idle_cycles_checked++;
    foreach (gate_role[i]) begin
      enable = smc_gates::enable[i];
      case (gate_role[i])
        GATE_BUILDER: allowed = enable == builder_open;
        GATE_BUILDER_FINE: allowed = !enable || builder_open;
        GATE_ISSUE: allowed = !enable || issue_window;
        GATE_LANE: allowed = enable == lane_open;
        GATE_LANE_FINE: allowed = !enable || lane_open;
        default: allowed = !enable || !quiet;
      endcase
      if (gate_role[i] == GATE_BUILDER && enable)
        builder_open_cycles++;
      if (!allowed && latest < 0)
        bench.fail($sformatf("clock gate %s: enable %b in idle before the first strobe", smc_gates::name[i], enable));
      else if (!allowed)
        bench.fail($sformatf("clock gate %s: enable %b in idle, %0d cycles after strobe %0d (symbol %0d)",
                             smc_gates::name[i], enable, offset, latest, bench.strobe_symbol[latest]));
    end
  endtask

  // the watched cells by instance, for the count against a netlist
  final begin
    if ($test$plusargs("gate_cells"))
      foreach (smc_gates::cell_name[i])
        $display("GATE CELL %s", smc_gates::cell_name[i]);
    if (bench.test_name == "idle")
      $display("GATES %s: %0d gates watched, %0d samples with core_clk low, builder enable high in %0d of %0d cycles",
               bench.test_name, gate_role.size(), low_samples, builder_open_cycles, idle_cycles_checked);
    else
      $display("GATES %s: %0d gates watched, %0d samples with core_clk low", bench.test_name, gate_role.size(),
               low_samples);
  end

endmodule

// One probe beside the rules in every clock gate cell, so that a cell without the rules has no probe either. Its name
// is the gate's instance in the block.
module smc_gate_probe (
  input logic clock,
  input logic enable,
  input logic gated_clock
);

  int index = -1;
  bit mac_side = 1'b0;
  string path;
  int start;
  int stop;
  int cell_stop;

  // %m is taken outside any named scope of the probe
  initial begin
    path = $sformatf("%m");
    start = -1;
    for (int i = 0; i + 5 <= path.len() && start < 0; i++)
      if (path.substr(i, i + 4) == ".dut.")
        start = i + 5;
    stop = path.len();
    while (stop > 0 && path.getc(stop - 1) != ".")
      stop--;
    stop--;
    if (stop > 8 && path.substr(stop - 8, stop - 1) == ".u_rules")
      stop -= 8;
    cell_stop = stop;
    if (stop > 7 && path.substr(stop - 7, stop - 1) == ".u_cell")
      stop -= 7;
    if (start >= 0 && stop > start && smc_gates::name.size() < smc_gates::MaxGates) begin
      index = smc_gates::name.size();
      smc_gates::name.push_back(path.substr(start, stop - 1));
      smc_gates::cell_name.push_back(path.substr(start, cell_stop - 1));
      mac_side = smc_gates::name[index] inside {"u_fifo.u_flag_gate", "u_fifo.u_ram.u_write_gate"};
    end else if (start >= 0) begin
      smc_gates::unwatched++;
    end
  end

  always @(smc_gates::enable_sample)
    if (index >= 0)
      smc_gates::enable[index] = enable;

  always @(smc_gates::core_low_sample)
    if (index >= 0 && !mac_side && clock === 1'b0 && gated_clock !== 1'b0)
      high();

  always @(smc_gates::mac_low_sample)
    if (index >= 0 && mac_side && clock === 1'b0 && gated_clock !== 1'b0)
      high();

  function automatic void high();
    if (smc_gates::high_samples == 0)
      smc_gates::first_high = smc_gates::name[index];
    smc_gates::high_samples++;
  endfunction

endmodule

bind smc_gate_rules smc_gate_probe u_gate_probe (.clock(clock), .enable(enable), .gated_clock(gated_clock));
