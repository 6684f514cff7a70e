// ----------------------------------------------------------------------------
// lif_stash.sv    Flop stash searched beside the banks
// ----------------------------------------------------------------------------

module lif_stash
  import lif_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_sync_n,
  input  logic                     scan_en,

  input  logic                     mms_search,
  input  logic [1:0]               mms_epoch,
  input  logic [KEY_BITS-1:0]      mms_key,

  input  logic                     hsh_slot,
  input  logic                     brd_slot,
  input  slot_op_t                 slot_op,
  input  logic [STASH_BITS-1:0]    slot_entry,

  input  logic                     stash_wen,
  input  logic [STASH_BITS-1:0]    stash_waddr,
  input  logic [47:0]              stash_wdata,

  output logic                     cmp_hit,
  output logic                     cmp_multi,
  output logic [POINTER_BITS-1:0]  cmp_pointer,
  output logic [47:0]              stash_readback
);

  // Match tree over a power of two of leaves, root at node 0
  localparam int LEAVES = 1 << STASH_BITS;
  localparam int NODES  = 2 * LEAVES - 1;

  logic                     write_q;
  logic [STASH_BITS-1:0]    write_address_q;
  logic [47:0]              write_data_q;
  logic                     write_clk;

  logic [47:0]              entry_d;
  logic [STASH_DEPTH-1:0]   landing;
  logic [STASH_DEPTH-1:0]   entry_enable;
  logic [STASH_DEPTH-1:0]   entry_clk;
  logic [47:0]              entry_q [STASH_DEPTH];

  logic                     hsh_enable;
  logic                     hsh_clk;
  logic                     search1_q;
  logic [KEY_BITS-1:0]      key1_q;
  logic [1:0]               epoch1_q;

  logic [1:0]               incoming_epoch;
  logic                     incoming_match;
  logic                     write_match_q;
  logic [STASH_DEPTH-1:0]   stored_match;
  logic [STASH_DEPTH-1:0]   match;
  logic                     brd_enable;
  logic                     brd_clk;
  logic                     search2_q;
  logic [STASH_DEPTH-1:0]   match_q;

  logic                     node_hit     [NODES];
  logic                     node_multi   [NODES];
  logic [POINTER_BITS-1:0]  node_pointer [NODES];

  logic                     pointer_enable;
  logic                     pointer_clk;

  logic                     entry_enable_slot;
  logic                     entry_slot_clk;
  logic [STASH_BITS-1:0]    read_entry;
  logic                     slot_read;
  logic                     read_forward;
  logic [47:0]              padded [LEAVES];
  logic [47:0]              read_word;
  logic                     readback_enable;
  logic                     readback_clk;

  // ==========================================================================
  // Write register
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      write_q <= 1'b0;
    end else begin
      write_q <= stash_wen;
    end
  end

  lif_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (stash_wen | ~rst_sync_n),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  // No reset on data registers behind a gated clock: none is read while its
  // valid, slot or write flag is low
  always_ff @(posedge write_clk) begin
    write_address_q <= stash_waddr;
    write_data_q    <= stash_wdata;
  end

  // The incoming word is compared with the key that HSH takes at the same
  // edge, so BRD only selects this result for the entry that the word lands
  // on. The register is clocked on every edge, because it depends on both
  // the write and the lookup.
  assign incoming_epoch = stash_wdata[ENTRY_EPOCH_HI:ENTRY_EPOCH_LO];
  assign incoming_match = stash_wdata[ENTRY_VALID]
                        & ((incoming_epoch == EPOCH_STABLE) | (incoming_epoch == mms_epoch))
                        & (stash_wdata[ENTRY_KEY_HI:ENTRY_KEY_LO] == mms_key);

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      write_match_q <= 1'b0;
    end else begin
      write_match_q <= incoming_match;
    end
  end

  // ==========================================================================
  // Entries
  // ==========================================================================

  // Every entry clocks in zero during reset through its own gate, so the
  // reset term sits once on the shared write word
  assign entry_d = rst_sync_n ? write_data_q : 48'd0;

  for (genvar i = 0; i < STASH_DEPTH; i++) begin : g_entry

    logic [47:0] word_q;

    assign landing[i]      = write_q & (write_address_q == STASH_BITS'(i));
    assign entry_enable[i] = landing[i] | ~rst_sync_n;

    lif_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_enable[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[i])
    );

    always_ff @(posedge entry_clk[i]) begin
      word_q <= entry_d;
    end

    assign entry_q[i] = word_q;

  end

  // ==========================================================================
  // HSH: key copy
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      search1_q <= 1'b0;
    end else begin
      search1_q <= mms_search;
    end
  end

  assign hsh_enable = mms_search | ~rst_sync_n;

  lif_clock_gate u_hsh_gate (
    .clk         (clk),
    .enable      (hsh_enable),
    .test_enable (scan_en),
    .gated_clk   (hsh_clk)
  );

  always_ff @(posedge hsh_clk) begin
    key1_q   <= mms_key;
    epoch1_q <= mms_epoch;
  end

  // ==========================================================================
  // BRD: per-entry match
  // ==========================================================================

  // The compare and the priority do not fit one cycle together, so each
  // entry is compared here against the stash as it will stand after this
  // edge. The result of the write that lands at the edge replaces its
  // entry's, so a lookup still sees the stash as it was before CMP.
  for (genvar i = 0; i < STASH_DEPTH; i++) begin : g_match
    assign stored_match[i] = entry_q[i][ENTRY_VALID]
                           & epoch_match(entry_q[i][ENTRY_EPOCH_HI:ENTRY_EPOCH_LO], epoch1_q)
                           & (entry_q[i][ENTRY_KEY_HI:ENTRY_KEY_LO] == key1_q);
    assign match[i]        = landing[i] ? write_match_q : stored_match[i];
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      search2_q <= 1'b0;
    end else begin
      search2_q <= search1_q;
    end
  end

  assign brd_enable = search1_q | ~rst_sync_n;

  lif_clock_gate u_brd_gate (
    .clk         (clk),
    .enable      (brd_enable),
    .test_enable (scan_en),
    .gated_clk   (brd_clk)
  );

  always_ff @(posedge brd_clk) begin
    match_q <= match;
  end

  // ==========================================================================
  // CMP: priority
  // ==========================================================================

  // Balanced tree: the lower half wins, and two hits below a node make a
  // multiple hit
  always_comb begin
    for (int i = 0; i < LEAVES; i++) begin
      if (i < STASH_DEPTH) begin
        node_hit[LEAVES-1+i]     = match_q[i];
        node_pointer[LEAVES-1+i] = entry_q[i][ENTRY_PTR_HI:ENTRY_PTR_LO];
      end else begin
        node_hit[LEAVES-1+i]     = 1'b0;
        node_pointer[LEAVES-1+i] = '0;
      end
      node_multi[LEAVES-1+i] = 1'b0;
    end
    for (int n = LEAVES - 2; n >= 0; n--) begin
      node_hit[n]     = node_hit[2*n+1] | node_hit[2*n+2];
      node_multi[n]   = node_multi[2*n+1] | node_multi[2*n+2] | (node_hit[2*n+1] & node_hit[2*n+2]);
      node_pointer[n] = node_hit[2*n+1] ? node_pointer[2*n+1] : node_pointer[2*n+2];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      cmp_hit   <= 1'b0;
      cmp_multi <= 1'b0;
    end else begin
      cmp_hit   <= search2_q & node_hit[0];
      cmp_multi <= search2_q & node_multi[0];
    end
  end

  assign pointer_enable = search2_q | ~rst_sync_n;

  lif_clock_gate u_pointer_gate (
    .clk         (clk),
    .enable      (pointer_enable),
    .test_enable (scan_en),
    .gated_clk   (pointer_clk)
  );

  always_ff @(posedge pointer_clk) begin
    cmp_pointer <= node_pointer[0];
  end

  // ==========================================================================
  // Read-back
  // ==========================================================================

  // The entry number is copied one edge ahead, so the read mux starts at a
  // local register and not at the control block
  assign entry_enable_slot = (hsh_slot & (slot_op == SLOT_STASH_READ)) | ~rst_sync_n;

  lif_clock_gate u_entry_slot_gate (
    .clk         (clk),
    .enable      (entry_enable_slot),
    .test_enable (scan_en),
    .gated_clk   (entry_slot_clk)
  );

  always_ff @(posedge entry_slot_clk) begin
    read_entry <= slot_entry;
  end

  // A write to the entry at the read edge is returned as the new word, as
  // the banks return it
  assign slot_read    = brd_slot & (slot_op == SLOT_STASH_READ);
  assign read_forward = write_q & (write_address_q == read_entry);

  // Entries past the depth read zero
  always_comb begin
    for (int i = 0; i < LEAVES; i++) begin
      if (i < STASH_DEPTH) begin
        padded[i] = entry_q[i];
      end else begin
        padded[i] = 48'd0;
      end
    end
  end

  assign read_word = (read_forward && (int'(read_entry) < STASH_DEPTH)) ? write_data_q : padded[read_entry];

  assign readback_enable = slot_read | ~rst_sync_n;

  lif_clock_gate u_readback_gate (
    .clk         (clk),
    .enable      (readback_enable),
    .test_enable (scan_en),
    .gated_clk   (readback_clk)
  );

  always_ff @(posedge readback_clk) begin
    stash_readback <= read_word;
  end

endmodule
