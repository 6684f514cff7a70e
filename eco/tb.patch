diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -88,9 +88,16 @@
                                               with the core clock slowed so that the commit outlasts the
                                               handshake.
 ``+test=placement``                   0.0 s   Hash rules and placement study (section 7), then a short stream.
+``+test=misses``                      2.1 s   ``MISS_COUNT``: table misses on port 8, which is mapped to bundle
+                                              0, port misses, hits that count nothing, ignored writes, each
+                                              clear bit against the other counter, clears while every result
+                                              misses (the clear-wins assertion), counting through a commit
+                                              and a held ``COMMIT`` with ``CLEAR_MISSES``, saturation of each
+                                              field, the core reset, ``CONFIG`` with ``REVISION`` 0x12
+                                              (findings 14 and 18).
 ===================================== ======= ===============================================================
 
-Together the runs take 10 to 15 s, as the load of the machine varies.
+Together the runs take 12 to 18 s, as the load of the machine varies.
 Findings are those of the design review of the plan. ``+seed=N`` changes
 the draw of every run, ``+trace`` prints each register access, and
 ``+clk_scale=N`` stretches the core clock period by N.
@@ -112,8 +119,9 @@
                                       read data stable while ``cfg_ack`` is high, low between accesses
                                       and during a register-port reset
 register reads                        equal to the model. A table row in a commit's change list may give
-                                      the row before, after prepare or after retire, and ``MULTI_HIT``
-                                      lies between the counts that its request and acknowledge allow.
+                                      the row before, after prepare or after retire. ``MULTI_HIT`` and
+                                      both fields of ``MISS_COUNT`` lie between the counts that the
+                                      windows of the last clear and of the read allow.
 control outputs                       never unknown once the first reset has acted
 ===================================== ===============================================================
 
@@ -214,6 +222,10 @@
 ``COMMIT`` while a commit runs          waits, then commits the queues as they stand, which are empty,
                                         so both lists match and only the epoch moves
 both member-map slots matching          cannot be set up through a commit, so it is not tested
+miss across a commit                    counted in the field of the list that the result shows. Where
+                                        both lists give the same result but different fields (a port
+                                        that gains or loses a slot on bundle 0), and the flip is not yet
+                                        bounded, the miss widens the upper bound of both fields.
 ======================================= ==================================================================
 
 Four-state reset check
@@ -281,3 +293,16 @@
 reset and is never read while its valid and slot flags are low, so the term
 has no effect at any output and no test can show the mutant. It stays
 listed here as a survivor.
+
+On the release 1.2 RTL, with the ECO's patches applied, the check catches
+30 of 30 mutants over all modules and 19 or 20 of 20 in control logic, with
+two proved equivalent. The one it may leave is the SRD survivor above. Its
+analysis set it aside by rule in one run and did not finish in another, on
+a loaded machine, so it stayed a survivor there. The two drawn
+in the miss logic (``table_miss`` and ``port_miss`` held low) are caught
+by the ``MISS_COUNT`` reads of ``+test=slots``. The check leaves out
+assertions, so it cannot draw a swap of the clear and the count. Copies of
+the patched RTL with that swap in either field fail ``+test=misses`` on the
+register block's assertion, and a copy that chooses the field by bundle 0
+instead of the slot-found bit fails it on the first read after the table
+misses on port 8.
diff -ruN a/tb/lif_ref_model.sv b/tb/lif_ref_model.sv
--- a/tb/lif_ref_model.sv
+++ b/tb/lif_ref_model.sv
@@ -16,6 +16,8 @@
   localparam int        BANK_ROWS   = 256;
   localparam int        SUBIF_ROWS  = 2048;
   localparam bit [31:0] ID_VALUE    = 32'h4C49_4601;
+  localparam bit [7:0]  REVISION    = 8'h12;
+  localparam int        COUNT_MAX   = 65535;
 
   localparam bit [11:0] A_ID          = 12'h000;
   localparam bit [11:0] A_CONTROL     = 12'h001;
