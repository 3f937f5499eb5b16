--- a/rtl/smc.sv
+++ b/rtl/smc.sv
@@ -96,6 +96,7 @@
   logic                 judge_valid;
   logic [12:0]          judge_slot;
   (* keep *) logic                 judge_accept;
+  logic                 judge_late;
   logic                 row_valid;
   logic                 row_ready;
   logic                 row_set;
@@ -105,7 +106,9 @@
   logic                 row_last;
   logic [ROW_BITS-1:0]  row_bits;
   logic [3:0]           row_age;
+  logic                 row_late;
   (* keep *) logic [1:0]           expand_busy;
+  logic                 expand_occupied;
 
   // issue, builder and lanes
   logic                 running;
@@ -142,6 +145,7 @@
   logic                 ev_sec_late;
   logic                 ev_sec_early;
   logic                 ev_sec_stopped;
+  logic                 ev_row_dropped;
   logic                 ev_row_update;
   logic [8:0]           ev_conflicts;
   logic                 ev_strobe_jump;
@@ -200,7 +204,7 @@
   );
 
   // parser
-  assign sections_busy = (|expand_busy) | issue_pending;
+  assign sections_busy = expand_occupied | issue_pending;
 
   smc_parse u_parse (
     .clk             (core_clk),
@@ -270,6 +274,7 @@
     .judge_valid     (judge_valid),
     .judge_slot      (judge_slot),
     .judge_accept    (judge_accept),
+    .judge_late      (judge_late),
     .row_valid       (row_valid),
     .row_ready       (row_ready),
     .row_set         (row_set),
@@ -279,7 +284,9 @@
     .row_last        (row_last),
     .row_bits        (row_bits),
     .row_age         (row_age),
-    .busy            (expand_busy)
+    .row_late        (row_late),
+    .busy            (expand_busy),
+    .occupied        (expand_occupied)
   );
 
   // merge issue
@@ -292,6 +299,7 @@
     .judge_valid          (judge_valid),
     .judge_slot           (judge_slot),
     .judge_accept         (judge_accept),
+    .judge_late           (judge_late),
     .row_valid            (row_valid),
     .row_ready            (row_ready),
     .row_set              (row_set),
@@ -299,6 +307,7 @@
     .row_symbol           (row_symbol),
     .row_first            (row_first),
     .row_age              (row_age),
+    .row_late             (row_late),
     .running              (running),
     .clearing             (clearing),
     .last_handed          (last_handed),
@@ -330,6 +339,7 @@
     .ev_sec_late          (ev_sec_late),
     .ev_sec_early         (ev_sec_early),
     .ev_sec_stopped       (ev_sec_stopped),
+    .ev_row_dropped       (ev_row_dropped),
     .ev_row_update        (ev_row_update),
     .ev_conflicts         (ev_conflicts),
     .latency_valid        (latency_valid),
@@ -421,6 +431,7 @@
     .ev_sec_late     (ev_sec_late),
     .ev_sec_early    (ev_sec_early),
     .ev_sec_stopped  (ev_sec_stopped),
+    .ev_row_dropped  (ev_row_dropped),
     .ev_row_update   (ev_row_update),
     .ev_conflicts    (ev_conflicts),
     .ev_strobe_jump  (ev_strobe_jump),
--- a/rtl/smc_build.sv
+++ b/rtl/smc_build.sv
@@ -378,6 +378,8 @@
           clear_mode_q <= 1'b0;
           pass_set_q <= handed_next[0];
           settle_q <= '0;
+          // the compile point is symbol 0 until the first read of the pass
+          read_address_q <= '0;
         end
       end else begin
         case (step_q)
--- a/rtl/smc_expand.sv
+++ b/rtl/smc_expand.sv
@@ -26,6 +26,7 @@
   output logic                  judge_valid,
   output logic [12:0]           judge_slot,
   input  logic                  judge_accept,
+  input  logic                  judge_late,
 
   output logic                  row_valid,
   input  logic                  row_ready,
