diff -ruN a/rtl/files.f b/rtl/files.f
--- a/rtl/files.f
+++ b/rtl/files.f
@@ -18,6 +18,7 @@
 rtl/lif_lookup.sv
 rtl/lif_top.sv
 rtl/lif_control_pkg.sv
+rtl/lif_revision.sv
 rtl/lif_gated_register.sv
 rtl/lif_cfg_port.sv
 rtl/lif_regs.sv
diff -ruN a/rtl/lif_control.sv b/rtl/lif_control.sv
--- a/rtl/lif_control.sv
+++ b/rtl/lif_control.sv
@@ -23,6 +23,8 @@
   output logic [1:0]            epoch,
   input  logic [3:0]            epoch_in_use,
   input  logic                  multi_hit,
+  input  logic                  table_miss,
+  input  logic                  port_miss,
 
   output logic                  slot_start,
   output slot_op_t              slot_op,
@@ -108,6 +110,8 @@
     .command         (command),
     .item            (item),
     .multi_hit       (multi_hit),
+    .table_miss      (table_miss),
+    .port_miss       (port_miss),
     .slot_start      (slot_start),
     .slot_op         (slot_op),
     .slot_addr       (slot_addr),
diff -ruN a/rtl/lif_control_pkg.sv b/rtl/lif_control_pkg.sv
--- a/rtl/lif_control_pkg.sv
+++ b/rtl/lif_control_pkg.sv
@@ -61,5 +61,6 @@
   localparam int CONTROL_CLEAR_RESET = 1;
   localparam int CONTROL_FLUSH       = 2;
   localparam int CONTROL_CLEAR_HITS  = 3;
+  localparam int CONTROL_CLEAR_MISSES = 4;
 
 endpackage
diff -ruN a/rtl/lif_lookup.sv b/rtl/lif_lookup.sv
--- a/rtl/lif_lookup.sv
+++ b/rtl/lif_lookup.sv
@@ -22,6 +22,8 @@
   input  logic [1:0]             epoch,
   output logic [3:0]             epoch_in_use,
   output logic                   multi_hit,
+  output logic                   table_miss,
+  output logic                   port_miss,
 
   input  logic                   slot_start,
   input  slot_op_t               slot_op,
@@ -80,6 +82,7 @@
   logic                                     sdt_valid;
   logic                                     sdt_slot;
   logic                                     sdt_hit;
+  logic                                     sdt_found;
   logic [9:0]                               sdt_index;
   logic [7:0]                               sdt_bundle;
   logic [31:0]                              sdt_meta;
@@ -120,6 +123,7 @@
     .acc_slot     (acc_slot),
     .acc_epoch    (acc_epoch),
     .acc_meta     (acc_desc[63:32]),
+    .mms_found    (mms_search),
     .mms_bundle   (mms_key[KEY_BUNDLE_HI:KEY_BUNDLE_LO]),
     .mrg_hit      (mrg_hit),
     .mrg_index    (mrg_pointer[POINTER_BITS-1:1]),
@@ -139,6 +143,7 @@
     .sdt_valid    (sdt_valid),
     .sdt_slot     (sdt_slot),
     .sdt_hit      (sdt_hit),
+    .sdt_found    (sdt_found),
     .sdt_index    (sdt_index),
     .sdt_bundle   (sdt_bundle),
     .sdt_meta     (sdt_meta),
@@ -287,6 +292,11 @@
     .res_meta   (res_meta)
   );
 
