`timescale 1ns/1ps

// ==================================================================
// lif_tb.sv    Bowness-LIF self-checking top-level testbench
// ==================================================================

module lif_tb;
  import lif_ref_model_pkg::*;

  // ================================================================
  // Clocks, resets and the block
  // ================================================================

  localparam real CFG_PERIOD_NS = 5.0;
  localparam real CFG_PHASE_NS  = 1.37;
  localparam int  LATENCY_LIMIT = 13;
  localparam int  INIT_MIN      = 128;
  localparam int  INIT_MAX      = 140;
  localparam real NEVER         = 1.0e18;

  real  period_ns = 1.0;
  int   clk_scale = 1;
  logic clk       = 1'b0;
  logic cfg_clk   = 1'b0;
  logic rst_n     = 1'b0;
  logic cfg_rst_n = 1'b0;

  logic        desc_valid = 1'b0;
  logic [63:0] desc_data  = '0;
  logic        desc_ready;
  logic        res_valid;
  logic        res_hit;
  logic [95:0] res_data;
  logic [31:0] res_meta;
  logic        cfg_req    = 1'b0;
  logic        cfg_write  = 1'b0;
  logic [11:0] cfg_addr   = '0;
  logic [31:0] cfg_wdata  = '0;
  logic        cfg_ack;
  logic [31:0] cfg_rdata;
  logic        scan_en    = 1'b0;
  logic [7:0]  scan_in    = '0;
  logic [7:0]  scan_out;

  lif_top dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .desc_valid (desc_valid),
    .desc_data  (desc_data),
    .desc_ready (desc_ready),
    .res_valid  (res_valid),
    .res_hit    (res_hit),
    .res_data   (res_data),
    .res_meta   (res_meta),
    .cfg_clk    (cfg_clk),
    .cfg_rst_n  (cfg_rst_n),
    .cfg_req    (cfg_req),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_ack    (cfg_ack),
    .cfg_rdata  (cfg_rdata),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    if ($value$plusargs("clk_scale=%d", clk_scale))
      period_ns = period_ns * clk_scale;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // The register clock is offset so that its edges never meet those of clk
  initial begin
    #(CFG_PHASE_NS);
    forever #(CFG_PERIOD_NS / 2.0) cfg_clk = ~cfg_clk;
  end

  // ================================================================
  // Bench state
  // ================================================================

  string       test_name = "lookup";
  int unsigned seed      = 1;
  lif_model    model;
  lif_random   rng;
  int          errors    = 0;
  int unsigned cycle     = 0;
  bit          x_check   = 0;
  bit          trace     = 0;
  real         watchdog_ns = 400000.0;

  // Expected results, one per accepted descriptor
  typedef struct {
    int unsigned accept;
    realtime     accept_time;
    bit [63:0]   desc;
    bit          dual;
    int          commit;
    lif_lookup_t old_view;
    lif_lookup_t new_view;
  } expect_t;

  expect_t     expected [$];
  int          latency       = -1;
  longint      accepted      = 0;
  longint      results       = 0;
  longint      hits          = 0;
  longint      winner_hits [MACROS];
  longint      stash_hits  [STASH_MAX];
  longint      misses = 0;

  // Descriptor traffic
  typedef enum int {TRAFFIC_IDLE, TRAFFIC_POOL, TRAFFIC_VIRUS} traffic_t;
  traffic_t    traffic       = TRAFFIC_IDLE;
  int          gap_percent   = 0;
  int          miss_percent  = 10;
  int          focus_percent = 0;
  bit [33:0]   pool_keys   [$];
  bit [63:0]   focus_descs [$];
  bit [63:0]   script     [$];
  bit [63:0]   virus_desc [2];
  bit          virus_phase   = 0;
  bit          offer_taken   = 1;

  // Commit in flight, and where its flip fell in the result stream
  int          commit_id      = 0;
  realtime     old_until      = 0.0;
  realtime     new_after      = NEVER;
  realtime     first_new_time = NEVER;
  realtime     last_old_time  = 0.0;
  int          dual_both      = 0;
  int          dual_old       = 0;
  int          dual_new       = 0;
  int          flips_found    = 0;

  // Core reset
  bit          core_busy      = 1;
  bit          reset_sample   = 0;
  bit          released       = 0;
  int unsigned release_cycle  = 0;
  int          core_resets    = 0;
  realtime     core_reset_time = 0.0;
  int          init_cycles    = 0;

  // Register access in progress and its lookup slot
  bit          access_active    = 0;
  bit          access_write     = 0;
  bit [11:0]   access_addr      = '0;
  realtime     access_req_time  = 0.0;
  bit          access_reset_hit = 0;
  bit          slot_window      = 0;
  bit          slot_cut         = 0;
  int          slot_count       = 0;
  int          last_cut_slots   = 0;
  longint      slot_total       = 0;
  longint      accesses         = 0;
  bit          check_reads      = 1;
  real         core_reset_delay = -1.0;
  int          core_reset_low   = 20;
  real         cfg_reset_delay  = -1.0;
  int          cfg_reset_low    = 4;
  int          cfg_resets       = 0;

  // Multiple-hit counter, kept as bounds because its increments and
  // clears land somewhere inside the request-to-acknowledge window.
  typedef struct {
    realtime accept_time;
    realtime result_time;
  } multi_t;
  multi_t      multi_events [$];
  realtime     clear_req_time = 0.0;
  realtime     clear_ack_time = 0.0;
  longint      multi_settled  = 0;
  longint      multi_maybe    = 0;
  longint      multi_total    = 0;

  // Miss counter bounds, on the same windows
  lif_miss_count miss_counter;

  // Loop bounds held in variables, so that Verilator keeps these loops
  // rolled instead of copying their bodies at every inlined call
  int          map_rows    = MAP_ROWS;
  int          bank_rows   = BANK_ROWS;
  int          stash_depth = STASH_DEPTH;
  int          bank_count  = 4;
  int          queue_depth = QUEUE_DEPTH;

  // Staged change list of the software layer
  typedef struct {
    int        q;
    lif_item_t item;
  } change_t;
  change_t     changes [$];
  bit          taken_bank  [4][BANK_ROWS];
  bit          taken_stash [STASH_MAX];
  bit          taken_map   [MAP_ROWS];
  int          next_subif  = 1;

  // Virus figures. A commit's first write leaves the engine's write
  // register 11 core cycles after the first edge that samples its request.
  // The banks and the stash then write for 16 cycles in each phase, around
  // 13 cycles of flip and drain.
  localparam int POWER_START_CYCLES  = 11;
  localparam int POWER_WINDOW_CYCLES = 45;

  realtime     request_edge = 0.0;
  realtime     power_from   = 0.0;
  realtime     power_to     = 0.0;
  longint      rate_cycles  = 0;
  longint      rate_results = 0;
  bit          rate_window  = 0;

  // ================================================================
  // Reporting
  // ================================================================

  function automatic void fail(string what);
    errors++;
    if (errors <= 60)
      $display("ERROR %0.3f ns cycle %0d test %s: %s", $realtime, cycle, test_name, what);
    else if (errors == 61)
      $display("ERROR further errors are counted but not printed");
  endfunction

  function automatic void note(string what);
    $display("NOTE  %0.3f ns cycle %0d: %s", $realtime, cycle, what);
  endfunction

  function automatic string show(lif_result_t r);
    return $sformatf("hit %0d data %024h meta %08h", r.hit, r.data, r.meta);
  endfunction

  task automatic end_run();
    if (latency < 0)
      fail("no result was seen, so the latency is unknown");
    if (errors == 0 && expected.size() != 0)
      fail($sformatf("%0d accepted descriptors have no result", expected.size()));
    $display("NOTE  %0d descriptors accepted, %0d results, %0d hits, %0d register accesses, %0d slots",
             accepted, results, hits, accesses, slot_total);
    $display("FIGURE latency_cycles %0d", latency < 0 ? 99 : latency);
    if (test_name == "virus") begin
      $display("FIGURE lookup_rate_pct %0d",
               rate_cycles == 0 ? 0 : int'((100 * rate_results) / rate_cycles));
      $display("FIGURE power_from_ns %0.1f", power_from);
      $display("FIGURE power_to_ns %0.1f", power_to);
      $display("FIGURE virus_window_cycles %0d", int'((power_to - power_from) / period_ns));
    end
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  initial begin
    void'($value$plusargs("watchdog_ns=%f", watchdog_ns));
    #1;
    #(watchdog_ns);
    fail($sformatf("watchdog after %0.0f ns", watchdog_ns));
    end_run();
  end

  // ================================================================
  // Lookup side: sampled at the falling edge of clk
  // ================================================================

  // Outputs sampled here hold until the next rising edge, which is the
  // edge they are judged at. Resets are asserted only in the first half
  // of a cycle, so this sample also sees a reset's effect on that edge.
  always @(posedge clk)
    cycle <= cycle + 1;

  always @(negedge clk) begin
    check_unknown_core();
    check_result();
    check_ready();
    drive_descriptor();
    if (rate_window) begin
      rate_cycles++;
      if (res_valid === 1'b1)
        rate_results++;
    end
  end

  function automatic void check_unknown_core();
    if (!x_check)
      return;
    if ($isunknown(desc_ready))
      fail("desc_ready is unknown");
    if ($isunknown(res_valid))
      fail("res_valid is unknown");
    if ($isunknown(res_hit))
      fail("res_hit is unknown");
  endfunction

  // ----------------------------------------------------------------
  // Results
  // ----------------------------------------------------------------

  function automatic void check_result();
    bit valid = (res_valid === 1'b1);
    int age;

    if (!x_check)
      return;

    // A result already on the pins when a core reset asserts may still be taken
    if (reset_sample) begin
      if (valid) begin
        if (expected.size() == 0 || latency < 0 || cycle - expected[0].accept != latency)
          fail("result in the cycle of a core reset that no descriptor was due for");
        else
          compare(expected[0]);
      end
      expected.delete();
      reset_sample = 0;
      return;
    end

    if (core_busy) begin
      if (valid)
        fail("res_valid high during core reset or initialization");
      return;
    end

    if (valid) begin
      if (expected.size() == 0) begin
        fail("res_valid high with no descriptor in flight");
        return;
      end
      age = cycle - expected[0].accept;
      if (latency < 0) begin
        latency = age;
        note($sformatf("latency %0d cycles", latency));
        if (age > LATENCY_LIMIT)
          fail($sformatf("latency %0d cycles is above the limit of %0d", age, LATENCY_LIMIT));
      end else if (age != latency) begin
        fail($sformatf("result after %0d cycles, the block gave others after %0d", age, latency));
      end
      compare(expected.pop_front());
    end else if (expected.size() > 0) begin
      age = cycle - expected[0].accept;
      if ((latency >= 0 && age >= latency) || age > LATENCY_LIMIT) begin
        fail($sformatf("no result for the descriptor %016h accepted at cycle %0d",
                       expected[0].desc, expected[0].accept));
        void'(expected.pop_front());
      end
    end
  endfunction

  function automatic void compare(expect_t item);
    lif_result_t got;
    lif_lookup_t seen;
    bit          old_ok;
    bit          new_ok;

    got.hit  = res_hit;
    got.data = res_data;
    got.meta = res_meta;
    old_ok   = (got == item.old_view.result);
    new_ok   = item.dual && (got == item.new_view.result);
    seen     = item.old_view;
    results++;

    if (!item.dual) begin
      if (!old_ok)
        fail($sformatf("descriptor %016h accepted at cycle %0d: expected %s, got %s",
                       item.desc, item.accept, show(item.old_view.result), show(got)));
    end else if (item.commit != commit_id) begin
      fail("a lookup from an earlier commit was still unresolved");
    end else if (old_ok && new_ok) begin
      dual_both++;
      if (first_new_time < NEVER)
        seen = item.new_view;
    end else if (new_ok) begin
      dual_new++;
      seen = item.new_view;
      if (item.accept_time <= old_until)
        fail($sformatf("descriptor accepted at cycle %0d saw the new list before the flip",
                       item.accept));
      if (first_new_time == NEVER) begin
        first_new_time = item.accept_time;
        flips_found++;
        note($sformatf("commit %0d: first lookup of the new list was accepted at cycle %0d",
                       commit_id, item.accept));
      end
    end else if (old_ok) begin
      dual_old++;
      last_old_time = item.accept_time;
      if (first_new_time < NEVER)
        fail($sformatf("descriptor accepted at cycle %0d saw the old list after a lookup saw the new one",
                       item.accept));
      if (item.accept_time > new_after)
        fail($sformatf("descriptor accepted at cycle %0d saw the old list after the flip was reported",
                       item.accept));
    end else begin
      fail($sformatf("descriptor %016h accepted at cycle %0d across a commit: old list %s, new list %s, got %s",
                     item.desc, item.accept, show(item.old_view.result),
                     show(item.new_view.result), show(got)));
    end

    if (got.hit)
      hits++;
    if (seen.winner < 0)
      misses++;
    else if (seen.winner < MACROS)
      winner_hits[seen.winner]++;
    else
      stash_hits[seen.winner - MACROS]++;
    if (seen.match_count > 1)
      note_multi(item.accept_time, $realtime);
    note_miss(item, old_ok, new_ok);
  endfunction

  // Across a commit both lists may explain a result and differ only in the
  // field it counts in. It is then placed by what is known of the flip, or
  // left open.
  function automatic void note_miss(expect_t item, bit old_ok, bit new_ok);
    miss_t old_kind = miss_kind(item.old_view);
    miss_t new_kind = miss_kind(item.new_view);
    miss_t kind     = old_kind;

    if (item.dual) begin
      if (new_ok && !old_ok)
        kind = new_kind;
      else if (!new_ok && !old_ok)
        kind = MISS_NONE;
      else if (new_ok && old_kind != new_kind) begin
        if (item.accept_time <= old_until)
          kind = old_kind;
        else if (first_new_time < NEVER || item.accept_time > new_after)
          kind = new_kind;
        else
          kind = MISS_EITHER;
      end
    end

    miss_counter.add($realtime - period_ns / 2.0, kind);
    if (miss_counter.events.size() > 256 && !access_active)
      miss_counter.fold();
  endfunction

  // ----------------------------------------------------------------
  // Ready and lookup slots
  // ----------------------------------------------------------------

  function automatic void check_ready();
    int since_release;

    if (!x_check)
      return;

    if (core_busy) begin
      since_release = cycle + 1 - release_cycle;
      if (desc_ready === 1'b1) begin
        if (!released) begin
          fail("desc_ready high while the core is in reset");
        end else begin
          init_cycles = since_release;
          if (since_release < INIT_MIN || since_release > INIT_MAX)
            fail($sformatf("desc_ready rose %0d cycles after the core reset ended, expected %0d to %0d",
                           since_release, INIT_MIN, INIT_MAX));
          core_busy = 0;
          if (access_active)
            slot_count = 0;
        end
      end else if (released && since_release == INIT_MAX + 1) begin
        fail($sformatf("desc_ready still low %0d cycles after the core reset ended", since_release));
      end
      return;
    end

    if (desc_ready !== 1'b1) begin
      if (slot_window && slot_count == 0) begin
        slot_count = 1;
        slot_total++;
        if (access_write && access_addr == A_SUBIF_WRITE)
          model.subif_write();
        if (rate_window)
          fail("desc_ready low inside the throughput window");
      end else if (slot_window) begin
        fail("desc_ready low for a second cycle in one slot access");
      end else begin
        fail("desc_ready low with no slot access in progress");
      end
    end
  endfunction

  // ----------------------------------------------------------------
  // Descriptor driver
  // ----------------------------------------------------------------

  function automatic void drive_descriptor();
    bit        ready = (desc_ready === 1'b1);
    bit        valid;
    bit [63:0] desc;

    if (offer_taken || !desc_valid) begin
      next_offer(valid, desc);
      desc_valid = valid;
      desc_data  = desc;
    end
    offer_taken = desc_valid && ready;
    if (offer_taken && x_check)
      accept(desc_data);
  endfunction

  function automatic void accept(bit [63:0] desc);
    expect_t item;
    item.accept      = cycle + 1;
    item.accept_time = $realtime + period_ns / 2.0;
    item.desc        = desc;
    item.commit      = commit_id;
    item.dual        = model.commit_busy;
    item.old_view    = model.lookup(model.current, model.epoch, desc);
    if (item.dual)
      item.new_view = model.lookup(model.retired, next_epoch(model.epoch), desc);
    else
      item.new_view = item.old_view;
    expected.push_back(item);
    accepted++;
  endfunction

  function automatic void next_offer(output bit valid, output bit [63:0] desc);
    valid = 0;
    desc  = {rng.next(), rng.next()};
    if (script.size() > 0) begin
      valid = 1;
      desc  = script.pop_front();
      return;
    end
    case (traffic)
      TRAFFIC_VIRUS: begin
        valid       = 1;
        desc        = virus_desc[virus_phase];
        virus_phase = !virus_phase;
      end
      TRAFFIC_POOL: begin
        if (gap_percent == 0 || !rng.chance(gap_percent)) begin
          valid = 1;
          desc  = pool_descriptor();
        end
      end
      default: valid = 0;
    endcase
  endfunction

  // Slot that a lookup of the committed list uses for a port
  function automatic bit active_slot(int port, output bit [31:0] slot);
    bit [63:0] row = model.current.map_row[port];
    if (slot_matches(row[31:0], model.epoch)) begin
      slot = row[31:0];
      return 1;
    end
    if (slot_matches(row[63:32], model.epoch)) begin
      slot = row[63:32];
      return 1;
    end
    slot = '0;
    return 0;
  endfunction

  // Descriptor that should form the key, with noise in every absent field
  function automatic bit [63:0] key_descriptor(bit [33:0] key);
    int        ports [$];
    bit [31:0] slot;
    bit [63:0] desc = {rng.next(), rng.next()};
    int        port;

    for (int p = 0; p < map_rows; p++)
      if (active_slot(p, slot) && slot[28:21] == key[33:26] && (key[25] || !slot[8]))
        ports.push_back(p);
    port = (ports.size() > 0) ? ports[rng.below(ports.size())] : rng.below(MAP_ROWS);
    void'(active_slot(port, slot));

    desc[5:0] = port;
    desc[6]   = 0;
    if (key[25]) begin
      if (!(slot[8] && slot[20:9] == key[24:13] && rng.chance(50))) begin
        desc[6]    = 1;
        desc[19:8] = key[24:13];
      end
    end
    desc[7] = key[12];
    if (key[12])
      desc[31:20] = key[11:0];
    return desc;
  endfunction

  // Fresh metadata and fresh noise in the absent fields of a held pattern
  function automatic bit [63:0] refresh(bit [63:0] desc);
    bit [63:0] noise = {rng.next(), rng.next()};
    desc[63:32] = noise[63:32];
    if (!desc[6])
      desc[19:8] = noise[19:8];
    if (!desc[7])
      desc[31:20] = noise[31:20];
    return desc;
  endfunction

  function automatic bit [63:0] pool_descriptor();
    int pick = rng.below(100);
    if (focus_descs.size() > 0 && pick < focus_percent)
      return refresh(focus_descs[rng.below(focus_descs.size())]);
    if (pick < focus_percent + miss_percent || pool_keys.size() == 0)
      return {rng.next(), rng.next()};
    return key_descriptor(pool_keys[rng.below(pool_keys.size())]);
  endfunction

  // ================================================================
  // Register side: sampled at the falling edge of cfg_clk
  // ================================================================

  always @(negedge cfg_clk) begin
    if (x_check && $isunknown(cfg_ack))
      fail("cfg_ack is unknown");
    if (!cfg_rst_n) begin
      if (x_check && cfg_ack === 1'b1)
        fail("cfg_ack high during register-port reset");
    end else if (x_check && !access_active && cfg_ack === 1'b1) begin
      fail("cfg_ack high with no access in progress");
    end
  end

  function automatic void close_cut_window();
    if (slot_cut) begin
      last_cut_slots = slot_count;
      slot_cut       = 0;
      slot_window    = 0;
    end
  endfunction

  // Accesses are handed to one master process, so that its long body is
  // compiled once rather than at every call.
  bit        request_pending = 0;
  bit        request_write   = 0;
  bit [11:0] request_addr    = '0;
  bit [31:0] request_wdata   = '0;
  bit [31:0] reply_data      = '0;
  bit        reply_done      = 0;

  task automatic access(input bit write, input bit [11:0] addr, input bit [31:0] wdata,
                        output bit [31:0] rdata, output bit completed);
    request_write   = write;
    request_addr    = addr;
    request_wdata   = wdata;
    request_pending = 1;
    wait (!request_pending);
    rdata     = reply_data;
    completed = reply_done;
  endtask

  initial begin : register_master
    forever begin
      wait (request_pending);
      serve_access(request_write, request_addr, request_wdata, reply_data, reply_done);
      request_pending = 0;
    end
  end

  // One four-phase access. Resets scheduled through core_reset_delay or
  // cfg_reset_delay start that many ns after the request rises.
  task automatic serve_access(input bit write, input bit [11:0] addr, input bit [31:0] wdata,
                              output bit [31:0] rdata, output bit completed);
    int        waited  = 0;
    bit [31:0] data;
    realtime   req_time;
    realtime   ack_time;
    bit        applied = 0;
    int        resets_at_request;
    bit        glitch;

    completed = 0;
    rdata     = '0;
    @(negedge cfg_clk);
    while (!cfg_rst_n)
      @(negedge cfg_clk);
    close_cut_window();

    cfg_write        = write;
    cfg_addr         = addr;
    cfg_wdata        = wdata;
    cfg_req          = 1'b1;
    req_time         = $realtime;
    access_active    = 1;
    access_write     = write;
    access_addr      = addr;
    access_req_time  = req_time;
    access_reset_hit = 0;
    slot_window      = lif_model::takes_slot(write, addr);
    slot_count       = 0;
    resets_at_request = core_resets;
    accesses++;
    if (write && addr == A_CONTROL) begin
      applied = control_request(wdata[6:0], req_time);
      miss_counter.change_request(wdata[5], wdata[6], req_time);
    end
    start_scheduled_resets();

    forever begin
      @(negedge cfg_clk);
      if (!cfg_rst_n) begin
        cfg_req       = 1'b0;
        access_active = 0;
        slot_cut      = slot_window;
        return;
      end
      waited++;
      if (cfg_ack === 1'b1)
        break;
      if (waited > 400 && !core_busy && core_resets == resets_at_request) begin
        fail($sformatf("no acknowledge for %s of %03h", write ? "write" : "read", addr));
        cfg_req       = 1'b0;
        access_active = 0;
        slot_window   = 0;
        return;
      end
    end

    data     = cfg_rdata;
    ack_time = $realtime;
    if (trace)
      $display("TRACE %s %03h %08h -> %08h, request %0.3f ns, acknowledge %0.3f ns%s",
               write ? "write" : "read ", addr, wdata, data, req_time, ack_time,
               access_reset_hit ? $sformatf(", core reset at %0.3f ns, core %s", core_reset_time,
                                            !core_busy ? "open" : released ? "initializing" : "in reset") : "");
    glitch   = access_reset_hit && core_busy;
    if (waited < 4 && !access_reset_hit)
      fail($sformatf("acknowledge %0d cycles after the request, fewer than five", waited + 1));
    if (glitch && ack_time - core_reset_time > 4.0 * CFG_PERIOD_NS)
      fail($sformatf("acknowledge of %03h %0.3f ns after the core reset asserted, while the core is %s",
                     addr, ack_time - core_reset_time, released ? "initializing" : "in reset"));
    if (slot_window && !glitch && slot_count != 1)
      fail($sformatf("%0d desc_ready low cycles for one slot access to %03h", slot_count, addr));
    slot_window = 0;

    finish_access(write, addr, wdata, data, glitch,
                  applied && core_resets == resets_at_request, req_time, ack_time);

    // Hold the request through the edge that shows the acknowledge
    @(negedge cfg_clk);
    if (cfg_rst_n && !access_reset_hit) begin
      if (cfg_ack !== 1'b1)
        fail("cfg_ack fell while cfg_req was still high");
      else if (cfg_rdata !== data)
        fail("cfg_rdata changed while cfg_ack was high");
    end
    cfg_req = 1'b0;

    waited = 0;
    forever begin
      @(negedge cfg_clk);
      if (!cfg_rst_n || cfg_ack === 1'b0)
        break;
      if (++waited > 400) begin
        fail("cfg_ack stays high after cfg_req fell");
        break;
      end
    end
    access_active = 0;
    rdata         = data;
    completed     = 1;
  endtask

  task automatic start_scheduled_resets();
    if (core_reset_delay >= 0.0) begin
      automatic real delay = core_reset_delay;
      automatic int  low   = core_reset_low;
      core_reset_delay = -1.0;
      fork
        begin
          #(delay);
          pulse_core_reset(low);
        end
      join_none
    end
    if (cfg_reset_delay >= 0.0) begin
      automatic real delay = cfg_reset_delay;
      automatic int  low   = cfg_reset_low;
      cfg_reset_delay = -1.0;
      fork
        begin
          #(delay);
          pulse_cfg_reset(low);
        end
      join_none
    end
  endtask

  // ----------------------------------------------------------------
  // Model side of an access
  // ----------------------------------------------------------------

  // A COMMIT is taken into the model when its request rises, because the
  // flip can come before the acknowledge. Other commands wait for it.
  function automatic bit control_request(bit [6:0] bits, realtime req_time);
    bit [2:0] outcome;
    if (!bits[0])
      return 0;
    if (model.commit_busy)
      return 0;
    outcome = model.control(bits & ~C_CLEAR_HITS);
    if (outcome == {1'b0, R_RUNNING})
      start_commit_tracking(req_time);
    return 1;
  endfunction

  // A commit that waited behind another always finds the queues empty, so
  // both lists look alike and the flip of the first stays the one tracked
  function automatic void start_commit_tracking(realtime req_time);
    if (model.touched.size() == 0)
      return;
    commit_id++;
    old_until      = req_time;
    new_after      = NEVER;
    first_new_time = NEVER;
    last_old_time  = 0.0;
  endfunction

  function automatic void engine_idle_at(realtime when);
    if (model.commit_busy) begin
      model.finish_commit();
      if (when < new_after)
        new_after = when;
    end
  endfunction

  function automatic void finish_access(bit write, bit [11:0] addr, bit [31:0] wdata,
                                        bit [31:0] data, bit glitch, bit applied,
                                        realtime req_time, realtime ack_time);
    // An access in flight when the core is reset is completed by the
    // register-port side with read data 0; one that the core finished just
    // before the reset returns the register
    if (glitch) begin
      note($sformatf("access to %03h acknowledged as the core reset took hold", addr));
      if (!write && (addr == A_ID || addr == A_CONFIG) && data !== model.register_value(addr) && data !== 32'd0)
        fail($sformatf("read of %03h acknowledged at a core reset gave %08h", addr, data));
      return;
    end

    if (!write) begin
      if (check_reads)
        check_read(addr, data, req_time, ack_time);
      return;
    end

    case (addr)
      A_CONTROL: begin
        // A write without COMMIT or FLUSH is not held, so it may land
        // inside a running commit and must leave its tracking alone
        if (!applied) begin
          if (wdata[0] || wdata[2])
            engine_idle_at(ack_time);
          if (model.control(wdata[6:0] & ~C_CLEAR_HITS) == {1'b0, R_RUNNING})
            start_commit_tracking(req_time);
        end
        if (wdata[3])
          multi_clear(req_time, ack_time);
        if (wdata[4])
          miss_counter.clear(req_time, ack_time);
        if (wdata[5] || wdata[6])
          miss_counter.change_done(ack_time);
        if (data !== 32'h0)
          fail($sformatf("write of CONTROL returned %08h, expected 0", data));
      end
      A_PUSH: begin
        engine_idle_at(ack_time);
        void'(model.push(wdata[3:0]));
        if (data !== 32'h0)
          fail($sformatf("write of PUSH returned %08h, expected 0", data));
      end
      A_SUBIF_WRITE: begin
        if (data !== 32'h0)
          fail($sformatf("write of SUBIF_WRITE returned %08h, expected 0", data));
      end
      default: begin
        model.write_register(addr, wdata);
        if (check_reads && !lif_model::is_table(addr))
          check_read(addr, data, req_time, ack_time);
      end
    endcase
  endfunction

  function automatic void check_read(bit [11:0] addr, bit [31:0] data,
                                     realtime req_time, realtime ack_time);
    bit [31:0] value;
    case (addr)
      A_STATUS: check_status(data, req_time, ack_time);
      A_MULTI_HIT: check_multi(data, req_time, ack_time);
      A_MISS_COUNT: check_misses(data, req_time, ack_time);
      A_LEVEL0, A_LEVEL1: begin
        value = model.level_word(addr == A_LEVEL0 ? 0 : 1);
        if (model.commit_busy) begin
          for (int q = 0; q < 8; q++)
            if (data[4*q +: 4] > value[4*q +: 4])
              fail($sformatf("QUEUE_LEVEL%0d %08h during a commit, staged %08h",
                             addr - A_LEVEL0, data, value));
        end else if (data !== value) begin
          fail($sformatf("QUEUE_LEVEL%0d read %08h, expected %08h", addr - A_LEVEL0, data, value));
        end
      end
      default: begin
        if (lif_model::is_table(addr) && model.commit_busy &&
            model.is_touched(model.table_address(addr & 12'hFFE))) begin
          if (data !== model.current.word(addr, model.bank_page) &&
              data !== model.prepared.word(addr, model.bank_page) &&
              data !== model.retired.word(addr, model.bank_page))
            fail($sformatf("read of %03h in a commit gave %08h, expected %08h, %08h or %08h",
                           addr, data, model.current.word(addr, model.bank_page),
                           model.prepared.word(addr, model.bank_page),
                           model.retired.word(addr, model.bank_page)));
        end else begin
          value = model.register_value(addr);
          if (data !== value)
            fail($sformatf("read of %03h gave %08h, expected %08h", addr, data, value));
        end
      end
    endcase
  endfunction

  // STATUS in a commit bounds the flip. The old epoch means that no lookup
  // accepted before the request saw the new list, and the new epoch means
  // that every lookup accepted after the acknowledge must see it.
  function automatic void check_status(bit [31:0] data, realtime req_time, realtime ack_time);
    bit [1:0] old_epoch = model.epoch;
    bit [1:0] new_epoch = next_epoch(model.epoch);
    bit [2:0] phase     = data[4:2];
    bit [1:0] result    = data[6:5];
    bit [1:0] epoch     = data[1:0];

    if (!model.commit_busy) begin
      if (data !== model.status_word(3'd0))
        fail($sformatf("STATUS read %08h, expected %08h", data, model.status_word(3'd0)));
      return;
    end

    if (data[31:10] != 0 || data[9] != model.misses_frozen || data[8] != model.stage_error ||
        data[7] != model.core_reset_flag)
      fail($sformatf("STATUS read %08h during a commit, flags expected %0d %0d %0d",
                     data, model.misses_frozen, model.stage_error, model.core_reset_flag));
    if (phase == 3'd0 && result == R_COMPLETE && epoch == new_epoch) begin
      engine_idle_at(ack_time);
      return;
    end
    if (result != R_RUNNING || phase < 3'd1 || phase > 3'd4) begin
      fail($sformatf("STATUS read %08h during a commit", data));
    end else if (model.touched.size() == 0) begin
      if (epoch != old_epoch && epoch != new_epoch)
        fail($sformatf("STATUS epoch %0d during an empty commit from epoch %0d", epoch, old_epoch));
    end else if (epoch == old_epoch && phase <= 3'd2) begin
      if (req_time > old_until)
        old_until = req_time;
      if (first_new_time <= req_time)
        fail("a lookup saw the new list before STATUS still showed the old epoch");
    end else if (epoch == new_epoch && phase >= 3'd2) begin
      if (ack_time < new_after)
        new_after = ack_time;
    end else begin
      fail($sformatf("STATUS epoch %0d in phase %0d of a commit from epoch %0d",
                     epoch, phase, old_epoch));
    end
  endfunction

  // ----------------------------------------------------------------
  // MULTI_HIT bounds
  // ----------------------------------------------------------------

  function automatic void note_multi(realtime accept_time, realtime result_time);
    multi_t event_time;
    event_time.accept_time = accept_time;
    event_time.result_time = result_time;
    multi_events.push_back(event_time);
    multi_total++;
    if (multi_events.size() > 256 && !access_active)
      multi_fold();
  endfunction

  function automatic void multi_fold();
    foreach (multi_events[i]) begin
      if (multi_events[i].accept_time > clear_ack_time)
        multi_settled++;
      else if (multi_events[i].result_time > clear_req_time)
        multi_maybe++;
    end
    multi_events.delete();
  endfunction

  function automatic void multi_clear(realtime req_time, realtime ack_time);
    multi_t keep [$];
    multi_settled  = 0;
    multi_maybe    = 0;
    clear_req_time = req_time;
    clear_ack_time = ack_time;
    foreach (multi_events[i])
      if (multi_events[i].result_time > req_time)
        keep.push_back(multi_events[i]);
    multi_events = keep;
  endfunction

  function automatic void check_multi(bit [31:0] data, realtime req_time, realtime ack_time);
    longint low  = multi_settled;
    longint high = multi_settled + multi_maybe;
    foreach (multi_events[i]) begin
      if (multi_events[i].accept_time > clear_ack_time && multi_events[i].result_time < req_time)
        low++;
      if (multi_events[i].result_time > clear_req_time && multi_events[i].accept_time < ack_time)
        high++;
    end
    foreach (expected[i])
      if ((expected[i].old_view.match_count > 1 || expected[i].new_view.match_count > 1) &&
          expected[i].accept_time < ack_time)
        high++;
    if (low > 65535)
      low = 65535;
    if (high > 65535)
      high = 65535;
    if (data[31:16] != 0 || data[15:0] < low || data[15:0] > high)
      fail($sformatf("MULTI_HIT read %0d, expected %0d to %0d", data, low, high));
  endfunction

  // ----------------------------------------------------------------
  // MISS_COUNT bounds
  // ----------------------------------------------------------------

  // Lookups still in flight may land before the read samples
  function automatic void check_misses(bit [31:0] data, realtime req_time, realtime ack_time);
    int     pending [2] = '{0, 0};
    longint low     [2];
    longint high    [2];

    foreach (expected[i]) begin
      miss_t old_kind = miss_kind(expected[i].old_view);
      miss_t new_kind = expected[i].dual ? miss_kind(expected[i].new_view) : old_kind;
      for (int field = 0; field < 2; field++)
        if (lif_miss_count::may_be(old_kind, field) || lif_miss_count::may_be(new_kind, field))
          pending[field]++;
    end

    for (int field = 0; field < 2; field++)
      miss_counter.bounds(field, req_time, ack_time, pending[field], low[field], high[field]);
    if (data[15:0] < low[0] || data[15:0] > high[0] || data[31:16] < low[1] || data[31:16] > high[1])
      fail($sformatf("MISS_COUNT read %08h, expected table misses %0d to %0d and port misses %0d to %0d",
                     data, low[0], high[0], low[1], high[1]));
  endfunction

  // ================================================================
  // Resets
  // ================================================================

  function automatic void assert_core_reset();
    rst_n           = 1'b0;
    core_busy       = 1;
    released        = 0;
    reset_sample    = 1;
    core_resets++;
    core_reset_time = $realtime;
    if (access_active)
      access_reset_hit = 1;
    model.core_reset();
    first_new_time = NEVER;
    multi_events.delete();
    multi_settled  = 0;
    multi_maybe    = 0;
    clear_req_time = $realtime;
    clear_ack_time = $realtime;
    miss_counter.core_reset($realtime);
    changes.delete();
    clear_taken();
  endfunction

  task automatic release_core();
    @(posedge clk);
    #(0.3 * period_ns);
    rst_n         = 1'b1;
    release_cycle = cycle;
    released      = 1;
  endtask

  task automatic wait_ready();
    while (core_busy)
      @(negedge clk);
  endtask

  // Asserted 0.3 of a period after a rising edge, with desc_valid as it stands
  task automatic pulse_core_reset(int low_cycles);
    @(posedge clk);
    #(0.3 * period_ns);
    assert_core_reset();
    repeat (low_cycles) @(posedge clk);
    release_core();
    wait_ready();
  endtask

  task automatic pulse_cfg_reset(int low_cycles);
    @(posedge cfg_clk);
    #1.0;
    cfg_rst_n = 1'b0;
    cfg_resets++;
    repeat (low_cycles) @(posedge cfg_clk);
    #1.0;
    cfg_rst_n = 1'b1;
  endtask

  task automatic bring_up();
    bit [31:0] data;
    rst_n     = 1'b0;
    cfg_rst_n = 1'b0;
    core_busy = 1;
    released  = 0;
    repeat (4) @(posedge cfg_clk);
    x_check = 1;
    #1.0;
    cfg_rst_n = 1'b1;
    repeat (8) @(posedge clk);
    release_core();
    wait_ready();
    note($sformatf("core open %0d cycles after reset", init_cycles));
    expect_reg(A_STATUS, 32'h0000_00C1);
    expect_reg(A_ID, ID_VALUE);
    read_raw(A_CONFIG, data);
    if (data[31:24] != REVISION || data[23:16] != 0 || data[15:12] != INDEX_FIELD ||
        data[11:8] != QUEUE_DEPTH || data[7:6] != 0 || data[5:0] < 16 || data[5:0] > STASH_MAX)
      fail($sformatf("CONFIG read %08h", data));
    else if (data[5:0] != STASH_DEPTH)
      note($sformatf("CONFIG gives a stash depth of %0d, the interface plans %0d", data[5:0], STASH_DEPTH));
    model.set_stash_depth(data[5:0]);
    stash_depth = data[5:0];
    check_model_reg(A_CONFIG);
    write_reg(A_CONTROL, C_CLEAR_RESET);
    expect_reg(A_STATUS, 32'h0000_0041);
  endtask

  // ================================================================
  // Software layer
  // ================================================================

  task automatic write_reg(bit [11:0] addr, bit [31:0] data);
    bit [31:0] rdata;
    bit        done;
    access(1'b1, addr, data, rdata, done);
  endtask

  task automatic read_reg(bit [11:0] addr, output bit [31:0] data);
    bit done;
    access(1'b0, addr, 32'h0, data, done);
  endtask

  task automatic read_raw(bit [11:0] addr, output bit [31:0] data);
    bit done;
    check_reads = 0;
    access(1'b0, addr, 32'h0, data, done);
    check_reads = 1;
  endtask

  // Read checked against a literal from the interface document as well
  task automatic expect_reg(bit [11:0] addr, bit [31:0] value);
    bit [31:0] data;
    read_reg(addr, data);
    if (data !== value)
      fail($sformatf("register %03h read %08h, the interface gives %08h", addr, data, value));
  endtask

  task automatic check_model_reg(bit [11:0] addr);
    bit [31:0] data;
    read_reg(addr, data);
  endtask

  task automatic write_subif(int row, bit [77:0] attributes);
    write_reg(A_SUBIF_ROW, row);
    write_reg(A_SUBIF_DATA0, attributes[31:0]);
    write_reg(A_SUBIF_DATA1, attributes[63:32]);
    write_reg(A_SUBIF_DATA2, {18'h0, attributes[77:64]});
    write_reg(A_SUBIF_WRITE, 32'h0);
  endtask

  task automatic read_subif(int row);
    write_reg(A_SUBIF_ROW, row);
    for (int k = 0; k < 3; k++)
      check_model_reg(A_SUBIF_READ0 + 12'(k));
  endtask

  function automatic bit [31:0] random_bits(int width);
    return rng.next() & 32'((64'd1 << width) - 1);
  endfunction

  function automatic bit [77:0] random_attributes();
    bit [31:0] high = rng.next();
    return {high[13:0], rng.next(), rng.next()};
  endfunction

  // New subinterface row with fresh attributes, written before use
  task automatic new_pointer(output bit [10:0] pointer);
    pointer = {10'(next_subif), 1'b0};
    next_subif++;
    if (next_subif >= 1024)
      next_subif = 1;
    write_subif(pointer, random_attributes());
  endtask

  task automatic push_item(int q, lif_item_t item);
    write_reg(A_ITEM_NEW0, item.new_entry[31:0]);
    write_reg(A_ITEM_NEW1, {item.new_present, 7'h0, item.new_place, 3'h0, item.new_entry[44:32]});
    write_reg(A_ITEM_OLD0, item.old_entry[31:0]);
    write_reg(A_ITEM_OLD1, {item.old_present, 7'h0, item.old_place, 3'h0, item.old_entry[44:32]});
    write_reg(A_PUSH, q);
  endtask

  task automatic wait_commit();
    bit [31:0] data;
    int        polls = 0;
    while (model.commit_busy) begin
      read_reg(A_STATUS, data);
      if (++polls > 200) begin
        fail("commit did not complete");
        break;
      end
    end
  endtask

  task automatic commit_and_wait();
    write_reg(A_CONTROL, C_COMMIT);
    wait_commit();
  endtask

  // ----------------------------------------------------------------
  // Change lists
  // ----------------------------------------------------------------

  function automatic void clear_taken();
    foreach (taken_bank[b, i])
      taken_bank[b][i] = 0;
    foreach (taken_stash[i])
      taken_stash[i] = 0;
    foreach (taken_map[i])
      taken_map[i] = 0;
  endfunction

  function automatic int queue_load(int q);
    int load = 0;
    foreach (changes[i])
      if (changes[i].q == q)
        load++;
    return load;
  endfunction

  function automatic lif_item_t empty_item();
    lif_item_t item;
    item = '0;
    return item;
  endfunction

  function automatic void stage(int q, lif_item_t item);
    change_t change;
    change.q    = q;
    change.item = item;
    changes.push_back(change);
  endfunction

  function automatic int bank_queue(int bank, bit [33:0] key);
    bit [INDEX_BITS-1:0] index = bank_index(bank, key);
    return 1 + 2 * bank + index[7];
  endfunction

  function automatic bit upper_macro(int bank, bit [33:0] key);
    bit [INDEX_BITS-1:0] index = bank_index(bank, key);
    return index[7];
  endfunction

  function automatic bit bank_free(int bank, bit [INDEX_BITS-1:0] index);
    return !model.current.bank_row[bank][index][47] && !taken_bank[bank][index];
  endfunction

  function automatic bit stage_bank_add(int bank, bit [33:0] key, bit [10:0] pointer);
    bit [INDEX_BITS-1:0] index = bank_index(bank, key);
    int                  q     = 1 + 2 * bank + index[7];
    lif_item_t           item  = empty_item();
    if (!bank_free(bank, index) || queue_load(q) >= QUEUE_DEPTH)
      return 0;
    item.new_present = 1;
    item.new_place   = index_place(index);
    item.new_entry   = {key, pointer};
    stage(q, item);
    taken_bank[bank][index] = 1;
    return 1;
  endfunction

  function automatic bit stage_bank_delete(int bank, bit [INDEX_BITS-1:0] index);
    int        q    = 1 + 2 * bank + index[7];
    lif_item_t item = empty_item();
    if (taken_bank[bank][index] || queue_load(q) >= QUEUE_DEPTH)
      return 0;
    item.old_present = 1;
    item.old_place   = index_place(index);
    item.old_entry   = model.current.bank_row[bank][index][44:0];
    stage(q, item);
    taken_bank[bank][index] = 1;
    return 1;
  endfunction

  function automatic bit stage_stash_add(int entry, bit [33:0] key, bit [10:0] pointer);
    lif_item_t item = empty_item();
    if (model.current.stash[entry][47] || taken_stash[entry] || queue_load(9) >= QUEUE_DEPTH)
      return 0;
    item.new_present = 1;
    item.new_place   = entry;
    item.new_entry   = {key, pointer};
    stage(9, item);
    taken_stash[entry] = 1;
    return 1;
  endfunction

  function automatic bit stage_stash_delete(int entry);
    lif_item_t item = empty_item();
    if (taken_stash[entry] || queue_load(9) >= QUEUE_DEPTH)
      return 0;
    item.old_present = 1;
    item.old_place   = entry;
    item.old_entry   = model.current.stash[entry][44:0];
    stage(9, item);
    taken_stash[entry] = 1;
    return 1;
  endfunction

  function automatic bit [28:0] map_entry(bit [7:0] bundle, bit [11:0] pvid, bit use_pvid,
                                          bit [7:0] reserved);
    return {bundle, pvid, use_pvid, reserved};
  endfunction

  // Sets a port's slot. A slot already in use is the item's old entry in the
  // same row, and a new port goes to slot 0 unless slot 1 is asked for.
  function automatic bit stage_map(int port, bit present, bit [28:0] entry, bit want_slot1 = 0);
    bit [63:0] row  = model.current.map_row[port];
    lif_item_t item = empty_item();
    if (taken_map[port] || queue_load(0) >= QUEUE_DEPTH)
      return 0;
    if (row[31]) begin
      item.old_present = 1;
      item.old_place   = {2'b00, port[5:0]};
      item.old_entry   = {16'h0, row[28:0]};
    end else if (row[63]) begin
      item.old_present = 1;
      item.old_place   = {2'b01, port[5:0]};
      item.old_entry   = {16'h0, row[60:32]};
    end
    if (present) begin
      item.new_present = 1;
      item.new_entry   = {16'h0, entry};
      item.new_place   = item.old_present ? item.old_place : {1'b0, !want_slot1, port[5:0]};
    end
    if (!item.old_present && !item.new_present)
      return 1;
    stage(0, item);
    taken_map[port] = 1;
    return 1;
  endfunction

  task automatic push_changes();
    foreach (changes[i])
      push_item(changes[i].q, changes[i].item);
  endtask

  task automatic apply_changes();
    if (changes.size() == 0)
      return;
    push_changes();
    changes.delete();
    clear_taken();
    commit_and_wait();
  endtask

  // ----------------------------------------------------------------
  // Installed keys
  // ----------------------------------------------------------------

  bit [7:0]  world_bundles [6] = '{8'h11, 8'h22, 8'h3C, 8'h47, 8'h80, 8'hE5};

  // Ports 0 to 23 use slot 0, 24 to 31 slot 1 only, 32 to 63 have no slot.
  // Every fourth port applies a port VLAN ID.
  int        world_ports = 32;

  task automatic setup_ports(int ports = 32);
    world_ports = ports;
    for (int port = 0; port < ports; port++) begin
      bit [28:0] entry = map_entry(world_bundles[port % 6], 12'(100 + 37 * port),
                                   port % 4 == 3, 8'(random_bits(8)));
      if (!stage_map(port, 1, entry, port >= 24)) begin
        apply_changes();
        void'(stage_map(port, 1, entry, port >= 24));
      end
    end
    apply_changes();
  endtask

  function automatic bit [33:0] random_world_key();
    int        port  = rng.below(world_ports);
    bit [63:0] row   = model.current.map_row[port];
    bit [31:0] slot  = row[31] ? row[31:0] : row[63:32];
    bit        outer = rng.chance(70);
    bit        inner = rng.chance(50);
    if (!outer && slot[8])
      return make_key(slot[28:21], 1, slot[20:9], inner, 12'(random_bits(12)));
    return make_key(slot[28:21], outer, 12'(random_bits(12)), inner, 12'(random_bits(12)));
  endfunction

  function automatic bit key_known(bit [33:0] key);
    foreach (pool_keys[i])
      if (pool_keys[i] == key)
        return 1;
    return 0;
  endfunction

  // Installs count keys spread over every bank macro and stash_count in
  // the stash, committing whenever a queue fills
  task automatic install_keys(int count, int stash_count);
    int placed = 0;
    int tries  = 0;
    while (placed < count && tries < 20 * count) begin
      bit [33:0]           key   = random_world_key();
      int                  bank  = placed % 4;
      bit [INDEX_BITS-1:0] index = bank_index(bank, key);
      bit [10:0]           pointer;
      tries++;
      if (key_known(key) || macro_of(index) != (placed >> 2) % BANK_MACROS || !bank_free(bank, index))
        continue;
      if (queue_load(1 + 2 * bank + index[7]) >= QUEUE_DEPTH)
        apply_changes();
      if (!bank_free(bank, index))
        continue;
      new_pointer(pointer);
      void'(stage_bank_add(bank, key, pointer));
      pool_keys.push_back(key);
      placed++;
    end
    for (int i = 0; i < stash_count; i++) begin
      bit [33:0] key;
      bit [10:0] pointer;
      int        entry = -1;
      do key = random_world_key(); while (key_known(key));
      entry = free_stash_entry();
      if (entry < 0)
        break;
      if (queue_load(9) >= QUEUE_DEPTH)
        apply_changes();
      new_pointer(pointer);
      void'(stage_stash_add(entry, key, pointer));
      pool_keys.push_back(key);
    end
    apply_changes();
  endtask

  task automatic run_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic drain();
    traffic = TRAFFIC_IDLE;
    while (script.size() > 0 || desc_valid)
      @(negedge clk);
    while (expected.size() > 0)
      @(negedge clk);
    run_cycles(4);
  endtask

  // Table word whose bit 12 is index bit 8 of a BANK read, which
  // BANK_PAGE is set to first
  task automatic check_table_word(bit [12:0] address);
`ifdef LIF_DERIVATIVE_D
    if (address[11:0] >= A_BANK && address[12] != model.bank_page)
      write_reg(A_BANK_PAGE, address[12]);