@@ -36,8 +37,10 @@
   output logic                  row_last,
   output logic [64*LANES-1:0]   row_bits,
   output logic [3:0]            row_age,
+  output logic                  row_late,
 
-  output logic [1:0]            busy
+  output logic [1:0]            busy,
+  output logic                  occupied
 );
 
   localparam int DEPTH = 4;
@@ -78,6 +81,7 @@
   entry_t       entry_q [DEPTH];
   logic [DEPTH-1:0] entry_valid_q;
   logic [DEPTH-1:0] entry_set;
+  logic [DEPTH-1:0] entry_late;
   logic [3:0]   entry_age_q [DEPTH];
   logic [2:0]   write_slot;
   (* keep *) logic [DEPTH-1:0] entry_write;
@@ -125,6 +129,7 @@
   logic [3:0]   decode_symbol_q;
   logic [13:0]  decode_rows_q;
   logic [3:0]   decode_age_q;
+  logic         decode_late_q;
   logic [11:0]  decode_low_q [5];
   logic [11:0]  decode_end_q [5];
   logic         decode_start_q;
@@ -153,6 +158,7 @@
   logic [13:0]  row_rest_q;
   logic         row_first_q;
   logic [3:0]   row_age_q;
+  logic         row_late_q;
   logic [BITS-1:0] row_bits_q;
 
   (* keep *) logic         unit_enable;
@@ -240,8 +246,8 @@
     incoming.rbg = sec_rbg_mask;
   end
 
