module smc_regs (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         cfg_valid,
  input  logic         cfg_write,
  input  logic [15:0]  cfg_address,
  input  logic [31:0]  cfg_data,
  input  logic [7:0]   cfg_tag,
  input  logic         ev_msg_other,
  input  logic         ev_msg_unknown,
  input  logic         ev_msg_malformed,
  input  logic         ev_seq_gap,
  input  logic [2:0]   ev_seq_entry,
  input  logic         ev_sec_accepted,
  input  logic         ev_sec_late,
  input  logic         ev_sec_early,
  input  logic         ev_sec_stopped,
  input  logic         ev_row_update,
  input  logic [8:0]   ev_conflicts,
  input  logic         ev_strobe_jump,
  input  logic [31:0]  merge_cycles,
  input  logic         latency_valid,
  input  logic [3:0]   latency,
  input  logic         running,
  input  logic         clearing,
  input  logic         live,
  output logic [127:0] eaxc_id,
  output logic [7:0]   eaxc_valid,
  output logic [7:0]   eaxc_written,
  output logic         enable,
  output logic [1:0]   lead,
  output logic [255:0] port_map,
  output logic [63:0]  sts_tdata,
  output logic         sts_tvalid,
  output logic         sts_tlast,
  input  logic         sts_tready
);

  localparam int COUNTERS = 12;
  localparam int RESPONSE_BITS = 57;

  localparam logic [15:0] ADDRESS_ID = 16'h0000;
  localparam logic [15:0] ADDRESS_CTRL = 16'h0001;
  localparam logic [15:0] ADDRESS_STATUS = 16'h0002;
  localparam logic [15:0] ADDRESS_MERGE_CYCLES = 16'h004C;
  localparam logic [15:0] ADDRESS_LATENCY_MAX = 16'h004D;
  localparam logic [15:0] ADDRESS_RESERVED = 16'h004E;
  localparam logic [31:0] ID_VALUE = 32'h534D4301;

  logic                     unit_enable;
  logic                     unit_clk;
  logic                     config_clk;
  logic                     config_load;
  logic                     write_access;
  logic                     read_access;
  logic                     write_ctrl;
  logic [7:0]               write_eaxc;
  logic [7:0]               write_port_map;
  logic                     lead_change;
  logic                     port_map_change;
  logic                     refused;
  logic                     read_full;
  logic                     read_accepted;
  logic                     read_dropped;
  logic                     enable_q;
  logic [1:0]               lead_q;
  logic [15:0]              eaxc_id_q [8];
  logic [7:0]               eaxc_valid_q;
  logic [31:0]              port_map_q [8];
  logic [31:0]              counter_value [COUNTERS];
  logic [31:0]              increment [COUNTERS];
  logic [COUNTERS-1:0]      count_event;
  logic [31:0]              seq_gaps_value [8];
  logic [3:0]               latency_max_q;
  logic [31:0]              read_value;
  logic                     read_unknown;
  logic [RESPONSE_BITS-1:0] response;
  logic [RESPONSE_BITS-1:0] queue_q [2];
  logic [1:0]               queue_count_q;
  logic                     queue_pop;
  logic [RESPONSE_BITS-1:0] skid_q;
  logic                     skid_valid_q;
  logic [RESPONSE_BITS-1:0] out_q;
  logic                     out_valid_q;

  // unit clock gate
  assign unit_enable = cfg_valid | ev_msg_other | ev_msg_unknown | ev_msg_malformed | ev_seq_gap | ev_sec_accepted
                       | ev_sec_late | ev_sec_early | ev_sec_stopped | ev_row_update | (ev_conflicts != 9'd0)
                       | ev_strobe_jump | latency_valid | (queue_count_q != 2'd0) | skid_valid_q | out_valid_q;

  smc_clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (unit_enable),
    .reset       (reset),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  // access decode
  assign write_access = cfg_valid & cfg_write;
  assign read_access = cfg_valid & ~cfg_write;
  assign write_ctrl = write_access & (cfg_address == ADDRESS_CTRL);

  always_comb begin
    for (int e = 0; e < 8; e++) begin
      write_eaxc[e] = write_access & (cfg_address == 16'h0010 + 16'(e));
      write_port_map[e] = write_access & (cfg_address == 16'h0020 + 16'(e));
    end
  end

  // LEAD and PORT_MAP are frozen while ENABLE is 1
  assign lead_change = write_ctrl & (cfg_data[2:1] != lead_q);

  always_comb begin
    port_map_change = 1'b0;
    for (int e = 0; e < 8; e++) begin
      if (write_port_map[e] && cfg_data != port_map_q[e]) begin
        port_map_change = 1'b1;
      end
    end
  end

  assign refused = enable_q & (lead_change | port_map_change);

  // configuration registers
  assign config_load = unit_enable & write_access;

  smc_clock_gate u_config_gate (
    .clk         (smc_tree_pkg::RegionGates ? unit_clk : clk),
    .enable      (config_load),
    .reset       (reset),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (reset) begin
      enable_q <= 1'b0;
      lead_q <= 2'd0;
      eaxc_valid_q <= 8'd0;
      for (int e = 0; e < 8; e++) begin
        eaxc_id_q[e] <= 16'd0;
        port_map_q[e] <= 32'd0;
      end
    end else begin
      if (write_ctrl) begin
        enable_q <= cfg_data[0];
      end
      if (write_ctrl && !enable_q) begin
        lead_q <= cfg_data[2:1];
      end
      for (int e = 0; e < 8; e++) begin
        if (write_eaxc[e]) begin
          eaxc_id_q[e] <= cfg_data[15:0];
          eaxc_valid_q[e] <= cfg_data[16];
        end
        if (write_port_map[e] && !enable_q) begin
          port_map_q[e] <= cfg_data;
        end
      end
    end
  end

  assign enable = enable_q;
  assign lead = lead_q;
  assign eaxc_valid = eaxc_valid_q;
  assign eaxc_written = write_eaxc;

  always_comb begin
    for (int e = 0; e < 8; e++) begin
      eaxc_id[16 * e +: 16] = eaxc_id_q[e];
      port_map[32 * e +: 32] = port_map_q[e];
    end
  end

  // event counters from 0x0040
  assign read_full = (queue_count_q == 2'd2) & skid_valid_q & out_valid_q;
  assign read_accepted = read_access & ~read_full;
  assign read_dropped = read_access & read_full;

  assign count_event = {refused, read_dropped, ev_strobe_jump, ev_row_update, ev_conflicts != 9'd0, ev_msg_malformed,
                        ev_msg_unknown, ev_msg_other, ev_sec_stopped, ev_sec_early, ev_sec_late, ev_sec_accepted};

  always_comb begin
    for (int k = 0; k < COUNTERS; k++) begin
      increment[k] = 32'd1;
    end
    increment[7] = 32'(ev_conflicts);
  end

  for (genvar k = 0; k < COUNTERS; k++) begin : g_counter
    logic counter_clk;

    smc_clock_gate u_gate (
      .clk         (smc_tree_pkg::RegionGates ? unit_clk : clk),
      .enable      (unit_enable & count_event[k]),
      .reset       (reset),
      .test_enable (scan_en),
      .gated_clk   (counter_clk)
    );

    logic [31:0] count_q;

    always_ff @(posedge counter_clk) begin
      if (reset) begin
        count_q <= 32'd0;
      end else begin
        count_q <= count_q + increment[k];
      end
    end

    assign counter_value[k] = count_q;
  end

  // sequence gaps per eAxC entry
  for (genvar e = 0; e < 8; e++) begin : g_seq_gaps
    logic seq_clk;

    smc_clock_gate u_gate (
      .clk         (smc_tree_pkg::RegionGates ? unit_clk : clk),
      .enable      (unit_enable & ev_seq_gap & (ev_seq_entry == 3'(e))),
      .reset       (reset),
      .test_enable (scan_en),
      .gated_clk   (seq_clk)
    );

    logic [31:0] gaps_q;

    always_ff @(posedge seq_clk) begin
      if (reset) begin
        gaps_q <= 32'd0;
      end else begin
        gaps_q <= gaps_q + 32'd1;
      end
    end

    assign seq_gaps_value[e] = gaps_q;
  end

  // largest latency
  always_ff @(posedge unit_clk) begin
    if (reset) begin
      latency_max_q <= 4'd0;
    end else if (latency_valid && latency > latency_max_q) begin
      latency_max_q <= latency;
    end
  end

  // read data, sampled before this cycle's increments
  always_comb begin
    read_value = 32'd0;
    read_unknown = 1'b0;
    if (cfg_address == ADDRESS_ID) begin
      read_value = ID_VALUE;
    end else if (cfg_address == ADDRESS_CTRL) begin
      read_value = {29'd0, lead_q, enable_q};
    end else if (cfg_address == ADDRESS_STATUS) begin
      read_value = {29'd0, live, clearing, running};
    end else if (cfg_address[15:3] == 13'h0002) begin
      read_value = {15'd0, eaxc_valid_q[cfg_address[2:0]], eaxc_id_q[cfg_address[2:0]]};
    end else if (cfg_address[15:3] == 13'h0004) begin
      read_value = port_map_q[cfg_address[2:0]];
    end else if (cfg_address[15:4] == 12'h004 && cfg_address[3:0] < 4'(COUNTERS)) begin
      read_value = counter_value[cfg_address[3:0]];
    end else if (cfg_address == ADDRESS_MERGE_CYCLES) begin
      read_value = merge_cycles;
    end else if (cfg_address == ADDRESS_LATENCY_MAX) begin
      read_value = {28'd0, latency_max_q};
    end else if (cfg_address == ADDRESS_RESERVED) begin
      read_value = 32'd0;
    end else if (cfg_address[15:3] == 13'h000A) begin
      read_value = seq_gaps_value[cfg_address[2:0]];
    end else begin
      read_unknown = 1'b1;
    end
  end

  assign response = {cfg_tag, read_unknown, cfg_address, read_value};

  // response queue
  // Two queue entries, the skid register and the output register hold the
  // four responses, so a read is dropped only when all four are taken.
  assign queue_pop = (queue_count_q != 2'd0) & ~skid_valid_q;

  always_ff @(posedge unit_clk) begin
    if (reset) begin
      queue_count_q <= 2'd0;
      queue_q[0] <= '0;
      queue_q[1] <= '0;
    end else begin
      if (queue_pop) begin
        queue_q[0] <= queue_q[1];
      end
      if (read_accepted) begin
        if (queue_count_q == 2'd0 || (queue_count_q == 2'd1 && queue_pop)) begin
          queue_q[0] <= response;
        end else begin
          queue_q[1] <= response;
        end
      end
      queue_count_q <= queue_count_q + 2'(read_accepted) - 2'(queue_pop);
    end
  end

  // skid buffer and output register
  always_ff @(posedge unit_clk) begin
    if (reset) begin
      out_valid_q <= 1'b0;
      out_q <= '0;
      skid_valid_q <= 1'b0;
      skid_q <= '0;
    end else if (!out_valid_q || sts_tready) begin
      if (skid_valid_q) begin
        out_q <= skid_q;
        out_valid_q <= 1'b1;
        skid_valid_q <= 1'b0;
      end else if (queue_pop) begin
        out_q <= queue_q[0];
        out_valid_q <= 1'b1;
      end else begin
        out_valid_q <= 1'b0;
      end
    end else if (queue_pop) begin
      skid_q <= queue_q[0];
      skid_valid_q <= 1'b1;
    end
  end

  assign sts_tdata = {out_q[56:49], 7'd0, out_q[48:0]};
  assign sts_tvalid = out_valid_q;
  assign sts_tlast = out_valid_q;

endmodule
