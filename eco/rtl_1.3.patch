diff -ruN a/rtl/lif_control_pkg.sv b/rtl/lif_control_pkg.sv
--- a/rtl/lif_control_pkg.sv
+++ b/rtl/lif_control_pkg.sv
@@ -57,10 +57,12 @@
   // CONTROL command bits
   // ==========================================================================
 
-  localparam int CONTROL_COMMIT      = 0;
-  localparam int CONTROL_CLEAR_RESET = 1;
-  localparam int CONTROL_FLUSH       = 2;
-  localparam int CONTROL_CLEAR_HITS  = 3;
-  localparam int CONTROL_CLEAR_MISSES = 4;
+  localparam int CONTROL_COMMIT        = 0;
+  localparam int CONTROL_CLEAR_RESET   = 1;
+  localparam int CONTROL_FLUSH         = 2;
+  localparam int CONTROL_CLEAR_HITS    = 3;
+  localparam int CONTROL_CLEAR_MISSES  = 4;
+  localparam int CONTROL_FREEZE_MISSES = 5;
+  localparam int CONTROL_THAW_MISSES   = 6;
 
 endpackage
diff -ruN a/rtl/lif_regs.sv b/rtl/lif_regs.sv
--- a/rtl/lif_regs.sv
+++ b/rtl/lif_regs.sv
@@ -432,16 +432,32 @@
   logic [15:0] table_misses;
   logic [15:0] port_misses;
   logic        clear_misses;
+  logic        freeze_misses;
+  logic        thaw_misses;
+  logic        misses_frozen;
 
   // Acts with CLEAR_HITS, once a held COMMIT or FLUSH has been taken
-  assign clear_misses = control_request & field_wdata[CONTROL_CLEAR_MISSES];
+  assign clear_misses  = control_request & field_wdata[CONTROL_CLEAR_MISSES];
+  assign freeze_misses = control_request & field_wdata[CONTROL_FREEZE_MISSES];
+  assign thaw_misses   = control_request & field_wdata[CONTROL_THAW_MISSES];
+
+  // THAW_MISSES wins when a write sets both bits
+  always_ff @(posedge clk) begin
+    if (!rst_sync_n) begin
+      misses_frozen <= 1'b0;
+    end else if (thaw_misses) begin
+      misses_frozen <= 1'b0;
+    end else if (freeze_misses) begin
+      misses_frozen <= 1'b1;
+    end
+  end
 
   always_ff @(posedge clk) begin
     if (!rst_sync_n) begin
       table_misses <= '0;
     end else if (clear_misses) begin
       table_misses <= '0;
-    end else if (table_miss & ~&table_misses) begin
+    end else if (table_miss & ~misses_frozen & ~&table_misses) begin
       table_misses <= table_misses + 16'd1;
     end
   end
@@ -451,7 +467,7 @@
       port_misses <= '0;
     end else if (clear_misses) begin
       port_misses <= '0;
-    end else if (port_miss & ~&port_misses) begin
+    end else if (port_miss & ~misses_frozen & ~&port_misses) begin
       port_misses <= port_misses + 16'd1;
     end
   end
@@ -460,6 +476,25 @@
   assert property (@(posedge clk) disable iff (!rst_sync_n)
                    clear_misses |=> (table_misses == '0) && (port_misses == '0));
 
+  // Freeze and thaw act at the edge of the write
+  assert property (@(posedge clk) disable iff (!rst_sync_n)
+                   freeze_misses & ~thaw_misses |=> misses_frozen);
+
+  assert property (@(posedge clk) disable iff (!rst_sync_n)
+                   thaw_misses |=> !misses_frozen);
+
+  assert property (@(posedge clk) disable iff (!rst_sync_n)
+                   ~freeze_misses & ~thaw_misses |=> $stable(misses_frozen));
+
+  // A result at the freeze edge still counts, one at the thaw edge does not
+  assert property (@(posedge clk) disable iff (!rst_sync_n)
+                   freeze_misses & ~misses_frozen & ~clear_misses |=>
+                   (table_misses == $past(table_misses + 16'(table_miss & ~&table_misses))) &&
+                   (port_misses == $past(port_misses + 16'(port_miss & ~&port_misses))));
+
+  assert property (@(posedge clk) disable iff (!rst_sync_n)
+                   misses_frozen & ~clear_misses |=> $stable(table_misses) && $stable(port_misses));
+
   // ==========================================================================
   // Lookup slot
   // ==========================================================================
@@ -515,7 +550,7 @@
   logic        readback_stash_high;
   logic [7:0]  revision;
 
-  assign status_word = {23'b0, stage_error, core_reset, result, phase, epoch};
+  assign status_word = {22'b0, misses_frozen, stage_error, core_reset, result, phase, epoch};
   assign config_word = {revision, 12'b0, 4'(QUEUE_DEPTH), 2'b0, 6'(STASH_DEPTH)};
 
   // One tie cell a bit, so that a metal-only change can alter the field
diff -ruN a/rtl/lif_revision.sv b/rtl/lif_revision.sv
--- a/rtl/lif_revision.sv
+++ b/rtl/lif_revision.sv
@@ -7,10 +7,12 @@
 );
 
   // ==========================================================================
-  // Revision 0x12
+  // Revision 0x13
   // ==========================================================================
 
-  TIELOx1_ASAP7_75t_R u_bit_0 (.L (value[0]));
+  // Bit 0 of 0x13 takes bit 1's tie-high net, as the metal-only change
+  // rewires it, so u_bit_0 stays in place without a load
+  TIELOx1_ASAP7_75t_R u_bit_0 (.L ());
   TIEHIx1_ASAP7_75t_R u_bit_1 (.H (value[1]));
   TIELOx1_ASAP7_75t_R u_bit_2 (.L (value[2]));
   TIELOx1_ASAP7_75t_R u_bit_3 (.L (value[3]));
@@ -19,4 +21,6 @@
   TIELOx1_ASAP7_75t_R u_bit_6 (.L (value[6]));
   TIELOx1_ASAP7_75t_R u_bit_7 (.L (value[7]));
 
+  assign value[0] = value[1];
+
 endmodule