-  // an accepted section with no symbol to write leaves no row
-  assign push = take_up & judge_accept & (incoming.rows != 14'd0);
+  // an accepted or late section with no symbol to write leaves no row
+  assign push = take_up & (judge_accept | judge_late) & (incoming.rows != 14'd0);
 
   // the queue shifts towards entry 0, so the decode stage reads its oldest entry without a multiplexer
   assign pop = entry_valid_q[0] & decode_free;
@@ -274,11 +280,15 @@
     for (e = 0; e < DEPTH; e++) begin : g_entry
       entry_t stored_q;
       entry_t shifted;
+      logic   stored_late_q;
+      logic   shifted_late;
 
       if (e < DEPTH - 1) begin : g_shift
         assign shifted = entry_q[e + 1];
+        assign shifted_late = entry_late[e + 1];
       end else begin : g_last
         assign shifted = '0;
+        assign shifted_late = 1'b0;
       end
 
       smc_clock_gate u_entry_gate (
@@ -297,8 +307,17 @@
         end
       end
 
+      always_ff @(posedge entry_clk[e]) begin
+        if (reset) begin
+          stored_late_q <= 1'b0;
+        end else begin
+          stored_late_q <= entry_write[e] ? judge_late : shifted_late;
+        end
+      end
+
       assign entry_q[e] = stored_q;
       assign entry_set[e] = stored_q.set;
+      assign entry_late[e] = stored_late_q;
     end
   endgenerate
 
@@ -403,6 +422,7 @@
       decode_rb_q <= 1'b0;
       decode_ext6_q <= 1'b0;
       decode_group_q <= '0;
+      decode_late_q <= 1'b0;
     end else begin
       decode_set_q <= head_set;
       decode_eaxc_q <= head_eaxc;
@@ -416,6 +436,7 @@
       decode_rb_q <= head_rb;
       decode_ext6_q <= head_ext6;
       decode_group_q <= group_mask;
+      decode_late_q <= entry_late[0];
     end
   end
 
@@ -487,8 +508,10 @@
   always_ff @(posedge row_clk) begin
     if (reset) begin
       row_bits_q <= '0;
+      row_late_q <= 1'b0;
     end else begin
       row_bits_q <= section_bits;
+      row_late_q <= decode_late_q;
     end
   end
 
@@ -533,16 +556,20 @@
   assign row_first = row_first_q;
   assign row_last = row_rest_q == 14'd0;
   assign row_age = row_age_q;
+  assign row_late = row_late_q;
   assign row_bits = {{(64 * LANES - BITS){1'b0}}, row_bits_q};
 
-  // accepted sections per slot set
+  // accepted sections per slot set, which the pass waits for
   always_comb begin
     busy = '0;
     for (int i = 0; i < DEPTH; i++) begin
-      busy[entry_set[i]] = busy[entry_set[i]] | entry_valid_q[i];
+      busy[entry_set[i]] = busy[entry_set[i]] | (entry_valid_q[i] & ~entry_late[i]);
     end
-    busy[decode_set_q] = busy[decode_set_q] | decode_valid_q;
-    busy[row_set_q] = busy[row_set_q] | row_valid_q;
+    busy[decode_set_q] = busy[decode_set_q] | (decode_valid_q & ~decode_late_q);
+    busy[row_set_q] = busy[row_set_q] | (row_valid_q & ~row_late_q);
   end
 
+  // any section, late ones included, for the wait of a configuration read
+  assign occupied = entry_valid_q[0] | decode_valid_q | row_valid_q;
+
 endmodule
--- a/rtl/smc_issue.sv
+++ b/rtl/smc_issue.sv
@@ -8,6 +8,7 @@
   input  logic               judge_valid,
   input  logic [12:0]        judge_slot,
   output logic               judge_accept,
+  output logic               judge_late,
 
   input  logic               row_valid,
   output logic               row_ready,
@@ -16,6 +17,7 @@
   input  logic [3:0]         row_symbol,
   input  logic               row_first,
   input  logic [3:0]         row_age,
+  input  logic               row_late,
 
   input  logic               running,
   input  logic               clearing,
@@ -50,6 +52,7 @@
   output logic               ev_sec_late,
   output logic               ev_sec_early,
   output logic               ev_sec_stopped,
+  output logic               ev_row_dropped,
   output logic               ev_row_update,
   output logic [8:0]         ev_conflicts,
   output logic               latency_valid,
@@ -87,17 +90,22 @@
   logic [7:0]  row_key;
   logic        hit_previous;
   logic        hit_second;
+  logic        row_drop;
+  logic        row_merge;
 
   logic        read_valid_q;
   logic        read_set_q;
   logic [6:0]  read_address_q;
   logic        read_first_q;
   logic [3:0]  read_age_q;
+  logic        read_late_q;
   logic        merge_valid_q;
   logic        merge_set_q;
   logic [6:0]  merge_address_q;
   logic        merge_first_q;
   logic [3:0]  merge_latency_q;
+  logic        merge_late_q;
+  logic        dropped_q;
   logic        write_valid_q;
   logic        count_valid_q;
   logic        builder_pending_q;
@@ -130,7 +138,8 @@
                      | read_valid_q | merge_valid_q | write_valid_q | count_valid_q | conflicts_valid_q
                      | builder_pending_q
                      | (|write_enable_q)
-                     | (|merge_write_q) | row_update_q | latency_valid_q;
+                     | (|merge_write_q) | row_update_q | latency_valid_q
+                     | dropped_q;
 
   smc_clock_gate u_unit_gate (
     .clk        (clk),
@@ -176,6 +185,9 @@
   assign early = ~stopped & ~late & ~accept;
   assign judge_accept = judge_valid & accept;
 
+  // a late section of the slot last handed off is taken up, and its rows are judged at issue
+  assign judge_late = judge_valid & ~stopped & slot_handed;
+
   always_ff @(posedge unit_clk) begin
     if (reset) begin
       accepted_q <= 1'b0;
@@ -202,6 +214,14 @@
   assign take = row_valid & row_ready;
   assign row_key = {row_set, row_eaxc, row_symbol};
 
+  // late rows merge only into the set under a running pass, and only in symbols still open
+  assign row_drop = row_late & (~pass_active | (row_set != compile_set)
+                               | ({1'b0, row_symbol} < {1'b0, compile_point} + 5'd2));
+  assign row_merge = take & ~row_drop;
+
+  // A late row reads the grid and enters the lanes as any row does, and its drop takes effect at the issue
+  // registers that follow the read: nothing is written or counted for it, and the drop test ends at register
+  // inputs, never at the read or lane clock gates.
   assign read_enable[0] = (take & ~row_set) | builder_here[0];
   assign read_enable[1] = (take & row_set) | builder_here[1];
   assign read_address_0 = builder_here[0] ? builder_read_address : row_key[6:0];
@@ -209,6 +229,16 @@
   assign lane_builder_read = builder_here;
   assign merge_take = take;
 
+  always_ff @(posedge unit_clk) begin
+    if (reset) begin
+      dropped_q <= 1'b0;
+    end else begin
+      dropped_q <= take & row_drop;
+    end
+  end
+
+  assign ev_row_dropped = dropped_q;
+
   // forwarding compare, one cycle early
   assign hit_previous = read_valid_q & (row_key == {read_set_q, read_address_q});
   assign hit_second = merge_valid_q & (row_key == {merge_set_q, merge_address_q});
@@ -225,16 +255,19 @@
       read_address_q <= '0;
       read_first_q <= 1'b0;
       read_age_q <= '0;
+      read_late_q <= 1'b0;
       merge_valid_q <= 1'b0;
       merge_set_q <= 1'b0;
       merge_address_q <= '0;
       merge_first_q <= 1'b0;
       merge_latency_q <= '0;
+      merge_late_q <= 1'b0;
       write_valid_q <= 1'b0;
       count_valid_q <= 1'b0;
       builder_pending_q <= 1'b0;
     end else begin
-      read_valid_q <= take;
+      read_valid_q <= row_merge;
+      read_late_q <= row_late;
       if (take) begin
         read_set_q <= row_set;
         read_address_q <= row_key[6:0];
@@ -242,6 +275,7 @@
         read_age_q <= row_age;
       end
       merge_valid_q <= read_valid_q;
+      merge_late_q <= read_late_q;
       if (read_valid_q) begin
         merge_set_q <= read_set_q;
         merge_address_q <= read_address_q;
@@ -277,8 +311,11 @@
 
   assign lane_enable = row_valid | builder_read | read_valid_q | merge_valid_q | write_valid_q | builder_pending_q | (|write_enable_q);
 
-  assign pipeline_busy[0] = (read_valid_q & ~read_set_q) | (merge_valid_q & ~merge_set_q);
-  assign pipeline_busy[1] = (read_valid_q & read_set_q) | (merge_valid_q & merge_set_q);
+  // the pass waits for rows accepted for its slot, never for late rows
+  assign pipeline_busy[0] = (read_valid_q & ~read_late_q & ~read_set_q)
+                          | (merge_valid_q & ~merge_late_q & ~merge_set_q);
+  assign pipeline_busy[1] = (read_valid_q & ~read_late_q & read_set_q)
+                          | (merge_valid_q & ~merge_late_q & merge_set_q);
 
   // events of the write edge
   always_ff @(posedge unit_clk) begin
@@ -288,8 +325,9 @@
       latency_valid_q <= 1'b0;
       latency_q <= '0;
     end else begin
-      merge_write_q[0] <= merge_valid_q & ~merge_set_q;
-      merge_write_q[1] <= merge_valid_q & merge_set_q;
+      // late rows stay out of the merge span of their set
+      merge_write_q[0] <= merge_valid_q & ~merge_late_q & ~merge_set_q;
+      merge_write_q[1] <= merge_valid_q & ~merge_late_q & merge_set_q;
       row_update_q <= merge_valid_q;
       latency_valid_q <= merge_valid_q & merge_first_q;
       if (merge_valid_q & merge_first_q) begin
@@ -323,12 +361,9 @@
 
   // rows and counter events still on their way to the registers
   assign pending = accepted_q | late_q | early_q | stopped_q
-                 | read_valid_q | merge_valid_q | write_valid_q | count_valid_q | conflicts_valid_q;
+                 | read_valid_q | merge_valid_q | write_valid_q | count_valid_q | conflicts_valid_q
+                 | dropped_q;
 
   assign ev_conflicts = conflicts_q;
 
-  // the compile point is for the late-row merge of the next revision
-  logic unused_compile;
-  assign unused_compile = ^{compile_set, compile_point, pass_active};
-
 endmodule
--- a/rtl/smc_regs.sv
+++ b/rtl/smc_regs.sv
@@ -16,6 +16,7 @@
   input  logic         ev_sec_late,
   input  logic         ev_sec_early,
   input  logic         ev_sec_stopped,
+  input  logic         ev_row_dropped,
   input  logic         ev_row_update,
   input  logic [8:0]   ev_conflicts,
   input  logic         ev_strobe_jump,
@@ -45,7 +46,7 @@
   localparam logic [15:0] ADDRESS_STATUS = 16'h0002;
   localparam logic [15:0] ADDRESS_MERGE_CYCLES = 16'h004C;
   localparam logic [15:0] ADDRESS_LATENCY_MAX = 16'h004D;
-  localparam logic [15:0] ADDRESS_RESERVED = 16'h004E;
+  localparam logic [15:0] ADDRESS_LATE_ROWS_DROPPED = 16'h004E;
   localparam logic [31:0] ID_VALUE = 32'h534D4301;
 
   (* keep *) logic                     unit_enable;
@@ -73,6 +74,8 @@
   logic [COUNTERS-1:0]      count_event;
   logic [31:0]              seq_gaps_value [8];
   logic [3:0]               latency_max_q;
+  logic [15:0]              late_rows_dropped_q;
+  (* keep *) logic [15:0]   late_value;
   (* keep *) logic [31:0]              read_value;
   logic                     read_unknown;
   (* keep *) logic [RESPONSE_BITS-1:0] response;
@@ -87,7 +90,8 @@
   // unit clock gate
   assign unit_enable = cfg_valid | ev_msg_other | ev_msg_unknown | ev_msg_malformed | ev_seq_gap | ev_sec_accepted
                        | ev_sec_late | ev_sec_early | ev_sec_stopped | ev_row_update | (ev_conflicts != 9'd0)
-                       | ev_strobe_jump | latency_valid | (queue_count_q != 2'd0) | skid_valid_q | out_valid_q;
+                       | ev_strobe_jump | latency_valid | (queue_count_q != 2'd0) | skid_valid_q | out_valid_q
+                       | ev_row_dropped;
 
   smc_clock_gate u_unit_gate (
     .clk         (clk),
@@ -247,6 +251,16 @@
     end
   end
 
+  // late rows dropped
+  // This counter runs on the unit clock and adds the event itself, because it has no clock gate of its own.
+  always_ff @(posedge unit_clk) begin
+    if (reset) begin
+      late_rows_dropped_q <= 16'd0;
+    end else begin
+      late_rows_dropped_q <= late_rows_dropped_q + 16'(ev_row_dropped & ~&late_rows_dropped_q);
+    end
+  end
+
   // read data, sampled before this cycle's increments
   always_comb begin
     read_value = 32'd0;
@@ -267,7 +281,7 @@
       read_value = merge_cycles;
     end else if (cfg_address == ADDRESS_LATENCY_MAX) begin
       read_value = {28'd0, latency_max_q};
-    end else if (cfg_address == ADDRESS_RESERVED) begin
+    end else if (cfg_address == ADDRESS_LATE_ROWS_DROPPED) begin
       read_value = 32'd0;
     end else if (cfg_address[15:3] == 13'h000A) begin
       read_value = seq_gaps_value[cfg_address[2:0]];
@@ -276,7 +290,9 @@
     end
   end
 
-  assign response = {cfg_tag, read_unknown, cfg_address, read_value};
+  // The drop counter joins the read data after the mux, which leaves the mux as revision A built it.
+  assign late_value = (cfg_address == ADDRESS_LATE_ROWS_DROPPED) ? late_rows_dropped_q : 16'd0;
+  assign response = {cfg_tag, read_unknown, cfg_address, read_value[31:16], read_value[15:0] | late_value};
 
   // response queue
   // Two queue entries, the skid register and the output register hold the