@@ -24,6 +26,7 @@
   localparam bit [11:0] A_LEVEL0      = 12'h004;
   localparam bit [11:0] A_LEVEL1      = 12'h005;
   localparam bit [11:0] A_CONFIG      = 12'h006;
+  localparam bit [11:0] A_MISS_COUNT  = 12'h007;
   localparam bit [11:0] A_ITEM_NEW0   = 12'h010;
   localparam bit [11:0] A_ITEM_NEW1   = 12'h011;
   localparam bit [11:0] A_ITEM_OLD0   = 12'h012;
@@ -39,10 +42,11 @@
   localparam bit [11:0] A_STASH       = 12'h200;
   localparam bit [11:0] A_BANK        = 12'h800;
 
-  localparam bit [3:0] C_COMMIT      = 4'b0001;
-  localparam bit [3:0] C_CLEAR_RESET = 4'b0010;
-  localparam bit [3:0] C_FLUSH       = 4'b0100;
-  localparam bit [3:0] C_CLEAR_HITS  = 4'b1000;
+  localparam bit [4:0] C_COMMIT       = 5'b00001;
+  localparam bit [4:0] C_CLEAR_RESET  = 5'b00010;
+  localparam bit [4:0] C_FLUSH        = 5'b00100;
+  localparam bit [4:0] C_CLEAR_HITS   = 5'b01000;
+  localparam bit [4:0] C_CLEAR_MISSES = 5'b10000;
 
   localparam bit [1:0] R_RUNNING  = 2'd0;
   localparam bit [1:0] R_COMPLETE = 2'd1;
@@ -77,8 +81,12 @@
     lif_result_t result;
     int          match_count;
     int          winner;
+    bit          slot_found;
   } lif_lookup_t;
 
