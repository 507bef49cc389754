diff -ruN a/rtl/its_csr.v b/rtl/its_csr.v
--- a/rtl/its_csr.v	2026-12-24 21:19:22.653946435 +0000
+++ b/rtl/its_csr.v	2026-12-24 21:21:31.838808465 +0000
@@ -33,6 +33,7 @@
   input  wire        init_busy,
   input  wire        error_inc_lookup,
   input  wire        error_inc_walk,
+  input  wire        error_inc_parity,
   input  wire [5:0]  credit_errors,
   input  wire        dt_miss_inc,
   input  wire        tc_miss_inc
@@ -49,7 +50,7 @@
   localparam [2:0] ACCESS_ACKNOWLEDGE = 3'd4;
 
   localparam [7:0]  DEPTH_CODE = TRACKER_DEPTH;
-  localparam [31:0] IDENT      = {16'h5af1, DEPTH_CODE, 8'h01};
+  localparam [31:0] IDENT      = {16'h5af1, DEPTH_CODE, 8'h02};
 
   reg         request_pin;
   reg         write_pin;
@@ -304,7 +305,7 @@
       dt_miss_event <= 1'b0;
       tc_miss_event <= 1'b0;
     end else begin
-      error_increment <= {6'd0, error_inc_lookup} + {6'd0, error_inc_walk} + {1'b0, credit_errors};
+      error_increment <= {6'd0, error_inc_lookup} + {6'd0, error_inc_walk} + {6'd0, error_inc_parity} + {1'b0, credit_errors};
       dt_miss_event <= dt_miss_inc;
       tc_miss_event <= tc_miss_inc;
     end
diff -ruN a/rtl/its_lookup.v b/rtl/its_lookup.v
--- a/rtl/its_lookup.v	2026-12-24 21:19:22.654055690 +0000
+++ b/rtl/its_lookup.v	2026-12-24 21:21:31.838480580 +0000
@@ -20,6 +20,7 @@
   output reg         error_inc_lookup,
   output reg         dt_miss_inc,
   output reg         tc_miss_inc,
+  output reg         error_inc_parity,
 
   // pending bank initialization
   output wire        init_active,
@@ -86,6 +87,7 @@
   input  wire        tc_lookup_hit,
   input  wire [10:0] tc_lookup_intid,
   input  wire [5:0]  tc_lookup_collection,
+  input  wire        tc_lookup_bad,
   output wire        tc_sweep_start,
   input  wire        tc_sweep_busy,
   output wire        tc_clear,
@@ -417,12 +419,14 @@
       error_inc_lookup <= 1'b0;
       dt_miss_inc <= 1'b0;
       tc_miss_inc <= 1'b0;
+      error_inc_parity <= 1'b0;
     end else begin
       set_valid <= collection_enter & collection_valid;
       drop7_valid <= collection_enter & ~collection_valid;
       error_inc_lookup <= (collection_enter & ~collection_valid) | (resolve_stage_valid & resolve_stage_drop);
       dt_miss_inc <= resolve_stage_valid & resolve_stage_dt_miss;
       tc_miss_inc <= resolve_stage_valid & ~resolve_stage_dt_miss & ~resolve_stage_drop & ~tc_lookup_hit;
+      error_inc_parity <= resolve_stage_valid & ~resolve_stage_dt_miss & ~resolve_stage_drop & ~tc_lookup_hit & tc_lookup_bad;
     end
   end
 
diff -ruN a/rtl/its_tc.v b/rtl/its_tc.v
--- a/rtl/its_tc.v	2026-12-24 21:19:22.654483713 +0000
+++ b/rtl/its_tc.v	2026-12-24 21:21:05.503078963 +0000
@@ -11,6 +11,7 @@
   output reg         lookup_hit,
   output reg  [10:0] lookup_intid,
   output reg  [5:0]  lookup_collection,
+  output reg         lookup_bad,
 
   // fill, a read of the set and a write of one way two cycles later
   input  wire        fill_start,
@@ -39,6 +40,7 @@
   reg        fill_write;
   reg        update_valid;
   reg [3:0]  update_way;
+  reg [3:0]  update_bad;
   reg [7:0]  update_set;
   reg        update_half;
   reg [47:12] fill_tag_held;
@@ -67,25 +69,29 @@
   wire [7:0]   macro_write;
   wire [7:0]   update_write;
   wire [7:0]   sweep_write;
-  // spare and parity bits are read by nothing yet
-  /* verilator lint_off UNUSEDSIGNAL */
+  wire [7:0]   write_valid;
+  wire [7:0]   write_parity;
   wire [511:0] read_data;
-  /* verilator lint_on UNUSEDSIGNAL */
+  wire [7:0]   macro_bad;
   wire [7:0]   macro_match;
   wire [7:0]   selected_match;
   wire [87:0]  macro_intid;
   wire [47:0]  macro_collection;
   wire [3:0]   way_valid;
   wire [3:0]   way_match;
+  wire [3:0]   way_bad;
   wire [7:0]   device_match;
   wire [3:0]   leading_match;
+  wire [3:0]   leading_bad;
   wire [3:0]   leading_invalid;
   wire [3:0]   victim_way;
   wire [3:0]   chosen_way;
   wire         any_match;
+  wire         any_bad;
   wire         any_invalid;
   wire [10:0]  hit_intid;
   wire [5:0]   hit_collection;
+  wire         fill_parity;
   wire [63:0]  fill_way;
   wire         fill_gated_clk;
 
@@ -113,13 +119,15 @@
     for (index = 0; index < 8; index = index + 1) begin : gen_macro
       assign macro_enable[index] = clear | sweep_read | macro_write[index] | (message_read & (message_set[8] == index[0])) | (fill_start & (fill_set[8] == index[0]));
       assign macro_write[index] = clear | sweep_write[index] | update_write[index];
+      assign write_valid[index] = macro_write_data[0] & update_way[index / 2];
+      assign write_parity[index] = macro_write_data[63] ^ (fill_write & ~update_way[index / 2]);
 
       its_sram_tc u_macro (
         .clk        (clk),
         .enable     (macro_enable[index]),
         .write      (macro_write[index]),
         .address    (macro_address),
-        .write_data (macro_write_data),
+        .write_data ({write_parity[index], macro_write_data[62:1], write_valid[index]}),
         .read_data  (read_data[64 * index +: 64])
       );
     end
@@ -168,7 +176,8 @@
   // half bit only qualifies the eight match bits, so it does not fan out to the data.
   generate
     for (index = 0; index < 8; index = index + 1) begin : gen_compare
-      assign macro_match[index] = read_data[64 * index] & (read_data[64 * index + 1 +: 36] == operation_address[47:12]);
+      assign macro_bad[index] = ^read_data[64 * index +: 64];
+      assign macro_match[index] = ~macro_bad[index] & read_data[64 * index] & (read_data[64 * index + 1 +: 36] == operation_address[47:12]);
       assign selected_match[index] = macro_match[index] & (half == index[0]);
       assign macro_intid[11 * index +: 11] = {11{selected_match[index]}} & read_data[64 * index + 37 +: 11];
       assign macro_collection[6 * index +: 6] = {6{selected_match[index]}} & read_data[64 * index + 48 +: 6];
@@ -176,6 +185,7 @@
     for (index = 0; index < 4; index = index + 1) begin : gen_way
       assign way_valid[index] = half ? read_data[64 * (2 * index + 1)] : read_data[64 * (2 * index)];
       assign way_match[index] = selected_match[2 * index] | selected_match[2 * index + 1];
+      assign way_bad[index] = half ? macro_bad[2 * index + 1] : macro_bad[2 * index];
     end
   endgenerate
 
@@ -186,12 +196,14 @@
     lookup_hit <= |selected_match;
     lookup_intid <= hit_intid;
     lookup_collection <= hit_collection;
+    lookup_bad <= |way_bad;
   end
 
   assign compare_address = operation_address;
 
-  // fill way choice: the matching way, else an invalid way, else round robin
+  // fill way choice: the matching way, else a bad way, else an invalid way, else round robin
   assign any_match = |way_match;
+  assign any_bad = |way_bad;
   assign any_invalid = ~&way_valid;
 
   assign leading_match[0] = way_match[0];
@@ -199,6 +211,11 @@
   assign leading_match[2] = way_match[2] & ~|way_match[1:0];
   assign leading_match[3] = way_match[3] & ~|way_match[2:0];
 
+  assign leading_bad[0] = way_bad[0];
+  assign leading_bad[1] = way_bad[1] & ~way_bad[0];
+  assign leading_bad[2] = way_bad[2] & ~|way_bad[1:0];
+  assign leading_bad[3] = way_bad[3] & ~|way_bad[2:0];
+
   assign leading_invalid[0] = ~way_valid[0];
   assign leading_invalid[1] = ~way_valid[1] & way_valid[0];
   assign leading_invalid[2] = ~way_valid[2] & &way_valid[1:0];
@@ -206,36 +223,38 @@
 
   assign victim_way = 4'b0001 << victim;
 
-  assign chosen_way = any_match ? leading_match : (any_invalid ? leading_invalid : victim_way);
+  assign chosen_way = any_match ? leading_match : (any_bad ? leading_bad : (any_invalid ? leading_invalid : victim_way));
 
-  assign fill_way = {2'b00, fill_device_held, fill_collection_held, fill_intid_held, fill_tag_held, 1'b1};
+  assign fill_parity = ^{fill_device_held, fill_collection_held, fill_intid_held, fill_tag_held, 1'b1};
+  assign fill_way = {fill_parity, 1'b0, fill_device_held, fill_collection_held, fill_intid_held, fill_tag_held, 1'b1};
 
-  // a fill writes its chosen way, an event invalidation every matching way. the choice is registered
-  // and written one cycle later, so no macro output reaches a macro input in one cycle. a message may read
-  // in the cycle between, so the update keeps its own set.
+  // a fill writes its chosen way, an event invalidation every matching way, and both write every other bad
+  // way as invalid. the choice is registered and written one cycle later, so no macro output reaches a macro
+  // input in one cycle. a message may read in the cycle between, so the update keeps its own set.
   always @(posedge clk) begin
     update_way <= fill_compare ? chosen_way : way_match;
+    update_bad <= way_bad;
     update_set <= operation_set;
     update_half <= half;
   end
 
   generate
     for (index = 0; index < 4; index = index + 1) begin : gen_update
-      assign update_write[2 * index] = update_valid & update_way[index] & ~update_half;
-      assign update_write[2 * index + 1] = update_valid & update_way[index] & update_half;
+      assign update_write[2 * index] = update_valid & (update_way[index] | update_bad[index]) & ~update_half;
+      assign update_write[2 * index + 1] = update_valid & (update_way[index] | update_bad[index]) & update_half;
     end
   endgenerate
 
   always @(posedge clk) begin
     if (rst_local) begin
       victim <= 2'd0;
-    end else if (fill_compare & ~any_match & ~any_invalid) begin
+    end else if (fill_compare & ~any_match & ~any_bad & ~any_invalid) begin
       victim <= victim + 2'd1;
     end
   end
 
-  // device sweep: a row of all eight macros is read, checked in the next cycle and its matching ways are
-  // cleared in the cycle after, which holds the reads for one cycle
+  // device sweep: a row of all eight macros is read, checked in the next cycle and its matching and bad ways
+  // are cleared in the cycle after, which holds the reads for one cycle
   generate
     for (index = 0; index < 8; index = index + 1) begin : gen_sweep
       assign device_match[index] = read_data[64 * index] & (read_data[64 * index + 54 +: 8] == sweep_device_low);
@@ -260,7 +279,7 @@
         sweep_read_index <= sweep_read_index + 9'd1;
       end
       sweep_read_valid <= sweep_read;
-      sweep_match <= sweep_read_valid ? device_match : 8'd0;
+      sweep_match <= sweep_read_valid ? (device_match | macro_bad) : 8'd0;
       if (sweep_read_index[8] & ~sweep_read_valid & ~sweep_writing) begin
         sweep_active <= 1'b0;
       end
diff -ruN a/rtl/safflower_its.v b/rtl/safflower_its.v
--- a/rtl/safflower_its.v	2026-12-24 21:19:22.654657619 +0000
+++ b/rtl/safflower_its.v	2026-12-24 21:21:31.839195471 +0000
@@ -74,6 +74,7 @@
   wire        init_busy;
   wire        error_inc_lookup;
   wire        error_inc_walk;
+  wire        error_inc_parity;
   wire [5:0]  credit_errors;
   wire        dt_miss_inc;
   wire        tc_miss_inc;
@@ -179,6 +180,7 @@
   wire        tc_lookup_hit;
   wire [10:0] tc_lookup_intid;
   wire [5:0]  tc_lookup_collection;
+  wire        tc_lookup_bad;
   wire        tc_sweep_start;
   wire        tc_sweep_busy;
   wire        tc_clear;
@@ -249,6 +251,7 @@
     .init_busy        (init_busy),
     .error_inc_lookup (error_inc_lookup),
     .error_inc_walk   (error_inc_walk),
+    .error_inc_parity (error_inc_parity),
     .credit_errors    (credit_errors),
     .dt_miss_inc      (dt_miss_inc),
     .tc_miss_inc      (tc_miss_inc)
@@ -286,6 +289,7 @@
     .error_inc_lookup     (error_inc_lookup),
     .dt_miss_inc          (dt_miss_inc),
     .tc_miss_inc          (tc_miss_inc),
+    .error_inc_parity     (error_inc_parity),
     .init_active          (init_active),
     .init_index           (init_index),
     .alloc_ready          (alloc_ready),
@@ -340,6 +344,7 @@
     .tc_lookup_hit        (tc_lookup_hit),
     .tc_lookup_intid      (tc_lookup_intid),
     .tc_lookup_collection (tc_lookup_collection),
+    .tc_lookup_bad        (tc_lookup_bad),
     .tc_sweep_start       (tc_sweep_start),
     .tc_sweep_busy        (tc_sweep_busy),
     .tc_clear             (tc_clear),
@@ -384,6 +389,7 @@
     .lookup_hit        (tc_lookup_hit),
     .lookup_intid      (tc_lookup_intid),
     .lookup_collection (tc_lookup_collection),
+    .lookup_bad        (tc_lookup_bad),
     .fill_start        (tc_fill_ready),
     .fill_address      (tc_fill_address),
     .fill_intid        (tc_fill_intid),