+  // Misses counted as the result is registered. A port whose slot was
+  // found can still have bundle 0, so the slot-found bit decides.
+  assign table_miss = sdt_valid & sdt_found & ~sdt_hit;
+  assign port_miss  = sdt_valid & ~sdt_found;
+
   lif_readback u_readback (
     .clk            (clk),
     .rst_sync_n     (rst_sync_n),
diff -ruN a/rtl/lif_regs.sv b/rtl/lif_regs.sv
--- a/rtl/lif_regs.sv
+++ b/rtl/lif_regs.sv
@@ -30,6 +30,8 @@
   output stage_item_t                            item,
 
   input  logic                                   multi_hit,
+  input  logic                                   table_miss,
+  input  logic                                   port_miss,
   output logic                                   slot_start,
   output slot_op_t                               slot_op,
   output logic [10:0]                            slot_addr,
@@ -242,6 +244,16 @@
     end
   end
 
+  logic decode_misses;
+
+  always_ff @(posedge clk) begin
+    if (!rst_sync_n) begin
+      decode_misses <= 1'b0;
+    end else begin
+      decode_misses <= (field_addr == 12'h007);
+    end
+  end
+
   // ==========================================================================
   // Access plan
   // ==========================================================================
@@ -414,6 +426,41 @@
   end
 
   // ==========================================================================
+  // Miss counters
+  // ==========================================================================
+
+  logic [15:0] table_misses;
+  logic [15:0] port_misses;
+  logic        clear_misses;
+
+  // Acts with CLEAR_HITS, once a held COMMIT or FLUSH has been taken
+  assign clear_misses = control_request & field_wdata[CONTROL_CLEAR_MISSES];
+
+  always_ff @(posedge clk) begin
+    if (!rst_sync_n) begin
+      table_misses <= '0;
+    end else if (clear_misses) begin
+      table_misses <= '0;
+    end else if (table_miss & ~&table_misses) begin
+      table_misses <= table_misses + 16'd1;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (!rst_sync_n) begin
+      port_misses <= '0;
+    end else if (clear_misses) begin
+      port_misses <= '0;
+    end else if (port_miss & ~&port_misses) begin
+      port_misses <= port_misses + 16'd1;
+    end
+  end
+
+  // A clear and a count at one edge: the count is lost
+  assert property (@(posedge clk) disable iff (!rst_sync_n)
+                   clear_misses |=> (table_misses == '0) && (port_misses == '0));
+
+  // ==========================================================================
   // Lookup slot
   // ==========================================================================
 
@@ -466,9 +513,15 @@
   logic        readback_low;
   logic        readback_high;
   logic        readback_stash_high;
+  logic [7:0]  revision;
 
   assign status_word = {23'b0, stage_error, core_reset, result, phase, epoch};
-  assign config_word = {20'b0, 4'(QUEUE_DEPTH), 2'b0, 6'(STASH_DEPTH)};
+  assign config_word = {revision, 12'b0, 4'(QUEUE_DEPTH), 2'b0, 6'(STASH_DEPTH)};
+
+  // One tie cell a bit, so that a metal-only change can alter the field
+  lif_revision u_revision (
+    .value (revision)
+  );
 
   always_comb begin
     level0_word = '0;
@@ -487,6 +540,7 @@
                      ({32{decode.level0}}        & level0_word) |
                      ({32{decode.level1}}        & level1_word) |
                      ({32{decode.config_word}}   & config_word) |
+                     ({32{decode_misses}}        & {port_misses, table_misses}) |
                      ({32{decode.item[0]}}       & item_new0) |
                      ({32{decode.item[1]}}       & {item_new1[21], 7'b0, item_new1[20:13], 3'b0, item_new1[12:0]}) |
                      ({32{decode.item[2]}}       & item_old0) |
diff -ruN a/rtl/lif_revision.sv b/rtl/lif_revision.sv
--- a/rtl/lif_revision.sv
+++ b/rtl/lif_revision.sv
@@ -0,0 +1,22 @@
+// ----------------------------------------------------------------------------
+// lif_revision.sv    CONFIG.REVISION from one tie cell a bit
+// ----------------------------------------------------------------------------
+
+module lif_revision (
+  output logic [7:0] value
+);
+
+  // ==========================================================================
+  // Revision 0x12
+  // ==========================================================================
+
+  TIELOx1_ASAP7_75t_R u_bit_0 (.L (value[0]));
+  TIEHIx1_ASAP7_75t_R u_bit_1 (.H (value[1]));
+  TIELOx1_ASAP7_75t_R u_bit_2 (.L (value[2]));
+  TIELOx1_ASAP7_75t_R u_bit_3 (.L (value[3]));
+  TIEHIx1_ASAP7_75t_R u_bit_4 (.H (value[4]));
+  TIELOx1_ASAP7_75t_R u_bit_5 (.L (value[5]));
+  TIELOx1_ASAP7_75t_R u_bit_6 (.L (value[6]));
+  TIELOx1_ASAP7_75t_R u_bit_7 (.L (value[7]));
+
+endmodule
diff -ruN a/rtl/lif_sideband.sv b/rtl/lif_sideband.sv
--- a/rtl/lif_sideband.sv
+++ b/rtl/lif_sideband.sv
@@ -16,6 +16,7 @@
   input  logic [1:0]               acc_epoch,
   input  logic [31:0]              acc_meta,
 
+  input  logic                     mms_found,
   input  logic [7:0]               mms_bundle,
   input  logic                     mrg_hit,
   input  logic [9:0]               mrg_index,
@@ -37,6 +38,7 @@
   output logic                     sdt_slot,
   output logic                     sdt_hit,
   output logic [9:0]               sdt_index,
+  output logic                     sdt_found,
   output logic [7:0]               sdt_bundle,
   output logic [31:0]              sdt_meta,
 
@@ -48,24 +50,29 @@
   logic [31:0] mms_meta;
 
   logic        hsh_valid;
+  logic        hsh_found;
   logic [1:0]  hsh_epoch;
   logic [7:0]  hsh_bundle;
   logic [31:0] hsh_meta;
 
   logic        brd_valid;
+  logic        brd_found;
   logic [1:0]  brd_epoch;
   logic [7:0]  brd_bundle;
   logic [31:0] brd_meta;
 
   logic        cmp_slot;
+  logic        cmp_found;
   logic [1:0]  cmp_epoch;
   logic [7:0]  cmp_bundle;
   logic [31:0] cmp_meta;
 
+  logic        mrg_found;
   logic [1:0]  mrg_epoch;
   logic [7:0]  mrg_bundle;
   logic [31:0] mrg_meta;
 
+  logic        srd_found;
   logic [9:0]  srd_index;
   logic [7:0]  srd_bundle;
   logic [31:0] srd_meta;
@@ -109,59 +116,59 @@
   // ==========================================================================
 
   lif_stage #(
-    .WIDTH (42)
+    .WIDTH (43)
   ) u_hsh (
     .clk        (clk),
     .rst_sync_n (rst_sync_n),
     .scan_en    (scan_en),
     .in_valid   (mms_valid),
     .in_slot    (mms_slot),
-    .in_data    ({mms_epoch, mms_bundle, mms_meta}),
+    .in_data    ({mms_found, mms_epoch, mms_bundle, mms_meta}),
     .valid      (hsh_valid),
     .slot       (hsh_slot),
-    .data       ({hsh_epoch, hsh_bundle, hsh_meta})
+    .data       ({hsh_found, hsh_epoch, hsh_bundle, hsh_meta})
   );
 
   lif_stage #(
-    .WIDTH (42)
+    .WIDTH (43)
   ) u_brd (
     .clk        (clk),
     .rst_sync_n (rst_sync_n),
     .scan_en    (scan_en),
     .in_valid   (hsh_valid),
     .in_slot    (hsh_slot),
-    .in_data    ({hsh_epoch, hsh_bundle, hsh_meta}),
+    .in_data    ({hsh_found, hsh_epoch, hsh_bundle, hsh_meta}),
     .valid      (brd_valid),
     .slot       (brd_slot),
-    .data       ({brd_epoch, brd_bundle, brd_meta})
+    .data       ({brd_found, brd_epoch, brd_bundle, brd_meta})
   );
 
   lif_stage #(
-    .WIDTH (42)
+    .WIDTH (43)
   ) u_cmp (
     .clk        (clk),
     .rst_sync_n (rst_sync_n),
     .scan_en    (scan_en),
     .in_valid   (brd_valid),
     .in_slot    (brd_slot),
-    .in_data    ({brd_epoch, brd_bundle, brd_meta}),
+    .in_data    ({brd_found, brd_epoch, brd_bundle, brd_meta}),
     .valid      (cmp_valid),
     .slot       (cmp_slot),
-    .data       ({cmp_epoch, cmp_bundle, cmp_meta})
+    .data       ({cmp_found, cmp_epoch, cmp_bundle, cmp_meta})
   );
 
   lif_stage #(
