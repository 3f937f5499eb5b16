module smc_expand #(
  parameter int LANES = 5
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,

  input  logic                  sec_valid,
  output logic                  sec_ready,
  output logic                  sec_room,
  input  logic [12:0]           sec_slot,
  input  logic [2:0]            sec_eaxc,
  input  logic [3:0]            sec_symbol,
  input  logic [3:0]            sec_count,
  input  logic [8:0]            sec_prb_start,
  input  logic [7:0]            sec_prb_count,
  input  logic                  sec_rb,
  input  logic                  sec_ext6,
  input  logic [2:0]            sec_rbg_size,
  input  logic [27:0]           sec_rbg_mask,
  input  logic                  sec_ext12,
  input  logic [31:0]           sec_range_offset,
  input  logic [31:0]           sec_range_size,
  input  logic [13:0]           sec_symbol_mask,

  output logic                  judge_valid,
  output logic [12:0]           judge_slot,
  input  logic                  judge_accept,

  output logic                  row_valid,
  input  logic                  row_ready,
  output logic                  row_set,
  output logic [2:0]            row_eaxc,
  output logic [3:0]            row_symbol,
  output logic                  row_first,
  output logic                  row_last,
  output logic [64*LANES-1:0]   row_bits,
  output logic [3:0]            row_age,

  output logic [1:0]            busy
);

  localparam int DEPTH = 4;
  localparam int PRBS = 273;
  localparam int BITS = (64 * LANES < PRBS) ? 64 * LANES : PRBS;
  localparam int BLOCKS = (BITS + 15) / 16;

  typedef struct packed {
    logic        set;
    logic [2:0]  eaxc;
    logic [13:0] rows;
    logic [8:0]  start;
    logic [9:0]  base;
    logic [35:0] span;
    logic [31:0] skip;
    logic [3:0]  pad;
    logic        rb;
    logic        ext6;
    logic [2:0]  size;
    logic [27:0] rbg;
  } entry_t;

  logic         unit_clk;
  logic         decode_clk;
  logic         row_clk;
  logic [DEPTH-1:0] entry_clk;

  // take-up
  logic         take_up;
  logic         push;
  logic [4:0]   symbol_end;
  logic [13:0]  symbol_span;
  logic [3:0]   pair_padding;
  logic [35:0]  pair_span;
  entry_t       incoming;

  // section queue
  entry_t       entry_q [DEPTH];
  logic [DEPTH-1:0] entry_valid_q;
  logic [DEPTH-1:0] entry_set;
  logic [3:0]   entry_age_q [DEPTH];
  logic [2:0]   write_slot;
  logic [DEPTH-1:0] entry_write;
  logic [DEPTH-1:0] entry_shift;
  logic [2:0]   count_q;
  logic [2:0]   count_next;
  logic         pop;
  logic         ready_q;
  logic         room_q;
  entry_t       head;
  logic         head_set;
  logic [2:0]   head_eaxc;
  logic [13:0]  head_rows;
  logic [8:0]   head_start;
  logic [9:0]   head_base;
  logic [35:0]  head_span;
  logic [31:0]  head_skip;
  logic [3:0]   head_pad;
  logic         head_rb;
  logic         head_ext6;
  logic [2:0]   head_size;
  logic [27:0]  head_rbg;
  logic [3:0]   head_age;

  // decode stage
  logic [11:0]  span_first;
  logic [11:0]  span_second;
  logic [11:0]  span_third;
  logic [11:0]  span_fourth;
  logic [11:0]  base_wide;
  logic [11:0]  two_sum;
  logic [11:0]  two_carry;
  logic [11:0]  three_sum;
  logic [11:0]  three_carry;
  logic [11:0]  low_sum [4];
  logic [11:0]  low_bound [5];
  logic [11:0]  end_bound [5];
  logic [PRBS-1:0] group_span;
  logic [PRBS-1:0] group_mask;
  logic [3:0]   first_symbol;
  logic [13:0]  rest_rows;
  logic         decode_valid_q;
  logic         decode_set_q;
  logic [2:0]   decode_eaxc_q;
  logic [3:0]   decode_symbol_q;
  logic [13:0]  decode_rows_q;
  logic [3:0]   decode_age_q;
  logic [11:0]  decode_low_q [5];
  logic [11:0]  decode_end_q [5];
  logic         decode_start_q;
  logic         decode_rb_q;
  logic         decode_ext6_q;
  logic [PRBS-1:0] decode_group_q;
  logic         decode_free;

  // row stage
  logic         row_free;
  logic         load_row;
  logic         row_take;
  logic [BLOCKS-1:0] low_above [5];
  logic [BLOCKS-1:0] low_equal [5];
  logic [BLOCKS-1:0] end_above [5];
  logic [BLOCKS-1:0] end_equal [5];
  logic [15:0]  low_reached [5];
  logic [15:0]  end_reached [5];
  logic [BITS-1:0] in_range;
  logic [BITS-1:0] section_bits;
  logic [3:0]   next_symbol;
  logic         row_valid_q;
  logic         row_set_q;
  logic [2:0]   row_eaxc_q;
  logic [3:0]   row_symbol_q;
  logic [13:0]  row_rest_q;
  logic         row_first_q;
  logic [3:0]   row_age_q;
  logic [BITS-1:0] row_bits_q;

  logic         unit_enable;

  // rbgSize codes 1 to 7, from the O-RAN table
  function automatic int group_prbs(input int code);
    case (code)
      5: group_prbs = 6;
      6: group_prbs = 8;
      7: group_prbs = 16;
      default: group_prbs = code;
    endcase
  endfunction

  function automatic logic [11:0] compress_sum(input logic [11:0] a, input logic [11:0] b, input logic [11:0] c);
    compress_sum = a ^ b ^ c;
  endfunction

  function automatic logic [11:0] compress_carry(input logic [11:0] a, input logic [11:0] b, input logic [11:0] c);
    compress_carry = ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  assign unit_enable = sec_valid | (count_q != 3'd0) | decode_valid_q | row_valid_q;

  smc_clock_gate u_unit_gate (
    .clk        (clk),
    .enable     (unit_enable),
    .reset      (reset),
    .test_enable(scan_en),
    .gated_clk  (unit_clk)
  );

  smc_clock_gate u_decode_gate (
    .clk        (smc_tree_pkg::RegionGates ? unit_clk : clk),
    .enable     (unit_enable & pop),
    .reset      (reset),
    .test_enable(scan_en),
    .gated_clk  (decode_clk)
  );

  smc_clock_gate u_row_gate (
    .clk        (smc_tree_pkg::RegionGates ? unit_clk : clk),
    .enable     (unit_enable & load_row),
    .reset      (reset),
    .test_enable(scan_en),
    .gated_clk  (row_clk)
  );

  // take-up and window judgment
  assign take_up = sec_valid & ready_q;
  assign judge_valid = take_up;
  assign judge_slot = sec_slot;

  assign symbol_end = {1'b0, sec_symbol} + {1'b0, sec_count};

  always_comb begin
    for (int s = 0; s < 14; s++) begin
      symbol_span[s] = (5'(s) >= {1'b0, sec_symbol}) & (5'(s) < symbol_end);
    end
  end

  // a padding pair ends the list of ranges
  assign pair_padding[0] = ~sec_ext12 | (sec_range_size[7:0] == 8'd0);
  assign pair_padding[1] = pair_padding[0] | (sec_range_size[15:8] == 8'd0);
  assign pair_padding[2] = pair_padding[1] | (sec_range_size[23:16] == 8'd0);
  assign pair_padding[3] = pair_padding[2] | (sec_range_size[31:24] == 8'd0);

  assign pair_span[8:0] = pair_padding[0] ? 9'd0 : {1'b0, sec_range_offset[7:0]} + {1'b0, sec_range_size[7:0]};
  assign pair_span[17:9] = pair_padding[1] ? 9'd0 : {1'b0, sec_range_offset[15:8]} + {1'b0, sec_range_size[15:8]};
  assign pair_span[26:18] = pair_padding[2] ? 9'd0 : {1'b0, sec_range_offset[23:16]} + {1'b0, sec_range_size[23:16]};
  assign pair_span[35:27] = pair_padding[3] ? 9'd0 : {1'b0, sec_range_offset[31:24]} + {1'b0, sec_range_size[31:24]};

  always_comb begin
    incoming.set = sec_slot[0];
    incoming.eaxc = sec_eaxc;
    incoming.rows = sec_symbol_mask & symbol_span;
    incoming.start = sec_prb_start;
    incoming.base = (sec_prb_count == 8'd0) ? 10'd273 : {1'b0, sec_prb_start} + {2'd0, sec_prb_count};
    incoming.pad = pair_padding;
    incoming.span = pair_span;
    incoming.skip = sec_range_offset;
    incoming.rb = sec_rb;
    incoming.ext6 = sec_ext6;
    incoming.size = sec_rbg_size;
    incoming.rbg = sec_rbg_mask;
  end

  // an accepted section with no symbol to write leaves no row
  assign push = take_up & judge_accept & (incoming.rows != 14'd0);

  // the queue shifts towards entry 0, so the decode stage reads its oldest entry without a multiplexer
  assign pop = entry_valid_q[0] & decode_free;
  assign count_next = count_q + {2'd0, push} - {2'd0, pop};
  assign write_slot = count_q - {2'd0, pop};
  assign head = entry_q[0];
  assign head_age = entry_age_q[0];
  assign head_set = head.set;
  assign head_eaxc = head.eaxc;
  assign head_rows = head.rows;
  assign head_start = head.start;
  assign head_base = head.base;
  assign head_span = head.span;
  assign head_skip = head.skip;
  assign head_pad = head.pad;
  assign head_rb = head.rb;
  assign head_ext6 = head.ext6;
  assign head_size = head.size;
  assign head_rbg = head.rbg;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      entry_write[i] = push & (write_slot == 3'(i));
      entry_shift[i] = pop & (i < DEPTH - 1 ? entry_valid_q[(i + 1) % DEPTH] : 1'b0);
    end
  end

  genvar e;
  generate
    for (e = 0; e < DEPTH; e++) begin : g_entry
      entry_t stored_q;
      entry_t shifted;

      if (e < DEPTH - 1) begin : g_shift
        assign shifted = entry_q[e + 1];
      end else begin : g_last
        assign shifted = '0;
      end

      smc_clock_gate u_entry_gate (
        .clk        (smc_tree_pkg::RegionGates ? unit_clk : clk),
        .enable     (unit_enable & (entry_write[e] | entry_shift[e])),
        .reset      (reset),
        .test_enable(scan_en),
        .gated_clk  (entry_clk[e])
      );

      always_ff @(posedge entry_clk[e]) begin
        if (reset) begin
          stored_q <= '0;
        end else begin
          stored_q <= entry_write[e] ? incoming : shifted;
        end
      end

      assign entry_q[e] = stored_q;
      assign entry_set[e] = stored_q.set;
    end
  endgenerate

  always_ff @(posedge unit_clk) begin
    if (reset) begin
      entry_valid_q <= '0;
      for (int i = 0; i < DEPTH; i++) begin
        entry_age_q[i] <= '0;
      end
      count_q <= '0;
      ready_q <= 1'b1;
      room_q <= 1'b1;
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        entry_valid_q[i] <= count_next > 3'(i);
        if (entry_write[i]) begin
          entry_age_q[i] <= 4'd3;
        end else if (entry_shift[i]) begin
          entry_age_q[i] <= (entry_age_q[(i + 1) % DEPTH] == 4'd15) ? 4'd15 : entry_age_q[(i + 1) % DEPTH] + 4'd1;
        end else if (entry_valid_q[i] && entry_age_q[i] != 4'd15) begin
          entry_age_q[i] <= entry_age_q[i] + 4'd1;
        end
      end
      count_q <= count_next;
      ready_q <= count_next < 3'(DEPTH);
      room_q <= count_next <= 3'(DEPTH - 3);
    end
  end

  assign sec_ready = ready_q;
  assign sec_room = room_q;

  // range bounds
  // each bound is a carry-save sum that ends in a single carry-propagate add, to keep the stage shallow
  assign span_first = {3'd0, head_span[8:0]};
  assign span_second = {3'd0, head_span[17:9]};
  assign span_third = {3'd0, head_span[26:18]};
  assign span_fourth = {3'd0, head_span[35:27]};
  assign base_wide = {2'd0, head_base};

  assign two_sum = base_wide ^ span_first ^ span_second;
  assign two_carry = ((base_wide & span_first) | (base_wide & span_second) | (span_first & span_second)) << 1;
  assign three_sum = two_sum ^ two_carry ^ span_third;
  assign three_carry = ((two_sum & two_carry) | (two_sum & span_third) | (two_carry & span_third)) << 1;

  assign end_bound[0] = base_wide;
  assign end_bound[1] = base_wide + span_first;
  assign end_bound[2] = two_sum + two_carry;
  assign end_bound[3] = three_sum + three_carry;
  assign end_bound[4] = compress_sum(three_sum, three_carry, span_fourth) + compress_carry(three_sum, three_carry, span_fourth);

  assign low_sum[0] = base_wide + {4'd0, head_skip[7:0]};
  assign low_sum[1] = compress_sum(base_wide, span_first, {4'd0, head_skip[15:8]})
                    + compress_carry(base_wide, span_first, {4'd0, head_skip[15:8]});
  assign low_sum[2] = compress_sum(two_sum, two_carry, {4'd0, head_skip[23:16]})
                    + compress_carry(two_sum, two_carry, {4'd0, head_skip[23:16]});
  assign low_sum[3] = compress_sum(three_sum, three_carry, {4'd0, head_skip[31:24]})
                    + compress_carry(three_sum, three_carry, {4'd0, head_skip[31:24]});

  assign low_bound[0] = {3'd0, head_start};
  assign low_bound[1] = head_pad[0] ? 12'hfff : low_sum[0];
  assign low_bound[2] = head_pad[1] ? 12'hfff : low_sum[1];
  assign low_bound[3] = head_pad[2] ? 12'hfff : low_sum[2];
  assign low_bound[4] = head_pad[3] ? 12'hfff : low_sum[3];

  // extension 6 groups, laid out from startPrbc and then moved to it
  always_comb begin
    for (int q = 0; q < PRBS; q++) begin
      group_span[q] = 1'b0;
      for (int code = 1; code < 8; code++) begin
        if (q / group_prbs(code) < 28) begin
          group_span[q] = group_span[q] | ((head_size == 3'(code)) & head_rbg[q / group_prbs(code)]);
        end
      end
    end
  end

  assign group_mask = group_span << head_start;

  always_comb begin
    first_symbol = 4'd0;
    for (int s = 13; s >= 0; s--) begin
      if (head_rows[s]) begin
        first_symbol = 4'(s);
      end
    end
  end

  assign rest_rows = head_rows & (head_rows - 14'd1);

  always_ff @(posedge decode_clk) begin
    if (reset) begin
      decode_set_q <= 1'b0;
      decode_eaxc_q <= '0;
      decode_symbol_q <= '0;
      decode_rows_q <= '0;
      for (int k = 0; k < 5; k++) begin
        decode_low_q[k] <= '0;
        decode_end_q[k] <= '0;
      end
      decode_start_q <= '0;
      decode_rb_q <= 1'b0;
      decode_ext6_q <= 1'b0;
      decode_group_q <= '0;
    end else begin
      decode_set_q <= head_set;
      decode_eaxc_q <= head_eaxc;
      decode_symbol_q <= first_symbol;
      decode_rows_q <= rest_rows;
      for (int k = 0; k < 5; k++) begin
        decode_low_q[k] <= low_bound[k];
        decode_end_q[k] <= end_bound[k];
      end
      decode_start_q <= head_start[0];
      decode_rb_q <= head_rb;
      decode_ext6_q <= head_ext6;
      decode_group_q <= group_mask;
    end
  end

  assign decode_free = ~decode_valid_q | load_row;

  always_ff @(posedge unit_clk) begin
    if (reset) begin
      decode_valid_q <= 1'b0;
      decode_age_q <= '0;
    end else begin
      if (pop) begin
        decode_valid_q <= 1'b1;
        decode_age_q <= (head_age == 4'd15) ? 4'd15 : head_age + 4'd1;
      end else begin
        if (load_row) begin
          decode_valid_q <= 1'b0;
        end
        if (decode_valid_q && decode_age_q != 4'd15) begin
          decode_age_q <= decode_age_q + 4'd1;
        end
      end
    end
  end

  // row stage
  // the section's PRB mask is built once and held for all of its rows
  always_comb begin
    for (int k = 0; k < 5; k++) begin
      for (int block = 0; block < BLOCKS; block++) begin
        low_above[k][block] = 8'(block) > decode_low_q[k][11:4];
        low_equal[k][block] = 8'(block) == decode_low_q[k][11:4];
        end_above[k][block] = 8'(block) > decode_end_q[k][11:4];
        end_equal[k][block] = 8'(block) == decode_end_q[k][11:4];
      end
      for (int offset = 0; offset < 16; offset++) begin
        low_reached[k][offset] = 4'(offset) >= decode_low_q[k][3:0];
        end_reached[k][offset] = 4'(offset) >= decode_end_q[k][3:0];
      end
    end
  end

  always_comb begin
    for (int p = 0; p < BITS; p++) begin
      in_range[p] = 1'b0;
      for (int k = 0; k < 5; k++) begin
        in_range[p] = in_range[p]
                    | ((low_above[k][p / 16] | (low_equal[k][p / 16] & low_reached[k][p % 16]))
                       & ~(end_above[k][p / 16] | (end_equal[k][p / 16] & end_reached[k][p % 16])));
      end
      section_bits[p] = in_range[p]
                      & (~decode_rb_q | (p[0] == decode_start_q))
                      & (~decode_ext6_q | decode_group_q[p]);
    end
  end

  assign row_take = row_valid_q & row_ready;
  assign row_free = ~row_valid_q | (row_take & (row_rest_q == 14'd0));
  assign load_row = decode_valid_q & row_free;

  always_comb begin
    next_symbol = 4'd0;
    for (int s = 13; s >= 0; s--) begin
      if (row_rest_q[s]) begin
        next_symbol = 4'(s);
      end
    end
  end

  always_ff @(posedge row_clk) begin
    if (reset) begin
      row_bits_q <= '0;
    end else begin
      row_bits_q <= section_bits;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (reset) begin
      row_valid_q <= 1'b0;
      row_set_q <= 1'b0;
      row_eaxc_q <= '0;
      row_symbol_q <= '0;
      row_rest_q <= '0;
      row_first_q <= 1'b0;
      row_age_q <= '0;
    end else begin
      if (load_row) begin
        row_valid_q <= 1'b1;
        row_set_q <= decode_set_q;
        row_eaxc_q <= decode_eaxc_q;
        row_symbol_q <= decode_symbol_q;
        row_rest_q <= decode_rows_q;
        row_first_q <= 1'b1;
        row_age_q <= (decode_age_q == 4'd15) ? 4'd15 : decode_age_q + 4'd1;
      end else begin
        if (row_free) begin
          row_valid_q <= 1'b0;
        end
        if (row_take) begin
          row_symbol_q <= next_symbol;
          row_rest_q <= row_rest_q & (row_rest_q - 14'd1);
          row_first_q <= 1'b0;
        end
        if (row_valid_q && row_age_q != 4'd15) begin
          row_age_q <= row_age_q + 4'd1;
        end
      end
    end
  end

  assign row_valid = row_valid_q;
  assign row_set = row_set_q;
  assign row_eaxc = row_eaxc_q;
  assign row_symbol = row_symbol_q;
  assign row_first = row_first_q;
  assign row_last = row_rest_q == 14'd0;
  assign row_age = row_age_q;
  assign row_bits = {{(64 * LANES - BITS){1'b0}}, row_bits_q};

  // accepted sections per slot set
  always_comb begin
    busy = '0;
    for (int i = 0; i < DEPTH; i++) begin
      busy[entry_set[i]] = busy[entry_set[i]] | entry_valid_q[i];
    end
    busy[decode_set_q] = busy[decode_set_q] | decode_valid_q;
    busy[row_set_q] = busy[row_set_q] | row_valid_q;
  end

endmodule
