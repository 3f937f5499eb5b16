--- a/rtl/smc.sv
+++ b/rtl/smc.sv
@@ -72,7 +72,7 @@
   logic [31:0]          sec_range_offset;
   logic [31:0]          sec_range_size;
   logic [13:0]          sec_symbol_mask;
-  logic                 sections_busy;
+  (* keep *) logic                 sections_busy;
 
   // parser and registers
   logic                 ev_msg_other;
@@ -95,7 +95,7 @@
   // expander to issue
   logic                 judge_valid;
   logic [12:0]          judge_slot;
-  logic                 judge_accept;
+  (* keep *) logic                 judge_accept;
   logic                 row_valid;
   logic                 row_ready;
   logic                 row_set;
@@ -105,7 +105,7 @@
   logic                 row_last;
   logic [ROW_BITS-1:0]  row_bits;
   logic [3:0]           row_age;
-  logic [1:0]           expand_busy;
+  (* keep *) logic [1:0]           expand_busy;
 
   // issue, builder and lanes
   logic                 running;
@@ -120,14 +120,14 @@
   logic [6:0]           builder_read_address;
   logic [1:0]           builder_clear;
   logic [6:0]           builder_clear_address;
-  logic [1:0]           issue_busy;
+  (* keep *) logic [1:0]           issue_busy;
   logic [1:0]           merge_write;
-  logic                 issue_pending;
+  (* keep *) logic                 issue_pending;
   logic                 lane_enable;
-  logic [1:0]           read_enable;
+  (* keep *) logic [1:0]           read_enable;
   logic [6:0]           read_address_0;
   logic [6:0]           read_address_1;
-  logic                 merge_take;
+  (* keep *) logic                 merge_take;
   logic [3:0]           merge_select;
   logic [1:0]           lane_builder_read;
   logic [1:0]           write_enable;
--- a/rtl/smc_expand.sv
+++ b/rtl/smc_expand.sv
@@ -66,8 +66,8 @@
   logic [DEPTH-1:0] entry_clk;
 
   // take-up
-  logic         take_up;
-  logic         push;
+  (* keep *) logic         take_up;
+  (* keep *) logic         push;
   logic [4:0]   symbol_end;
   logic [13:0]  symbol_span;
   logic [3:0]   pair_padding;
@@ -80,7 +80,7 @@
   logic [DEPTH-1:0] entry_set;
   logic [3:0]   entry_age_q [DEPTH];
   logic [2:0]   write_slot;
-  logic [DEPTH-1:0] entry_write;
+  (* keep *) logic [DEPTH-1:0] entry_write;
   logic [DEPTH-1:0] entry_shift;
   logic [2:0]   count_q;
   logic [2:0]   count_next;
@@ -155,7 +155,7 @@
   logic [3:0]   row_age_q;
   logic [BITS-1:0] row_bits_q;
 
-  logic         unit_enable;
+  (* keep *) logic         unit_enable;
 
   // rbgSize codes 1 to 7, from the O-RAN table
   function automatic int group_prbs(input int code);
--- a/rtl/smc_issue.sv
+++ b/rtl/smc_issue.sv
@@ -60,7 +60,7 @@
   localparam logic [12:0] HALF = 13'd2560;
 
   logic        unit_clk;
-  logic        unit_enable;
+  (* keep *) logic        unit_enable;
   logic        view_change;
   logic        view_running_q;
   logic        view_clearing_q;
@@ -83,7 +83,7 @@
   logic        early;
 
   logic [1:0]  builder_here;
-  logic        take;
+  (* keep *) logic        take;
   logic [7:0]  row_key;
   logic        hit_previous;
   logic        hit_second;
--- a/rtl/smc_regs.sv
+++ b/rtl/smc_regs.sv
@@ -48,7 +48,7 @@
   localparam logic [15:0] ADDRESS_RESERVED = 16'h004E;
   localparam logic [31:0] ID_VALUE = 32'h534D4301;
 
-  logic                     unit_enable;
+  (* keep *) logic                     unit_enable;
   logic                     unit_clk;
   logic                     config_clk;
   logic                     config_load;
@@ -73,9 +73,9 @@
   logic [COUNTERS-1:0]      count_event;
   logic [31:0]              seq_gaps_value [8];
   logic [3:0]               latency_max_q;
-  logic [31:0]              read_value;
+  (* keep *) logic [31:0]              read_value;
   logic                     read_unknown;
-  logic [RESPONSE_BITS-1:0] response;
+  (* keep *) logic [RESPONSE_BITS-1:0] response;
   logic [RESPONSE_BITS-1:0] queue_q [2];
   logic [1:0]               queue_count_q;
   logic                     queue_pop;