-    .WIDTH (42)
+    .WIDTH (43)
   ) u_mrg (
     .clk        (clk),
     .rst_sync_n (rst_sync_n),
     .scan_en    (scan_en),
     .in_valid   (cmp_valid),
     .in_slot    (cmp_slot),
-    .in_data    ({cmp_epoch, cmp_bundle, cmp_meta}),
+    .in_data    ({cmp_found, cmp_epoch, cmp_bundle, cmp_meta}),
     .valid      (mrg_valid),
     .slot       (mrg_slot),
-    .data       ({mrg_epoch, mrg_bundle, mrg_meta})
+    .data       ({mrg_found, mrg_epoch, mrg_bundle, mrg_meta})
   );
 
   // ==========================================================================
@@ -169,31 +176,31 @@
   // ==========================================================================
 
   lif_stage #(
-    .WIDTH (51)
+    .WIDTH (52)
   ) u_srd (
     .clk        (clk),
     .rst_sync_n (rst_sync_n),
     .scan_en    (scan_en),
     .in_valid   (mrg_valid),
     .in_slot    (mrg_slot),
-    .in_data    ({mrg_hit, mrg_index, mrg_bundle, mrg_meta}),
+    .in_data    ({mrg_found, mrg_hit, mrg_index, mrg_bundle, mrg_meta}),
     .valid      (srd_valid),
     .slot       (srd_slot),
-    .data       ({srd_hit, srd_index, srd_bundle, srd_meta})
+    .data       ({srd_found, srd_hit, srd_index, srd_bundle, srd_meta})
   );
 
   lif_stage #(