`endif
    check_model_reg(address[11:0]);
  endtask

  task automatic check_bank_row(int bank, int index);
    check_table_word(bank_address(bank, INDEX_BITS'(index), 0));
    check_table_word(bank_address(bank, INDEX_BITS'(index), 1));
  endtask

  // Reads back every row that holds an entry, in every table
  task automatic read_all_tables();
    for (int port = 0; port < map_rows; port++)
      if (model.current.map_row[port] != 0 || port % 16 == 5) begin
        check_model_reg(A_MAP + 12'(2 * port));
        check_model_reg(A_MAP + 12'(2 * port + 1));
      end
    for (int bank = 0; bank < bank_count; bank++)
      for (int index = 0; index < bank_rows; index++)
        if (model.current.bank_row[bank][index] != 0 || index % 97 == 3)
          check_bank_row(bank, index);
    for (int entry = 0; entry < stash_depth + 16; entry++)
      if (entry >= stash_depth - 1 || model.current.stash[entry] != 0) begin
        check_model_reg(A_STASH + 12'(2 * entry));
        check_model_reg(A_STASH + 12'(2 * entry + 1));
      end
  endtask

`ifdef LIF_DERIVATIVE_D
  // One window address of every bank read after each page change, at an
  // index whose two pages differ
  task automatic read_pages();
    for (int bank = 0; bank < bank_count; bank++)
      for (int index = 0; index < bank_rows / 2; index++)
        if (model.current.bank_row[bank][index] != model.current.bank_row[bank][index + bank_rows / 2]) begin
          for (int change = 0; change < 4; change++) begin
            write_reg(A_BANK_PAGE, change % 2 ? 32'h0000_0001 : 32'hFFFF_FFFE);
            check_model_reg(A_BANK | {1'b0, 2'(bank), 8'(index), 1'b1});
            check_model_reg(A_BANK | {1'b0, 2'(bank), 8'(index), 1'b0});
          end
          break;
        end
  endtask

  // After a core reset every row of the member map and of all 16 bank
  // macros must read zero, both pages of every bank
  task automatic expect_tables_clear();
    for (int word = 0; word < 2 * map_rows; word++)
      expect_reg(A_MAP + 12'(word), 32'h0);
    for (int page = 0; page < 2; page++) begin
      write_reg(A_BANK_PAGE, page);
      for (int word = 0; word < 2048; word++)
        expect_reg(A_BANK + 12'(word), 32'h0);
    end
  endtask
