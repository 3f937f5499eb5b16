module smc_issue #(
  parameter int LANES = 5
) (
  input  logic               clk,
  input  logic               reset,
  input  logic               scan_en,

  input  logic               judge_valid,
  input  logic [12:0]        judge_slot,
  output logic               judge_accept,

  input  logic               row_valid,
  output logic               row_ready,
  input  logic               row_set,
  input  logic [2:0]         row_eaxc,
  input  logic [3:0]         row_symbol,
  input  logic               row_first,
  input  logic [3:0]         row_age,

  input  logic               running,
  input  logic               clearing,
  input  logic [12:0]        last_handed,
  input  logic [1:0]         set_open,
  input  logic               compile_set,
  input  logic [3:0]         compile_point,
  input  logic               pass_active,
  input  logic               builder_read,
  input  logic               builder_read_set,
  input  logic [6:0]         builder_read_address,
  input  logic [1:0]         builder_clear,
  input  logic [6:0]         builder_clear_address,
  output logic [1:0]         pipeline_busy,
  output logic [1:0]         merge_write,
  output logic               pending,

  output logic               lane_enable,
  output logic [1:0]         read_enable,
  output logic [6:0]         read_address_0,
  output logic [6:0]         read_address_1,
  output logic               merge_take,
  output logic [3:0]         merge_select,
  output logic [1:0]         lane_builder_read,
  output logic [1:0]         write_enable,
  output logic [6:0]         write_address_0,
  output logic [6:0]         write_address_1,
  output logic [1:0]         write_clear,
  input  logic [7*LANES-1:0] conflict_count,

  output logic               ev_sec_accepted,
  output logic               ev_sec_late,
  output logic               ev_sec_early,
  output logic               ev_sec_stopped,
  output logic               ev_row_update,
  output logic [8:0]         ev_conflicts,
  output logic               latency_valid,
  output logic [3:0]         latency
);

  localparam logic [12:0] SLOTS = 13'd5120;
  localparam logic [12:0] HALF = 13'd2560;

  logic        unit_clk;
  logic        unit_enable;
  logic        view_change;
  logic        view_running_q;
  logic        view_clearing_q;
  logic [12:0] view_handed_q;
  logic [12:0] view_next_q;
  logic [12:0] view_second_q;
  logic [12:0] view_middle_q;
  logic        view_wrap_q;
  logic [1:0]  view_open_q;

  logic        slot_handed;
  logic        slot_next;
  logic        slot_second;
  logic        slot_from_handed;
  logic        slot_before_middle;
  logic        slot_within;
  logic        stopped;
  logic        late;
  logic        accept;
  logic        early;

  logic [1:0]  builder_here;
  logic        take;
  logic [7:0]  row_key;
  logic        hit_previous;
  logic        hit_second;

  logic        read_valid_q;
  logic        read_set_q;
  logic [6:0]  read_address_q;
  logic        read_first_q;
  logic [3:0]  read_age_q;
  logic        merge_valid_q;
  logic        merge_set_q;
  logic [6:0]  merge_address_q;
  logic        merge_first_q;
  logic [3:0]  merge_latency_q;
  logic        write_valid_q;
  logic        count_valid_q;
  logic        builder_pending_q;
  logic [1:0]  write_enable_q;
  logic [6:0]  write_address_q [2];
  logic [1:0]  write_clear_q;
  logic [1:0]  merge_write_q;
  logic        row_update_q;
  logic        latency_valid_q;
  logic [3:0]  latency_q;
  logic [8:0]  conflict_sum;
  logic [8:0]  conflicts_q;
  logic        conflicts_valid_q;
  logic        accepted_q;
  logic        late_q;
  logic        early_q;
  logic        stopped_q;

  // unit clock gate
  assign view_change = (running != view_running_q)
                     | (clearing != view_clearing_q)
                     | (last_handed != view_handed_q)
                     | (set_open != view_open_q);
  assign unit_enable = judge_valid
                     | row_valid
                     | builder_read
                     | (|builder_clear)
                     | view_change
                     | accepted_q | late_q | early_q | stopped_q
                     | read_valid_q | merge_valid_q | write_valid_q | count_valid_q | conflicts_valid_q
                     | builder_pending_q
                     | (|write_enable_q)
                     | (|merge_write_q) | row_update_q | latency_valid_q;

  smc_clock_gate u_unit_gate (
    .clk        (clk),
    .enable     (unit_enable),
    .reset      (reset),
    .test_enable(scan_en),
    .gated_clk  (unit_clk)
  );

  // the window view lags the builder by one cycle, so a judgment two cycles after arrival sees the state at arrival
  always_ff @(posedge unit_clk) begin
    if (reset) begin
      view_running_q <= 1'b0;
      view_clearing_q <= 1'b0;
      view_handed_q <= '0;
      view_next_q <= 13'd1;
      view_second_q <= 13'd2;
      view_middle_q <= HALF;
      view_wrap_q <= 1'b0;
      view_open_q <= '0;
    end else begin
      view_running_q <= running;
      view_clearing_q <= clearing;
      view_handed_q <= last_handed;
      view_next_q <= (last_handed == SLOTS - 13'd1) ? 13'd0 : last_handed + 13'd1;
      view_second_q <= (last_handed >= SLOTS - 13'd2) ? last_handed + 13'd2 - SLOTS : last_handed + 13'd2;
      view_middle_q <= (last_handed >= HALF) ? last_handed - HALF : last_handed + HALF;
      view_wrap_q <= last_handed >= HALF;
      view_open_q <= set_open;
    end
  end

  // window judgment
  assign slot_handed = judge_slot == view_handed_q;
  assign slot_next = judge_slot == view_next_q;
  assign slot_second = judge_slot == view_second_q;
  assign slot_from_handed = judge_slot >= view_handed_q;
  assign slot_before_middle = judge_slot < view_middle_q;
  assign slot_within = view_wrap_q ? (slot_from_handed | slot_before_middle) : (slot_from_handed & slot_before_middle);
  assign stopped = ~view_running_q | view_clearing_q;
  assign late = ~stopped & (slot_handed | ~slot_within);
  assign accept = ~stopped & ~late & (slot_next | (slot_second & view_open_q[view_handed_q[0]]));
  assign early = ~stopped & ~late & ~accept;
  assign judge_accept = judge_valid & accept;

  always_ff @(posedge unit_clk) begin
    if (reset) begin
      accepted_q <= 1'b0;
      late_q <= 1'b0;
      early_q <= 1'b0;
      stopped_q <= 1'b0;
    end else begin
      accepted_q <= judge_valid & accept;
      late_q <= judge_valid & late;
      early_q <= judge_valid & early;
      stopped_q <= judge_valid & stopped;
    end
  end

  assign ev_sec_accepted = accepted_q;
  assign ev_sec_late = late_q;
  assign ev_sec_early = early_q;
  assign ev_sec_stopped = stopped_q;

  // a builder read wins the read port of its set, and a row for that set waits
  assign builder_here[0] = builder_read & ~builder_read_set;
  assign builder_here[1] = builder_read & builder_read_set;
  assign row_ready = ~(builder_read & (builder_read_set == row_set));
  assign take = row_valid & row_ready;
  assign row_key = {row_set, row_eaxc, row_symbol};

  assign read_enable[0] = (take & ~row_set) | builder_here[0];
  assign read_enable[1] = (take & row_set) | builder_here[1];
  assign read_address_0 = builder_here[0] ? builder_read_address : row_key[6:0];
  assign read_address_1 = builder_here[1] ? builder_read_address : row_key[6:0];
  assign lane_builder_read = builder_here;
  assign merge_take = take;

  // forwarding compare, one cycle early
  assign hit_previous = read_valid_q & (row_key == {read_set_q, read_address_q});
  assign hit_second = merge_valid_q & (row_key == {merge_set_q, merge_address_q});
  assign merge_select[0] = hit_previous;
  assign merge_select[1] = ~hit_previous & hit_second;
  assign merge_select[2] = ~hit_previous & ~hit_second & ~row_set;
  assign merge_select[3] = ~hit_previous & ~hit_second & row_set;

  // read and merge stages
  always_ff @(posedge unit_clk) begin
    if (reset) begin
      read_valid_q <= 1'b0;
      read_set_q <= 1'b0;
      read_address_q <= '0;
      read_first_q <= 1'b0;
      read_age_q <= '0;
      merge_valid_q <= 1'b0;
      merge_set_q <= 1'b0;
      merge_address_q <= '0;
      merge_first_q <= 1'b0;
      merge_latency_q <= '0;
      write_valid_q <= 1'b0;
      count_valid_q <= 1'b0;
      builder_pending_q <= 1'b0;
    end else begin
      read_valid_q <= take;
      if (take) begin
        read_set_q <= row_set;
        read_address_q <= row_key[6:0];
        read_first_q <= row_first;
        read_age_q <= row_age;
      end
      merge_valid_q <= read_valid_q;
      if (read_valid_q) begin
        merge_set_q <= read_set_q;
        merge_address_q <= read_address_q;
        merge_first_q <= read_first_q;
        merge_latency_q <= (read_age_q >= 4'd12) ? 4'd15 : read_age_q + 4'd3;
      end
      write_valid_q <= merge_valid_q;
      count_valid_q <= write_valid_q;
      builder_pending_q <= builder_read;
    end
  end

  // write port per set
  always_ff @(posedge unit_clk) begin
    if (reset) begin
      write_enable_q <= '0;
      write_address_q[0] <= '0;
      write_address_q[1] <= '0;
      write_clear_q <= '0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        write_enable_q[s] <= (read_valid_q & (read_set_q == s[0])) | builder_clear[s];
        write_address_q[s] <= builder_clear[s] ? builder_clear_address : read_address_q;
        write_clear_q[s] <= builder_clear[s];
      end
    end
  end

  assign write_enable = write_enable_q;
  assign write_address_0 = write_address_q[0];
  assign write_address_1 = write_address_q[1];
  assign write_clear = write_clear_q;

  assign lane_enable = row_valid | builder_read | read_valid_q | merge_valid_q | write_valid_q | builder_pending_q | (|write_enable_q);

  assign pipeline_busy[0] = (read_valid_q & ~read_set_q) | (merge_valid_q & ~merge_set_q);
  assign pipeline_busy[1] = (read_valid_q & read_set_q) | (merge_valid_q & merge_set_q);

  // events of the write edge
  always_ff @(posedge unit_clk) begin
    if (reset) begin
      merge_write_q <= '0;
      row_update_q <= 1'b0;
      latency_valid_q <= 1'b0;
      latency_q <= '0;
    end else begin
      merge_write_q[0] <= merge_valid_q & ~merge_set_q;
      merge_write_q[1] <= merge_valid_q & merge_set_q;
      row_update_q <= merge_valid_q;
      latency_valid_q <= merge_valid_q & merge_first_q;
      if (merge_valid_q & merge_first_q) begin
        latency_q <= merge_latency_q;
      end
    end
  end

  assign merge_write = merge_write_q;
  assign ev_row_update = row_update_q;
  assign latency_valid = latency_valid_q;
  assign latency = latency_q;

  // conflict total over the lanes
  always_comb begin
    conflict_sum = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      conflict_sum = conflict_sum + {2'd0, conflict_count[7 * lane +: 7]};
    end
  end

  always_ff @(posedge unit_clk) begin
    if (reset) begin
      conflicts_q <= '0;
      conflicts_valid_q <= 1'b0;
    end else begin
      conflicts_q <= count_valid_q ? conflict_sum : 9'd0;
      conflicts_valid_q <= count_valid_q;
    end
  end

  // rows and counter events still on their way to the registers
  assign pending = accepted_q | late_q | early_q | stopped_q
                 | read_valid_q | merge_valid_q | write_valid_q | count_valid_q | conflicts_valid_q;

  assign ev_conflicts = conflicts_q;

  // the compile point is for the late-row merge of the next revision
  logic unused_compile;
  assign unused_compile = ^{compile_set, compile_point, pass_active};

endmodule