-    .WIDTH (51)
+    .WIDTH (52)
   ) u_sdt (
     .clk        (clk),
     .rst_sync_n (rst_sync_n),
     .scan_en    (scan_en),
     .in_valid   (srd_valid),
     .in_slot    (srd_slot),
-    .in_data    ({srd_hit, srd_index, srd_bundle, srd_meta}),
+    .in_data    ({srd_found, srd_hit, srd_index, srd_bundle, srd_meta}),
     .valid      (sdt_valid),
     .slot       (sdt_slot),
-    .data       ({sdt_hit, sdt_index, sdt_bundle, sdt_meta})
+    .data       ({sdt_found, sdt_hit, sdt_index, sdt_bundle, sdt_meta})
   );
 
   // ==========================================================================
diff -ruN a/rtl/lif_top.sv b/rtl/lif_top.sv
--- a/rtl/lif_top.sv
+++ b/rtl/lif_top.sv
@@ -58,6 +58,8 @@
   logic [1:0]             epoch;
   logic [3:0]             epoch_in_use;
   logic                   multi_hit;
+  logic                   table_miss;
+  logic                   port_miss;
 
   logic                   slot_start;
   slot_op_t               slot_op;
@@ -95,6 +97,8 @@
     .epoch          (epoch),
     .epoch_in_use   (epoch_in_use),
     .multi_hit      (multi_hit),
+    .table_miss     (table_miss),
+    .port_miss      (port_miss),
     .slot_start     (slot_start),
     .slot_op        (slot_op),
     .slot_addr      (slot_addr),
@@ -132,6 +136,8 @@
     .epoch          (epoch),
     .epoch_in_use   (epoch_in_use),
     .multi_hit      (multi_hit),
+    .table_miss     (table_miss),
+    .port_miss      (port_miss),
     .slot_start     (slot_start),
     .slot_op        (slot_op),
     .slot_addr      (slot_addr),