+  // MISS_EITHER: a table miss or a port miss, with no way to tell which
+  typedef enum int {MISS_NONE, MISS_TABLE, MISS_PORT, MISS_EITHER} miss_t;
+
   typedef struct packed {
     bit        new_present;
     bit [7:0]  new_place;
@@ -116,6 +124,12 @@
     return slot[31] && (slot[30:29] == 2'd0 || slot[30:29] == epoch);
   endfunction
 
+  function automatic miss_t miss_kind(lif_lookup_t view);
+    if (!view.slot_found)
+      return MISS_PORT;
+    return view.result.hit ? MISS_NONE : MISS_TABLE;
+  endfunction
+
   function automatic bit [33:0] form_key(bit [63:0] desc, bit [31:0] slot);
     bit        outer     = desc[6];
     bit [11:0] outer_vid = desc[19:8];
@@ -328,8 +342,9 @@
       bit [10:0]   pointer;
       bit          found = 0;
 
-      answer.match_count     = 0;
+      answer.match_count = 0;
       answer.winner      = -1;
+      answer.slot_found  = 0;
       answer.result.meta = desc[63:32];
       answer.result.hit  = 0;
       answer.result.data = '0;
@@ -341,6 +356,7 @@
       else
         return answer;
 
+      answer.slot_found = 1;
       key = form_key(desc, slot);
       answer.result.data[7:0] = slot[28:21];
 
@@ -418,7 +434,7 @@
         A_STATUS:      return status_word(3'd0);
         A_LEVEL0:      return level_word(0);
         A_LEVEL1:      return level_word(1);
-        A_CONFIG:      return {20'h0, 4'(QUEUE_DEPTH), 2'b00, 6'(stash_depth)};
+        A_CONFIG:      return {REVISION, 12'h0, 4'(QUEUE_DEPTH), 2'b00, 6'(stash_depth)};
         A_ITEM_NEW0:   return item_new0;
         A_ITEM_NEW1:   return item_new1;
         A_ITEM_OLD0:   return item_old0;
@@ -531,8 +547,9 @@
     // Commands and commit
     // ------------------------------------------------------------
 
-    // Returns the commit outcome: running, aborted, rejected, or 3'd7 for none
-    function bit [2:0] control(bit [3:0] bits);
+    // Returns the commit outcome: running, aborted, rejected, or 3'd7 for none.
+    // The counters' clear bits are left to the bench, which knows their windows.
+    function bit [2:0] control(bit [4:0] bits);
       if (bits[1])
         core_reset_flag = 0;
       if (bits[2]) begin
@@ -642,6 +659,92 @@
     endfunction
   endclass
 
+  // ================================================================
+  // Miss counters
+  // ================================================================
+
+  // MISS_COUNT as the register port sees it. A miss counts at the clk edge
+  // of its result, but a clear lands somewhere between the request and the
+  // acknowledge of its write, and a read samples somewhere in its own
+  // window, so a read is checked against bounds. Events are folded into
+  // totals only while no access is open, because an open clear could still
+  // take them.
+  class lif_miss_count;
+    typedef struct {
+      realtime edge_time;
+      miss_t   kind;
+    } miss_event_t;
+
+    miss_event_t events [$];
+    realtime     clear_from = 0.0;
+    realtime     clear_to   = 0.0;
+    longint      settled  [2];
+    longint      possible [2];
+
+    function new();
+      clear(0.0, 0.0);
+    endfunction
+
+    static function bit may_be(miss_t kind, int field);
+      return kind == MISS_EITHER || kind == (field == 0 ? MISS_TABLE : MISS_PORT);
+    endfunction
+
+    // A miss older than the last clear's request was taken by it
+    function void add(realtime edge_time, miss_t kind);
+      miss_event_t item;
+      if (kind == MISS_NONE || edge_time < clear_from)
+        return;
+      item.edge_time = edge_time;
+      item.kind      = kind;
+      events.push_back(item);
+    endfunction
+
+    function void clear(realtime from, realtime to);
+      miss_event_t keep [$];
+      foreach (events[i])
+        if (events[i].edge_time > from)
+          keep.push_back(events[i]);
+      events     = keep;
+      clear_from = from;
+      clear_to   = to;
+      settled    = '{0, 0};
+      possible   = '{0, 0};
+    endfunction
+
+    function void fold();
+      foreach (events[i])
+        for (int field = 0; field < 2; field++) begin
+          if (!may_be(events[i].kind, field))
+            continue;
+          possible[field]++;
+          if (events[i].kind != MISS_EITHER && events[i].edge_time > clear_to)
+            settled[field]++;
+        end
+      events.delete();
+    endfunction
+
+    // Field 0 holds table misses and field 1 port misses. Pending counts
+    // the lookups still in flight that could land in the field.
+    function void bounds(int field, realtime read_from, realtime read_to, int pending,
+                         output longint low, output longint high);
+      low  = settled[field];
+      high = possible[field] + pending;
+      foreach (events[i]) begin
+        if (!may_be(events[i].kind, field))
+          continue;
+        if (events[i].kind != MISS_EITHER && events[i].edge_time > clear_to &&
+            events[i].edge_time < read_from)
+          low++;
+        if (events[i].edge_time < read_to)
+          high++;
+      end
+      if (low > COUNT_MAX)
+        low = COUNT_MAX;
+      if (high > COUNT_MAX)
+        high = COUNT_MAX;
+    endfunction
+  endclass
+
   // ================================================================
   // Hash placement study
   // ================================================================
diff -ruN a/tb/lif_tb.sv b/tb/lif_tb.sv
--- a/tb/lif_tb.sv
+++ b/tb/lif_tb.sv
@@ -178,6 +178,9 @@
   longint      multi_maybe    = 0;
   longint      multi_total    = 0;
 
+  // Miss counter bounds, on the same windows
+  lif_miss_count miss_counter;
+
   // Loop bounds held in variables, so that Verilator keeps these loops
   // rolled instead of copying their bodies at every inlined call
   int          map_rows    = MAP_ROWS;
@@ -410,6 +413,35 @@
       stash_hits[seen.winner - 8]++;
     if (seen.match_count > 1)
       note_multi(item.accept_time, $realtime);
+    note_miss(item, old_ok, new_ok);
+  endfunction
+
+  // Across a commit both lists may explain a result and differ only in the
+  // field it counts in. It is then placed by what is known of the flip, or
+  // left open.
+  function automatic void note_miss(expect_t item, bit old_ok, bit new_ok);
+    miss_t old_kind = miss_kind(item.old_view);
+    miss_t new_kind = miss_kind(item.new_view);
+    miss_t kind     = old_kind;
+
+    if (item.dual) begin
+      if (new_ok && !old_ok)
+        kind = new_kind;
+      else if (!new_ok && !old_ok)
+        kind = MISS_NONE;
+      else if (new_ok && old_kind != new_kind) begin
+        if (item.accept_time <= old_until)
+          kind = old_kind;
+        else if (first_new_time < NEVER || item.accept_time > new_after)
+          kind = new_kind;
+        else
+          kind = MISS_EITHER;
+      end
+    end
+
+    miss_counter.add($realtime - period_ns / 2.0, kind);
+    if (miss_counter.events.size() > 256 && !access_active)
+      miss_counter.fold();
   endfunction
 
   // ----------------------------------------------------------------
@@ -664,7 +696,7 @@
     resets_at_request = core_resets;
     accesses++;
     if (write && addr == A_CONTROL)
-      applied = control_request(wdata[3:0], req_time);
+      applied = control_request(wdata[4:0], req_time);
     start_scheduled_resets();
 
     forever begin
@@ -763,7 +795,7 @@
 
   // A COMMIT is taken into the model when its request rises, because the
   // flip can come before the acknowledge. Other commands wait for it.
-  function automatic bit control_request(bit [3:0] bits, realtime req_time);
+  function automatic bit control_request(bit [4:0] bits, realtime req_time);
     bit [2:0] outcome;
     if (!bits[0])
       return 0;
@@ -819,12 +851,14 @@
         if (!applied) begin
           if (wdata[0] || wdata[2])
             engine_idle_at(ack_time);
-          void'(model.control(wdata[3:0] & ~C_CLEAR_HITS));
+          void'(model.control(wdata[4:0] & ~C_CLEAR_HITS));
           if (model.commit_busy)
             start_commit_tracking(req_time);
         end
         if (wdata[3])
           multi_clear(req_time, ack_time);
+        if (wdata[4])
+          miss_counter.clear(req_time, ack_time);
         if (data !== 32'h0)
           fail($sformatf("write of CONTROL returned %08h, expected 0", data));
       end
@@ -852,6 +886,7 @@
     case (addr)
       A_STATUS: check_status(data, req_time, ack_time);
       A_MULTI_HIT: check_multi(data, req_time, ack_time);
+      A_MISS_COUNT: check_misses(data, req_time, ack_time);
       A_LEVEL0, A_LEVEL1: begin
         value = model.level_word(addr == A_LEVEL0 ? 0 : 1);
         if (model.commit_busy) begin
@@ -978,6 +1013,31 @@
       fail($sformatf("MULTI_HIT read %0d, expected %0d to %0d", data, low, high));
   endfunction
 
+  // ----------------------------------------------------------------
+  // MISS_COUNT bounds
+  // ----------------------------------------------------------------
+
+  // Lookups still in flight may land before the read samples
+  function automatic void check_misses(bit [31:0] data, realtime req_time, realtime ack_time);
+    int     pending [2] = '{0, 0};
+    longint low     [2];
+    longint high    [2];
+
+    foreach (expected[i]) begin
+      miss_t old_kind = miss_kind(expected[i].old_view);
+      miss_t new_kind = expected[i].dual ? miss_kind(expected[i].new_view) : old_kind;
+      for (int field = 0; field < 2; field++)
+        if (lif_miss_count::may_be(old_kind, field) || lif_miss_count::may_be(new_kind, field))
+          pending[field]++;
+    end
+
+    for (int field = 0; field < 2; field++)
+      miss_counter.bounds(field, req_time, ack_time, pending[field], low[field], high[field]);
+    if (data[15:0] < low[0] || data[15:0] > high[0] || data[31:16] < low[1] || data[31:16] > high[1])
+      fail($sformatf("MISS_COUNT read %08h, expected table misses %0d to %0d and port misses %0d to %0d",
+                     data, low[0], high[0], low[1], high[1]));
+  endfunction
+
   // ================================================================
   // Resets
   // ================================================================
@@ -998,6 +1058,7 @@
     multi_maybe    = 0;
     clear_req_time = $realtime;
     clear_ack_time = $realtime;
+    miss_counter.clear($realtime, $realtime);
     changes.delete();
     clear_taken();
   endfunction
@@ -1052,7 +1113,7 @@
     expect_reg(A_STATUS, 32'h0000_00C1);
     expect_reg(A_ID, ID_VALUE);
     read_raw(A_CONFIG, data);
-    if (data[31:12] != 0 || data[11:8] != QUEUE_DEPTH || data[7:6] != 0 ||
+    if (data[31:24] != REVISION || data[23:12] != 0 || data[11:8] != QUEUE_DEPTH || data[7:6] != 0 ||
         data[5:0] < 16 || data[5:0] > STASH_MAX)
       fail($sformatf("CONFIG read %08h", data));
     else if (data[5:0] != STASH_DEPTH)
@@ -1420,6 +1481,7 @@
     check_model_reg(A_LEVEL0);
     check_model_reg(A_LEVEL1);
     check_model_reg(A_MULTI_HIT);
+    check_model_reg(A_MISS_COUNT);
   endtask
 
   // ================================================================
@@ -1930,12 +1992,14 @@
     write_reg(A_CONFIG, 32'h0);
     write_reg(A_STATUS, 32'hFFFF_FFFF);
     write_reg(A_MULTI_HIT, 32'hFFFF_FFFF);
+    write_reg(A_MISS_COUNT, 32'hFFFF_FFFF);
     write_reg(A_LEVEL0, 32'hFFFF_FFFF);
     write_reg(A_MAP + 12'd2, 32'hFFFF_FFFF);
     write_reg(A_BANK | 12'h1FF, 32'hFFFF_FFFF);
     write_reg(A_STASH + 12'd1, 32'hFFFF_FFFF);
     expect_reg(A_ID, ID_VALUE);
     check_model_reg(A_CONFIG);
+    check_model_reg(A_MISS_COUNT);
     check_model_reg(A_MAP + 12'd2);
     check_model_reg(A_BANK | 12'h1FF);
     check_model_reg(A_STASH + 12'd1);
@@ -1950,7 +2014,7 @@
     write_subif(pointer, random_attributes());
 
     // Addresses that the register map does not give read 0
-    unmapped = '{12'h007, 12'h00F, 12'h015, 12'h01F, 12'h028, 12'h0FF, 12'h180,
+    unmapped = '{12'h008, 12'h00F, 12'h015, 12'h01F, 12'h028, 12'h0FF, 12'h180,
                  12'h1FF, 12'h260, 12'h3FF, 12'h7FF};
     foreach (unmapped[i]) begin
       write_reg(unmapped[i], 32'hFFFF_FFFF);
@@ -2155,6 +2219,10 @@
     run_cycles(300);
     write_reg(A_CONTROL, C_CLEAR_HITS | C_CLEAR_RESET);
     check_model_reg(A_MULTI_HIT);
+    check_model_reg(A_MISS_COUNT);
+    write_reg(A_CONTROL, C_CLEAR_MISSES | C_FLUSH);
+    check_model_reg(A_MISS_COUNT);
+    check_model_reg(A_MULTI_HIT);
     drain();
     check_idle_registers();
   endtask
@@ -2168,6 +2236,7 @@
     check_model_reg(A_LEVEL0);
     check_model_reg(A_LEVEL1);
     check_model_reg(A_MULTI_HIT);
+    check_model_reg(A_MISS_COUNT);
     for (int a = 0; a < bank_count; a++)
       check_model_reg(A_ITEM_NEW0 + 12'(a));
     for (int a = 0; a < bank_count; a++)
@@ -2804,6 +2873,153 @@
     check_model_reg(A_STATUS);
   endtask
 
+  // ----------------------------------------------------------------
+  // Miss counters
+  // ----------------------------------------------------------------
+
+  function automatic bit [31:0] miss_word(int table_misses, int port_misses);
+    return {16'(port_misses), 16'(table_misses)};
+  endfunction
+
+  // Fresh copies of one pattern, drained before the counters are read
+  task automatic send_descriptors(bit [63:0] desc, int count);
+    for (int i = 0; i < count; i++)
+      script.push_back(refresh(desc));
+    drain();
+  endtask
+
+  // Clears written while every result misses, so that some clear edge
+  // meets a count of the field that the pattern drives
+  task automatic clear_under_misses(bit [63:0] desc);
+    focus_descs   = '{desc};
+    focus_percent = 100;
+    traffic       = TRAFFIC_POOL;
+    for (int i = 0; i < 4; i++) begin
+      run_cycles(7 + 3 * i);
+      write_reg(A_CONTROL, C_CLEAR_MISSES);
+      check_model_reg(A_MISS_COUNT);
+    end
+    focus_percent = 0;
+    drain();
+    check_model_reg(A_MISS_COUNT);
+  endtask
+
+  task automatic test_misses();
+    bit [63:0] table_miss;
+    bit [63:0] port_miss;
+    bit [63:0] zero_hit;
+    bit [63:0] multi_desc;
+    bit [33:0] key;
+    bit [10:0] pointer;
+    int        vid;
+
+    bring_up();
+    expect_reg(A_CONFIG, {8'h12, 12'h0, 4'd8, 2'b00, 6'(stash_depth)});
+
+    // Port 8 on bundle 0, with one key for outer VID 77
+    setup_ports(8);
+    void'(stage_map(8, 1, map_entry(8'h00, 12'd0, 0, 8'h5A)));
+    apply_changes();
+    install_key_anywhere(make_key(8'h00, 1, 12'd77, 0, 12'h0));
+    apply_changes();
+    table_miss = tag_descriptor(8, 1, 12'd78, 0, 12'h0);
+    port_miss  = tag_descriptor(40, 1, 12'd77, 0, 12'h0);
+    zero_hit   = tag_descriptor(8, 1, 12'd77, 0, 12'h0);
+    expect_reg(A_MISS_COUNT, 32'h0);
+
+    // Table misses on bundle 0, port misses and hits
+    send_descriptors(table_miss, 5);
+    expect_reg(A_MISS_COUNT, miss_word(5, 0));
+    send_descriptors(port_miss, 3);
+    expect_reg(A_MISS_COUNT, miss_word(5, 3));
+    send_descriptors(zero_hit, 4);
+    expect_reg(A_MISS_COUNT, miss_word(5, 3));
+    if (hits != 4)
+      fail($sformatf("%0d hits on port 8, expected 4", hits));
+
+    // Writes are ignored
+    write_reg(A_MISS_COUNT, 32'hFFFF_FFFF);
+    expect_reg(A_MISS_COUNT, miss_word(5, 3));
+
+    // Each clear bit leaves the other counter alone
+    vid = 79;
+    do begin
+      key = make_key(8'h00, 1, 12'(vid), 0, 12'h0);
+      vid++;
+    end while (!bank_free(0, bank_index(0, key)) || !bank_free(1, bank_index(1, key)));
+    for (int b = 0; b < 2; b++) begin
+      new_pointer(pointer);
+      void'(stage_bank_add(b, key, pointer));
+    end
+    apply_changes();
+    pool_keys.push_back(key);
+    multi_desc = tag_descriptor(8, 1, key[24:13], 0, 12'h0);
+    send_descriptors(multi_desc, 3);
+    expect_reg(A_MULTI_HIT, 32'd3);
+    write_reg(A_CONTROL, C_CLEAR_MISSES);
+    expect_reg(A_MISS_COUNT, 32'h0);
+    expect_reg(A_MULTI_HIT, 32'd3);
+    send_descriptors(table_miss, 2);
+    send_descriptors(port_miss, 1);
+    write_reg(A_CONTROL, C_CLEAR_HITS);
+    expect_reg(A_MULTI_HIT, 32'd0);
+    expect_reg(A_MISS_COUNT, miss_word(2, 1));
+
+    // Clear and count at one edge, in each field
+    clear_under_misses(table_miss);
+    clear_under_misses(port_miss);
+
+    // Counting through a commit. Port 9 gets a slot on bundle 0, port 10
+    // one on bundle 0x11 with a key, and port 7 loses its slot.
+    install_key_anywhere(make_key(8'h11, 1, 12'd300, 0, 12'h0));
+    void'(stage_map(9, 1, map_entry(8'h00, 12'd0, 0, 8'h00)));
+    void'(stage_map(10, 1, map_entry(8'h11, 12'd0, 0, 8'h00)));
+    void'(stage_map(7, 0, '0));
+    focus_descs = '{table_miss, port_miss, zero_hit,
+                    tag_descriptor(9, 1, 12'd78, 0, 12'h0),
+                    tag_descriptor(10, 1, 12'd300, 0, 12'h0),
+                    tag_descriptor(7, 0, 12'h0, 0, 12'h0)};
+    focus_percent = 100;
+    traffic       = TRAFFIC_POOL;
+    push_changes();
+    changes.delete();
+    clear_taken();
+    write_reg(A_CONTROL, C_COMMIT);
+    write_reg(A_CONTROL, C_COMMIT | C_CLEAR_MISSES);
+    check_model_reg(A_MISS_COUNT);
+    wait_commit();
+    run_cycles(50);
+    check_model_reg(A_MISS_COUNT);
+    focus_percent = 0;
+    drain();
+    check_model_reg(A_MISS_COUNT);
+
+    // The new list, counted exactly
+    write_reg(A_CONTROL, C_CLEAR_MISSES);
+    send_descriptors(tag_descriptor(9, 1, 12'd78, 0, 12'h0), 3);
+    send_descriptors(tag_descriptor(10, 1, 12'd300, 0, 12'h0), 2);
+    send_descriptors(tag_descriptor(7, 0, 12'h0, 0, 12'h0), 4);
+    expect_reg(A_MISS_COUNT, miss_word(3, 4));
+
+    // Saturation, one field at a time
+    virus_desc = '{table_miss, table_miss};
+    traffic    = TRAFFIC_VIRUS;
+    run_cycles(COUNT_MAX + 100);
+    expect_reg(A_MISS_COUNT, miss_word(COUNT_MAX, 4));
+    virus_desc = '{port_miss, port_miss};
+    run_cycles(COUNT_MAX + 100);
+    drain();
+    expect_reg(A_MISS_COUNT, 32'hFFFF_FFFF);
+
+    // A core reset clears both fields. The member map is cleared with
+    // them, so the table-miss pattern then counts as a port miss.
+    pulse_core_reset(10);
+    expect_reg(A_MISS_COUNT, 32'h0);
+    write_reg(A_CONTROL, C_CLEAR_RESET);
+    send_descriptors(table_miss, 2);
+    expect_reg(A_MISS_COUNT, miss_word(0, 2));
+  endtask
+
   // ================================================================
   // Run selection
   // ================================================================
@@ -2814,6 +3030,7 @@
     trace = $test$plusargs("trace");
     rng   = new(64'(seed) * 64'd7919 + 64'd17);
     model = new(64'(seed));
+    miss_counter = new();
     foreach (winner_hits[i])
       winner_hits[i] = 0;
     foreach (stash_hits[i])
@@ -2835,6 +3052,7 @@
       "cfg_reset":  fork test_cfg_reset();  join
       "vlans":      fork test_vlans();      join
       "held":       fork test_held();       join
+      "misses":     fork test_misses();     join
       default:      fail($sformatf("unknown test %s", test_name));
     endcase
     drain();