`endif

  task automatic check_idle_registers();
    check_model_reg(A_STATUS);
    check_model_reg(A_LEVEL0);
    check_model_reg(A_LEVEL1);
    check_model_reg(A_MULTI_HIT);
    check_model_reg(A_MISS_COUNT);
  endtask

  // ================================================================
  // Tests
  // ================================================================

  // ----------------------------------------------------------------
  // Lookups: every bank macro, the stash, misses, multiple hits
  // ----------------------------------------------------------------

  // Finds a new key whose row is free in each bank of the mask
  task automatic find_key(bit [3:0] banks, output bit [33:0] key);
    bit free;
    do begin
      key  = random_world_key();
      free = !key_known(key);
      for (int b = 0; b < bank_count; b++)
        if (banks[b] && !bank_free(b, bank_index(b, key)))
          free = 0;
    end while (!free);
  endtask

  // A free entry drawn at random, so that entries over the whole depth are used
  function automatic int free_stash_entry();
    int free [$];
    for (int e = 0; e < stash_depth; e++)
      if (!model.current.stash[e][47] && !taken_stash[e])
        free.push_back(e);
    return free.size() == 0 ? -1 : free[rng.below(free.size())];
  endfunction

  task automatic test_lookup();
    bit [33:0] key;
    bit [10:0] pointer;
    bit [31:0] data;

    bring_up();
    traffic      = TRAFFIC_POOL;
    miss_percent = 15;
    setup_ports();
    install_keys(64, 6);

    // Keys held in several places, each place with its own pointer
    find_key(4'b1010, key);
    for (int b = 1; b < bank_count; b += 2) begin
      new_pointer(pointer);
      void'(stage_bank_add(b, key, pointer));
    end
    pool_keys.push_back(key);
    find_key(4'b0001, key);
    new_pointer(pointer);
    void'(stage_bank_add(0, key, pointer));
    new_pointer(pointer);
    void'(stage_stash_add(free_stash_entry(), key, pointer));
    pool_keys.push_back(key);
    find_key(4'b0000, key);
    for (int i = 0; i < 2; i++) begin
      new_pointer(pointer);
      void'(stage_stash_add(free_stash_entry(), key, pointer));
    end
    pool_keys.push_back(key);
    find_key(4'b1111, key);
    for (int b = 0; b < bank_count; b++) begin
      new_pointer(pointer);
      void'(stage_bank_add(b, key, pointer));
    end
    new_pointer(pointer);
    void'(stage_stash_add(free_stash_entry(), key, pointer));
    pool_keys.push_back(key);
    apply_changes();

    run_cycles(2000);
    check_model_reg(A_MULTI_HIT);
    write_reg(A_CONTROL, C_CLEAR_HITS);
    run_cycles(800);
    check_model_reg(A_MULTI_HIT);
    drain();
    check_idle_registers();

    // Every stash entry holds a key
    new_pointer(pointer);
    for (int e = free_stash_entry(); e >= 0; e = free_stash_entry()) begin
      find_key(4'b0000, key);
      if (queue_load(9) >= QUEUE_DEPTH)
        apply_changes();
      void'(stage_stash_add(e, key, pointer));
      pool_keys.push_back(key);
    end
    apply_changes();

    // Table reads between descriptors with single-cycle gaps
    traffic     = TRAFFIC_POOL;
    gap_percent = 30;
    read_all_tables();
`ifdef LIF_DERIVATIVE_D
    read_pages();
