diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -93,11 +93,20 @@
                                               clear bit against the other counter, clears while every result
                                               misses (the clear-wins assertion), counting through a commit
                                               and a held ``COMMIT`` with ``CLEAR_MISSES``, saturation of each
-                                              field, the core reset, ``CONFIG`` with ``REVISION`` 0x12
-                                              (findings 14 and 18).
+                                              field, the core reset, ``CONFIG`` with ``REVISION`` 0x13
+                                              (findings 14 and 18). ``FREEZE_MISSES`` stopping both fields,
+                                              ``THAW_MISSES`` resuming them, both bits in one write from
+                                              either state, ``CLEAR_MISSES`` while frozen and with either
+                                              bit, ``STATUS.MISSES_FROZEN`` read back after each write and
+                                              during a commit, a freeze through a commit under traffic that
+                                              moves two ports between the fields, freezes and thaws while
+                                              every result misses (the freeze and thaw assertions), a thaw
+                                              while a commit of eight stash moves runs, a freeze and a thaw
+                                              held behind commits, and a freeze cleared by the core reset,
+                                              after which counting resumes.
 ===================================== ======= ===============================================================
 
-Together the runs take 12 to 18 s, as the load of the machine varies.
+Together the runs take 12 to 20 s, as the load of the machine varies.
 Findings are those of the design review of the plan. ``+seed=N`` changes
 the draw of every run, ``+trace`` prints each register access, and
 ``+clk_scale=N`` stretches the core clock period by N.
@@ -121,7 +130,8 @@
 register reads                        equal to the model. A table row in a commit's change list may give
                                       the row before, after prepare or after retire. ``MULTI_HIT`` and
                                       both fields of ``MISS_COUNT`` lie between the counts that the
-                                      windows of the last clear and of the read allow.
+                                      windows of the last clear, of the last freeze or thaw and of the
+                                      read allow.
 control outputs                       never unknown once the first reset has acted
 ===================================== ===============================================================
 
@@ -226,6 +236,9 @@
                                         both lists give the same result but different fields (a port
                                         that gains or loses a slot on bundle 0), and the flip is not yet
                                         bounded, the miss widens the upper bound of both fields.
+freeze or thaw cut by a core reset      not written by the bench. The model clears ``MISSES_FROZEN`` at
+                                        every core reset, so a held write performed again after
+                                        initialization would be reported as a mismatch.
 ======================================= ==================================================================
 
 Four-state reset check
@@ -279,6 +292,12 @@
 the interface document gives for an access that the register-port side
 completes. The check now takes either value.
 
+The first version of the thaw during a commit in ``+test=misses`` failed
+with "a lookup from an earlier commit was still unresolved" on the RTL as
+well. The bench restarted its tracking of the flip after any ``CONTROL``
+write that it performed while a commit ran, although only ``COMMIT`` and
+``FLUSH`` are held. Only a write that starts a commit restarts it now.
+
 Mutants
 =======
 
@@ -306,3 +325,15 @@
 register block's assertion, and a copy that chooses the field by bundle 0
 instead of the slot-found bit fails it on the first read after the table
 misses on port 8.
+
+On the release 1.3 RTL the check catches 30 of 30 mutants over all modules
+and 19 of 20 in control logic, with two proved equivalent and two set aside
+by rule. The one left is the SRD survivor. The one mutant drawn in the
+freeze logic inverts the port field's count condition and is caught by the
+``MISS_COUNT`` reads of ``+test=slots``. Copies of the 1.3 RTL in which the
+port field counts while frozen, in which ``FREEZE_MISSES`` wins over
+``THAW_MISSES``, or in which ``MISSES_FROZEN`` has lost its reset, all fail
+``+test=misses`` on ``MISS_COUNT`` or ``STATUS`` reads with the assertions
+switched off. A copy that gates both fields with the state after the
+write's edge, so that a result at the freeze edge is lost, fails the run
+on the register block's freeze-edge assertion.
diff -ruN a/tb/lif_ref_model.sv b/tb/lif_ref_model.sv
--- a/tb/lif_ref_model.sv
+++ b/tb/lif_ref_model.sv
@@ -16,7 +16,7 @@
   localparam int        BANK_ROWS   = 256;
   localparam int        SUBIF_ROWS  = 2048;
   localparam bit [31:0] ID_VALUE    = 32'h4C49_4601;
