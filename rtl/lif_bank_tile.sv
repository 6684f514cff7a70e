// ----------------------------------------------------------------------------
// lif_bank_tile.sv    Hash bank: fold, read, forward and compare
// ----------------------------------------------------------------------------

module lif_bank_tile
  import lif_pkg::*;
#(
  parameter int BANK = 0
) (
  input  logic                       clk,
  input  logic                       rst_sync_n,
  input  logic                       scan_en,

  input  logic                       mms_search,
  input  logic                       mms_slot,
  input  logic [1:0]                 mms_epoch,
  input  logic [KEY_BITS-1:0]        mms_key,

  input  slot_op_t                   slot_op,
  input  logic [BANK_INDEX_BITS+1:0] slot_addr,

  input  logic [BANK_MACROS-1:0]     write_request,
  input  logic [1:0][6:0]            write_row,
  input  logic [1:0][47:0]           write_word,

  output logic                       cmp_hit,
  output logic [POINTER_BITS-1:0]    cmp_pointer,
  output logic [47:0]                bank_readback
);

  logic [BANK_MACROS-1:0]       write_q;
  logic [1:0][6:0]              write_address_q;
  logic [1:0][47:0]             write_data_q;
  logic [1:0]                   write_clk;

  logic                         slot_read;
  logic [BANK_INDEX_BITS-1:0]   index;
  logic                         hsh_enable;
  logic                         hsh_clk;
  logic                         search1_q;
  logic                         readback1_q;
  logic [BANK_INDEX_BITS-1:0]   index1_q;
  logic [KEY_BITS-1:0]          key1_q;
  logic [1:0]                   epoch1_q;

  logic                         read;
  logic [BANK_MACROS-1:0]       read_enable;
  logic [BANK_MACROS-1:0]       collision;
  logic                         brd_enable;
  logic                         brd_clk;
  logic [1:0]                   write_hit;
  logic                         forward_match;
  logic                         forward_enable;
  logic                         forward_clk;
  logic                         search2_q;
  logic                         readback2_q;
  logic                         forward_q;
`ifdef LIF_DERIVATIVE_D
  logic [BANK_MACROS-1:0]       select_q;
`else
  logic                         half_q;
`endif
  logic [KEY_BITS-1:0]          key2_q;
  logic [1:0]                   epoch2_q;
  logic [47:0]                  forward_word_q;
  logic                         forward_hit_q;

  // Bits 63:48 of a bank row are written zero and never read
  /* verilator lint_off UNUSEDSIGNAL */
  logic [BANK_MACROS-1:0][63:0] read_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [BANK_MACROS-1:0]       read_hit;
  logic                         hit;
  logic [47:0]                  entry;
  logic                         pointer_enable;
  logic                         pointer_clk;
  logic                         readback_enable;
  logic                         readback_clk;

  // ==========================================================================
  // Write registers
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      write_q <= '0;
    end else begin
      write_q <= write_request;
    end
  end

  for (genvar m = 0; m < 2; m++) begin : g_write

    logic [6:0]  address_q;
    logic [47:0] data_q;

    // In D port m writes macros m and m + 2
    lif_clock_gate u_write_gate (
      .clk         (clk),
`ifdef LIF_DERIVATIVE_D
      .enable      (write_request[m] | write_request[m+2] | ~rst_sync_n),
