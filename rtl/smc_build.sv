module smc_build #(
  parameter int LANES = 5
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,

  input  logic             tim_strobe,
  input  logic [7:0]       tim_frame,
  input  logic [3:0]       tim_subframe,
  input  logic [5:0]       tim_slot,
  input  logic [3:0]       tim_symbol,

  input  logic             enable,
  input  logic [1:0]       lead,
  input  logic [255:0]     port_map,

  input  logic [1:0]       expand_busy,
  input  logic [1:0]       issue_busy,
  input  logic [1:0]       merge_write,
  input  logic [LANES-1:0] row_active,

  output logic             builder_read,
  output logic             builder_read_set,
  output logic [6:0]       builder_read_address,
  output logic [1:0]       builder_clear,
  output logic [6:0]       builder_clear_address,

  output logic             running,
  output logic             clearing,
  output logic [12:0]      last_handed,
  output logic [1:0]       set_open,
  output logic             compile_set,
  output logic [3:0]       compile_point,
  output logic             pass_active,

  output logic             mask_valid,
  output logic [31:0]      mask_ports,
  output logic [3:0]       mask_symbol,
  output logic [5:0]       mask_slot,

  output logic             ev_strobe_jump,
  output logic [31:0]      merge_cycles,
  output logic             live
);

  localparam logic [12:0] LAST_SLOT = 13'd5119;
  localparam logic [6:0]  LAST_ROW = 7'd111;

  typedef enum logic [2:0] {
    IDLE,
    SETTLE,
    DRAIN,
    CLEAR,
    PASS,
    FINISH
  } step_t;

  logic        unit_clk;
  logic        prepare_clk;
  logic [1:0]  table_clk;
  logic [1:0]  tracker_clk;
  logic        unit_enable;

  // strobe inputs
  logic        strobe_q;
  logic [7:0]  frame_q;
  logic [3:0]  subframe_q;
  logic [5:0]  slot_q;
  logic [3:0]  symbol_q;
  logic        strobe_delay_q [3];

  // successor prediction from the previous strobe
  logic        seen_q;
  logic [3:0]  seen_symbol_q;
  logic [7:0]  same_frame_q;
  logic [3:0]  same_subframe_q;
  logic        same_slot_q;
  logic [7:0]  next_frame_q;
  logic [3:0]  next_subframe_q;
  logic        next_slot_q;
  logic [12:0] strobe_index_q;
  logic [5:0]  carry_sum;
  logic [2:0]  carry_quotient;
  logic [3:0]  carry_remainder;
  logic        strobe_valid;
  logic        same_match;
  logic        next_match;
  logic        successor;
  logic        run_now;
  logic        jump;
  logic        restart;
  logic        handoff;
  logic [3:0]  handoff_symbol;
  logic [4:0]  release_symbol;
  logic        release_wrap;
  logic [4:0]  air_symbol;
  logic        air_wrap;

  // run state
  logic        running_q;
  logic        clearing_q;
  logic [12:0] handed_q;
  logic [12:0] handed_next;
  logic [1:0]  open_q;
  logic [1:0]  opened_by_pass_q;
  logic [1:0]  table_live_q;
  logic [3:0]  restart_symbol_q;

  // pass and clear sequencer
  step_t       step_q;
  logic        clear_mode_q;
  logic        pass_set_q;
  logic [1:0]  settle_q;
  logic [6:0]  row_q;
  logic        phase_q;
  logic [1:0]  finish_q;
  logic [1:0]  busy_q;
  logic        drained;
  logic        read_q;
  logic [6:0]  read_address_q;
  logic [1:0]  clear_q;
  logic [6:0]  clear_address_q;
  logic        table_pending_q [2];
  logic [6:0]  table_address_q [2];
  logic        row_is_active;
  logic [13:0] activity_q [2][8];

  // merge span of the slot in each set
  logic [1:0]  span_started_q;
  logic [31:0] span_last_q [2];
  logic [31:0] merge_cycles_q;

  // mask preparation for the next strobe
  logic [3:0]  air_next_symbol_q;
  logic        air_next_parity_q;
  logic [3:0]  column_symbol_q [3];
  logic        column_parity_q [3];
  logic [2:0]  refresh_q;
  logic [7:0]  column_active;
  logic [7:0]  prepared_active_q;
  logic        prepared_live_first_q;
  logic [31:0] prepared_ports;
  logic [31:0] prepared_ports_q;
  logic        prepared_live_q;

  // outputs
  logic        mask_valid_q;
  logic [31:0] mask_ports_q;
  logic [3:0]  mask_symbol_q;
  logic [5:0]  mask_slot_q;
  logic        jump_event_q;
  logic        live_q;

  // clocking
  assign unit_enable = tim_strobe
                     | strobe_q
                     | strobe_delay_q[0]
                     | strobe_delay_q[1]
                     | strobe_delay_q[2]
                     | mask_valid_q
                     | (step_q != IDLE)
                     | table_pending_q[0]
                     | table_pending_q[1]
                     | (refresh_q != 3'd0)
                     | (|span_started_q)
                     | (|merge_write)
                     | (running_q & ~enable);

  smc_clock_gate u_unit_gate (
    .clk        (clk),
    .enable     (unit_enable),
    .reset      (reset),
    .test_enable(scan_en),
    .gated_clk  (unit_clk)
  );

  smc_clock_gate u_prepare_gate (
    .clk        (smc_tree_pkg::RegionGates ? unit_clk : clk),
    .enable     (unit_enable & (refresh_q != 3'd0)),
    .reset      (reset),
    .test_enable(scan_en),
    .gated_clk  (prepare_clk)
  );

  genvar g;
  generate
    for (g = 0; g < 2; g++) begin : g_set
      smc_clock_gate u_table_gate (
        .clk        (smc_tree_pkg::RegionGates ? unit_clk : clk),
        .enable     (unit_enable & table_pending_q[1] & (pass_set_q == g[0])),
        .reset      (reset),
        .test_enable(scan_en),
        .gated_clk  (table_clk[g])
      );

      smc_clock_gate u_tracker_gate (
        .clk        (smc_tree_pkg::RegionGates ? unit_clk : clk),
        .enable     (unit_enable & (span_started_q[g] | merge_write[g])),
        .reset      (reset),
        .test_enable(scan_en),
        .gated_clk  (tracker_clk[g])
      );
    end
  endgenerate

  // strobe input registers
  always_ff @(posedge unit_clk) begin
    if (reset) begin
      strobe_q <= 1'b0;
      frame_q <= '0;
      subframe_q <= '0;
      slot_q <= '0;
      symbol_q <= '0;
      strobe_delay_q[0] <= 1'b0;
      strobe_delay_q[1] <= 1'b0;
      strobe_delay_q[2] <= 1'b0;
    end else begin
      strobe_q <= tim_strobe;
      if (tim_strobe) begin
        frame_q <= tim_frame;
        subframe_q <= tim_subframe;
        slot_q <= tim_slot;
        symbol_q <= tim_symbol;
      end
      strobe_delay_q[0] <= strobe_q;
      strobe_delay_q[1] <= strobe_delay_q[0];
      strobe_delay_q[2] <= strobe_delay_q[1];
    end
  end

  // successor check
  assign strobe_valid = (slot_q <= 6'd1) & (subframe_q <= 4'd9) & (symbol_q <= 4'd13);
  assign same_match = (frame_q == same_frame_q) & (subframe_q == same_subframe_q) & (slot_q[0] == same_slot_q);
  assign next_match = (frame_q == next_frame_q) & (subframe_q == next_subframe_q) & (slot_q[0] == next_slot_q);
  assign successor = seen_q
                   & strobe_valid
                   & (((seen_symbol_q <= 4'd12) & (symbol_q == seen_symbol_q + 4'd1) & same_match)
                      | ((seen_symbol_q == 4'd13) & (symbol_q == 4'd0) & next_match));

  assign run_now = running_q & enable;
  assign jump = strobe_q & run_now & ~successor;
  assign restart = strobe_q & enable & (~run_now | ~successor);
  assign handoff_symbol = 4'd11 - {2'd0, lead};
  assign handoff = strobe_q & run_now & successor & (symbol_q == handoff_symbol);

  // subframe and slot numbers above their range carry into the frame, as in the slot index formula
  assign carry_sum = {2'd0, subframe_q} + {1'b0, slot_q[5:1]};

  always_comb begin
    if (carry_sum >= 6'd40) begin
      carry_quotient = 3'd4;
      carry_remainder = 4'(carry_sum - 6'd40);
    end else if (carry_sum >= 6'd30) begin
      carry_quotient = 3'd3;
      carry_remainder = 4'(carry_sum - 6'd30);
    end else if (carry_sum >= 6'd20) begin
      carry_quotient = 3'd2;
      carry_remainder = 4'(carry_sum - 6'd20);
    end else if (carry_sum >= 6'd10) begin
      carry_quotient = 3'd1;
      carry_remainder = 4'(carry_sum - 6'd10);
    end else begin
      carry_quotient = 3'd0;
      carry_remainder = carry_sum[3:0];
    end
  end

  always_ff @(posedge unit_clk) begin
    if (reset) begin
      seen_q <= 1'b0;
      seen_symbol_q <= '0;
      same_frame_q <= '0;
      same_subframe_q <= '0;
      same_slot_q <= 1'b0;
      next_frame_q <= '0;
      next_subframe_q <= '0;
      next_slot_q <= 1'b0;
      strobe_index_q <= '0;
    end else begin
      if (strobe_q) begin
        seen_q <= 1'b1;
        seen_symbol_q <= symbol_q;
        same_frame_q <= frame_q + {5'd0, carry_quotient};
        same_subframe_q <= carry_remainder;
        same_slot_q <= slot_q[0];
      end
      if (strobe_delay_q[0]) begin
        if (!same_slot_q) begin
          next_frame_q <= same_frame_q;
          next_subframe_q <= same_subframe_q;
          next_slot_q <= 1'b1;
        end else if (same_subframe_q == 4'd9) begin
          next_frame_q <= same_frame_q + 8'd1;
          next_subframe_q <= 4'd0;
          next_slot_q <= 1'b0;
        end else begin
          next_frame_q <= same_frame_q;
          next_subframe_q <= same_subframe_q + 4'd1;
          next_slot_q <= 1'b0;
        end
        strobe_index_q <= {({4'd0, same_frame_q} << 3) + ({4'd0, same_frame_q} << 1) + {8'd0, same_subframe_q}, same_slot_q};
      end
    end
  end

  // run state, hand-off and restart
  assign handed_next = (handed_q == LAST_SLOT) ? 13'd0 : handed_q + 13'd1;

  always_ff @(posedge unit_clk) begin
    if (reset) begin
      running_q <= 1'b0;
      jump_event_q <= 1'b0;
    end else begin
      running_q <= enable & (restart | (running_q & ~jump));
      jump_event_q <= jump;
    end
  end

  assign drained = clear_mode_q ? (busy_q == 2'b00) : ~busy_q[pass_set_q];
  assign row_is_active = |row_active;

  always_ff @(posedge unit_clk) begin
    if (reset) begin
      clearing_q <= 1'b0;
      handed_q <= '0;
      open_q <= '0;
      opened_by_pass_q <= '0;
      table_live_q <= '0;
      restart_symbol_q <= '0;
      step_q <= IDLE;
      clear_mode_q <= 1'b0;
      pass_set_q <= 1'b0;
      settle_q <= '0;
      row_q <= '0;
      phase_q <= 1'b0;
      finish_q <= '0;
      busy_q <= '0;
      read_q <= 1'b0;
      read_address_q <= '0;
      clear_q <= '0;
      clear_address_q <= '0;
      table_pending_q[0] <= 1'b0;
      table_pending_q[1] <= 1'b0;
      table_address_q[0] <= '0;
      table_address_q[1] <= '0;
      merge_cycles_q <= '0;
    end else begin
      busy_q <= expand_busy | issue_busy;
      read_q <= 1'b0;
      clear_q <= read_q ? (2'b01 << pass_set_q) : 2'b00;
      clear_address_q <= read_address_q;
      table_pending_q[0] <= read_q;
      table_pending_q[1] <= table_pending_q[0];
      table_address_q[0] <= read_address_q;
      table_address_q[1] <= table_address_q[0];

      if (!enable && running_q) begin
        clearing_q <= 1'b0;
        step_q <= IDLE;
      end else if (restart) begin
        // both sets are cleared once every accepted row has landed
        clearing_q <= 1'b1;
        open_q <= '0;
        opened_by_pass_q <= '0;
        table_live_q <= '0;
        restart_symbol_q <= symbol_q;
        step_q <= SETTLE;
        clear_mode_q <= 1'b1;
        settle_q <= '0;
      end else if (handoff) begin
        handed_q <= handed_next;
        if (!clearing_q) begin
          open_q[handed_next[0]] <= 1'b0;
          table_live_q[handed_next[0]] <= opened_by_pass_q[handed_next[0]];
          opened_by_pass_q[handed_next[0]] <= 1'b0;
          step_q <= SETTLE;
          clear_mode_q <= 1'b0;
          pass_set_q <= handed_next[0];
          settle_q <= '0;
        end
      end else begin
        case (step_q)
          SETTLE: begin
            // sections judged before the hand-off take two more cycles to show in the busy flags
            settle_q <= settle_q + 2'd1;
            if (settle_q == 2'd3) begin
              step_q <= DRAIN;
              if (clear_mode_q) begin
                if (restart_symbol_q >= handoff_symbol) begin
                  handed_q <= (strobe_index_q == LAST_SLOT) ? 13'd0 : strobe_index_q + 13'd1;
                end else begin
                  handed_q <= strobe_index_q;
                end
              end
            end
          end
          DRAIN: begin
            row_q <= '0;
            phase_q <= 1'b0;
            if (drained) begin
              if (clear_mode_q) begin
                step_q <= CLEAR;
              end else begin
                step_q <= PASS;
                merge_cycles_q <= span_started_q[pass_set_q] ? span_last_q[pass_set_q] + 32'd1 : 32'd0;
              end
            end
          end
          CLEAR: begin
            clear_q <= 2'b11;
            clear_address_q <= {row_q[2:0], row_q[6:3]};
            row_q <= row_q + 7'd1;
            if (row_q == LAST_ROW) begin
              step_q <= FINISH;
              finish_q <= 2'd2;
            end
          end
          PASS: begin
            // one read every other cycle, in symbol-major order
            phase_q <= ~phase_q;
            if (!phase_q) begin
              read_q <= 1'b1;
              read_address_q <= {row_q[2:0], row_q[6:3]};
            end else begin
              row_q <= row_q + 7'd1;
              if (row_q == LAST_ROW) begin
                step_q <= FINISH;
                finish_q <= 2'd3;
              end
            end
          end
          FINISH: begin
            finish_q <= finish_q - 2'd1;
            if (finish_q == 2'd1) begin
              step_q <= IDLE;
              if (clear_mode_q) begin
                clearing_q <= 1'b0;
                open_q <= 2'b11;
              end else begin
                open_q[pass_set_q] <= 1'b1;
                opened_by_pass_q[pass_set_q] <= 1'b1;
              end
            end
          end
          default: begin
            step_q <= IDLE;
          end
        endcase
      end
    end
  end

  assign builder_read = read_q;
  assign builder_read_set = pass_set_q;
  assign builder_read_address = read_address_q;
  assign builder_clear = clear_q;
  assign builder_clear_address = clear_address_q;

  assign running = running_q;
  assign clearing = clearing_q;
  assign last_handed = handed_q;
  assign set_open = open_q;
  assign compile_set = pass_set_q;
  assign compile_point = read_address_q[3:0];
  assign pass_active = ~clear_mode_q & (step_q != IDLE);

  // activity tables, one bit per eAxC and symbol of each set
  generate
    for (g = 0; g < 2; g++) begin : g_table
      logic [13:0] stored_q [8];

      always_ff @(posedge table_clk[g]) begin
        if (reset) begin
          for (int e = 0; e < 8; e++) begin
            stored_q[e] <= '0;
          end
        end else begin
          stored_q[table_address_q[1][6:4]][table_address_q[1][3:0]] <= row_is_active;
        end
      end

      for (genvar e = 0; e < 8; e++) begin : g_entry
        assign activity_q[g][e] = stored_q[e];
      end
    end
  endgenerate

  // merge span trackers, read out when the pass of the set starts
  generate
    for (g = 0; g < 2; g++) begin : g_tracker
      logic        started_q;
      logic [31:0] count_q;
      logic [31:0] last_q;

      always_ff @(posedge tracker_clk[g]) begin
        if (reset) begin
          started_q <= 1'b0;
          count_q <= '0;
          last_q <= '0;
        end else begin
          if (merge_write[g] && !started_q) begin
            started_q <= 1'b1;
            count_q <= 32'd1;
            last_q <= '0;
          end else begin
            count_q <= count_q + 32'd1;
            if (merge_write[g]) begin
              last_q <= count_q;
            end
          end
          if ((step_q == DRAIN && drained && !clear_mode_q && pass_set_q == g[0]) || (step_q == FINISH && clear_mode_q)) begin
            started_q <= 1'b0;
          end
        end
      end

      assign span_started_q[g] = started_q;
      assign span_last_q[g] = last_q;
    end
  endgenerate

  assign merge_cycles = merge_cycles_q;

  // air symbols of this mask and the next
  assign release_symbol = {1'b0, symbol_q} + {3'd0, lead} + 5'd1;
  assign release_wrap = release_symbol >= 5'd14;
  assign air_symbol = ((symbol_q == 4'd13) ? 5'd0 : {1'b0, symbol_q} + 5'd1) + {3'd0, lead} + 5'd1;
  assign air_wrap = air_symbol >= 5'd14;

  always_ff @(posedge unit_clk) begin
    if (reset) begin
      air_next_symbol_q <= '0;
      air_next_parity_q <= 1'b0;
      for (int k = 0; k < 3; k++) begin
        column_symbol_q[k] <= '0;
        column_parity_q[k] <= 1'b0;
      end
      refresh_q <= '0;
    end else begin
      if (strobe_q) begin
        air_next_symbol_q <= air_wrap ? 4'(air_symbol - 5'd14) : air_symbol[3:0];
        air_next_parity_q <= slot_q[0] ^ (symbol_q == 4'd13) ^ air_wrap;
      end
      if (strobe_delay_q[0]) begin
        column_symbol_q[0] <= (air_next_symbol_q == 4'd0) ? 4'd13 : air_next_symbol_q - 4'd1;
        column_parity_q[0] <= air_next_parity_q ^ (air_next_symbol_q == 4'd0);
        column_symbol_q[1] <= air_next_symbol_q;
        column_parity_q[1] <= air_next_parity_q;
        column_symbol_q[2] <= (air_next_symbol_q == 4'd13) ? 4'd0 : air_next_symbol_q + 4'd1;
        column_parity_q[2] <= air_next_parity_q ^ (air_next_symbol_q == 4'd13);
      end
      if (strobe_q || strobe_delay_q[1] || table_pending_q[1] || restart || handoff) begin
        refresh_q <= 3'd4;
      end else if (refresh_q != 3'd0) begin
        refresh_q <= refresh_q - 3'd1;
      end
    end
  end

  // prepared mask with the ramp guard
  always_comb begin
    for (int e = 0; e < 8; e++) begin
      column_active[e] = activity_q[column_parity_q[0]][e][column_symbol_q[0]]
                       | activity_q[column_parity_q[1]][e][column_symbol_q[1]]
                       | activity_q[column_parity_q[2]][e][column_symbol_q[2]];
    end
  end

  always_comb begin
    prepared_ports = '0;
    for (int e = 0; e < 8; e++) begin
      prepared_ports = prepared_ports | ({32{prepared_active_q[e]}} & port_map[32 * e +: 32]);
    end
  end

  always_ff @(posedge prepare_clk) begin
    if (reset) begin
      prepared_active_q <= '0;
      prepared_live_first_q <= 1'b0;
      prepared_ports_q <= '0;
      prepared_live_q <= 1'b0;
    end else begin
      prepared_active_q <= column_active;
      prepared_live_first_q <= table_live_q[column_parity_q[0]] & table_live_q[column_parity_q[1]] & table_live_q[column_parity_q[2]];
      prepared_ports_q <= prepared_ports;
      prepared_live_q <= prepared_live_first_q;
    end
  end

  // mask release two cycles after the strobe
  always_ff @(posedge unit_clk) begin
    if (reset) begin
      mask_valid_q <= 1'b0;
      mask_ports_q <= '1;
      mask_symbol_q <= '0;
      mask_slot_q <= '0;
      live_q <= 1'b0;
    end else begin
      mask_valid_q <= strobe_q;
      if (strobe_q) begin
        mask_ports_q <= (run_now & successor & prepared_live_q) ? prepared_ports_q : '1;
        mask_symbol_q <= release_wrap ? 4'(release_symbol - 5'd14) : release_symbol[3:0];
        mask_slot_q <= {5'd0, slot_q[0] ^ release_wrap};
        live_q <= run_now & successor & prepared_live_q;
      end
    end
  end

  assign mask_valid = mask_valid_q;
  assign mask_ports = mask_ports_q;
  assign mask_symbol = mask_symbol_q;
  assign mask_slot = mask_slot_q;
  assign ev_strobe_jump = jump_event_q;
  assign live = live_q;

endmodule