`endif
    for (int row = 1; row < 8; row++)
      read_subif(2 * row);
    gap_percent = 0;
    run_cycles(1000);
    drain();
    check_idle_registers();

    for (int w = 0; w < MACROS; w++)
      if (winner_hits[w] == 0)
        fail($sformatf("no hit came from bank %0d macro %0d", w / BANK_MACROS, w % BANK_MACROS));
    // An entry whose key a bank or a lower entry also holds never wins
    for (int e = 0; e < stash_depth; e++)
      if (stash_hits[e] == 0 && bank_of(model.current.stash[e][44:11]) < 0 &&
          stash_of(model.current.stash[e][44:11]) == e)
        fail($sformatf("no hit came from stash entry %0d", e));
    if (misses == 0)
      fail("no lookup missed");
`ifdef LIF_DERIVATIVE_D
    begin
      string counts = "";
      foreach (winner_hits[w])
        counts = {counts, $sformatf(" %0d", winner_hits[w])};
      note($sformatf("hits by bank macro%s, stash %0d, misses %0d", counts, stash_hits.sum(), misses));
    end
`else
    note($sformatf("hits by bank macro %0d %0d %0d %0d %0d %0d %0d %0d, stash %0d, misses %0d",
                   winner_hits[0], winner_hits[1], winner_hits[2], winner_hits[3],
                   winner_hits[4], winner_hits[5], winner_hits[6], winner_hits[7],
                   stash_hits.sum(), misses));
`endif
  endtask

  // ----------------------------------------------------------------
  // Tags
  // ----------------------------------------------------------------

  function automatic bit [63:0] tag_descriptor(int port, bit outer, bit [11:0] outer_vid,
                                               bit inner, bit [11:0] inner_vid);
    return {rng.next(), inner_vid, outer_vid, inner, outer, 6'(port)};
  endfunction

  task automatic install_key_anywhere(bit [33:0] key);
    bit [10:0] pointer;
    bit        done = 0;
    new_pointer(pointer);
    for (int b = 0; b < bank_count && !done; b++)
      done = stage_bank_add((b + pool_keys.size()) % 4, key, pointer);
    if (!done)
      void'(stage_stash_add(free_stash_entry(), key, pointer));
    pool_keys.push_back(key);
  endtask

  task automatic test_tags();
    bit [11:0] noise [4];
    bit [11:0] pvid3;
    bit [11:0] pvid15;
    bit [7:0]  plain_bundle  = world_bundles[0];
    bit [7:0]  pvid_bundle   = world_bundles[3];

    bring_up();
    traffic      = TRAFFIC_POOL;
    miss_percent = 20;
    setup_ports();
    pvid3  = model.current.map_row[3][20:9];
    pvid15 = model.current.map_row[15][20:9];

    // Port 0 applies no port VLAN ID. Ports 3 and 15 apply one, and port 9
    // shares their bundle without one.
    install_key_anywhere(make_key(plain_bundle, 0, 0, 0, 0));
    install_key_anywhere(make_key(plain_bundle, 1, 12'd100, 0, 0));
    install_key_anywhere(make_key(plain_bundle, 1, 12'd200, 1, 12'd300));
    install_key_anywhere(make_key(plain_bundle, 0, 0, 1, 12'h3A7));
    install_key_anywhere(make_key(pvid_bundle, 1, pvid3, 0, 0));
    install_key_anywhere(make_key(pvid_bundle, 1, pvid15, 1, 12'd55));
    install_key_anywhere(make_key(pvid_bundle, 1, 12'd500, 0, 0));
    install_key_anywhere(make_key(pvid_bundle, 0, 0, 0, 0));
    install_key_anywhere(make_key(pvid_bundle, 1, 12'hFFF, 1, 12'h000));
    apply_changes();
    run_cycles(200);

    noise = '{12'h000, 12'hFFF, 12'h3A7, 12'h555};
    traffic = TRAFFIC_IDLE;
    foreach (noise[n]) begin
      // Untagged, single, double and inner-only frames on a plain port
      script.push_back(tag_descriptor(0, 0, noise[n], 0, noise[n]));
      script.push_back(tag_descriptor(6, 1, 12'd100, 0, noise[n]));
      script.push_back(tag_descriptor(0, 1, 12'd200, 1, 12'd300));
      script.push_back(tag_descriptor(12, 0, noise[n], 1, 12'h3A7));
      script.push_back(tag_descriptor(0, 1, 12'd100, 1, noise[n]));
      script.push_back(tag_descriptor(0, 0, 12'd100, 1, noise[n]));
      // Port VLAN ID applied to untagged frames, and left alone for tagged ones
      script.push_back(tag_descriptor(3, 0, noise[n], 0, noise[n]));
      script.push_back(tag_descriptor(9, 1, pvid3, 0, noise[n]));
      script.push_back(tag_descriptor(15, 0, noise[n], 1, 12'd55));
      script.push_back(tag_descriptor(3, 1, 12'd500, 0, noise[n]));
      script.push_back(tag_descriptor(9, 0, noise[n], 0, noise[n]));
      script.push_back(tag_descriptor(15, 0, noise[n], 0, noise[n]));
      script.push_back(tag_descriptor(3, 1, 12'hFFF, 1, 12'h000));
      script.push_back(tag_descriptor(9, 1, pvid15, 1, 12'd55));
      // A port with no slot, whatever the tags
      script.push_back(tag_descriptor(40, 1, 12'd100, 0, noise[n]));
      script.push_back(tag_descriptor(63, 0, noise[n], 0, noise[n]));
    end
    run_cycles(80);
    drain();

    traffic       = TRAFFIC_POOL;
    miss_percent  = 10;
    run_cycles(3000);
    drain();
    if (hits < 1500)
      fail($sformatf("only %0d hits in the tag run", hits));
`ifdef LIF_DERIVATIVE_D
    near_misses();
`endif
  endtask

`ifdef LIF_DERIVATIVE_D
  // For every key bit and macro number, a key is looked up while its row in
  // every bank holds an entry one key bit away from it, so every compare
  // bit of all 16 bank macros must reject a near miss. The items carry no
  // old entry, so ITEM_OLD1 is written once and each push takes three writes.
  task automatic near_misses();
    bit [33:0] keys [$];
    bit [10:0] pointer;

    new_pointer(pointer);
    write_reg(A_ITEM_OLD1, 32'h0);
    for (int flip = 0; flip < 34; flip++)
      for (int macro = 0; macro < BANK_MACROS; macro++) begin
        bit [33:0] key;
        bit        free;
        do begin
          key  = random_world_key();
          free = !key_known(key);
          for (int b = 0; b < bank_count; b++)
            if (macro_of(bank_index(b, key)) != macro || !bank_free(b, bank_index(b, key)))
              free = 0;
        end while (!free);
        for (int b = 0; b < bank_count; b++) begin
          bit [INDEX_BITS-1:0] index = bank_index(b, key);
          bit [44:0]           entry = {key ^ (34'd1 << flip), pointer};
          int                  q     = 1 + 2 * b + index[7];
          if (model.count[q] >= QUEUE_DEPTH)
            commit_and_wait();
          write_reg(A_ITEM_NEW0, entry[31:0]);
          write_reg(A_ITEM_NEW1, {1'b1, 7'h0, index_place(index), 3'h0, entry[44:32]});
          write_reg(A_PUSH, q);
          taken_bank[b][index] = 1;
        end
        keys.push_back(key);
      end
    commit_and_wait();
    clear_taken();

    traffic = TRAFFIC_IDLE;
    for (int pass = 0; pass < 2; pass++)
      foreach (keys[k])
        script.push_back(key_descriptor(keys[k]));
    drain();
  endtask
`endif

  // ----------------------------------------------------------------
  // Member changes under traffic
  // ----------------------------------------------------------------

  function automatic void focus_on_keys(bit [33:0] keys [$]);
    focus_descs.delete();
    foreach (keys[i])
      for (int n = 0; n < 4; n++)
        focus_descs.push_back(key_descriptor(keys[i]));
  endfunction

  // Moves an installed bank key to another bank, or to the stash when
  // to_bank is 4, with a new pointer
  task automatic stage_move(bit [33:0] key, int from, int to_bank, output bit ok);
    bit [10:0]           pointer;
    bit [INDEX_BITS-1:0] index = bank_index(from, key);
    ok = 0;
    if (model.current.bank_row[from][index][44:11] != key)
      return;
    if (to_bank < 4 && !bank_free(to_bank, bank_index(to_bank, key)))
      return;
    if (to_bank == 4 && free_stash_entry() < 0)
      return;
    new_pointer(pointer);
    if (!stage_bank_delete(from, index))
      return;
    if (to_bank < 4)
      ok = stage_bank_add(to_bank, key, pointer);
    else
      ok = stage_stash_add(free_stash_entry(), key, pointer);
  endtask

  function automatic int bank_of(bit [33:0] key);
    for (int b = 0; b < bank_count; b++)
      if (model.current.bank_row[b][bank_index(b, key)][47] &&
          model.current.bank_row[b][bank_index(b, key)][44:11] == key)
        return b;
    return -1;
  endfunction

  function automatic int stash_of(bit [33:0] key);
    for (int e = 0; e < stash_depth; e++)
      if (model.current.stash[e][47] && model.current.stash[e][44:11] == key)
        return e;
    return -1;
  endfunction

  task automatic focused_commit(bit [33:0] keys [$], bit reads_in_window = 0);
    focus_on_keys(keys);
    push_changes();
    write_reg(A_CONTROL, C_COMMIT);
    if (reads_in_window)
      foreach (model.touched[i])
        if (!model.touched[i][0] && model.commit_busy)
          check_table_word(model.touched[i]);
    changes.delete();
    clear_taken();
    wait_commit();
    run_cycles(20);
    note($sformatf("commit %0d complete, epoch %0d, %0d lookups saw both lists alike, %0d old, %0d new",
                   commit_id, model.epoch, dual_both, dual_old, dual_new));
    dual_both = 0;
    dual_old  = 0;
    dual_new  = 0;
  endtask

  task automatic test_changes();
    bit [33:0] keys [$];
    bit [33:0] key;
    bit [10:0] pointer;
    bit        ok;
    int        bank;

    bring_up();
    traffic       = TRAFFIC_POOL;
    miss_percent  = 5;
    focus_percent = 80;
    setup_ports();
    install_keys(40, 6);
    run_cycles(300);

    // Member-map remap, add and delete
    keys.delete();
    foreach (pool_keys[i])
      if (pool_keys[i][33:26] == world_bundles[0] || pool_keys[i][33:26] == world_bundles[1] ||
          pool_keys[i][33:26] == world_bundles[2])
        keys.push_back(pool_keys[i]);
    focus_descs.delete();
    void'(stage_map(0, 1, map_entry(world_bundles[1], 12'd0, 0, 8'h5A)));
    void'(stage_map(1, 1, map_entry(world_bundles[2], 12'd7, 1, 8'hA5)));
    void'(stage_map(6, 1, map_entry(world_bundles[0], 12'd9, 1, 8'h3C)));
    void'(stage_map(40, 1, map_entry(world_bundles[2], 12'd0, 0, 8'h01)));
    void'(stage_map(41, 1, map_entry(world_bundles[0], 12'd0, 0, 8'h02), 1));
    void'(stage_map(28, 0, '0));
    void'(stage_map(24, 0, '0));
    void'(stage_map(2, 0, '0));
    focus_on_keys(keys);
    foreach (keys[i]) begin
      bit [63:0] desc = key_descriptor(keys[i]);
      for (int p = 0; p < 3; p++) begin
        desc[5:0] = p;
        focus_descs.push_back(desc);
      end
      desc[5:0] = 40; focus_descs.push_back(desc);
      desc[5:0] = 41; focus_descs.push_back(desc);
      desc[5:0] = 28; focus_descs.push_back(desc);
      desc[5:0] = 24; focus_descs.push_back(desc);
      desc[5:0] = 6;  focus_descs.push_back(desc);
    end
    push_changes();
    write_reg(A_CONTROL, C_COMMIT);
    changes.delete();
    clear_taken();
    wait_commit();
    run_cycles(20);
    note($sformatf("map commit complete, %0d old, %0d new, %0d alike", dual_old, dual_new, dual_both));
    dual_both = 0; dual_old = 0; dual_new = 0;

    // Bank entries to another bank, with new subinterface rows
    keys.delete();
    foreach (pool_keys[i]) begin
      bank = bank_of(pool_keys[i]);
      if (bank >= 0 && keys.size() < 6) begin
        stage_move(pool_keys[i], bank, (bank + 1 + keys.size() % 3) % 4, ok);
        if (ok)
          keys.push_back(pool_keys[i]);
      end
    end
    focused_commit(keys);

    // Bank to stash and stash to bank
    keys.delete();
    foreach (pool_keys[i]) begin
      bank = bank_of(pool_keys[i]);
      if (bank >= 0 && keys.size() < 3) begin
        stage_move(pool_keys[i], bank, 4, ok);
        if (ok)
          keys.push_back(pool_keys[i]);
      end
    end
    foreach (pool_keys[i]) begin
      int entry = stash_of(pool_keys[i]);
      if (entry >= 0 && keys.size() < 6 && !taken_stash[entry]) begin
        for (int b = 0; b < bank_count; b++) begin
          if (bank_free(b, bank_index(b, pool_keys[i]))) begin
            new_pointer(pointer);
            void'(stage_stash_delete(entry));
            void'(stage_bank_add(b, pool_keys[i], pointer));
            keys.push_back(pool_keys[i]);
            break;
          end
        end
      end
    end
    focused_commit(keys, 1);

    // Additions and deletions in one list
    keys.delete();
    for (int i = 0; i < bank_count; i++) begin
      find_key(4'(1 << i), key);
      new_pointer(pointer);
      void'(stage_bank_add(i, key, pointer));
      keys.push_back(key);
    end
    for (int i = 0; i < bank_count; i++) begin
      bank = bank_of(pool_keys[i]);
      if (bank >= 0)
        void'(stage_bank_delete(bank, bank_index(bank, pool_keys[i])));
      else if (stash_of(pool_keys[i]) >= 0)
        void'(stage_stash_delete(stash_of(pool_keys[i])));
      keys.push_back(pool_keys[i]);
    end
    foreach (keys[i])
      if (!key_known(keys[i]))
        pool_keys.push_back(keys[i]);
    focused_commit(keys);

    // Back-to-back commits: the second list is pushed while the first runs
    keys.delete();
    foreach (pool_keys[i]) begin
      bank = bank_of(pool_keys[i]);
      if (bank >= 0 && keys.size() < 4) begin
        stage_move(pool_keys[i], bank, (bank + 2) % 4, ok);
        if (ok)
          keys.push_back(pool_keys[i]);
      end
    end
    focus_on_keys(keys);
    push_changes();
    changes.delete();
    clear_taken();
    write_reg(A_CONTROL, C_COMMIT);
    keys.delete();
    for (int i = 0; i < bank_count; i++) begin
      find_key(4'(1 << i), key);
      new_pointer(pointer);
      if (!stage_bank_add(i, key, pointer))
        continue;
      keys.push_back(key);
      pool_keys.push_back(key);
    end
    push_changes();
    changes.delete();
    clear_taken();
    write_reg(A_CONTROL, C_COMMIT);
    wait_commit();
    focus_on_keys(keys);
    run_cycles(50);

    // Enough commits for the epoch to wrap, each read back in its window
    for (int round = 0; round < 3; round++) begin
      keys.delete();
      foreach (pool_keys[i]) begin
        bank = bank_of(pool_keys[i]);
        if (bank >= 0 && keys.size() < 3) begin
          stage_move(pool_keys[i], bank, (bank + 1 + round) % 4, ok);
          if (ok)
            keys.push_back(pool_keys[i]);
        end
      end
      void'(stage_map(5 + round, 1, map_entry(world_bundles[round], 12'(round), round % 2, 8'(round))));
      focused_commit(keys, 1);
      check_model_reg(A_STATUS);
    end

    // Every free stash entry is filled, eight a commit, while lookups run
    // on the low entries; a write that lands in the wrong entry then shows
    // in a lookup or in the read-back of the whole stash
    begin
      bit [33:0] stash_keys [$];
      int        entry;
      int        staged;
      entry = 0;
      while (entry < stash_depth) begin
        keys.delete();
        staged = 0;
        for (; entry < stash_depth && staged < QUEUE_DEPTH; entry++) begin
          if (!model.current.stash[entry][47] && !taken_stash[entry]) begin
            do key = random_world_key(); while (key_known(key));
            new_pointer(pointer);
            void'(stage_stash_add(entry, key, pointer));
            pool_keys.push_back(key);
            stash_keys.push_back(key);
            staged++;
          end
        end
        if (staged > 0) begin
          foreach (stash_keys[k])
            if (k < 8)
              keys.push_back(stash_keys[k]);
          focus_percent = 100;
          focused_commit(keys);
        end
      end
      note($sformatf("stash filled with %0d new entries", stash_keys.size()));
    end

    focus_percent = 0;
    drain();
    read_all_tables();
    check_idle_registers();
    if (flips_found < 5)
      fail($sformatf("the flip was located in only %0d commits", flips_found));
  endtask

  // ----------------------------------------------------------------
  // Lookup slots
  // ----------------------------------------------------------------

  task automatic test_slots();
    bit [33:0] hot;
    bit [10:0] pointer;
    int        bank;
    int        entry;
    bit [11:0] unmapped [$];
    bit [31:0] data;

    bring_up();
`ifdef LIF_DERIVATIVE_D
    expect_reg(A_BANK_PAGE, 32'h0);
`endif
    traffic      = TRAFFIC_POOL;
    miss_percent = 10;
    setup_ports(16);
    install_keys(16, 4);

    // One key looked up on every cycle while its row is rewritten
    hot   = pool_keys[0];
    bank  = bank_of(hot);
    pointer = model.current.bank_row[bank][bank_index(bank, hot)][10:0];
    focus_on_keys('{hot});
    focus_percent = 90;
    for (int i = 0; i < 12; i++) begin
      write_subif(pointer, random_attributes());
      run_cycles(3 + i);
    end

    // The same with single-cycle gaps and reads of the row between
    gap_percent = 40;
    for (int i = 0; i < 6; i++) begin
      write_subif(pointer, random_attributes());
      read_subif(pointer);
    end

    // Reads of every table with gaps between descriptors
    focus_percent = 0;
    read_all_tables();
    gap_percent = 0;

    // Writes to read-only registers and windows are ignored and take no slot
    write_reg(A_ID, 32'hFFFF_FFFF);
    write_reg(A_CONFIG, 32'h0);
    write_reg(A_STATUS, 32'hFFFF_FFFF);
    write_reg(A_MULTI_HIT, 32'hFFFF_FFFF);
    write_reg(A_MISS_COUNT, 32'hFFFF_FFFF);
    write_reg(A_LEVEL0, 32'hFFFF_FFFF);
    write_reg(A_MAP + 12'd2, 32'hFFFF_FFFF);
    write_reg(A_BANK | 12'h1FF, 32'hFFFF_FFFF);
    write_reg(A_STASH + 12'd1, 32'hFFFF_FFFF);
    expect_reg(A_ID, ID_VALUE);
    check_model_reg(A_CONFIG);
    check_model_reg(A_MISS_COUNT);
    check_model_reg(A_MAP + 12'd2);
    check_model_reg(A_BANK | 12'h1FF);
    check_model_reg(A_STASH + 12'd1);

    // Register masks
    write_reg(A_SUBIF_ROW, 32'hFFFF_FFFF);
    write_reg(A_SUBIF_DATA2, 32'hFFFF_FFFF);
    write_reg(A_SUBIF_DATA0, 32'hFFFF_FFFF);
    write_reg(A_SUBIF_DATA1, 32'h0);
    check_model_reg(A_SUBIF_ROW);
    check_model_reg(A_SUBIF_DATA2);
    write_subif(pointer, random_attributes());

    // Addresses that the register map does not give read 0
`ifdef LIF_DERIVATIVE_D
    unmapped = '{12'h009, 12'h00F, 12'h015, 12'h01F, 12'h028, 12'h0FF, 12'h180,
                 12'h1FF, 12'h260, 12'h3FF, 12'h7FF};
`else
    unmapped = '{12'h008, 12'h00F, 12'h015, 12'h01F, 12'h028, 12'h0FF, 12'h180,
                 12'h1FF, 12'h260, 12'h3FF, 12'h7FF};
`endif
    foreach (unmapped[i]) begin
      write_reg(unmapped[i], 32'hFFFF_FFFF);
      expect_reg(unmapped[i], 32'h0);
    end

    // Stash entries beyond the stash depth read 0
    for (entry = stash_depth; entry < STASH_MAX; entry += 5)
      expect_reg(A_STASH + 12'(2 * entry), 32'h0);

`ifdef LIF_DERIVATIVE_D
    // BANK_PAGE keeps bit 0 alone and takes no slot
    write_reg(A_BANK_PAGE, 32'hFFFF_FFFF);
    expect_reg(A_BANK_PAGE, 32'h1);
    check_model_reg(A_BANK | 12'h1FF);
    write_reg(A_BANK_PAGE, 32'hFFFF_FFFE);
    expect_reg(A_BANK_PAGE, 32'h0);
    check_model_reg(A_BANK | 12'h1FF);
    same_row_writes();
`endif

    run_cycles(200);
    drain();
    check_idle_registers();
  endtask

`ifdef LIF_DERIVATIVE_D
  // A key leaves its row in a prepare write and reaches its new row in a
  // retire write while it is looked up in every cycle, so each write meets
  // a lookup of that row at one edge. A lookup given the macro's read data
  // instead of the word being written misses. One macro a commit.
  task automatic same_row_writes();
    bit [33:0] keys [MACROS];
    bit [10:0] pointer;
    bit        ok;

    for (int w = 0; w < MACROS; w++) begin
      int bank = w / BANK_MACROS;
      do find_key(4'(1 << bank) | 4'(1 << ((bank + 1) % 4)), keys[w]);
      while (macro_of(bank_index(bank, keys[w])) != w % BANK_MACROS);
      new_pointer(pointer);
      if (!stage_bank_add(bank, keys[w], pointer))
        fail("bench error: a same-row key found no room");
      pool_keys.push_back(keys[w]);
    end
    apply_changes();

    gap_percent   = 0;
    focus_percent = 100;
    for (int w = 0; w < MACROS; w++) begin
      int bank = w / BANK_MACROS;
      ok = 0;
      for (int step = 1; step < 4 && !ok; step++)
        stage_move(keys[w], bank, (bank + step) % 4, ok);
      if (!ok)
        fail($sformatf("bench error: the same-row key of bank %0d macro %0d cannot move", bank, w % BANK_MACROS));
      focus_on_keys('{keys[w]});
      run_cycles(20);
      push_changes();
      changes.delete();
      clear_taken();
      write_reg(A_CONTROL, C_COMMIT);
      wait_commit();
      run_cycles(20);
    end
    focus_percent = 0;
  endtask
`endif

  // ----------------------------------------------------------------
  // Register protocol, pushes and commands
  // ----------------------------------------------------------------

  function automatic lif_item_t bank_item(bit new_present, int new_row, bit old_present, int old_row);
    lif_item_t item = empty_item();
    item.new_present = new_present;
    item.new_place   = new_present ? 8'(new_row) : 8'h0;
    item.new_entry   = new_present ? {13'(random_bits(13)), rng.next()} : '0;
    item.old_present = old_present;
    item.old_place   = old_present ? 8'(old_row) : 8'h0;
    item.old_entry   = old_present ? {13'(random_bits(13)), rng.next()} : '0;
    return item;
  endfunction

  task automatic expect_stage_error(bit value, string what);
    bit [31:0] data;
    read_reg(A_STATUS, data);
    if (data[8] != value)
      fail($sformatf("STAGE_ERROR %0d after %s", data[8], what));
  endtask

  task automatic flush();
    write_reg(A_CONTROL, C_FLUSH);
    check_model_reg(A_LEVEL0);
    check_model_reg(A_LEVEL1);
    check_model_reg(A_STATUS);
  endtask

  task automatic test_protocol();
    bit [31:0] patterns [4] = '{32'hFFFF_FFFF, 32'h0, 32'hA5A5_A5A5, 32'h5A5A_5A5A};
    bit [10:0] pointer;
    bit [33:0] key;
    lif_item_t item;
    bit [31:0] data;

    bring_up();
    traffic      = TRAFFIC_POOL;
    miss_percent = 10;
    setup_ports(12);
    install_keys(12, 2);
    // Power-up state returns with a core reset
    pulse_core_reset(10);
    pool_keys.delete();

    // Item registers keep what was written, within their fields
    foreach (patterns[i]) begin
      write_reg(A_ITEM_NEW0, patterns[i]);
      write_reg(A_ITEM_NEW1, patterns[i]);
      write_reg(A_ITEM_OLD0, ~patterns[i]);
      write_reg(A_ITEM_OLD1, ~patterns[i]);
      for (int a = 0; a < bank_count; a++)
        check_model_reg(A_ITEM_NEW0 + 12'(a));
    end

    // A commit with CORE_RESET set is aborted and keeps the queues
    push_item(3, bank_item(1, 10, 0, 0));
    push_item(9, bank_item(1, 4, 0, 0));
    write_reg(A_CONTROL, C_COMMIT);
    expect_reg(A_STATUS, 32'h0000_00C1);
    check_model_reg(A_LEVEL0);
    check_model_reg(A_LEVEL1);
    check_model_reg(A_BANK | {1'b0, 2'd1, 8'd10, 1'b0});
    check_model_reg(A_STASH + 12'd8);

    // CLEAR_RESET acts before COMMIT is judged
    write_reg(A_CONTROL, C_CLEAR_RESET | C_COMMIT);
    wait_commit();
    expect_reg(A_STATUS, 32'h0000_0022);
    check_model_reg(A_BANK | {1'b0, 2'd1, 8'd10, 1'b0});
    check_model_reg(A_BANK | {1'b0, 2'd1, 8'd10, 1'b1});
    check_model_reg(A_STASH + 12'd8);
    check_model_reg(A_STASH + 12'd9);

    // Refused pushes, one cause at a time
    for (int i = 0; i < queue_depth; i++)
      push_item(4, bank_item(1, 20 + 2 * i, 1, 21 + 2 * i));
    expect_stage_error(0, "eight pushes");
    check_model_reg(A_LEVEL0);
    push_item(4, bank_item(1, 60, 0, 0));
    expect_stage_error(1, "a push to a full queue");
    check_model_reg(A_LEVEL0);
    flush();

    for (int q = 10; q < 16; q++) begin
      push_item(q, bank_item(1, q, 0, 0));
      expect_stage_error(1, $sformatf("a push to queue %0d", q));
      flush();
    end

    push_item(9, bank_item(1, stash_depth, 0, 0));
    expect_stage_error(1, "a stash place equal to the stash depth");
    flush();
    push_item(9, bank_item(1, 5, 1, 63));
    expect_stage_error(1, "a stash old place of 63");
    flush();
    push_item(9, bank_item(1, 255, 0, 0));
    expect_stage_error(1, "a stash place of 255");
    flush();
    push_item(9, bank_item(1, stash_depth - 1, 1, stash_depth - 2));
    expect_stage_error(0, "the two highest stash places");
    push_item(9, bank_item(1, 7, 1, 7));
    expect_stage_error(1, "a stash item with one place twice");
    flush();

    push_item(2, bank_item(1, 33, 1, 33));
    expect_stage_error(1, "a bank item whose old and new rows are the same");
    flush();
    push_item(6, bank_item(1, 70, 1, 71));
    push_item(6, bank_item(1, 72, 1, 70));
    expect_stage_error(1, "a bank place already in the queue");
    check_model_reg(A_LEVEL0);
    flush();
`ifdef LIF_DERIVATIVE_D
    push_item(2, bank_item(1, 33, 1, 33 + 128));
    push_item(6, bank_item(1, 70, 1, 71));
    push_item(6, bank_item(1, 72, 1, 70 + 128));
    push_item(6, bank_item(1, 71 + 128, 0, 0));
    expect_stage_error(0, "bank places that differ in place bit 7 alone");
    check_model_reg(A_LEVEL0);
    push_item(6, bank_item(0, 0, 1, 72 + 128));
    expect_stage_error(0, "a bank place that differs in place bit 7 alone");
    push_item(6, bank_item(1, 70 + 128, 0, 0));
    expect_stage_error(1, "a bank place equal in all eight bits to one in the queue");
    check_model_reg(A_LEVEL0);
    flush();
`endif
    push_item(9, bank_item(1, 12, 0, 0));
    push_item(9, bank_item(0, 0, 1, 12));
    expect_stage_error(1, "a stash place already in the queue");
    flush();
    item = empty_item();
    item.new_present = 1;
    item.new_place   = 8'h45;
    item.new_entry   = {16'h0, map_entry(8'h33, 12'h0, 0, 8'h0)};
    push_item(0, item);
    item.new_place   = 8'h05;
    push_item(0, item);
    expect_stage_error(1, "a member-map row already in the queue");
    check_model_reg(A_LEVEL0);

    // A commit with STAGE_ERROR set is rejected and writes nothing
    push_item(1, bank_item(1, 90, 0, 0));
    write_reg(A_CONTROL, C_COMMIT);
    check_model_reg(A_STATUS);
    check_model_reg(A_LEVEL0);
    check_model_reg(A_MAP + 12'h0A);
    check_model_reg(A_BANK | {1'b0, 2'd0, 8'd90, 1'b0});
    flush();

    // Every queue at a different level
    for (int q = 0; q < QUEUES; q++)
      for (int i = 0; i <= q % 8; i++) begin
        if (q == 0) begin
          item = empty_item();
          item.new_present = 1;
          item.new_place   = 8'(40 + i);
          item.new_entry   = {16'h0, map_entry(8'(i + 1), 12'h0, 0, 8'h0)};
          push_item(0, item);
        end else begin
          push_item(q, bank_item(1, q == 9 ? i : 100 + i, 0, 0));
        end
      end
    check_model_reg(A_LEVEL0);
    check_model_reg(A_LEVEL1);
    expect_stage_error(0, "pushes to every queue");

    // FLUSH written while a commit runs waits for it
    write_reg(A_CONTROL, C_COMMIT);
    write_reg(A_CONTROL, C_FLUSH);
    check_model_reg(A_STATUS);
    check_model_reg(A_LEVEL0);
    check_model_reg(A_LEVEL1);

    // PUSH written while a commit runs waits for it
    push_item(2, bank_item(1, 3, 0, 0));
    write_reg(A_CONTROL, C_COMMIT);
    push_item(2, bank_item(1, 4, 0, 0));
    check_model_reg(A_STATUS);
    check_model_reg(A_LEVEL0);
    write_reg(A_CONTROL, C_COMMIT);
    wait_commit();
    read_all_tables();

    // MULTI_HIT counts and clears
    setup_ports(8);
    find_key(4'b0011, key);
    for (int b = 0; b < 2; b++) begin
      new_pointer(pointer);
      void'(stage_bank_add(b, key, pointer));
    end
    apply_changes();
    pool_keys.push_back(key);
    miss_percent = 50;
    run_cycles(500);
    drain();
    check_model_reg(A_MULTI_HIT);
    write_reg(A_CONTROL, C_CLEAR_HITS);
    check_model_reg(A_MULTI_HIT);
    traffic = TRAFFIC_POOL;
    run_cycles(300);
    write_reg(A_CONTROL, C_CLEAR_HITS | C_CLEAR_RESET);
    check_model_reg(A_MULTI_HIT);
    check_model_reg(A_MISS_COUNT);
    write_reg(A_CONTROL, C_CLEAR_MISSES | C_FLUSH);
    check_model_reg(A_MISS_COUNT);
    check_model_reg(A_MULTI_HIT);
    drain();
    check_idle_registers();
  endtask

  // ----------------------------------------------------------------
  // Core reset
  // ----------------------------------------------------------------

  task automatic check_after_core_reset();
    expect_reg(A_STATUS, 32'h0000_00C1);
    check_model_reg(A_LEVEL0);
    check_model_reg(A_LEVEL1);
    check_model_reg(A_MULTI_HIT);
    check_model_reg(A_MISS_COUNT);
    for (int a = 0; a < bank_count; a++)
      check_model_reg(A_ITEM_NEW0 + 12'(a));
    for (int a = 0; a < bank_count; a++)
      check_model_reg(A_SUBIF_ROW + 12'(a));
  endtask

  task automatic test_core_reset();
    bit [33:0] keys [$];
    bit [33:0] key;
    bit [10:0] pointer;
    bit [31:0] data;
    realtime   reset_at;
    int        resets;

    bring_up();
    traffic      = TRAFFIC_POOL;
    miss_percent = 10;
    setup_ports(16);
    install_keys(16, 8);
    find_key(4'b0110, key);
    for (int b = 1; b < 3; b++) begin
      new_pointer(pointer);
      void'(stage_bank_add(b, key, pointer));
    end
    new_pointer(pointer);
    void'(stage_stash_add(free_stash_entry(), key, pointer));
    apply_changes();
    pool_keys.push_back(key);
    run_cycles(300);

    // Mid-traffic, with desc_valid high at the asserting edge and stash entries loaded
    if (stash_hits.sum() == 0)
      fail("no stash hit before the reset");
`ifdef LIF_DERIVATIVE_D
    write_reg(A_BANK_PAGE, 32'h1);
`endif
    pulse_core_reset(20);
    check_after_core_reset();
`ifdef LIF_DERIVATIVE_D
    expect_reg(A_BANK_PAGE, 32'h0);
    expect_tables_clear();
`endif
    for (int e = 0; e < stash_depth; e++)
      check_model_reg(A_STASH + 12'(2 * e));
    for (int port = 0; port < 16; port += 5)
      check_model_reg(A_MAP + 12'(2 * port));

    // Once the ports are mapped again, the old keys must all miss
    write_reg(A_CONTROL, C_CLEAR_RESET);
    setup_ports(16);
    focus_descs.delete();
    foreach (pool_keys[i])
      focus_descs.push_back(key_descriptor(pool_keys[i]));
    focus_percent = 80;
    run_cycles(500);
    focus_percent = 0;

    // Accesses whose request is still high when the core opens are performed then
    core_reset_delay = 3.0;
    check_model_reg(A_STATUS);
    core_reset_delay = 8.0;
    write_reg(A_SUBIF_DATA0, 32'h1234_5678);
    check_model_reg(A_SUBIF_DATA0);
    core_reset_delay = 4.0;
    write_reg(A_SUBIF_WRITE, 32'h0);
    write_reg(A_CONTROL, C_CLEAR_RESET);

    // Around the acknowledge of a read
    for (int step = 0; step <= 20; step++) begin
      automatic real delay = 6.0 + 1.5 * step;
      automatic int  resets = core_resets;
      core_reset_delay = delay;
      core_reset_low   = 3;
      check_model_reg(A_ID);
      wait (core_resets > resets);
      wait_ready();
      check_model_reg(A_STATUS);
      write_reg(A_ITEM_OLD0, 32'hCAFE_0000 | 32'(int'(delay * 2.0)));
      check_model_reg(A_ITEM_OLD0);
    end
    core_reset_low = 20;

    // In each phase of a commit
    for (int step = 0; step <= 20; step++) begin
      automatic real delay = 0.0 + 4.5 * step;
      write_reg(A_CONTROL, C_CLEAR_RESET);
      setup_ports(4);
      keys.delete();
      new_pointer(pointer);
      for (int i = 0; i < queue_depth; i++) begin
        do find_key(4'b0100, key); while (!upper_macro(2, key));
        void'(stage_bank_add(2, key, pointer));
        keys.push_back(key);
      end
      for (int i = 0; i < 2; i++) begin
        find_key(4'b0000, key);
        void'(stage_stash_add(i, key, pointer));
        keys.push_back(key);
      end
      void'(stage_map(8, 1, map_entry(world_bundles[1], 12'd0, 0, 8'h0)));
      focus_on_keys(keys);
      focus_percent = 80;
      push_changes();
      changes.delete();
      clear_taken();
      resets = core_resets;
      core_reset_delay = delay;
      write_reg(A_CONTROL, C_COMMIT);
      wait (core_resets > resets);
      reset_at = core_reset_time;
      wait_ready();
      note($sformatf("core reset %0.1f ns into a commit, the new list was %s seen", delay,
                     first_new_time < reset_at ? "already" : "not yet"));
      check_after_core_reset();
      check_table_word(bank_address(2, bank_index(2, keys[0]), 0));
      check_model_reg(A_STASH);
      check_model_reg(A_MAP + 12'd16);
      focus_percent = 0;
      pool_keys = keys;
      run_cycles(30);
    end

    // A commit after the last reset works and its subinterface rows are rewritten
    write_reg(A_CONTROL, C_CLEAR_RESET);
    pool_keys.delete();
    setup_ports(16);
    install_keys(16, 4);
    run_cycles(500);
    drain();
    check_idle_registers();
  endtask

  // ----------------------------------------------------------------
  // Register-port reset
  // ----------------------------------------------------------------

  task automatic test_cfg_reset();
    bit [33:0] keys [$];
    bit [33:0] key;
    bit [10:0] pointer;
    bit [31:0] data;
    bit [31:0] previous;
    bit [31:0] level;
    bit        done;
    bit        ok;
    int        bank;

    bring_up();
    traffic      = TRAFFIC_POOL;
    miss_percent = 10;
    setup_ports(16);
    install_keys(24, 4);
    run_cycles(300);

    // Alone in mid-traffic, then an access at once
    pulse_cfg_reset(3);
    check_model_reg(A_STATUS);
    check_model_reg(A_ID);

    // Cut plain writes: performed or not, and then exactly one of the two
    for (int step = 0; step <= 16; step++) begin
      automatic real delay = 2.0 + 2.0 * step;
      previous = model.item_old0;
      data   = rng.next();
      cfg_reset_delay = delay;
      cfg_reset_low   = 2 + int'(delay) % 3;
      access(1'b1, A_ITEM_OLD0, data, level, done);
      if (!done) begin
        read_raw(A_ITEM_OLD0, level);
        if (level == data)
          model.write_register(A_ITEM_OLD0, data);
        else if (level != previous)
          fail($sformatf("ITEM_OLD0 read %08h after a cut write of %08h over %08h", level, data, previous));
      end
      check_model_reg(A_ITEM_OLD0);
    end

    // Cut row writes: the slot shows whether it was performed
    pointer = model.current.bank_row[bank_of(pool_keys[0])][bank_index(bank_of(pool_keys[0]), pool_keys[0])][10:0];
    focus_on_keys('{pool_keys[0]});
    focus_percent = 60;
    for (int step = 0; step <= 11; step++) begin
      automatic real delay = 2.0 + 2.5 * step;
      bit [77:0] attributes = random_attributes();
      write_reg(A_SUBIF_ROW, pointer);
      write_reg(A_SUBIF_DATA0, attributes[31:0]);
      write_reg(A_SUBIF_DATA1, attributes[63:32]);
      write_reg(A_SUBIF_DATA2, attributes[77:64]);
      cfg_reset_delay = delay;
      cfg_reset_low   = 3;
      access(1'b1, A_SUBIF_WRITE, 32'h0, data, done);
      read_subif(pointer);
      if (!done)
        note($sformatf("row write cut %0.1f ns after its request took %0d slots", delay, last_cut_slots));
    end

    // Cut reads of a row
    for (int step = 0; step <= 6; step++) begin
      automatic real delay = 2.0 + 3.0 * step;
      cfg_reset_delay = delay;
      access(1'b0, A_SUBIF_READ0 + 12'd1, 32'h0, data, done);
      check_model_reg(A_SUBIF_READ0 + 12'd2);
    end
    focus_percent = 0;

    // Cut pushes: the level shows whether it was performed
    for (int step = 0; step <= 2 * bank_count; step++) begin
      automatic real delay = 2.0 + 3.0 * step;
      bit [3:0] q = 4'(1 + int'(delay) % 8);
      write_reg(A_ITEM_NEW0, rng.next());
      write_reg(A_ITEM_NEW1, {1'b1, 7'h0, 8'(int'(delay * 2.0)), 16'h0});
      write_reg(A_ITEM_OLD1, 32'h0);
      previous = model.level_word(q >> 3);
      cfg_reset_delay = delay;
      access(1'b1, A_PUSH, {28'h0, q}, data, done);
      if (!done) begin
        read_raw(q < 8 ? A_LEVEL0 : A_LEVEL1, level);
        if (level != previous)
          void'(model.push(q));
      end
      check_model_reg(A_LEVEL0);
      check_model_reg(A_STATUS);
    end
    flush();

    // A request raised and dropped inside the reset is never seen
    fork
      pulse_cfg_reset(8);
    join_none
    @(negedge cfg_clk);
    @(negedge cfg_clk);
    cfg_write = 1'b0;
    cfg_addr  = A_SUBIF_READ0;
    cfg_req   = 1'b1;
    repeat (3) @(negedge cfg_clk);
    cfg_req   = 1'b0;
    cfg_write = 1'b1;
    cfg_addr  = A_ITEM_NEW0;
    cfg_wdata = 32'hDEAD_BEEF;
    @(negedge cfg_clk);
    cfg_req   = 1'b1;
    repeat (2) @(negedge cfg_clk);
    cfg_req   = 1'b0;
    while (!cfg_rst_n)
      @(negedge cfg_clk);
    check_model_reg(A_ITEM_NEW0);

    // During a commit, which must run to its end
    keys.delete();
    foreach (pool_keys[i]) begin
      bank = bank_of(pool_keys[i]);
      if (bank >= 0 && keys.size() < 6) begin
        stage_move(pool_keys[i], bank, (bank + 1) % 4, ok);
        if (ok)
          keys.push_back(pool_keys[i]);
      end
    end
    focus_on_keys(keys);
    focus_percent = 80;
    push_changes();
    changes.delete();
    clear_taken();
    fork
      begin
        #(12.0);
        pulse_cfg_reset(6);
      end
    join_none
    write_reg(A_CONTROL, C_COMMIT);
    while (!cfg_rst_n)
      @(negedge cfg_clk);
    wait_commit();
    focus_percent = 0;
    run_cycles(100);
    drain();
    read_all_tables();
    check_idle_registers();
  endtask

  // ----------------------------------------------------------------
  // Commands held while the engine runs
  // ----------------------------------------------------------------

  // Run with a slow core clock, so that a commit outlasts the handshake
  // of the access that follows it
  task automatic test_held();
    bit [33:0] keys [$];
    bit [33:0] key;
    bit [10:0] pointer;
    bit        ok;
    int        bank;
    lif_item_t item;

    bring_up();
    traffic       = TRAFFIC_POOL;
    miss_percent  = 10;
    focus_percent = 70;
    setup_ports(16);
    install_keys(32, 4);

    for (int round = 0; round < 3; round++) begin
      // Every key moves, which fills the bank queues
      keys.delete();
      foreach (pool_keys[i]) begin
        bank = bank_of(pool_keys[i]);
        if (bank >= 0) begin
          stage_move(pool_keys[i], bank, (bank + 1 + round) % 4, ok);
          if (ok)
            keys.push_back(pool_keys[i]);
        end
      end
      focus_on_keys(keys);
      push_changes();
      changes.delete();
      clear_taken();

      // The next item is loaded first, so that its PUSH follows the COMMIT at once
      find_key(4'b0000, key);
      new_pointer(pointer);
      item = empty_item();
      item.new_present = 1;
      item.new_place   = 8'(free_stash_entry());
      item.new_entry   = {key, pointer};
      write_reg(A_ITEM_NEW0, item.new_entry[31:0]);
      write_reg(A_ITEM_NEW1, {1'b1, 7'h0, item.new_place, 3'h0, item.new_entry[44:32]});
      write_reg(A_ITEM_OLD1, 32'h0);
      write_reg(A_CONTROL, C_COMMIT);
      write_reg(A_PUSH, 32'd9);
      check_model_reg(A_STATUS);
      check_model_reg(A_LEVEL1);
      pool_keys.push_back(key);

      // COMMIT, then FLUSH and COMMIT that wait for it
      write_reg(A_CONTROL, C_COMMIT);
      write_reg(A_CONTROL, round == 1 ? C_COMMIT : C_FLUSH);
      wait_commit();
      check_model_reg(A_STATUS);
      check_model_reg(A_LEVEL0);
      check_model_reg(A_LEVEL1);
      run_cycles(40);
    end

    focus_percent = 0;
    drain();
    read_all_tables();
    check_idle_registers();
  endtask

  // ----------------------------------------------------------------
  // Contiguous VLAN load
  // ----------------------------------------------------------------

  task automatic test_vlans();
    bit [33:0]    keys [$];
    lif_placement placement = new(64'd5);
    int           where;
    int           stashed = 0;
    bit [10:0]    pointers [16];

    bring_up();
    traffic      = TRAFFIC_POOL;
    miss_percent = 5;
    for (int port = 0; port < 6; port++)
      void'(stage_map(port, 1, map_entry(8'(port / 2 + 1), 12'h0, 0, 8'h0)));
    apply_changes();

    for (int v = 0; v < 96; v++)
      keys.push_back(make_key(8'd1, 1, 12'(100 + v), 0, 0));
    for (int v = 0; v < 96; v++)
      keys.push_back(make_key(8'd2, 1, 12'(100 + v), 0, 0));
    for (int v = 0; v < 64; v++)
      keys.push_back(make_key(8'd3, 1, 12'd10, 1, 12'(1 + v)));
    foreach (pointers[i])
      new_pointer(pointers[i]);

    void'(placement.place(keys));
    foreach (keys[i]) begin
      where = -1;
      for (int b = 0; b < bank_count; b++)
        if (placement.slot_used[b][bank_index(b, keys[i])] &&
            placement.slot_key[b][bank_index(b, keys[i])] == keys[i])
          where = b;
      if (where >= 0) begin
        if (queue_load(bank_queue(where, keys[i])) >= QUEUE_DEPTH)
          apply_changes();
        void'(stage_bank_add(where, keys[i], pointers[i % 16]));
      end else begin
        if (queue_load(9) >= QUEUE_DEPTH)
          apply_changes();
        void'(stage_stash_add(free_stash_entry(), keys[i], pointers[i % 16]));
        stashed++;
      end
      pool_keys.push_back(keys[i]);
    end
    apply_changes();
    note($sformatf("%0d contiguous-VLAN keys installed, %0d in the stash", keys.size(), stashed));

    run_cycles(4000);
    drain();
    if (hits < 3000)
      fail($sformatf("only %0d hits in the VLAN load", hits));
    check_idle_registers();
  endtask

  // ----------------------------------------------------------------
  // Hash placement study
  // ----------------------------------------------------------------

  task automatic place_set(string name, bit [33:0] keys [$]);
    lif_placement placement = new(64'd11);
    int           stashed   = placement.place(keys);
    note($sformatf("placement %s: %0d keys, %0d left for the stash (%0d entries)",
                   name, keys.size(), stashed, STASH_DEPTH));
    if (stashed > STASH_DEPTH)
      fail($sformatf("placement %s leaves %0d keys for a %0d-entry stash", name, stashed, STASH_DEPTH));
  endtask

`ifdef LIF_DERIVATIVE_D
  // Each set alone and again with a full commit's new entries on top, eight
  // new versions for every bank queue and eight stash items
  task automatic place_doubled(string name, bit [33:0] keys [$], bit judge_commit = 1);
    lif_placement placement = new(64'd11);
    int           alone     = placement.place(keys);
    int           loaded;
    int           displaced;
    placement = new(64'd11);
    loaded    = placement.place_commit(keys, QUEUE_DEPTH, QUEUE_DEPTH, displaced);
    note($sformatf("placement %s: %0d keys, %0d left for the stash alone, %0d with a commit on top (%0d entries displaced)",
                   name, keys.size(), alone, loaded, displaced));
    if (alone > STASH_MAX)
      fail($sformatf("placement %s leaves %0d keys for a %0d-entry stash", name, alone, STASH_MAX));
    if (!judge_commit)
      $display("FIGURE placement_commit_stash %0d", loaded);
    else if (loaded > STASH_MAX)
      fail($sformatf("placement %s with a commit on top leaves %0d keys for a %0d-entry stash",
                     name, loaded, STASH_MAX));
  endtask

  function automatic void random_keys(lif_random draw, int count, ref bit [33:0] keys [$]);
    bit seen [bit [33:0]];
    keys.delete();
    while (keys.size() < count) begin
      bit [31:0] a   = draw.next();
      bit [31:0] b   = draw.next();
      bit [33:0] key = make_key(a[7:0], a[8], a[20:9], a[21], b[11:0]);
      if (!seen.exists(key)) begin
        seen[key] = 1;
        keys.push_back(key);
      end
    end
  endfunction

  task automatic test_placement();
    bit [33:0] keys [$];
    lif_random draw = new(64'd3);
    int        faults;
    int        most = 0;

    faults = lif_placement::check_rules();
    errors += faults;
    if (faults == 0)
      note("hash masks meet every rank and parity rule");

    // No placement holds 2,000 random keys with a commit on top in 48
    // entries, so D's capacity is 1,950 keys with a commit in flight. The
    // larger set's figure is printed and its miss is listed.
    random_keys(draw, 2000, keys);
    place_doubled("random", keys, 0);
    keys = keys[0:1949];
    place_doubled("random, first 1,950", keys);

    keys.delete();
    for (int bundle = 1; bundle <= 4; bundle++)
      for (int v = 0; v < 500; v++)
        keys.push_back(make_key(8'(bundle), 1, 12'(100 + v), 0, 0));
    place_doubled("4 bundles x 500 outer VIDs from 100", keys);

    keys.delete();
    for (int bundle = 1; bundle <= 2; bundle++)
      for (int v = 0; v < 1000; v++)
        keys.push_back(make_key(8'(bundle), 1, 12'(1 + v), 0, 0));
    place_doubled("2 bundles x 1000 outer VIDs from 1", keys);

    keys.delete();
    for (int bundle = 1; bundle <= 8; bundle++)
      for (int v = 0; v < 250; v++)
        keys.push_back(make_key(8'(bundle), 1, 12'd10, 1, 12'(1 + v)));
    place_doubled("8 bundles x 250 inner VIDs from 1", keys);

    keys.delete();
    for (int bundle = 16; bundle < 32; bundle++)
      for (int v = 0; v < 124; v++)
        keys.push_back(make_key(8'(bundle), 1, 12'd10, 1, 12'(1 + v)));
    place_doubled("16 bundles x 124 inner VIDs from 1", keys);

    keys.delete();
    for (int bundle = 32; bundle < 42; bundle++)
      for (int v = 0; v < 200; v++)
        keys.push_back(make_key(8'(bundle), 1, 12'(200 + v), 0, 0));
    place_doubled("10 bundles x 200 outer VIDs from 200", keys);

    keys.delete();
    for (int bundle = 1; bundle <= 4; bundle++)
      for (int v = 0; v < 500; v++)
        keys.push_back(make_key(8'(bundle), 1, 12'(300 + v), 1, 12'(2000 + v)));
    place_doubled("4 bundles x 500 double-tagged", keys);

    // Random sets of 2,048 keys at full size, reported and not judged
    for (int seed = 1; seed <= 8; seed++) begin
      lif_placement placement = new(64'd11);
      lif_random    keys_draw = new(64'(seed) + 64'd1000);
      int           stashed;
      random_keys(keys_draw, BANK_ROWS * 4, keys);
      stashed = placement.place(keys);
      if (stashed > most)
        most = stashed;
      $display("FIGURE placement_2048_stash_seed%0d %0d", seed, stashed);
    end
    $display("FIGURE placement_2048_stash_max %0d", most);

    // A short stream, so that the latency is measured here too
    bring_up();
    traffic      = TRAFFIC_POOL;
    miss_percent = 100;
    run_cycles(200);
  endtask
`else
  task automatic test_placement();
    bit [33:0] keys [$];
    bit [33:0] key;
    lif_random draw = new(64'd3);
    int        faults;

    faults = lif_placement::check_rules();
    errors += faults;
    if (faults == 0)
      note("hash masks meet every rank and parity rule");

    while (keys.size() < 1000) begin
      bit [31:0] a = draw.next();
      bit [31:0] b = draw.next();
      key = make_key(a[7:0], a[8], a[20:9], a[21], b[11:0]);
      if (!(key inside {keys}))
        keys.push_back(key);
    end
    place_set("random", keys);

    keys.delete();
    for (int bundle = 1; bundle <= 4; bundle++)
      for (int v = 0; v < 250; v++)
        keys.push_back(make_key(8'(bundle), 1, 12'(100 + v), 0, 0));
    place_set("4 bundles x 250 outer VIDs from 100", keys);

    keys.delete();
    for (int bundle = 1; bundle <= 2; bundle++)
      for (int v = 0; v < 500; v++)
        keys.push_back(make_key(8'(bundle), 1, 12'(1 + v), 0, 0));
    place_set("2 bundles x 500 outer VIDs from 1", keys);

    keys.delete();
    for (int bundle = 1; bundle <= 2 * bank_count; bundle++)
      for (int v = 0; v < 125; v++)
        keys.push_back(make_key(8'(bundle), 1, 12'd10, 1, 12'(1 + v)));
    place_set("8 bundles x 125 inner VIDs from 1", keys);

    // Two sets that the masks were not chosen on
    keys.delete();
    for (int bundle = 16; bundle < 32; bundle++)
      for (int v = 0; v < 62; v++)
        keys.push_back(make_key(8'(bundle), 1, 12'd10, 1, 12'(1 + v)));
    place_set("16 bundles x 62 inner VIDs from 1", keys);

    keys.delete();
    for (int bundle = 32; bundle < 42; bundle++)
      for (int v = 0; v < 100; v++)
        keys.push_back(make_key(8'(bundle), 1, 12'(200 + v), 0, 0));
    place_set("10 bundles x 100 outer VIDs from 200", keys);

    // A short stream, so that the latency is measured here too
    bring_up();
    traffic      = TRAFFIC_POOL;
    miss_percent = 100;
    run_cycles(200);
  endtask
`endif

  // ----------------------------------------------------------------
  // Sustained workload and power virus
  // ----------------------------------------------------------------

  // Stages all ten queues full, every item with an old and a new entry
  task automatic stage_virus_swap(bit [7:0] rows_from [8][8], bit [7:0] rows_to [8][8],
                                  bit [44:0] pattern, bit to_slot1);
    lif_item_t item;
    for (int i = 0; i < queue_depth; i++) begin
      bit [63:0] row = model.current.map_row[i];
      item = empty_item();
      item.old_present = 1;
      item.new_present = 1;
      item.old_place   = {1'b0, to_slot1 ? 1'b0 : 1'b1, 6'(i)};
      item.new_place   = item.old_place;
      item.old_entry   = {16'h0, to_slot1 ? row[28:0] : row[60:32]};
      item.new_entry   = {16'h0, i % 2 ? ~pattern[28:0] : pattern[28:0]};
      stage(0, item);
    end
    for (int q = 1; q <= 2 * bank_count; q++)
      for (int i = 0; i < queue_depth; i++) begin
        int                  bank  = (q - 1) >> 1;
        bit [INDEX_BITS-1:0] index = place_index(q, rows_from[q - 1][i]);
        item = empty_item();
        item.old_present = 1;
        item.old_place   = rows_from[q - 1][i];
        item.old_entry   = model.current.bank_row[bank][index][44:0];
        item.new_present = 1;
        item.new_place   = rows_to[q - 1][i];
        item.new_entry   = i % 2 ? ~pattern : pattern;
        stage(q, item);
      end
    for (int i = 0; i < queue_depth; i++) begin
      int from = to_slot1 ? 2 + i : 10 + i;
      item = empty_item();
      item.old_present = 1;
      item.old_place   = from;
      item.old_entry   = model.current.stash[from][44:0];
      item.new_present = 1;
      item.new_place   = to_slot1 ? 10 + i : 2 + i;
      item.new_entry   = i % 2 ? ~pattern : pattern;
      stage(9, item);
    end
  endtask

  task automatic test_virus();
    bit [7:0]  bundle = 8'hA5;
    bit [33:0] key_one;
    bit [33:0] key_zero;
    bit [10:0] pointer = 11'h2AA;
    bit [77:0] attributes = {39{2'b10}};
    bit [44:0] pattern = {34'h2_B4D2_C3E1, 11'h5A5};
    bit [7:0]  rows_a [8][8];
    bit [7:0]  rows_b [8][8];
    lif_item_t item;
    int        used;
    realtime   window_start;

    watchdog_ns = 400000.0;
    bring_up();

    // Complementary keys: all 34 bits differ, so every index bit toggles
    key_one  = make_key(bundle, 1, 12'hFFF, 1, 12'hFFF);
    key_zero = make_key(~bundle, 0, 12'h000, 0, 12'h000);
    if ((key_one ^ key_zero) != '1)
      fail("bench error: virus keys are not complementary");
    virus_desc[0] = {32'hA5A5_5A5A, 12'hFFF, 12'hFFF, 1'b1, 1'b1, 6'b101010};
    virus_desc[1] = {32'h5A5A_A5A5, 12'h000, 12'h000, 1'b0, 1'b0, 6'b010101};
    traffic = TRAFFIC_VIRUS;

    write_subif(pointer, attributes);
    write_subif(~pointer, ~attributes);
    void'(stage_map(6'b101010, 1, map_entry(bundle, 12'hFFF, 1, 8'h00)));
    void'(stage_map(6'b010101, 1, map_entry(~bundle, 12'h000, 0, 8'hFF)));
    for (int b = 0; b < bank_count; b++) begin
      if (!stage_bank_add(b, key_one, pointer) || !stage_bank_add(b, key_zero, ~pointer))
        fail("bench error: virus rows not free");
      if (bank_index(b, key_one) != ~bank_index(b, key_zero))
        fail($sformatf("bank %0d indices of the virus keys are not complementary", b));
    end
    void'(stage_stash_add(0, key_one, pointer));
    void'(stage_stash_add(1, key_zero, ~pointer));
    apply_changes();

`ifdef LIF_DERIVATIVE_D
    // Two sets of eight places for every queue, clear of the virus rows,
    // four in each macro that index bit 8 selects behind it
    for (int q = 0; q < 8; q++) begin
      int bank = q >> 1;
      for (int upper = 0; upper < 2; upper++) begin
        used = 0;
        for (int row = 0; row < 128 && used < 8; row++) begin
          bit [7:0] place = {1'(upper), 7'(row)};
          if (model.current.bank_row[bank][place_index(q + 1, place)][47])
            continue;
          if (used < 4)
            rows_a[q][4 * upper + used] = place;
          else
            rows_b[q][4 * upper + used - 4] = place;
          used++;
        end
      end
    end
`else
    // Two sets of eight rows in every macro, clear of the virus rows
    for (int q = 0; q < 8; q++) begin
      int bank = q >> 1;
      used = 0;
      for (int row = 0; row < 128 && used < 16; row++) begin
        bit [7:0] index = {1'(q & 1), 7'(row)};
        if (model.current.bank_row[bank][index][47])
          continue;
        if (used < 8)
          rows_a[q][used] = row;
        else
          rows_b[q][used - 8] = row;
        used++;
      end
    end
`endif

    // Install set A
    for (int i = 0; i < queue_depth; i++) begin
      item = empty_item();
      item.new_present = 1;
      item.new_place   = {2'b01, 6'(i)};
      item.new_entry   = {16'h0, i % 2 ? ~pattern[28:0] : pattern[28:0]};
      stage(0, item);
    end
    for (int q = 1; q <= 2 * bank_count; q++)
      for (int i = 0; i < queue_depth; i++) begin
        item = empty_item();
        item.new_present = 1;
        item.new_place   = rows_a[q - 1][i];
        item.new_entry   = i % 2 ? ~pattern : pattern;
        stage(q, item);
      end
    for (int i = 0; i < queue_depth; i++) begin
      item = empty_item();
      item.new_present = 1;
      item.new_place   = 2 + i;
      item.new_entry   = i % 2 ? ~pattern : pattern;
      stage(9, item);
    end
    push_changes();
    changes.delete();
    write_reg(A_CONTROL, C_COMMIT);
    wait_commit();

    // Sustained window: two full commits, A to B and back
    run_cycles(20);
    rate_window  = 1;
    window_start = $realtime;
    stage_virus_swap(rows_a, rows_b, ~pattern, 1);
    push_changes();
    changes.delete();
    fork
      begin
        @(posedge cfg_req);
        @(posedge clk);
        request_edge = $realtime;
      end
    join_none
    write_reg(A_CONTROL, C_COMMIT);
    if (request_edge == 0.0)
      fail("bench error: the commit request was not seen");

    // Power window, from the first prepare write to the last retire write
    power_from = request_edge + POWER_START_CYCLES * period_ns;
    power_to   = power_from + POWER_WINDOW_CYCLES * period_ns;
    wait_commit();
    stage_virus_swap(rows_b, rows_a, pattern, 0);
    push_changes();
    changes.delete();
    write_reg(A_CONTROL, C_COMMIT);
    wait_commit();
    rate_window = 0;
    note($sformatf("sustained window %0.1f to %0.1f ns: %0d results in %0d cycles",
                   window_start, $realtime, rate_results, rate_cycles));
    check_model_reg(A_MULTI_HIT);
    read_all_tables();

    // Run on until MULTI_HIT saturates
    while (multi_total < 66000)
      run_cycles(1000);
    check_model_reg(A_MULTI_HIT);
    check_model_reg(A_STATUS);
  endtask

  // ----------------------------------------------------------------
  // Miss counters
  // ----------------------------------------------------------------

  function automatic bit [31:0] miss_word(int table_misses, int port_misses);
    return {16'(port_misses), 16'(table_misses)};
  endfunction

  // STATUS.MISSES_FROZEN, read back against the model and the literal
  task automatic expect_frozen(bit frozen);
    bit [31:0] data;
    read_reg(A_STATUS, data);
    if (data[9] !== frozen)
      fail($sformatf("STATUS read %08h, MISSES_FROZEN expected %0d", data, frozen));
  endtask

  // Fresh copies of one pattern, drained before the counters are read
  task automatic send_descriptors(bit [63:0] desc, int count);
    for (int i = 0; i < count; i++)
      script.push_back(refresh(desc));
    drain();
  endtask

  // Clears written while every result misses, so that some clear edge
  // meets a count of the field that the pattern drives
  task automatic clear_under_misses(bit [63:0] desc);
    focus_descs   = '{desc};
    focus_percent = 100;
    traffic       = TRAFFIC_POOL;
    for (int i = 0; i < 4; i++) begin
      run_cycles(7 + 3 * i);
      write_reg(A_CONTROL, C_CLEAR_MISSES);
      check_model_reg(A_MISS_COUNT);
    end
    focus_percent = 0;
    drain();
    check_model_reg(A_MISS_COUNT);
  endtask

  task automatic test_misses();
    bit [63:0] table_miss;
    bit [63:0] port_miss;
    bit [63:0] zero_hit;
    bit [63:0] multi_desc;
    bit [33:0] key;
    bit [10:0] pointer;
    bit [31:0] frozen_count;
    int        stash_entries [8];
    int        vid;

    bring_up();
`ifdef LIF_DERIVATIVE_D
    expect_reg(A_CONFIG, {8'h30, 8'h0, 4'd9, 4'd8, 2'b00, 6'(stash_depth)});
`else
    expect_reg(A_CONFIG, {8'h13, 12'h0, 4'd8, 2'b00, 6'(stash_depth)});
`endif

    // Port 8 on bundle 0, with one key for outer VID 77
    setup_ports(8);
    void'(stage_map(8, 1, map_entry(8'h00, 12'd0, 0, 8'h5A)));
    apply_changes();
    install_key_anywhere(make_key(8'h00, 1, 12'd77, 0, 12'h0));
    apply_changes();
    table_miss = tag_descriptor(8, 1, 12'd78, 0, 12'h0);
    port_miss  = tag_descriptor(40, 1, 12'd77, 0, 12'h0);
    zero_hit   = tag_descriptor(8, 1, 12'd77, 0, 12'h0);
    expect_reg(A_MISS_COUNT, 32'h0);

    // Table misses on bundle 0, port misses and hits
    send_descriptors(table_miss, 5);
    expect_reg(A_MISS_COUNT, miss_word(5, 0));
    send_descriptors(port_miss, 3);
    expect_reg(A_MISS_COUNT, miss_word(5, 3));
    send_descriptors(zero_hit, 4);
    expect_reg(A_MISS_COUNT, miss_word(5, 3));
    if (hits != 4)
      fail($sformatf("%0d hits on port 8, expected 4", hits));

    // Writes are ignored
    write_reg(A_MISS_COUNT, 32'hFFFF_FFFF);
    expect_reg(A_MISS_COUNT, miss_word(5, 3));

    // Each clear bit leaves the other counter alone
    vid = 79;
    do begin
      key = make_key(8'h00, 1, 12'(vid), 0, 12'h0);
      vid++;
    end while (!bank_free(0, bank_index(0, key)) || !bank_free(1, bank_index(1, key)));
    for (int b = 0; b < 2; b++) begin
      new_pointer(pointer);
      void'(stage_bank_add(b, key, pointer));
    end
    apply_changes();
    pool_keys.push_back(key);
    multi_desc = tag_descriptor(8, 1, key[24:13], 0, 12'h0);
    send_descriptors(multi_desc, 3);
    expect_reg(A_MULTI_HIT, 32'd3);
    write_reg(A_CONTROL, C_CLEAR_MISSES);
    expect_reg(A_MISS_COUNT, 32'h0);
    expect_reg(A_MULTI_HIT, 32'd3);
    send_descriptors(table_miss, 2);
    send_descriptors(port_miss, 1);
    write_reg(A_CONTROL, C_CLEAR_HITS);
    expect_reg(A_MULTI_HIT, 32'd0);
    expect_reg(A_MISS_COUNT, miss_word(2, 1));

    // Clear and count at one edge, in each field
    clear_under_misses(table_miss);
    clear_under_misses(port_miss);

    // Counting through a commit. Port 9 gets a slot on bundle 0, port 10
    // one on bundle 0x11 with a key, and port 7 loses its slot.
    install_key_anywhere(make_key(8'h11, 1, 12'd300, 0, 12'h0));
    void'(stage_map(9, 1, map_entry(8'h00, 12'd0, 0, 8'h00)));
    void'(stage_map(10, 1, map_entry(8'h11, 12'd0, 0, 8'h00)));
    void'(stage_map(7, 0, '0));
    focus_descs = '{table_miss, port_miss, zero_hit,
                    tag_descriptor(9, 1, 12'd78, 0, 12'h0),
                    tag_descriptor(10, 1, 12'd300, 0, 12'h0),
                    tag_descriptor(7, 0, 12'h0, 0, 12'h0)};
    focus_percent = 100;
    traffic       = TRAFFIC_POOL;
    push_changes();
    changes.delete();
    clear_taken();
    write_reg(A_CONTROL, C_COMMIT);
    write_reg(A_CONTROL, C_COMMIT | C_CLEAR_MISSES);
    check_model_reg(A_MISS_COUNT);
    wait_commit();
    run_cycles(50);
    check_model_reg(A_MISS_COUNT);
    focus_percent = 0;
    drain();
    check_model_reg(A_MISS_COUNT);

    // The new list, counted exactly
    write_reg(A_CONTROL, C_CLEAR_MISSES);
    send_descriptors(tag_descriptor(9, 1, 12'd78, 0, 12'h0), 3);
    send_descriptors(tag_descriptor(10, 1, 12'd300, 0, 12'h0), 2);
    send_descriptors(tag_descriptor(7, 0, 12'h0, 0, 12'h0), 4);
    expect_reg(A_MISS_COUNT, miss_word(3, 4));

    // FREEZE_MISSES stops both fields and THAW_MISSES starts them again
    write_reg(A_CONTROL, C_FREEZE_MISSES);
    expect_frozen(1);
    send_descriptors(table_miss, 3);
    send_descriptors(port_miss, 2);
    send_descriptors(zero_hit, 1);
    expect_reg(A_MISS_COUNT, miss_word(3, 4));
    write_reg(A_CONTROL, C_FREEZE_MISSES);
    expect_frozen(1);
    write_reg(A_CONTROL, C_THAW_MISSES);
    expect_frozen(0);
    send_descriptors(table_miss, 2);
    send_descriptors(port_miss, 1);
    expect_reg(A_MISS_COUNT, miss_word(5, 5));
    write_reg(A_CONTROL, C_THAW_MISSES);
    expect_frozen(0);
    send_descriptors(port_miss, 1);
    expect_reg(A_MISS_COUNT, miss_word(5, 6));

    // Both bits in one write thaw, from either state
    write_reg(A_CONTROL, C_FREEZE_MISSES);
    write_reg(A_CONTROL, C_FREEZE_MISSES | C_THAW_MISSES);
    expect_frozen(0);
    send_descriptors(table_miss, 1);
    expect_reg(A_MISS_COUNT, miss_word(6, 6));
    write_reg(A_CONTROL, C_FREEZE_MISSES | C_THAW_MISSES);
    expect_frozen(0);
    send_descriptors(port_miss, 1);
    expect_reg(A_MISS_COUNT, miss_word(6, 7));

    // CLEAR_MISSES clears while frozen, and neither it nor the other
    // commands end the freeze
    write_reg(A_CONTROL, C_FREEZE_MISSES);
    write_reg(A_CONTROL, C_CLEAR_MISSES);
    expect_reg(A_MISS_COUNT, 32'h0);
    expect_frozen(1);
    send_descriptors(table_miss, 2);
    send_descriptors(port_miss, 2);
    expect_reg(A_MISS_COUNT, 32'h0);
    write_reg(A_CONTROL, C_CLEAR_HITS | C_CLEAR_RESET | C_FLUSH);
    expect_frozen(1);
    write_reg(A_CONTROL, C_CLEAR_MISSES | C_THAW_MISSES);
    expect_frozen(0);
    send_descriptors(port_miss, 1);
    expect_reg(A_MISS_COUNT, miss_word(0, 1));
    write_reg(A_CONTROL, C_CLEAR_MISSES | C_FREEZE_MISSES);
    expect_frozen(1);
    send_descriptors(table_miss, 1);
    expect_reg(A_MISS_COUNT, 32'h0);

    // Frozen through a commit under traffic. Port 11 gains a slot on
    // bundle 0 and port 9 loses its own, so both change field at the flip.
    void'(stage_map(11, 1, map_entry(8'h00, 12'd0, 0, 8'h00)));
    void'(stage_map(9, 0, '0));
    focus_descs = '{table_miss, port_miss, zero_hit,
                    tag_descriptor(9, 1, 12'd78, 0, 12'h0),
                    tag_descriptor(11, 1, 12'd78, 0, 12'h0)};
    focus_percent = 100;
    traffic       = TRAFFIC_POOL;
    push_changes();
    changes.delete();
    clear_taken();
    write_reg(A_CONTROL, C_COMMIT);
    expect_reg(A_MISS_COUNT, 32'h0);
    wait_commit();
    run_cycles(50);
    expect_reg(A_MISS_COUNT, 32'h0);
    expect_frozen(1);

    // Thaw and freeze edges while every result misses, in either
    // field (the register block's assertions)
    focus_descs = '{table_miss, port_miss, tag_descriptor(9, 1, 12'd78, 0, 12'h0),
                    tag_descriptor(11, 1, 12'd78, 0, 12'h0)};
    for (int i = 0; i < 4; i++) begin
      run_cycles(5 + 4 * i);
      write_reg(A_CONTROL, C_THAW_MISSES);
      check_model_reg(A_MISS_COUNT);
      run_cycles(3 + 5 * i);
      write_reg(A_CONTROL, C_FREEZE_MISSES);
      check_model_reg(A_MISS_COUNT);
      check_model_reg(A_STATUS);
    end
    focus_percent = 0;
    drain();
    read_reg(A_MISS_COUNT, frozen_count);
    send_descriptors(table_miss, 2);
    send_descriptors(port_miss, 2);
    expect_reg(A_MISS_COUNT, frozen_count);
    write_reg(A_CONTROL, C_THAW_MISSES);
    send_descriptors(tag_descriptor(11, 1, 12'd78, 0, 12'h0), 1);
    send_descriptors(tag_descriptor(9, 1, 12'd78, 0, 12'h0), 2);
    expect_reg(A_MISS_COUNT, frozen_count + miss_word(1, 2));

    // Thawed while a commit runs, as the write is not held. Eight stash
    // entries move, with two writes in each phase, so that the commit
    // outlasts the write that follows it.
    new_pointer(pointer);
    for (int k = 0; k < 8; k++) begin
      stash_entries[k] = free_stash_entry();
      void'(stage_stash_add(stash_entries[k], make_key(8'h11, 1, 12'(400 + k), 0, 12'h0), pointer));
    end
    apply_changes();
    for (int k = 0; k < 8; k++) begin
      lif_item_t item = empty_item();
      item.old_present = 1;
      item.old_place   = stash_entries[k];
      item.old_entry   = model.current.stash[stash_entries[k]][44:0];
      taken_stash[stash_entries[k]] = 1;
      item.new_present = 1;
      item.new_place   = free_stash_entry();
      item.new_entry   = item.old_entry;
      taken_stash[item.new_place] = 1;
      stage(9, item);
    end
    void'(stage_map(9, 1, map_entry(8'h00, 12'd0, 0, 8'h00)));
    push_changes();
    changes.delete();
    clear_taken();
    focus_percent = 100;
    traffic       = TRAFFIC_POOL;
    write_reg(A_CONTROL, C_FREEZE_MISSES);
    write_reg(A_CONTROL, C_COMMIT);
    write_reg(A_CONTROL, C_THAW_MISSES);
    wait_commit();
    check_model_reg(A_MISS_COUNT);

    // Frozen and thawed by writes held behind commits
    void'(stage_map(9, 0, '0));
    push_changes();
    changes.delete();
    clear_taken();
    write_reg(A_CONTROL, C_COMMIT);
    write_reg(A_CONTROL, C_COMMIT | C_FREEZE_MISSES);
    read_reg(A_MISS_COUNT, frozen_count);
    expect_frozen(1);
    expect_reg(A_MISS_COUNT, frozen_count);
    write_reg(A_CONTROL, C_COMMIT);
    write_reg(A_CONTROL, C_COMMIT | C_THAW_MISSES);
    expect_frozen(0);
    wait_commit();
    focus_percent = 0;
    drain();
    check_model_reg(A_MISS_COUNT);

    write_reg(A_CONTROL, C_CLEAR_MISSES);
    send_descriptors(port_miss, 4);

    // Saturation, one field at a time
    virus_desc = '{table_miss, table_miss};
    traffic    = TRAFFIC_VIRUS;
    run_cycles(COUNT_MAX + 100);
    expect_reg(A_MISS_COUNT, miss_word(COUNT_MAX, 4));
    virus_desc = '{port_miss, port_miss};
    run_cycles(COUNT_MAX + 100);
    drain();
    expect_reg(A_MISS_COUNT, 32'hFFFF_FFFF);

    // A core reset clears both fields and the freeze. The member map is
    // cleared with them, so the table-miss pattern then counts as a port
    // miss.
    write_reg(A_CONTROL, C_FREEZE_MISSES);
    expect_frozen(1);
    pulse_core_reset(10);
    expect_reg(A_STATUS, 32'h0000_00C1);
    expect_reg(A_MISS_COUNT, 32'h0);
    write_reg(A_CONTROL, C_CLEAR_RESET);
    send_descriptors(table_miss, 2);
    expect_reg(A_MISS_COUNT, miss_word(0, 2));
  endtask

  // ================================================================
  // Run selection
  // ================================================================

  initial begin : main
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    trace = $test$plusargs("trace");
    rng   = new(64'(seed) * 64'd7919 + 64'd17);
    model = new(64'(seed));
    miss_counter = new();
    foreach (winner_hits[i])
      winner_hits[i] = 0;
    foreach (stash_hits[i])
      stash_hits[i] = 0;
    clear_taken();
    $display("NOTE  test %s seed %0d clk period %0.3f ns", test_name, seed, period_ns);

    // Each run sits in a process of its own, so that the simulator
    // compiles the runs as separate routines
    case (test_name)
      "virus":      fork test_virus();      join
      "placement":  fork test_placement();  join
      "lookup":     fork test_lookup();     join
      "tags":       fork test_tags();       join
      "changes":    fork test_changes();    join
      "slots":      fork test_slots();      join
      "protocol":   fork test_protocol();   join
      "core_reset": fork test_core_reset(); join
      "cfg_reset":  fork test_cfg_reset();  join
      "vlans":      fork test_vlans();      join
      "held":       fork test_held();       join
      "misses":     fork test_misses();     join
      default:      fail($sformatf("unknown test %s", test_name));
    endcase
    drain();
    end_run();
  end

endmodule
