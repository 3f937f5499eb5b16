module smc #(
  parameter int LANES = 5
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        mac_clk,
  input  logic        mac_rst_n,

  input  logic [63:0] ing_tdata,
  input  logic [7:0]  ing_tkeep,
  input  logic        ing_tlast,
  input  logic        ing_tvalid,
  output logic        ing_tready,

  input  logic        tim_strobe,
  input  logic [7:0]  tim_frame,
  input  logic [3:0]  tim_subframe,
  input  logic [5:0]  tim_slot,
  input  logic [3:0]  tim_symbol,

  output logic        mask_valid,
  output logic [31:0] mask_ports,
  output logic [3:0]  mask_symbol,
  output logic [5:0]  mask_slot,

  output logic [63:0] sts_tdata,
  output logic        sts_tvalid,
  output logic        sts_tlast,
  input  logic        sts_tready,

  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  localparam int SCAN_CHAINS = 16;
  localparam int ROW_BITS = 64 * LANES;

  logic                 core_reset;

  // ingress
  logic                 mac_reset;
  logic                 ing_write_enable;
  logic [6:0]           ing_write_address;
  logic [63:0]          ing_write_data;
  logic [1:0]           ing_write_flag;
  logic [7:0]           ing_write_gray;
  logic                 ing_write_clear;
  logic [7:0]           fifo_read_gray;
  logic                 flush_request;
  logic                 flush_ack;
  logic                 fifo_valid;
  logic [63:0]          fifo_data;
  logic [1:0]           fifo_flag;
  logic                 fifo_read;

  // parser to expander
  logic                 sec_valid;
  logic                 sec_ready;
  logic                 sec_room;
  logic [12:0]          sec_slot;
  logic [2:0]           sec_eaxc;
  logic [3:0]           sec_symbol;
  logic [3:0]           sec_count;
  logic [8:0]           sec_prb_start;
  logic [7:0]           sec_prb_count;
  logic                 sec_rb;
  logic                 sec_ext6;
  logic [2:0]           sec_rbg_size;
  logic [27:0]          sec_rbg_mask;
  logic                 sec_ext12;
  logic [31:0]          sec_range_offset;
  logic [31:0]          sec_range_size;
  logic [13:0]          sec_symbol_mask;
  logic                 sections_busy;

  // parser and registers
  logic                 ev_msg_other;
  logic                 ev_msg_unknown;
  logic                 ev_msg_malformed;
  logic                 ev_seq_gap;
  logic [2:0]           ev_seq_entry;
  logic                 cfg_valid;
  logic                 cfg_write;
  logic [15:0]          cfg_address;
  logic [31:0]          cfg_data;
  logic [7:0]           cfg_tag;
  logic [127:0]         eaxc_id;
  logic [7:0]           eaxc_valid;
  logic [7:0]           eaxc_written;
  logic                 enable;
  logic [1:0]           lead;
  logic [255:0]         port_map;

  // expander to issue
  logic                 judge_valid;
  logic [12:0]          judge_slot;
  logic                 judge_accept;
  logic                 row_valid;
  logic                 row_ready;
  logic                 row_set;
  logic [2:0]           row_eaxc;
  logic [3:0]           row_symbol;
  logic                 row_first;
  logic                 row_last;
  logic [ROW_BITS-1:0]  row_bits;
  logic [3:0]           row_age;
  logic [1:0]           expand_busy;

  // issue, builder and lanes
  logic                 running;
  logic                 clearing;
  logic [12:0]          last_handed;
  logic [1:0]           set_open;
  logic                 compile_set;
  logic [3:0]           compile_point;
  logic                 pass_active;
  logic                 builder_read;
  logic                 builder_read_set;
  logic [6:0]           builder_read_address;
  logic [1:0]           builder_clear;
  logic [6:0]           builder_clear_address;
  logic [1:0]           issue_busy;
  logic [1:0]           merge_write;
  logic                 issue_pending;
  logic                 lane_enable;
  logic [1:0]           read_enable;
  logic [6:0]           read_address_0;
  logic [6:0]           read_address_1;
  logic                 merge_take;
  logic [3:0]           merge_select;
  logic [1:0]           lane_builder_read;
  logic [1:0]           write_enable;
  logic [6:0]           write_address_0;
  logic [6:0]           write_address_1;
  logic [1:0]           write_clear;
  logic [7*LANES-1:0]   conflict_count;
  logic [LANES-1:0]     row_active;

  // events and status
  logic                 ev_sec_accepted;
  logic                 ev_sec_late;
  logic                 ev_sec_early;
  logic                 ev_sec_stopped;
  logic                 ev_row_update;
  logic [8:0]           ev_conflicts;
  logic                 ev_strobe_jump;
  logic [31:0]          merge_cycles;
  logic                 latency_valid;
  logic [3:0]           latency;
  logic                 live;

  // core reset
  smc_reset_sync u_core_reset (
    .clk    (core_clk),
    .reset_n(core_rst_n),
    .reset  (core_reset)
  );

  // ingress
  smc_ing_write u_ing_write (
    .mac_clk      (mac_clk),
    .mac_rst_n    (mac_rst_n),
    .ing_tdata    (ing_tdata),
    .ing_tkeep    (ing_tkeep),
    .ing_tlast    (ing_tlast),
    .ing_tvalid   (ing_tvalid),
    .ing_tready   (ing_tready),
    .mac_reset    (mac_reset),
    .write_enable (ing_write_enable),
    .write_address(ing_write_address),
    .write_data   (ing_write_data),
    .write_flag   (ing_write_flag),
    .write_gray   (ing_write_gray),
    .write_clear  (ing_write_clear),
    .read_gray    (fifo_read_gray),
    .flush_request(flush_request),
    .flush_ack    (flush_ack)
  );

  smc_fifo u_fifo (
    .clk          (core_clk),
    .reset        (core_reset),
    .scan_en      (scan_en),
    .mac_clk      (mac_clk),
    .mac_reset    (mac_reset),
    .write_enable (ing_write_enable),
    .write_address(ing_write_address),
    .write_data   (ing_write_data),
    .write_flag   (ing_write_flag),
    .write_gray   (ing_write_gray),
    .write_clear  (ing_write_clear),
    .read_gray    (fifo_read_gray),
    .flush_request(flush_request),
    .flush_ack    (flush_ack),
    .fifo_valid   (fifo_valid),
    .fifo_data    (fifo_data),
    .fifo_flag    (fifo_flag),
    .fifo_read    (fifo_read)
  );

  // parser
  assign sections_busy = (|expand_busy) | issue_pending;

  smc_parse u_parse (
    .clk             (core_clk),
    .reset           (core_reset),
    .scan_en         (scan_en),
    .fifo_valid      (fifo_valid),
    .fifo_data       (fifo_data),
    .fifo_flag       (fifo_flag),
    .fifo_read       (fifo_read),
    .sec_valid       (sec_valid),
    .sec_ready       (sec_ready),
    .sec_room        (sec_room),
    .sec_slot        (sec_slot),
    .sec_eaxc        (sec_eaxc),
    .sec_symbol      (sec_symbol),
    .sec_count       (sec_count),
    .sec_prb_start   (sec_prb_start),
    .sec_prb_count   (sec_prb_count),
    .sec_rb          (sec_rb),
    .sec_ext6        (sec_ext6),
    .sec_rbg_size    (sec_rbg_size),
    .sec_rbg_mask    (sec_rbg_mask),
    .sec_ext12       (sec_ext12),
    .sec_range_offset(sec_range_offset),
    .sec_range_size  (sec_range_size),
    .sec_symbol_mask (sec_symbol_mask),
    .sections_busy   (sections_busy),
    .ev_msg_other    (ev_msg_other),
    .ev_msg_unknown  (ev_msg_unknown),
    .ev_msg_malformed(ev_msg_malformed),
    .ev_seq_gap      (ev_seq_gap),
    .ev_seq_entry    (ev_seq_entry),
    .cfg_valid       (cfg_valid),
    .cfg_write       (cfg_write),
    .cfg_address     (cfg_address),
    .cfg_data        (cfg_data),
    .cfg_tag         (cfg_tag),
    .eaxc_id         (eaxc_id),
    .eaxc_valid      (eaxc_valid),
    .eaxc_written    (eaxc_written)
  );

  // expander
  smc_expand #(
    .LANES(LANES)
  ) u_expand (
    .clk             (core_clk),
    .reset           (core_reset),
    .scan_en         (scan_en),
    .sec_valid       (sec_valid),
    .sec_ready       (sec_ready),
    .sec_room        (sec_room),
    .sec_slot        (sec_slot),
    .sec_eaxc        (sec_eaxc),
    .sec_symbol      (sec_symbol),
    .sec_count       (sec_count),
    .sec_prb_start   (sec_prb_start),
    .sec_prb_count   (sec_prb_count),
    .sec_rb          (sec_rb),
    .sec_ext6        (sec_ext6),
    .sec_rbg_size    (sec_rbg_size),
    .sec_rbg_mask    (sec_rbg_mask),
    .sec_ext12       (sec_ext12),
    .sec_range_offset(sec_range_offset),
    .sec_range_size  (sec_range_size),
    .sec_symbol_mask (sec_symbol_mask),
    .judge_valid     (judge_valid),
    .judge_slot      (judge_slot),
    .judge_accept    (judge_accept),
    .row_valid       (row_valid),
    .row_ready       (row_ready),
    .row_set         (row_set),
    .row_eaxc        (row_eaxc),
    .row_symbol      (row_symbol),
    .row_first       (row_first),
    .row_last        (row_last),
    .row_bits        (row_bits),
    .row_age         (row_age),
    .busy            (expand_busy)
  );

  // merge issue
  smc_issue #(
    .LANES(LANES)
  ) u_issue (
    .clk                  (core_clk),
    .reset                (core_reset),
    .scan_en              (scan_en),
    .judge_valid          (judge_valid),
    .judge_slot           (judge_slot),
    .judge_accept         (judge_accept),
    .row_valid            (row_valid),
    .row_ready            (row_ready),
    .row_set              (row_set),
    .row_eaxc             (row_eaxc),
    .row_symbol           (row_symbol),
    .row_first            (row_first),
    .row_age              (row_age),
    .running              (running),
    .clearing             (clearing),
    .last_handed          (last_handed),
    .set_open             (set_open),
    .compile_set          (compile_set),
    .compile_point        (compile_point),
    .pass_active          (pass_active),
    .builder_read         (builder_read),
    .builder_read_set     (builder_read_set),
    .builder_read_address (builder_read_address),
    .builder_clear        (builder_clear),
    .builder_clear_address(builder_clear_address),
    .pipeline_busy        (issue_busy),
    .merge_write          (merge_write),
    .pending              (issue_pending),
    .lane_enable          (lane_enable),
    .read_enable          (read_enable),
    .read_address_0       (read_address_0),
    .read_address_1       (read_address_1),
    .merge_take           (merge_take),
    .merge_select         (merge_select),
    .lane_builder_read    (lane_builder_read),
    .write_enable         (write_enable),
    .write_address_0      (write_address_0),
    .write_address_1      (write_address_1),
    .write_clear          (write_clear),
    .conflict_count       (conflict_count),
    .ev_sec_accepted      (ev_sec_accepted),
    .ev_sec_late          (ev_sec_late),
    .ev_sec_early         (ev_sec_early),
    .ev_sec_stopped       (ev_sec_stopped),
    .ev_row_update        (ev_row_update),
    .ev_conflicts         (ev_conflicts),
    .latency_valid        (latency_valid),
    .latency              (latency)
  );

  // merge lanes, 64 PRBs each
  genvar k;
  generate
    for (k = 0; k < LANES; k++) begin : g_lane
      smc_lane u_lane (
        .clk            (core_clk),
        .reset          (core_reset),
        .scan_en        (scan_en),
        .lane_enable    (lane_enable),
        .read_enable    (read_enable),
        .read_address_0 (read_address_0),
        .read_address_1 (read_address_1),
        .merge_take     (merge_take),
        .merge_select   (merge_select),
        .row_bits       (row_bits[64 * k +: 64]),
        .builder_read   (lane_builder_read),
        .write_enable   (write_enable),
        .write_address_0(write_address_0),
        .write_address_1(write_address_1),
        .write_clear    (write_clear),
        .conflict_count (conflict_count[7 * k +: 7]),
        .row_active     (row_active[k])
      );
    end
  endgenerate

  // mask builder
  smc_build #(
    .LANES(LANES)
  ) u_build (
    .clk                  (core_clk),
    .reset                (core_reset),
    .scan_en              (scan_en),
    .tim_strobe           (tim_strobe),
    .tim_frame            (tim_frame),
    .tim_subframe         (tim_subframe),
    .tim_slot             (tim_slot),
    .tim_symbol           (tim_symbol),
    .enable               (enable),
    .lead                 (lead),
    .port_map             (port_map),
    .expand_busy          (expand_busy),
    .issue_busy           (issue_busy),
    .merge_write          (merge_write),
    .row_active           (row_active),
    .builder_read         (builder_read),
    .builder_read_set     (builder_read_set),
    .builder_read_address (builder_read_address),
    .builder_clear        (builder_clear),
    .builder_clear_address(builder_clear_address),
    .running              (running),
    .clearing             (clearing),
    .last_handed          (last_handed),
    .set_open             (set_open),
    .compile_set          (compile_set),
    .compile_point        (compile_point),
    .pass_active          (pass_active),
    .mask_valid           (mask_valid),
    .mask_ports           (mask_ports),
    .mask_symbol          (mask_symbol),
    .mask_slot            (mask_slot),
    .ev_strobe_jump       (ev_strobe_jump),
    .merge_cycles         (merge_cycles),
    .live                 (live)
  );

  // registers and readback
  smc_regs u_regs (
    .clk             (core_clk),
    .reset           (core_reset),
    .scan_en         (scan_en),
    .cfg_valid       (cfg_valid),
    .cfg_write       (cfg_write),
    .cfg_address     (cfg_address),
    .cfg_data        (cfg_data),
    .cfg_tag         (cfg_tag),
    .ev_msg_other    (ev_msg_other),
    .ev_msg_unknown  (ev_msg_unknown),
    .ev_msg_malformed(ev_msg_malformed),
    .ev_seq_gap      (ev_seq_gap),
    .ev_seq_entry    (ev_seq_entry),
    .ev_sec_accepted (ev_sec_accepted),
    .ev_sec_late     (ev_sec_late),
    .ev_sec_early    (ev_sec_early),
    .ev_sec_stopped  (ev_sec_stopped),
    .ev_row_update   (ev_row_update),
    .ev_conflicts    (ev_conflicts),
    .ev_strobe_jump  (ev_strobe_jump),
    .merge_cycles    (merge_cycles),
    .latency_valid   (latency_valid),
    .latency         (latency),
    .running         (running),
    .clearing        (clearing),
    .live            (live),
    .eaxc_id         (eaxc_id),
    .eaxc_valid      (eaxc_valid),
    .eaxc_written    (eaxc_written),
    .enable          (enable),
    .lead            (lead),
    .port_map        (port_map),
    .sts_tdata       (sts_tdata),
    .sts_tvalid      (sts_tvalid),
    .sts_tlast       (sts_tlast),
    .sts_tready      (sts_tready)
  );

  // scan chains are stitched after placement
  assign scan_out = {SCAN_CHAINS{1'b0}};

  logic unused_top;
  assign unused_top = ^{scan_in, row_last};

endmodule