`else
      .enable      (write_request[m] | ~rst_sync_n),
`endif
      .test_enable (scan_en),
      .gated_clk   (write_clk[m])
    );

    // No reset on data registers behind a gated clock: none is read while
    // its valid, slot or write flag is low
    always_ff @(posedge write_clk[m]) begin
      address_q <= write_row[m];
      data_q    <= write_word[m];
    end

    assign write_address_q[m] = address_q;
    assign write_data_q[m]    = data_q;

  end

  // ==========================================================================
  // HSH: index fold
  // ==========================================================================

  assign slot_read = mms_slot & (slot_op == SLOT_BANK_READ) & (slot_addr[9:8] == 2'(BANK));
`ifdef LIF_DERIVATIVE_D
  // BANK_PAGE comes in as slot address bit 10 and gives index bit 8
  assign index     = slot_read ? {slot_addr[10], slot_addr[7:0]} : hash_index(BANK, mms_key);
`else
  assign index     = slot_read ? slot_addr[7:0] : hash_index(BANK, mms_key);
`endif

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      search1_q   <= 1'b0;
      readback1_q <= 1'b0;
    end else begin
      search1_q   <= mms_search;
      readback1_q <= slot_read;
    end
  end

  assign hsh_enable = mms_search | slot_read | ~rst_sync_n;

  lif_clock_gate u_hsh_gate (
    .clk         (clk),
    .enable      (hsh_enable),
    .test_enable (scan_en),
    .gated_clk   (hsh_clk)
  );

  always_ff @(posedge hsh_clk) begin
    index1_q <= index;
    key1_q   <= mms_key;
    epoch1_q <= mms_epoch;
  end

  // ==========================================================================
  // BRD: macro read and collision
  // ==========================================================================

  assign read = search1_q | readback1_q;

`ifdef LIF_DERIVATIVE_D
  // Index bits 8:7 pick the macro, and only that one is read. Macro m is
  // written through port m % 2, the port of index bit 7.
  for (genvar m = 0; m < BANK_MACROS; m++) begin : g_select
    assign read_enable[m] = read & (index1_q[8:7] == 2'(m));
    assign collision[m]   = write_q[m] & read_enable[m] & (write_address_q[m % 2] == index1_q[6:0]);
  end
`else
  // Index bit 7 picks the macro, and only that one is read
  assign read_enable[0] = read & ~index1_q[7];
  assign read_enable[1] = read & index1_q[7];
  assign collision[0]   = write_q[0] & read_enable[0] & (write_address_q[0] == index1_q[6:0]);
  assign collision[1]   = write_q[1] & read_enable[1] & (write_address_q[1] == index1_q[6:0]);
`endif

  for (genvar m = 0; m < BANK_MACROS; m++) begin : g_macro

`ifdef LIF_DERIVATIVE_D
    logic read_clock_enable;
    logic write_clock_enable;
    logic macro_read_clk;
    logic macro_write_clk;

    // Each macro clock runs only in the cycles that read or write that
    // macro, since every edge at a macro clock pin costs its full energy
    assign read_clock_enable  = read_enable[m];
    assign write_clock_enable = write_q[m];

    lif_clock_gate u_read_gate (
      .clk         (clk),
      .enable      (read_clock_enable),
      .test_enable (scan_en),
      .gated_clk   (macro_read_clk)
    );

    lif_clock_gate u_write_gate (
      .clk         (clk),
      .enable      (write_clock_enable),
      .test_enable (scan_en),
      .gated_clk   (macro_write_clk)
    );

    // An enable at the macro pins must find its clock gate open at that edge
    assert property (@(posedge clk) read_enable[m] & rst_sync_n |-> read_clock_enable);
    assert property (@(posedge clk) write_q[m] & rst_sync_n |-> write_clock_enable);
`endif

    lif_rf128x64 u_bank (
`ifdef LIF_DERIVATIVE_D
      .read_clk      (macro_read_clk),
      .write_clk     (macro_write_clk),
`else
      .read_clk      (clk),
      .write_clk     (clk),
`endif
      .rst_sync_n    (rst_sync_n),
      .read_enable   (read_enable[m]),
      .read_address  (index1_q[6:0]),
      .read_data     (read_data[m]),
      .write_enable  (write_q[m]),
      .write_address (write_address_q[m % 2]),
      .write_data    ({16'd0, write_data_q[m % 2]})
    );

  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      search2_q   <= 1'b0;
      readback2_q <= 1'b0;
      forward_q   <= 1'b0;
    end else begin
      search2_q   <= search1_q;
      readback2_q <= readback1_q;
      forward_q   <= |collision;
    end
  end

  assign brd_enable = read | ~rst_sync_n;

  lif_clock_gate u_brd_gate (
    .clk         (clk),
    .enable      (brd_enable),
    .test_enable (scan_en),
    .gated_clk   (brd_clk)
  );

  // In D one select bit a macro is registered, low on a collision, so that
  // CMP picks a word with one AND-OR level
  always_ff @(posedge brd_clk) begin
`ifdef LIF_DERIVATIVE_D
    select_q <= read_enable & ~collision;
`else
    half_q   <= index1_q[7];
`endif
    key2_q   <= key1_q;
    epoch2_q <= epoch1_q;
  end

  // The macro's read data is unknown on a collision, so the word being
  // written replaces it in the next cycle. Its compare is done here, which
  // keeps the forward select off the compare in CMP.
  for (genvar m = 0; m < 2; m++) begin : g_write_compare

    logic [1:0] written_epoch;

    assign written_epoch = write_data_q[m][ENTRY_EPOCH_HI:ENTRY_EPOCH_LO];
    assign write_hit[m]  = write_data_q[m][ENTRY_VALID]
                         & ((written_epoch == EPOCH_STABLE) | (written_epoch == epoch1_q))
                         & (write_data_q[m][ENTRY_KEY_HI:ENTRY_KEY_LO] == key1_q);

  end

  assign forward_match = index1_q[7] ? write_hit[1] : write_hit[0];

  assign forward_enable = (|collision) | ~rst_sync_n;

  lif_clock_gate u_forward_gate (
    .clk         (clk),
    .enable      (forward_enable),
    .test_enable (scan_en),
    .gated_clk   (forward_clk)
  );

  always_ff @(posedge forward_clk) begin
    forward_word_q <= index1_q[7] ? write_data_q[1] : write_data_q[0];
    forward_hit_q  <= forward_match;
  end

  // ==========================================================================
  // CMP: tag and epoch compare
  // ==========================================================================

  // Every macro's word is compared, and the registered selects pick a hit
  // bit, so no select fans out ahead of the compare
  for (genvar m = 0; m < BANK_MACROS; m++) begin : g_compare

    logic [1:0]          stored_epoch;
    logic                epoch_ok;
    logic [KEY_BITS+1:0] match_terms;

    assign stored_epoch = read_data[m][ENTRY_EPOCH_HI:ENTRY_EPOCH_LO];
    assign epoch_ok     = (stored_epoch == EPOCH_STABLE) | (stored_epoch == epoch2_q);

    // Every term in parallel, reduced by one AND tree
    assign match_terms  = {~(read_data[m][ENTRY_KEY_HI:ENTRY_KEY_LO] ^ key2_q), read_data[m][ENTRY_VALID], epoch_ok};
    assign read_hit[m]  = &match_terms;

  end

`ifdef LIF_DERIVATIVE_D
  always_comb begin
    hit   = forward_q & forward_hit_q;
    entry = {48{forward_q}} & forward_word_q;
    for (int m = 0; m < BANK_MACROS; m++) begin
      hit   = hit | (select_q[m] & read_hit[m]);
      entry = entry | ({48{select_q[m]}} & read_data[m][47:0]);
    end
    hit = hit & search2_q;
  end
`else
  assign hit   = search2_q & (forward_q ? forward_hit_q : (half_q ? read_hit[1] : read_hit[0]));
  assign entry = forward_q ? forward_word_q : (half_q ? read_data[1][47:0] : read_data[0][47:0]);
`endif

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      cmp_hit <= 1'b0;
    end else begin
      cmp_hit <= hit;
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
    cmp_pointer <= entry[ENTRY_PTR_HI:ENTRY_PTR_LO];
  end

  // ==========================================================================
  // Read-back
  // ==========================================================================

  assign readback_enable = readback2_q | ~rst_sync_n;

  lif_clock_gate u_readback_gate (
    .clk         (clk),
    .enable      (readback_enable),
    .test_enable (scan_en),
    .gated_clk   (readback_clk)
  );

  always_ff @(posedge readback_clk) begin
    bank_readback <= entry;
  end

endmodule