-  localparam bit [7:0]  REVISION    = 8'h12;
+  localparam bit [7:0]  REVISION    = 8'h13;
   localparam int        COUNT_MAX   = 65535;
 
   localparam bit [11:0] A_ID          = 12'h000;
@@ -42,11 +42,13 @@
   localparam bit [11:0] A_STASH       = 12'h200;
   localparam bit [11:0] A_BANK        = 12'h800;
 
-  localparam bit [4:0] C_COMMIT       = 5'b00001;
-  localparam bit [4:0] C_CLEAR_RESET  = 5'b00010;
-  localparam bit [4:0] C_FLUSH        = 5'b00100;
-  localparam bit [4:0] C_CLEAR_HITS   = 5'b01000;
-  localparam bit [4:0] C_CLEAR_MISSES = 5'b10000;
+  localparam bit [6:0] C_COMMIT        = 7'b0000001;
+  localparam bit [6:0] C_CLEAR_RESET   = 7'b0000010;
+  localparam bit [6:0] C_FLUSH         = 7'b0000100;
+  localparam bit [6:0] C_CLEAR_HITS    = 7'b0001000;
+  localparam bit [6:0] C_CLEAR_MISSES  = 7'b0010000;
+  localparam bit [6:0] C_FREEZE_MISSES = 7'b0100000;
+  localparam bit [6:0] C_THAW_MISSES   = 7'b1000000;
 
   localparam bit [1:0] R_RUNNING  = 2'd0;
   localparam bit [1:0] R_COMPLETE = 2'd1;
@@ -265,6 +267,7 @@
     bit [1:0]  result;
     bit        core_reset_flag;
     bit        stage_error;
+    bit        misses_frozen;
     lif_item_t queue [QUEUES][QUEUE_DEPTH];
     int        count [QUEUES];
 
@@ -314,6 +317,7 @@
       result          = R_ABORTED;
       core_reset_flag = 1;
       stage_error     = 0;
+      misses_frozen   = 0;
       foreach (count[q])
         count[q] = 0;
       item_new0   = '0;
@@ -396,7 +400,7 @@
     // ------------------------------------------------------------
 
     function bit [31:0] status_word(bit [2:0] phase);
