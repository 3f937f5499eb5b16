module smc_lane (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        lane_enable,
  input  logic [1:0]  read_enable,
  input  logic [6:0]  read_address_0,
  input  logic [6:0]  read_address_1,
  input  logic        merge_take,
  input  logic [3:0]  merge_select,
  input  logic [63:0] row_bits,
  input  logic [1:0]  builder_read,
  input  logic [1:0]  write_enable,
  input  logic [6:0]  write_address_0,
  input  logic [6:0]  write_address_1,
  input  logic [1:0]  write_clear,
  output logic [6:0]  conflict_count,
  output logic        row_active
);

  logic        unit_clk;
  logic        new_clk;
  logic        merge_clk;
  logic        writeback_clk;
  logic        conflict_clk;
  logic        partial_clk;

  logic [63:0] read_data [2];
  logic [6:0]  read_address [2];
  logic [6:0]  write_address [2];
  logic [63:0] write_data [2];

  logic [63:0] new_q;
  logic [3:0]  select_q;
  logic        merge_valid_q;
  logic        merge_loaded_q;
  logic [1:0]  builder_read_q;
  logic [63:0] old_row;
  logic [63:0] merged;
  logic [63:0] merge_q;
  logic [63:0] writeback_q;
  logic [63:0] conflict_q;
  logic        conflict_valid_q;
  logic [1:0]  pair_sum [4][8];
  logic [2:0]  quad_sum [4][4];
  logic [3:0]  octet_sum [4][2];
  logic [4:0]  partial [4];
  logic [4:0]  partial_q [4];
  logic        partial_valid_q;
  logic [6:0]  conflict_count_q;
  logic        row_active_q;

  // unit and fine clock gates
  smc_clock_gate u_unit_gate (
    .clk        (clk),
    .enable     (lane_enable),
    .reset      (reset),
    .test_enable(scan_en),
    .gated_clk  (unit_clk)
  );

  smc_clock_gate u_new_gate (
    .clk        (smc_tree_pkg::RegionGates ? unit_clk : clk),
    .enable     (lane_enable & merge_take),
    .reset      (reset),
    .test_enable(scan_en),
    .gated_clk  (new_clk)
  );

  smc_clock_gate u_merge_gate (
    .clk        (smc_tree_pkg::RegionGates ? unit_clk : clk),
    .enable     (lane_enable & merge_valid_q),
    .reset      (reset),
    .test_enable(scan_en),
    .gated_clk  (merge_clk)
  );

  smc_clock_gate u_writeback_gate (
    .clk        (smc_tree_pkg::RegionGates ? unit_clk : clk),
    .enable     (lane_enable & merge_loaded_q),
    .reset      (reset),
    .test_enable(scan_en),
    .gated_clk  (writeback_clk)
  );

  smc_clock_gate u_conflict_gate (
    .clk        (smc_tree_pkg::RegionGates ? unit_clk : clk),
    .enable     (lane_enable & merge_valid_q),
    .reset      (reset),
    .test_enable(scan_en),
    .gated_clk  (conflict_clk)
  );

  smc_clock_gate u_partial_gate (
    .clk        (smc_tree_pkg::RegionGates ? unit_clk : clk),
    .enable     (lane_enable & conflict_valid_q),
    .reset      (reset),
    .test_enable(scan_en),
    .gated_clk  (partial_clk)
  );

  // grid memories, one per slot set
  assign read_address[0] = read_address_0;
  assign read_address[1] = read_address_1;
  assign write_address[0] = write_address_0;
  assign write_address[1] = write_address_1;

  genvar s;
  generate
    for (s = 0; s < 2; s++) begin : g_grid
      assign write_data[s] = merge_q & ~{64{write_clear[s]}};

      smc_ram u_ram (
        .read_clk     (smc_tree_pkg::RegionGates ? unit_clk : clk),
        .read_reset   (reset),
        .read_enable  (lane_enable & read_enable[s]),
        .read_address (read_address[s]),
        .read_data    (read_data[s]),
        .write_clk    (smc_tree_pkg::RegionGates ? unit_clk : clk),
        .write_reset  (reset),
        .write_enable (lane_enable & write_enable[s]),
        .write_address(write_address[s]),
        .write_data   (write_data[s]),
        .scan_en      (scan_en)
      );
    end
  endgenerate

  // read stage
  always_ff @(posedge new_clk) begin
    if (reset) begin
      new_q <= '0;
    end else begin
      new_q <= row_bits;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (reset) begin
      select_q <= '0;
      merge_valid_q <= 1'b0;
      merge_loaded_q <= 1'b0;
      builder_read_q <= '0;
    end else begin
      select_q <= merge_select & {4{merge_take}};
      merge_valid_q <= merge_take;
      merge_loaded_q <= merge_valid_q;
      builder_read_q <= builder_read;
    end
  end

  // merge loop
  // the one-hot select is registered in each lane so that it fans out over 64 bits only
  assign old_row = ({64{select_q[0]}} & merge_q)
                 | ({64{select_q[1]}} & writeback_q)
                 | ({64{select_q[2]}} & read_data[0])
                 | ({64{select_q[3]}} & read_data[1]);
  assign merged = old_row | new_q;

  always_ff @(posedge merge_clk) begin
    if (reset) begin
      merge_q <= '0;
    end else begin
      merge_q <= merged;
    end
  end

  // the row written on this edge, for a read of the same row on this edge
  always_ff @(posedge writeback_clk) begin
    if (reset) begin
      writeback_q <= '0;
    end else begin
      writeback_q <= merge_q;
    end
  end

  // conflicts, counted after the loop
  always_ff @(posedge conflict_clk) begin
    if (reset) begin
      conflict_q <= '0;
    end else begin
      conflict_q <= old_row & new_q;
    end
  end

  // population count of each 16-bit group as an adder tree
  always_comb begin
    for (int group = 0; group < 4; group++) begin
      for (int pair = 0; pair < 8; pair++) begin
        pair_sum[group][pair] = {1'b0, conflict_q[16 * group + 2 * pair]} + {1'b0, conflict_q[16 * group + 2 * pair + 1]};
      end
      for (int quad = 0; quad < 4; quad++) begin
        quad_sum[group][quad] = {1'b0, pair_sum[group][2 * quad]} + {1'b0, pair_sum[group][2 * quad + 1]};
      end
      for (int octet = 0; octet < 2; octet++) begin
        octet_sum[group][octet] = {1'b0, quad_sum[group][2 * octet]} + {1'b0, quad_sum[group][2 * octet + 1]};
      end
      partial[group] = {1'b0, octet_sum[group][0]} + {1'b0, octet_sum[group][1]};
    end
  end

  always_ff @(posedge partial_clk) begin
    if (reset) begin
      for (int group = 0; group < 4; group++) begin
        partial_q[group] <= '0;
      end
    end else begin
      for (int group = 0; group < 4; group++) begin
        partial_q[group] <= partial[group];
      end
    end
  end

  always_ff @(posedge unit_clk) begin
    if (reset) begin
      conflict_valid_q <= 1'b0;
      partial_valid_q <= 1'b0;
      conflict_count_q <= '0;
    end else begin
      conflict_valid_q <= merge_valid_q;
      partial_valid_q <= conflict_valid_q;
      if (partial_valid_q) begin
        conflict_count_q <= {2'd0, partial_q[0]} + {2'd0, partial_q[1]} + {2'd0, partial_q[2]} + {2'd0, partial_q[3]};
      end
    end
  end

  assign conflict_count = conflict_count_q;

  // activity of a pass read
  always_ff @(posedge unit_clk) begin
    if (reset) begin
      row_active_q <= 1'b0;
    end else begin
      row_active_q <= (builder_read_q[0] & (|read_data[0])) | (builder_read_q[1] & (|read_data[1]));
    end
  end

  assign row_active = row_active_q;

endmodule
