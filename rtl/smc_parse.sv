module smc_parse (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         fifo_valid,
  input  logic [63:0]  fifo_data,
  input  logic [1:0]   fifo_flag,
  output logic         fifo_read,
  output logic         sec_valid,
  input  logic         sec_ready,
  input  logic         sec_room,
  output logic [12:0]  sec_slot,
  output logic [2:0]   sec_eaxc,
  output logic [3:0]   sec_symbol,
  output logic [3:0]   sec_count,
  output logic [8:0]   sec_prb_start,
  output logic [7:0]   sec_prb_count,
  output logic         sec_rb,
  output logic         sec_ext6,
  output logic [2:0]   sec_rbg_size,
  output logic [27:0]  sec_rbg_mask,
  output logic         sec_ext12,
  output logic [31:0]  sec_range_offset,
  output logic [31:0]  sec_range_size,
  output logic [13:0]  sec_symbol_mask,
  input  logic         sections_busy,
  output logic         ev_msg_other,
  output logic         ev_msg_unknown,
  output logic         ev_msg_malformed,
  output logic         ev_seq_gap,
  output logic [2:0]   ev_seq_entry,
  output logic         cfg_valid,
  output logic         cfg_write,
  output logic [15:0]  cfg_address,
  output logic [31:0]  cfg_data,
  output logic [7:0]   cfg_tag,
  input  logic [127:0] eaxc_id,
  input  logic [7:0]   eaxc_valid,
  input  logic [7:0]   eaxc_written
);

  // message states
  localparam logic [2:0] STATE_HEADER = 3'd0;
  localparam logic [2:0] STATE_CPLANE = 3'd1;
  localparam logic [2:0] STATE_CONFIG = 3'd2;
  localparam logic [2:0] STATE_SECTIONS = 3'd3;
  localparam logic [2:0] STATE_DROP = 3'd4;

  // roles of a 4-byte unit after the C-plane header, one-hot
  localparam int ROLE_TAIL = 0;
  localparam int ROLE_FIRST = 1;
  localparam int ROLE_SECOND = 2;
  localparam int ROLE_THIRD = 3;
  localparam int ROLE_EXTENSION = 4;
  localparam int ROLE_BODY = 5;
  localparam logic [5:0] START_TYPE1 = 6'b000010;
  localparam logic [5:0] START_TYPE3 = 6'b000001;

  // extension kinds
  localparam logic [1:0] KIND_OTHER = 2'd0;
  localparam logic [1:0] KIND_RBG = 2'd1;
  localparam logic [1:0] KIND_RANGES = 2'd2;

  localparam logic [13:0] ALL_SYMBOLS = 14'h3FFF;

  logic         unit_enable;
  logic         unit_clk;
  logic         word_clk;
  logic         header_clk;
  logic         section_clk;
  logic         sequence_clk;
  logic         config_clk;

  logic         stall;
  logic         consume;
  logic         pop_block;
  logic         word_valid_q;
  logic [63:0]  word_data_q;
  logic [1:0]   word_flag_q;
  logic         last;
  logic         hi_present;
  logic         abort_word;
  logic [31:0]  unit_value [2];
  logic [2:0]   state_q;
  logic [2:0]   state_next;
  logic         in_header;
  logic         in_cplane;
  logic         in_config;
  logic         in_sections;

  // unit fields
  logic [9:0]   prb_start_field [2];
  logic         prb_start_bad [2];
  logic [3:0]   symbol_count_field [2];
  logic         symbol_count_bad [2];
  logic         section_ef [2];
  logic         extension_ef [2];
  logic [7:0]   extension_length [2];
  logic         length_one [2];
  logic         length_two [2];
  logic         type_rbg [2];
  logic         type_ranges [2];
  logic [1:0]   kind_field [2];
  logic         extension_shape_bad [2];

  // header word fields
  logic         revision_ok;
  logic [7:0]   message_type;
  logic         type_cplane;
  logic         type_config;
  logic [15:0]  payload_size;
  logic [15:0]  message_eaxc;
  logic [7:0]   opcode;
  logic [7:0]   entry_match;
  logic         entry_hit;
  logic [2:0]   entry_index;
  logic         header_drop;
  logic         header_malformed;
  logic         header_other;
  logic         header_unknown;
  logic         config_header_ok;

  // C-plane word fields
  logic         uplink;
  logic [7:0]   frame_field;
  logic [3:0]   subframe_field;
  logic [5:0]   slot_field;
  logic [5:0]   start_symbol_field;
  logic [7:0]   section_total;
  logic [7:0]   section_type;
  logic         cplane_other;
  logic         cplane_malformed;
  logic         cplane_drop;
  logic [12:0]  slot_index;

  // message registers
  logic [2:0]   entry_q;
  logic [12:0]  slot_q;
  logic [3:0]   start_symbol_q;
  logic [3:0]   symbol_room_q;
  logic         type3_q;
  logic [7:0]   sections_left_q;
  logic [13:0]  payload_left_q;
  logic         payload_one_q;
  logic         payload_two_q;
  logic         payload_aligned_q;

  // section walk
  logic [5:0]   role_q;
  logic [5:0]   role_hi;
  logic [5:0]   role_next;
  logic         section_ef_q;
  logic         extension_ef_q;
  logic [1:0]   kind_q;
  logic [7:0]   body_left_q;
  logic         body_first_q;
  logic         lo_extension_last;
  logic         lo_chain_ef;
  logic         end_lo;
  logic         hi_section_ef;
  logic         hi_chain_ef;
  logic         hi_body_last;
  logic [1:0]   hi_kind;
  logic         hi_extension_last;
  logic         hi_next_ef;
  logic         end_hi;
  logic         section_start;
  logic         sections_done;
  logic         payload_ok;
  logic         fault_lo;
  logic         fault_hi;
  logic         fault_end;
  logic         word_fault;
  logic         emit;
  logic         clear_extensions;

  // section fields
  logic [8:0]   prb_start_q;
  logic [7:0]   prb_count_q;
  logic         rb_q;
  logic [3:0]   symbol_count_q;
  logic         ext6_q;
  logic [2:0]   rbg_size_q;
  logic [27:0]  rbg_mask_q;
  logic         ext12_q;
  logic [31:0]  range_offset_q;
  logic [31:0]  range_size_q;
  logic [13:0]  symbol_mask_q;
  logic [8:0]   prb_start_word;
  logic [7:0]   prb_count_word;
  logic         rb_word;
  logic [3:0]   symbol_count_word;
  logic         rbg_head_lo;
  logic         rbg_body_lo;
  logic         ranges_head_lo;
  logic         ranges_body_lo;
  logic         rbg_head_hi;
  logic         rbg_body_hi;
  logic         ranges_head_hi;
  logic         ranges_body_hi;
  logic         ext6_lo;
  logic         ext12_lo;
  logic         ext6_word;
  logic [2:0]   rbg_size_word;
  logic [27:0]  rbg_mask_lo;
  logic [27:0]  rbg_mask_word;
  logic         ext12_word;
  logic [31:0]  range_offset_lo;
  logic [31:0]  range_size_lo;
  logic [31:0]  range_offset_word;
  logic [31:0]  range_size_word;
  logic [13:0]  symbol_mask_lo;
  logic [13:0]  symbol_mask_word;
  logic         pairs_live_lo;
  logic         pairs_live_hi;
  logic [1:0]   pair_keep_lo;
  logic [1:0]   pair_keep_hi;
  logic [15:0]  pair_offset_lo;
  logic [15:0]  pair_size_lo;
  logic [15:0]  pair_offset_hi;
  logic [15:0]  pair_size_hi;

  // descriptor
  logic         sec_valid_q;
  logic [12:0]  sec_slot_q;
  logic [2:0]   sec_eaxc_q;
  logic [3:0]   sec_symbol_q;
  logic [3:0]   sec_count_q;
  logic [8:0]   sec_prb_start_q;
  logic [7:0]   sec_prb_count_q;
  logic         sec_rb_q;
  logic         sec_ext6_q;
  logic [2:0]   sec_rbg_size_q;
  logic [27:0]  sec_rbg_mask_q;
  logic         sec_ext12_q;
  logic [31:0]  sec_range_offset_q;
  logic [31:0]  sec_range_size_q;
  logic [13:0]  sec_symbol_mask_q;

  // events, sequence check and configuration access
  logic         other_event;
  logic         unknown_event;
  logic         malformed_event;
  logic         ev_other_q;
  logic         ev_unknown_q;
  logic         ev_malformed_q;
  logic         ev_seq_gap_q;
  logic [2:0]   ev_seq_entry_q;
  logic         seq_check_q;
  logic [2:0]   seq_entry_q;
  logic [7:0]   seq_id_q;
  logic [7:0]   seq_reference_q [8];
  logic [7:0]   seq_known_q;
  logic [7:0]   seq_expected;
  logic         config_ok;
  logic         drained;
  logic         cfg_valid_q;
  logic         cfg_wait_q;
  logic         cfg_write_q;
  logic [15:0]  cfg_address_q;
  logic [31:0]  cfg_data_q;
  logic [7:0]   cfg_tag_q;

  // unit clock gate
  assign unit_enable = fifo_valid | word_valid_q | sec_valid_q | cfg_wait_q | cfg_valid_q | seq_check_q | ev_other_q
                       | ev_unknown_q | ev_malformed_q | ev_seq_gap_q | (eaxc_written != 8'd0);

  smc_clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (unit_enable),
    .reset       (reset),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  // word register
  assign stall = sec_valid_q & ~sec_ready;
  assign consume = word_valid_q & ~stall;
  assign pop_block = (word_valid_q & in_config) | cfg_wait_q;
  assign fifo_read = fifo_valid & sec_room & ~stall & ~pop_block;

  smc_clock_gate u_word_gate (
    .clk         (smc_tree_pkg::RegionGates ? unit_clk : clk),
    .enable      (unit_enable & fifo_read),
    .reset       (reset),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    if (reset) begin
      word_data_q <= 64'd0;
      word_flag_q <= 2'b00;
    end else begin
      word_data_q <= fifo_data;
      word_flag_q <= fifo_flag;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (reset) begin
      word_valid_q <= 1'b0;
    end else if (fifo_read) begin
      word_valid_q <= 1'b1;
    end else if (consume) begin
      word_valid_q <= 1'b0;
    end
  end

  assign last = word_flag_q != 2'b00;
  assign hi_present = word_flag_q != 2'b10;
  assign abort_word = word_flag_q == 2'b11;

  // big-endian value of each 4-byte unit
  assign unit_value[0] = {word_data_q[7:0], word_data_q[15:8], word_data_q[23:16], word_data_q[31:24]};
  assign unit_value[1] = {word_data_q[39:32], word_data_q[47:40], word_data_q[55:48], word_data_q[63:56]};

  assign in_header = state_q == STATE_HEADER;
  assign in_cplane = state_q == STATE_CPLANE;
  assign in_config = state_q == STATE_CONFIG;
  assign in_sections = state_q == STATE_SECTIONS;

  // fields of either unit in its possible section roles
  for (genvar u = 0; u < 2; u++) begin : g_unit
    assign prb_start_field[u] = unit_value[u][17:8];
    assign prb_start_bad[u] = unit_value[u][17:8] > 10'd272;
    assign symbol_count_field[u] = unit_value[u][19:16];
    assign symbol_count_bad[u] = (unit_value[u][19:16] == 4'd0) | (unit_value[u][19:16] > symbol_room_q);
    assign section_ef[u] = unit_value[u][15];
    assign extension_ef[u] = unit_value[u][31];
    assign extension_length[u] = unit_value[u][23:16];
    assign length_one[u] = unit_value[u][23:16] == 8'd1;
    assign length_two[u] = unit_value[u][23:16] == 8'd2;
    assign type_rbg[u] = unit_value[u][30:24] == 7'd6;
    assign type_ranges[u] = unit_value[u][30:24] == 7'd12;
    assign kind_field[u] = type_rbg[u] ? KIND_RBG : (type_ranges[u] ? KIND_RANGES : KIND_OTHER);
    assign extension_shape_bad[u] = (unit_value[u][23:16] == 8'd0)
                                    | (type_rbg[u] & (~length_two[u] | (unit_value[u][14:12] == 3'd0)))
                                    | (type_ranges[u] & ~length_two[u] & (unit_value[u][23:16] != 8'd3));
  end

  // header word
  assign revision_ok = (unit_value[0][31:28] == 4'd1) & ~unit_value[0][24];
  assign message_type = unit_value[0][23:16];
  assign payload_size = unit_value[0][15:0];
  assign type_cplane = message_type == 8'd2;
  assign type_config = message_type == 8'd192;
  assign message_eaxc = unit_value[1][31:16];
  assign opcode = unit_value[1][15:8];

  always_comb begin
    for (int e = 0; e < 8; e++) begin
      entry_match[e] = eaxc_valid[e] & (eaxc_id[16 * e +: 16] == message_eaxc);
    end
  end

  // the lower entry wins
  always_comb begin
    entry_index = 3'd0;
    for (int e = 7; e >= 0; e--) begin
      if (entry_match[e]) begin
        entry_index = 3'(e);
      end
    end
  end

  assign entry_hit = entry_match != 8'd0;

  assign config_header_ok = hi_present & ~last & (payload_size == 16'd12) & ((opcode == 8'd1) | (opcode == 8'd2));

  // A word with the fault flag is judged by its own data first, since a wrong ing_tkeep is the lowest class; an
  // abort word is never a message's first word, and its data is a downlink type 1 header half.
  assign header_malformed = ~revision_ok | (type_cplane & (~hi_present | (entry_hit & last)))
                            | (type_config & ~config_header_ok);
  assign header_other = revision_ok & ~type_cplane & ~type_config;
  assign header_unknown = revision_ok & type_cplane & hi_present & ~entry_hit;
  assign header_drop = header_malformed | header_other | header_unknown;

  // C-plane word
  assign uplink = ~unit_value[0][31];
  assign frame_field = unit_value[0][23:16];
  assign subframe_field = unit_value[0][15:12];
  assign slot_field = unit_value[0][11:6];
  assign start_symbol_field = unit_value[0][5:0];
  assign section_total = unit_value[1][31:24];
  assign section_type = unit_value[1][23:16];

  assign cplane_other = uplink | (hi_present & (section_type != 8'd1) & (section_type != 8'd3));
  assign cplane_malformed = ~cplane_other & (abort_word | ~hi_present | last | (start_symbol_field > 6'd13)
                                             | (subframe_field > 4'd9) | (slot_field > 6'd1)
                                             | (section_total == 8'd0));
  assign cplane_drop = cplane_other | cplane_malformed;

  assign slot_index = {1'b0, frame_field, 4'd0} + {3'd0, frame_field, 2'd0} + {8'd0, subframe_field, 1'b0}
                      + {12'd0, slot_field[0]};

  // section walk, low unit
  assign lo_extension_last = (role_q[ROLE_EXTENSION] & length_one[0]) | (role_q[ROLE_BODY] & (body_left_q == 8'd1));
  assign lo_chain_ef = role_q[ROLE_EXTENSION] ? extension_ef[0] : extension_ef_q;

  assign end_lo = (role_q[ROLE_SECOND] & ~type3_q & ~section_ef[0]) | (role_q[ROLE_THIRD] & ~section_ef_q)
                  | (lo_extension_last & ~lo_chain_ef);

  assign role_hi[ROLE_TAIL] = 1'b0;
  assign role_hi[ROLE_FIRST] = role_q[ROLE_TAIL] | end_lo;
  assign role_hi[ROLE_SECOND] = role_q[ROLE_FIRST];
  assign role_hi[ROLE_THIRD] = role_q[ROLE_SECOND] & type3_q;
  assign role_hi[ROLE_EXTENSION] = (role_q[ROLE_SECOND] & ~type3_q & section_ef[0])
                                   | (role_q[ROLE_THIRD] & section_ef_q) | (lo_extension_last & lo_chain_ef);
  assign role_hi[ROLE_BODY] = (role_q[ROLE_EXTENSION] | role_q[ROLE_BODY]) & ~lo_extension_last;

  // section walk, high unit
  assign hi_section_ef = role_q[ROLE_SECOND] ? section_ef[0] : section_ef_q;
  assign hi_chain_ef = role_q[ROLE_EXTENSION] ? extension_ef[0] : extension_ef_q;
  assign hi_body_last = role_q[ROLE_EXTENSION] ? length_two[0] : (body_left_q == 8'd2);
  assign hi_kind = role_q[ROLE_EXTENSION] ? kind_field[0] : kind_q;
  assign hi_extension_last = (role_hi[ROLE_EXTENSION] & length_one[1]) | (role_hi[ROLE_BODY] & hi_body_last);
  assign hi_next_ef = role_hi[ROLE_EXTENSION] ? extension_ef[1] : hi_chain_ef;

  assign end_hi = (role_hi[ROLE_SECOND] & ~type3_q & ~section_ef[1]) | (role_hi[ROLE_THIRD] & ~hi_section_ef)
                  | (hi_extension_last & ~hi_next_ef);

  assign role_next[ROLE_TAIL] = 1'b0;
  assign role_next[ROLE_FIRST] = end_hi;
  assign role_next[ROLE_SECOND] = role_hi[ROLE_FIRST];
  assign role_next[ROLE_THIRD] = role_hi[ROLE_SECOND] & type3_q;
  assign role_next[ROLE_EXTENSION] = (role_hi[ROLE_SECOND] & ~type3_q & section_ef[1])
                                     | (role_hi[ROLE_THIRD] & hi_section_ef) | (hi_extension_last & hi_next_ef);
  assign role_next[ROLE_BODY] = (role_hi[ROLE_EXTENSION] | role_hi[ROLE_BODY]) & ~hi_extension_last;

  // faults of the word
  assign fault_lo = (role_q[ROLE_FIRST] & (prb_start_bad[0] | (sections_left_q == 8'd0)))
                    | (role_q[ROLE_SECOND] & symbol_count_bad[0])
                    | (role_q[ROLE_EXTENSION] & (extension_shape_bad[0]
                                                 | ((type_rbg[0] | type_ranges[0]) & (ext6_q | ext12_q))));
  assign fault_hi = hi_present & ((role_hi[ROLE_FIRST] & (prb_start_bad[1] | (sections_left_q == 8'd0)))
                                  | (role_hi[ROLE_SECOND] & symbol_count_bad[1])
                                  | (role_hi[ROLE_EXTENSION] & extension_shape_bad[1])
                                  | (role_hi[ROLE_EXTENSION] & (type_rbg[1] | type_ranges[1]) & (ext6_lo | ext12_lo)));

  // the message must end with its last section and match its payload size
  assign section_start = role_q[ROLE_FIRST] | (hi_present & role_hi[ROLE_FIRST]);
  assign sections_done = section_start ? (sections_left_q == 8'd1) : (sections_left_q == 8'd0);
  assign payload_ok = payload_aligned_q & (hi_present ? payload_two_q : payload_one_q);
  assign fault_end = last & ~((hi_present ? end_hi : end_lo) & sections_done & payload_ok);

  assign word_fault = abort_word | fault_lo | fault_hi | fault_end;
  assign emit = in_sections & (end_lo | (hi_present & end_hi)) & ~word_fault;

  // section fields, low unit first
  assign rbg_head_lo = role_q[ROLE_EXTENSION] & type_rbg[0];
  assign rbg_body_lo = role_q[ROLE_BODY] & (kind_q == KIND_RBG);
  assign ranges_head_lo = role_q[ROLE_EXTENSION] & type_ranges[0];
  assign ranges_body_lo = role_q[ROLE_BODY] & (kind_q == KIND_RANGES);
  assign rbg_head_hi = role_hi[ROLE_EXTENSION] & type_rbg[1];
  assign rbg_body_hi = role_hi[ROLE_BODY] & (hi_kind == KIND_RBG);
  assign ranges_head_hi = role_hi[ROLE_EXTENSION] & type_ranges[1];
  assign ranges_body_hi = role_hi[ROLE_BODY] & (hi_kind == KIND_RANGES);

  assign prb_start_word = role_q[ROLE_FIRST] ? prb_start_field[0][8:0] : prb_start_q;
  assign prb_count_word = role_q[ROLE_FIRST] ? unit_value[0][7:0] : prb_count_q;
  assign rb_word = role_q[ROLE_FIRST] ? unit_value[0][19] : rb_q;

  always_comb begin
    if (role_q[ROLE_SECOND]) begin
      symbol_count_word = symbol_count_field[0];
    end else if (role_hi[ROLE_SECOND]) begin
      symbol_count_word = symbol_count_field[1];
    end else begin
      symbol_count_word = symbol_count_q;
    end
  end

  assign ext6_lo = ext6_q | rbg_head_lo;
  assign ext12_lo = ext12_q | ranges_head_lo;
  assign ext6_word = ext6_lo | rbg_head_hi;
  assign ext12_word = ext12_lo | ranges_head_hi;

  always_comb begin
    if (rbg_head_hi) begin
      rbg_size_word = unit_value[1][14:12];
    end else if (rbg_head_lo) begin
      rbg_size_word = unit_value[0][14:12];
    end else begin
      rbg_size_word = rbg_size_q;
    end
  end

  always_comb begin
    rbg_mask_lo = rbg_mask_q;
    if (rbg_head_lo) begin
      rbg_mask_lo[27:16] = unit_value[0][11:0];
    end
    if (rbg_body_lo) begin
      rbg_mask_lo[15:0] = unit_value[0][31:16];
    end
    rbg_mask_word = rbg_mask_lo;
    if (rbg_head_hi) begin
      rbg_mask_word[27:16] = unit_value[1][11:0];
    end
    if (rbg_body_hi) begin
      rbg_mask_word[15:0] = unit_value[1][31:16];
    end
  end

  always_comb begin
    symbol_mask_lo = symbol_mask_q;
    if (rbg_body_lo || ranges_head_lo) begin
      symbol_mask_lo = unit_value[0][13:0];
    end
    symbol_mask_word = symbol_mask_lo;
    if (rbg_body_hi || ranges_head_hi) begin
      symbol_mask_word = unit_value[1][13:0];
    end
  end

  // pairs: offStartPrb then numPrb, pair 1 in the low byte
  // The first pair with numPrb 0 ends the list, so it and every later pair
  // are passed on as zeros.
  assign pairs_live_lo = body_first_q | (range_size_q[15:8] != 8'd0);
  assign pairs_live_hi = role_q[ROLE_EXTENSION] | (range_size_lo[15:8] != 8'd0);

  assign pair_keep_lo[0] = pairs_live_lo & (unit_value[0][23:16] != 8'd0);
  assign pair_keep_lo[1] = pair_keep_lo[0] & (unit_value[0][7:0] != 8'd0);
  assign pair_keep_hi[0] = pairs_live_hi & (unit_value[1][23:16] != 8'd0);
  assign pair_keep_hi[1] = pair_keep_hi[0] & (unit_value[1][7:0] != 8'd0);
  assign pair_offset_lo = {unit_value[0][15:8] & {8{pair_keep_lo[1]}}, unit_value[0][31:24] & {8{pair_keep_lo[0]}}};
  assign pair_size_lo = {unit_value[0][7:0] & {8{pair_keep_lo[1]}}, unit_value[0][23:16] & {8{pair_keep_lo[0]}}};
  assign pair_offset_hi = {unit_value[1][15:8] & {8{pair_keep_hi[1]}}, unit_value[1][31:24] & {8{pair_keep_hi[0]}}};
  assign pair_size_hi = {unit_value[1][7:0] & {8{pair_keep_hi[1]}}, unit_value[1][23:16] & {8{pair_keep_hi[0]}}};

  always_comb begin
    range_offset_lo = range_offset_q;
    range_size_lo = range_size_q;
    if (ranges_body_lo && body_first_q) begin
      range_offset_lo[15:0] = pair_offset_lo;
      range_size_lo[15:0] = pair_size_lo;
    end
    if (ranges_body_lo && !body_first_q) begin
      range_offset_lo[31:16] = pair_offset_lo;
      range_size_lo[31:16] = pair_size_lo;
    end
    range_offset_word = range_offset_lo;
    range_size_word = range_size_lo;
    if (ranges_body_hi && role_q[ROLE_EXTENSION]) begin
      range_offset_word[15:0] = pair_offset_hi;
      range_size_word[15:0] = pair_size_hi;
    end
    if (ranges_body_hi && !role_q[ROLE_EXTENSION]) begin
      range_offset_word[31:16] = pair_offset_hi;
      range_size_word[31:16] = pair_size_hi;
    end
  end

  // message state
  always_comb begin
    state_next = state_q;
    case (state_q)
      STATE_HEADER: begin
        if (last) begin
          state_next = STATE_HEADER;
        end else if (header_drop) begin
          state_next = STATE_DROP;
        end else if (type_cplane) begin
          state_next = STATE_CPLANE;
        end else begin
          state_next = STATE_CONFIG;
        end
      end
      STATE_CPLANE: begin
        if (last) begin
          state_next = STATE_HEADER;
        end else if (cplane_drop) begin
          state_next = STATE_DROP;
        end else begin
          state_next = STATE_SECTIONS;
        end
      end
      STATE_SECTIONS: begin
        if (last) begin
          state_next = STATE_HEADER;
        end else if (word_fault) begin
          state_next = STATE_DROP;
        end
      end
      default: begin
        if (last) begin
          state_next = STATE_HEADER;
        end else begin
          state_next = STATE_DROP;
        end
      end
    endcase
  end

  always_ff @(posedge unit_clk) begin
    if (reset) begin
      state_q <= STATE_HEADER;
    end else if (consume) begin
      state_q <= state_next;
    end
  end

  // message registers
  smc_clock_gate u_header_gate (
    .clk         (smc_tree_pkg::RegionGates ? unit_clk : clk),
    .enable      (unit_enable & consume & (in_header | in_cplane | in_sections)),
    .reset       (reset),
    .test_enable (scan_en),
    .gated_clk   (header_clk)
  );

  always_ff @(posedge header_clk) begin
    if (reset) begin
      entry_q <= 3'd0;
      slot_q <= 13'd0;
      start_symbol_q <= 4'd0;
      symbol_room_q <= 4'd0;
      type3_q <= 1'b0;
      sections_left_q <= 8'd0;
      payload_left_q <= 14'd0;
      payload_one_q <= 1'b0;
      payload_two_q <= 1'b0;
      payload_aligned_q <= 1'b0;
    end else begin
      if (in_header) begin
        entry_q <= entry_index;
        payload_left_q <= payload_size[15:2] - 14'd1;
        payload_one_q <= payload_size[15:2] == 14'd2;
        payload_two_q <= payload_size[15:2] == 14'd3;
        payload_aligned_q <= payload_size[1:0] == 2'd0;
      end else begin
        payload_left_q <= payload_left_q - 14'd2;
        payload_one_q <= payload_left_q == 14'd3;
        payload_two_q <= payload_left_q == 14'd4;
      end
      if (in_cplane) begin
        slot_q <= slot_index;
        start_symbol_q <= start_symbol_field[3:0];
        symbol_room_q <= 4'd14 - start_symbol_field[3:0];
        type3_q <= section_type == 8'd3;
        sections_left_q <= section_total;
      end
      if (in_sections && section_start) begin
        sections_left_q <= sections_left_q - 8'd1;
      end
    end
  end

  // section walk registers
  assign clear_extensions = in_cplane | role_hi[ROLE_FIRST] | role_next[ROLE_FIRST];

  smc_clock_gate u_section_gate (
    .clk         (smc_tree_pkg::RegionGates ? unit_clk : clk),
    .enable      (unit_enable & consume & (in_cplane | in_sections)),
    .reset       (reset),
    .test_enable (scan_en),
    .gated_clk   (section_clk)
  );

  always_ff @(posedge section_clk) begin
    if (reset) begin
      role_q <= 6'd0;
      section_ef_q <= 1'b0;
      extension_ef_q <= 1'b0;
      kind_q <= KIND_OTHER;
      body_left_q <= 8'd0;
      body_first_q <= 1'b0;
      prb_start_q <= 9'd0;
      prb_count_q <= 8'd0;
      rb_q <= 1'b0;
      symbol_count_q <= 4'd0;
    end else if (in_cplane) begin
      role_q <= (section_type == 8'd3) ? START_TYPE3 : START_TYPE1;
    end else begin
      role_q <= role_next;
      section_ef_q <= role_hi[ROLE_SECOND] ? section_ef[1] : hi_section_ef;
      extension_ef_q <= hi_next_ef;
      kind_q <= role_hi[ROLE_EXTENSION] ? kind_field[1] : hi_kind;
      if (role_hi[ROLE_EXTENSION]) begin
        body_left_q <= extension_length[1] - 8'd1;
      end else if (role_q[ROLE_EXTENSION]) begin
        body_left_q <= extension_length[0] - 8'd2;
      end else begin
        body_left_q <= body_left_q - 8'd2;
      end
      body_first_q <= role_hi[ROLE_EXTENSION];
      if (role_hi[ROLE_FIRST]) begin
        prb_start_q <= prb_start_field[1][8:0];
        prb_count_q <= unit_value[1][7:0];
        rb_q <= unit_value[1][19];
      end else begin
        prb_start_q <= prb_start_word;
        prb_count_q <= prb_count_word;
        rb_q <= rb_word;
      end
      symbol_count_q <= symbol_count_word;
    end
  end

  always_ff @(posedge section_clk) begin
    if (reset || clear_extensions) begin
      ext6_q <= 1'b0;
      rbg_size_q <= 3'd0;
      rbg_mask_q <= 28'd0;
      ext12_q <= 1'b0;
      range_offset_q <= 32'd0;
      range_size_q <= 32'd0;
      symbol_mask_q <= ALL_SYMBOLS;
    end else begin
      ext6_q <= ext6_word;
      rbg_size_q <= rbg_size_word;
      rbg_mask_q <= rbg_mask_word;
      ext12_q <= ext12_word;
      range_offset_q <= range_offset_word;
      range_size_q <= range_size_word;
      symbol_mask_q <= symbol_mask_word;
    end
  end

  // section descriptor
  always_ff @(posedge unit_clk) begin
    if (reset) begin
      sec_valid_q <= 1'b0;
    end else if (!stall) begin
      sec_valid_q <= consume & emit;
    end
  end

  always_ff @(posedge section_clk) begin
    if (reset) begin
      sec_slot_q <= 13'd0;
      sec_eaxc_q <= 3'd0;
      sec_symbol_q <= 4'd0;
      sec_count_q <= 4'd0;
      sec_prb_start_q <= 9'd0;
      sec_prb_count_q <= 8'd0;
      sec_rb_q <= 1'b0;
      sec_ext6_q <= 1'b0;
      sec_rbg_size_q <= 3'd0;
      sec_rbg_mask_q <= 28'd0;
      sec_ext12_q <= 1'b0;
      sec_range_offset_q <= 32'd0;
      sec_range_size_q <= 32'd0;
      sec_symbol_mask_q <= ALL_SYMBOLS;
    end else if (in_sections) begin
      sec_slot_q <= slot_q;
      sec_eaxc_q <= entry_q;
      sec_symbol_q <= start_symbol_q;
      sec_count_q <= symbol_count_word;
      sec_prb_start_q <= prb_start_word;
      sec_prb_count_q <= prb_count_word;
      sec_rb_q <= rb_word;
      sec_ext6_q <= ext6_word;
      sec_rbg_size_q <= rbg_size_word;
      sec_rbg_mask_q <= rbg_mask_word;
      sec_ext12_q <= ext12_word;
      sec_range_offset_q <= range_offset_word;
      sec_range_size_q <= range_size_word;
      sec_symbol_mask_q <= symbol_mask_word;
    end
  end

  assign sec_valid = sec_valid_q;
  assign sec_slot = sec_slot_q;
  assign sec_eaxc = sec_eaxc_q;
  assign sec_symbol = sec_symbol_q;
  assign sec_count = sec_count_q;
  assign sec_prb_start = sec_prb_start_q;
  assign sec_prb_count = sec_prb_count_q;
  assign sec_rb = sec_rb_q;
  assign sec_ext6 = sec_ext6_q;
  assign sec_rbg_size = sec_rbg_size_q;
  assign sec_rbg_mask = sec_rbg_mask_q;
  assign sec_ext12 = sec_ext12_q;
  assign sec_range_offset = sec_range_offset_q;
  assign sec_range_size = sec_range_size_q;
  assign sec_symbol_mask = sec_symbol_mask_q;

  // message counters, one class per message
  always_comb begin
    other_event = 1'b0;
    unknown_event = 1'b0;
    malformed_event = 1'b0;
    case (state_q)
      STATE_HEADER: begin
        other_event = header_other;
        unknown_event = header_unknown;
        malformed_event = header_malformed;
      end
      STATE_CPLANE: begin
        other_event = cplane_other;
        malformed_event = cplane_malformed;
      end
      STATE_CONFIG: begin
        malformed_event = ~config_ok;
      end
      STATE_SECTIONS: begin
        malformed_event = word_fault;
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge unit_clk) begin
    if (reset) begin
      ev_other_q <= 1'b0;
      ev_unknown_q <= 1'b0;
      ev_malformed_q <= 1'b0;
    end else begin
      ev_other_q <= consume & other_event;
      ev_unknown_q <= consume & unknown_event;
      ev_malformed_q <= consume & malformed_event;
    end
  end

  assign ev_msg_other = ev_other_q;
  assign ev_msg_unknown = ev_unknown_q;
  assign ev_msg_malformed = ev_malformed_q;

  // sequence check, one cycle after the header word
  always_ff @(posedge unit_clk) begin
    if (reset) begin
      seq_check_q <= 1'b0;
      seq_entry_q <= 3'd0;
      seq_id_q <= 8'd0;
    end else begin
      seq_check_q <= consume & in_header & revision_ok & type_cplane & hi_present & entry_hit;
      seq_entry_q <= entry_index;
      seq_id_q <= unit_value[1][15:8];
    end
  end

  assign seq_expected = seq_reference_q[seq_entry_q] + 8'd1;

  always_ff @(posedge unit_clk) begin
    if (reset) begin
      ev_seq_gap_q <= 1'b0;
      ev_seq_entry_q <= 3'd0;
    end else begin
      ev_seq_gap_q <= seq_check_q & seq_known_q[seq_entry_q] & (seq_id_q != seq_expected);
      ev_seq_entry_q <= seq_entry_q;
    end
  end

  assign ev_seq_gap = ev_seq_gap_q;
  assign ev_seq_entry = ev_seq_entry_q;

  smc_clock_gate u_sequence_gate (
    .clk         (smc_tree_pkg::RegionGates ? unit_clk : clk),
    .enable      (unit_enable & (seq_check_q | (eaxc_written != 8'd0))),
    .reset       (reset),
    .test_enable (scan_en),
    .gated_clk   (sequence_clk)
  );

  // a write of an entry restarts its reference
  always_ff @(posedge sequence_clk) begin
    if (reset) begin
      seq_known_q <= 8'd0;
      for (int e = 0; e < 8; e++) begin
        seq_reference_q[e] <= 8'd0;
      end
    end else begin
      for (int e = 0; e < 8; e++) begin
        if (eaxc_written[e]) begin
          seq_known_q[e] <= 1'b0;
        end else if (seq_check_q && seq_entry_q == 3'(e)) begin
          seq_known_q[e] <= 1'b1;
          seq_reference_q[e] <= seq_id_q;
        end
      end
    end
  end

  // configuration access
  // A read waits until every earlier section has left the pipeline and every
  // event has reached its counter, so it returns the state after the earlier
  // messages.
  assign config_ok = ~abort_word & (word_flag_q == 2'b01);
  assign drained = ~sec_valid_q & ~sections_busy & ~seq_check_q & ~ev_seq_gap_q & ~ev_other_q & ~ev_unknown_q
                   & ~ev_malformed_q;

  always_ff @(posedge unit_clk) begin
    if (reset) begin
      cfg_valid_q <= 1'b0;
      cfg_wait_q <= 1'b0;
    end else begin
      cfg_valid_q <= (consume & in_config & config_ok & cfg_write_q) | (cfg_wait_q & drained);
      if (cfg_wait_q) begin
        cfg_wait_q <= ~drained;
      end else begin
        cfg_wait_q <= consume & in_config & config_ok & ~cfg_write_q;
      end
    end
  end

  smc_clock_gate u_config_gate (
    .clk         (smc_tree_pkg::RegionGates ? unit_clk : clk),
    .enable      (unit_enable & consume & (in_header | in_config)),
    .reset       (reset),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (reset) begin
      cfg_write_q <= 1'b0;
      cfg_address_q <= 16'd0;
      cfg_tag_q <= 8'd0;
      cfg_data_q <= 32'd0;
    end else if (in_header) begin
      cfg_write_q <= opcode == 8'd1;
      cfg_address_q <= message_eaxc;
      cfg_tag_q <= unit_value[1][7:0];
    end else begin
      cfg_data_q <= unit_value[1];
    end
  end


  assign cfg_valid = cfg_valid_q;
  assign cfg_write = cfg_write_q;
  assign cfg_address = cfg_address_q;
  assign cfg_data = cfg_data_q;
  assign cfg_tag = cfg_tag_q;

endmodule