-      return {23'h0, stage_error, core_reset_flag, result, phase, epoch};
+      return {22'h0, misses_frozen, stage_error, core_reset_flag, result, phase, epoch};
     endfunction
 
     function bit [3:0] level(int q);
@@ -549,9 +553,14 @@
 
     // Returns the commit outcome: running, aborted, rejected, or 3'd7 for none.
     // The counters' clear bits are left to the bench, which knows their windows.
-    function bit [2:0] control(bit [4:0] bits);
+    // MISSES_FROZEN is kept here for STATUS, and its windows by the bench.
+    function bit [2:0] control(bit [6:0] bits);
       if (bits[1])
         core_reset_flag = 0;
+      if (bits[6])
+        misses_frozen = 0;
+      else if (bits[5])
+        misses_frozen = 1;
       if (bits[2]) begin
         foreach (count[q])
           count[q] = 0;
@@ -673,6 +682,7 @@
     typedef struct {
       realtime edge_time;
       miss_t   kind;
+      bit      maybe;
     } miss_event_t;
 
     miss_event_t events [$];
@@ -681,6 +691,14 @@
     longint      settled  [2];
     longint      possible [2];
 
+    // MISSES_FROZEN before and after the last write that changes it. The
+    // change lands between the request and the acknowledge, and a miss at
+    // that edge counts under the state before it.
+    bit          frozen_before = 0;
+    bit          frozen_after  = 0;
+    realtime     change_from   = 0.0;
+    realtime     change_to     = 0.0;
+
     function new();
       clear(0.0, 0.0);
     endfunction
@@ -689,16 +707,52 @@
       return kind == MISS_EITHER || kind == (field == 0 ? MISS_TABLE : MISS_PORT);
     endfunction
 
-    // A miss older than the last clear's request was taken by it
+    // A miss older than the last clear's request was taken by it. One
+    // inside a freeze or thaw window may or may not count.
     function void add(realtime edge_time, miss_t kind);
       miss_event_t item;
+      bit          frozen;
       if (kind == MISS_NONE || edge_time < clear_from)
         return;
+      item.maybe = 0;
+      if (edge_time < change_from) begin
+        frozen = frozen_before;
+      end else if (edge_time > change_to) begin
+        frozen = frozen_after;
+      end else begin
+        frozen     = frozen_before & frozen_after;
+        item.maybe = frozen_before ^ frozen_after;
+      end
+      if (frozen)
+        return;
       item.edge_time = edge_time;
       item.kind      = kind;
       events.push_back(item);
     endfunction
 
+    // Taken at the request of a CONTROL write. THAW_MISSES wins.
+    function void change_request(bit freeze, bit thaw, realtime when);
+      if (!freeze && !thaw)
+        return;
+      frozen_before = frozen_after;
+      frozen_after  = thaw ? 1'b0 : 1'b1;
+      change_from   = when;
+      change_to     = 1.0e18;
+    endfunction
+
+    function void change_done(realtime when);
+      if (change_to > when)
+        change_to = when;
+    endfunction
+
+    function void core_reset(realtime when);
+      clear(when, when);
+      frozen_before = 0;
+      frozen_after  = 0;
+      change_from   = when;
+      change_to     = when;
+    endfunction
+
     function void clear(realtime from, realtime to);
       miss_event_t keep [$];
       foreach (events[i])
@@ -717,7 +771,7 @@
           if (!may_be(events[i].kind, field))
             continue;
           possible[field]++;
-          if (events[i].kind != MISS_EITHER && events[i].edge_time > clear_to)
+          if (events[i].kind != MISS_EITHER && !events[i].maybe && events[i].edge_time > clear_to)
             settled[field]++;
         end
       events.delete();
@@ -732,7 +786,7 @@
       foreach (events[i]) begin
         if (!may_be(events[i].kind, field))
           continue;
-        if (events[i].kind != MISS_EITHER && events[i].edge_time > clear_to &&
+        if (events[i].kind != MISS_EITHER && !events[i].maybe && events[i].edge_time > clear_to &&
             events[i].edge_time < read_from)
           low++;
         if (events[i].edge_time < read_to)
diff -ruN a/tb/lif_tb.sv b/tb/lif_tb.sv
--- a/tb/lif_tb.sv
+++ b/tb/lif_tb.sv
@@ -695,8 +695,10 @@
     slot_count       = 0;
     resets_at_request = core_resets;
     accesses++;
-    if (write && addr == A_CONTROL)
-      applied = control_request(wdata[4:0], req_time);
+    if (write && addr == A_CONTROL) begin
+      applied = control_request(wdata[6:0], req_time);
+      miss_counter.change_request(wdata[5], wdata[6], req_time);
+    end
     start_scheduled_resets();
 
     forever begin
@@ -795,7 +797,7 @@
 
   // A COMMIT is taken into the model when its request rises, because the
   // flip can come before the acknowledge. Other commands wait for it.
-  function automatic bit control_request(bit [4:0] bits, realtime req_time);
+  function automatic bit control_request(bit [6:0] bits, realtime req_time);
     bit [2:0] outcome;
     if (!bits[0])
       return 0;
@@ -848,17 +850,20 @@
 
     case (addr)
       A_CONTROL: begin
+        // A write without COMMIT or FLUSH is not held, so it may land
+        // inside a running commit and must leave its tracking alone
         if (!applied) begin
           if (wdata[0] || wdata[2])
             engine_idle_at(ack_time);
-          void'(model.control(wdata[4:0] & ~C_CLEAR_HITS));
-          if (model.commit_busy)
+          if (model.control(wdata[6:0] & ~C_CLEAR_HITS) == {1'b0, R_RUNNING})
             start_commit_tracking(req_time);
         end
         if (wdata[3])
           multi_clear(req_time, ack_time);
         if (wdata[4])
           miss_counter.clear(req_time, ack_time);
+        if (wdata[5] || wdata[6])
+          miss_counter.change_done(ack_time);
         if (data !== 32'h0)
           fail($sformatf("write of CONTROL returned %08h, expected 0", data));
       end
@@ -930,9 +935,10 @@
       return;
     end
 
-    if (data[31:9] != 0 || data[8] != model.stage_error || data[7] != model.core_reset_flag)
-      fail($sformatf("STATUS read %08h during a commit, flags expected %0d %0d",
-                     data, model.stage_error, model.core_reset_flag));
+    if (data[31:10] != 0 || data[9] != model.misses_frozen || data[8] != model.stage_error ||
+        data[7] != model.core_reset_flag)
+      fail($sformatf("STATUS read %08h during a commit, flags expected %0d %0d %0d",
+                     data, model.misses_frozen, model.stage_error, model.core_reset_flag));
     if (phase == 3'd0 && result == R_COMPLETE && epoch == new_epoch) begin
       engine_idle_at(ack_time);
       return;
@@ -1058,7 +1064,7 @@
     multi_maybe    = 0;
     clear_req_time = $realtime;
     clear_ack_time = $realtime;
-    miss_counter.clear($realtime, $realtime);
+    miss_counter.core_reset($realtime);
     changes.delete();
     clear_taken();
   endfunction
@@ -2881,6 +2887,14 @@
     return {16'(port_misses), 16'(table_misses)};
   endfunction
 
+  // STATUS.MISSES_FROZEN, read back against the model and the literal
+  task automatic expect_frozen(bit frozen);
+    bit [31:0] data;
+    read_reg(A_STATUS, data);
+    if (data[9] !== frozen)
+      fail($sformatf("STATUS read %08h, MISSES_FROZEN expected %0d", data, frozen));
+  endtask
+
   // Fresh copies of one pattern, drained before the counters are read
   task automatic send_descriptors(bit [63:0] desc, int count);
     for (int i = 0; i < count; i++)
@@ -2911,10 +2925,12 @@
     bit [63:0] multi_desc;
     bit [33:0] key;
     bit [10:0] pointer;
+    bit [31:0] frozen_count;
+    int        stash_entries [8];
     int        vid;
 
     bring_up();
-    expect_reg(A_CONFIG, {8'h12, 12'h0, 4'd8, 2'b00, 6'(stash_depth)});
+    expect_reg(A_CONFIG, {8'h13, 12'h0, 4'd8, 2'b00, 6'(stash_depth)});
 
     // Port 8 on bundle 0, with one key for outer VID 77
     setup_ports(8);
@@ -3001,6 +3017,153 @@
     send_descriptors(tag_descriptor(7, 0, 12'h0, 0, 12'h0), 4);
     expect_reg(A_MISS_COUNT, miss_word(3, 4));
 
+    // FREEZE_MISSES stops both fields and THAW_MISSES starts them again
+    write_reg(A_CONTROL, C_FREEZE_MISSES);
+    expect_frozen(1);
+    send_descriptors(table_miss, 3);
+    send_descriptors(port_miss, 2);
+    send_descriptors(zero_hit, 1);
+    expect_reg(A_MISS_COUNT, miss_word(3, 4));
+    write_reg(A_CONTROL, C_FREEZE_MISSES);
+    expect_frozen(1);
+    write_reg(A_CONTROL, C_THAW_MISSES);
+    expect_frozen(0);
+    send_descriptors(table_miss, 2);
+    send_descriptors(port_miss, 1);
+    expect_reg(A_MISS_COUNT, miss_word(5, 5));
+    write_reg(A_CONTROL, C_THAW_MISSES);
+    expect_frozen(0);
+    send_descriptors(port_miss, 1);
+    expect_reg(A_MISS_COUNT, miss_word(5, 6));
+
+    // Both bits in one write thaw, from either state
+    write_reg(A_CONTROL, C_FREEZE_MISSES);
+    write_reg(A_CONTROL, C_FREEZE_MISSES | C_THAW_MISSES);
+    expect_frozen(0);
+    send_descriptors(table_miss, 1);
+    expect_reg(A_MISS_COUNT, miss_word(6, 6));
+    write_reg(A_CONTROL, C_FREEZE_MISSES | C_THAW_MISSES);
+    expect_frozen(0);
+    send_descriptors(port_miss, 1);
+    expect_reg(A_MISS_COUNT, miss_word(6, 7));
+
+    // CLEAR_MISSES clears while frozen, and neither it nor the other
+    // commands end the freeze
+    write_reg(A_CONTROL, C_FREEZE_MISSES);
+    write_reg(A_CONTROL, C_CLEAR_MISSES);
+    expect_reg(A_MISS_COUNT, 32'h0);
+    expect_frozen(1);
+    send_descriptors(table_miss, 2);
+    send_descriptors(port_miss, 2);
+    expect_reg(A_MISS_COUNT, 32'h0);
+    write_reg(A_CONTROL, C_CLEAR_HITS | C_CLEAR_RESET | C_FLUSH);
+    expect_frozen(1);
+    write_reg(A_CONTROL, C_CLEAR_MISSES | C_THAW_MISSES);
+    expect_frozen(0);
+    send_descriptors(port_miss, 1);
+    expect_reg(A_MISS_COUNT, miss_word(0, 1));
+    write_reg(A_CONTROL, C_CLEAR_MISSES | C_FREEZE_MISSES);
+    expect_frozen(1);
+    send_descriptors(table_miss, 1);
+    expect_reg(A_MISS_COUNT, 32'h0);
+
+    // Frozen through a commit under traffic. Port 11 gains a slot on
+    // bundle 0 and port 9 loses its own, so both change field at the flip.
+    void'(stage_map(11, 1, map_entry(8'h00, 12'd0, 0, 8'h00)));
+    void'(stage_map(9, 0, '0));
+    focus_descs = '{table_miss, port_miss, zero_hit,
+                    tag_descriptor(9, 1, 12'd78, 0, 12'h0),
+                    tag_descriptor(11, 1, 12'd78, 0, 12'h0)};
+    focus_percent = 100;
+    traffic       = TRAFFIC_POOL;
+    push_changes();
+    changes.delete();
+    clear_taken();
+    write_reg(A_CONTROL, C_COMMIT);
+    expect_reg(A_MISS_COUNT, 32'h0);
+    wait_commit();
+    run_cycles(50);
+    expect_reg(A_MISS_COUNT, 32'h0);
+    expect_frozen(1);
+
+    // Thaw and freeze edges while every result misses, in either
+    // field (the register block's assertions)
+    focus_descs = '{table_miss, port_miss, tag_descriptor(9, 1, 12'd78, 0, 12'h0),
+                    tag_descriptor(11, 1, 12'd78, 0, 12'h0)};
+    for (int i = 0; i < 4; i++) begin
+      run_cycles(5 + 4 * i);
+      write_reg(A_CONTROL, C_THAW_MISSES);
+      check_model_reg(A_MISS_COUNT);
+      run_cycles(3 + 5 * i);
+      write_reg(A_CONTROL, C_FREEZE_MISSES);
+      check_model_reg(A_MISS_COUNT);
+      check_model_reg(A_STATUS);
+    end
+    focus_percent = 0;
+    drain();
+    read_reg(A_MISS_COUNT, frozen_count);
+    send_descriptors(table_miss, 2);
+    send_descriptors(port_miss, 2);
+    expect_reg(A_MISS_COUNT, frozen_count);
+    write_reg(A_CONTROL, C_THAW_MISSES);
+    send_descriptors(tag_descriptor(11, 1, 12'd78, 0, 12'h0), 1);
+    send_descriptors(tag_descriptor(9, 1, 12'd78, 0, 12'h0), 2);
+    expect_reg(A_MISS_COUNT, frozen_count + miss_word(1, 2));
+
+    // Thawed while a commit runs, as the write is not held. Eight stash
+    // entries move, with two writes in each phase, so that the commit
+    // outlasts the write that follows it.
+    new_pointer(pointer);
+    for (int k = 0; k < 8; k++) begin
+      stash_entries[k] = free_stash_entry();
+      void'(stage_stash_add(stash_entries[k], make_key(8'h11, 1, 12'(400 + k), 0, 12'h0), pointer));
+    end
+    apply_changes();
+    for (int k = 0; k < 8; k++) begin
+      lif_item_t item = empty_item();
+      item.old_present = 1;
+      item.old_place   = stash_entries[k];
+      item.old_entry   = model.current.stash[stash_entries[k]][44:0];
+      taken_stash[stash_entries[k]] = 1;
+      item.new_present = 1;
+      item.new_place   = free_stash_entry();
+      item.new_entry   = item.old_entry;
+      taken_stash[item.new_place] = 1;
+      stage(9, item);
+    end
+    void'(stage_map(9, 1, map_entry(8'h00, 12'd0, 0, 8'h00)));
+    push_changes();
+    changes.delete();
+    clear_taken();
+    focus_percent = 100;
+    traffic       = TRAFFIC_POOL;
+    write_reg(A_CONTROL, C_FREEZE_MISSES);
+    write_reg(A_CONTROL, C_COMMIT);
+    write_reg(A_CONTROL, C_THAW_MISSES);
+    wait_commit();
+    check_model_reg(A_MISS_COUNT);
+
+    // Frozen and thawed by writes held behind commits
+    void'(stage_map(9, 0, '0));
+    push_changes();
+    changes.delete();
+    clear_taken();
+    write_reg(A_CONTROL, C_COMMIT);
+    write_reg(A_CONTROL, C_COMMIT | C_FREEZE_MISSES);
+    read_reg(A_MISS_COUNT, frozen_count);
+    expect_frozen(1);
+    expect_reg(A_MISS_COUNT, frozen_count);
+    write_reg(A_CONTROL, C_COMMIT);
+    write_reg(A_CONTROL, C_COMMIT | C_THAW_MISSES);
+    expect_frozen(0);
+    wait_commit();
+    focus_percent = 0;
+    drain();
+    check_model_reg(A_MISS_COUNT);
+
+    write_reg(A_CONTROL, C_CLEAR_MISSES);
+    send_descriptors(port_miss, 4);
+
     // Saturation, one field at a time
     virus_desc = '{table_miss, table_miss};
     traffic    = TRAFFIC_VIRUS;
@@ -3011,9 +3174,13 @@
     drain();
     expect_reg(A_MISS_COUNT, 32'hFFFF_FFFF);
 
-    // A core reset clears both fields. The member map is cleared with
-    // them, so the table-miss pattern then counts as a port miss.
+    // A core reset clears both fields and the freeze. The member map is
+    // cleared with them, so the table-miss pattern then counts as a port
+    // miss.
+    write_reg(A_CONTROL, C_FREEZE_MISSES);
+    expect_frozen(1);
     pulse_core_reset(10);
+    expect_reg(A_STATUS, 32'h0000_00C1);
     expect_reg(A_MISS_COUNT, 32'h0);
     write_reg(A_CONTROL, C_CLEAR_RESET);
     send_descriptors(table_miss, 2);
