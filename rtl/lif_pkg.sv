// ----------------------------------------------------------------------------
// lif_pkg.sv    Bowness-LIF sizes, formats and hash masks
// ----------------------------------------------------------------------------

package lif_pkg;

  // ==========================================================================
  // Sizes
  // ==========================================================================

  localparam int STASH_DEPTH   = 48;
  localparam int STASH_BITS    = 6;
  localparam int QUEUE_DEPTH   = 8;
  localparam int QUEUE_COUNT   = 10;
  localparam int BANK_COUNT    = 4;
  localparam int KEY_BITS      = 34;
  localparam int POINTER_BITS  = 11;
  localparam int ATTR_BITS     = 78;
  localparam int ENTRY_BITS    = 45;
  localparam int PLACE_BITS    = 8;
  localparam int PORT_BITS     = 6;

  // Derivative D doubles every bank to four macros of 128 rows
`ifdef LIF_DERIVATIVE_D
  localparam int BANK_INDEX_BITS  = 9;
  localparam int BANK_MACROS      = 4;
`else
  localparam int BANK_INDEX_BITS  = 8;
  localparam int BANK_MACROS      = 2;
`endif
  localparam int BANK_ROWS        = 1 << BANK_INDEX_BITS;
  localparam int BANK_MACRO_COUNT = BANK_COUNT * BANK_MACROS;

  // Engine write to table: engine register, tile write register, macro edge
  localparam int WRITE_LATENCY = 2;

  // Rows written by the initialization sweep
  localparam int INIT_ROWS     = 128;

  // ==========================================================================
  // Queues
  // ==========================================================================

  localparam int QUEUE_MAP     = 0;
  localparam int QUEUE_BANK0   = 1;
  localparam int QUEUE_STASH   = 9;

  // ==========================================================================
  // Epochs
  // ==========================================================================

  localparam logic [1:0] EPOCH_STABLE = 2'd0;
  localparam logic [1:0] EPOCH_FIRST  = 2'd1;

  function automatic logic [1:0] epoch_next(input logic [1:0] epoch);
    return (epoch == 2'd3) ? 2'd1 : epoch + 2'd1;
  endfunction

  function automatic logic epoch_match(input logic [1:0] stored, input logic [1:0] lookup);
    return (stored == EPOCH_STABLE) || (stored == lookup);
  endfunction

  // ==========================================================================
  // Slot operations
  // ==========================================================================

  typedef enum logic [2:0] {
    SLOT_NONE        = 3'd0,
    SLOT_SUBIF_WRITE = 3'd1,
    SLOT_SUBIF_READ  = 3'd2,
    SLOT_MAP_READ    = 3'd3,
    SLOT_BANK_READ   = 3'd4,
    SLOT_STASH_READ  = 3'd5
  } slot_op_t;

  // ==========================================================================
  // Member-map slot
  // ==========================================================================

  localparam int MAP_VALID     = 31;
  localparam int MAP_EPOCH_HI  = 30;
  localparam int MAP_EPOCH_LO  = 29;
  localparam int MAP_BUNDLE_HI = 28;
  localparam int MAP_BUNDLE_LO = 21;
  localparam int MAP_PVID_HI   = 20;
  localparam int MAP_PVID_LO   = 9;
  localparam int MAP_USE_PVID  = 8;

  // ==========================================================================
  // Bank and stash entry
  // ==========================================================================

  localparam int ENTRY_VALID    = 47;
  localparam int ENTRY_EPOCH_HI = 46;
  localparam int ENTRY_EPOCH_LO = 45;
  localparam int ENTRY_KEY_HI   = 44;
  localparam int ENTRY_KEY_LO   = 11;
  localparam int ENTRY_PTR_HI   = 10;
  localparam int ENTRY_PTR_LO   = 0;

  // ==========================================================================
  // Key
  // ==========================================================================

  localparam int KEY_BUNDLE_HI = 33;
  localparam int KEY_BUNDLE_LO = 26;
  localparam int KEY_OUTER     = 25;
  localparam int KEY_OUTER_HI  = 24;
  localparam int KEY_OUTER_LO  = 13;
  localparam int KEY_INNER     = 12;
  localparam int KEY_INNER_HI  = 11;
  localparam int KEY_INNER_LO  = 0;

  // ==========================================================================
  // Hash masks
  // ==========================================================================

  // Index bit j of bank b is the XOR of the key bits set in HASH_MASK[b][j].
  // Every mask has an odd weight so that complementary keys toggle every
  // index bit. tests/hash_masks.py checks the rules and searched for these.
`ifdef LIF_DERIVATIVE_D
  localparam logic [KEY_BITS-1:0] HASH_MASK [BANK_COUNT][BANK_INDEX_BITS] = '{
    '{34'h180111a74, 34'h0da41024c, 34'h208280205, 34'h220a0a4a0,
      34'h005002c09, 34'h000065860, 34'h02500481b, 34'h01203781c,
      34'h05225030d},
    '{34'h151730440, 34'h0d8d02411, 34'h016a1a111, 34'h1168a9050,
      34'h02c1000b9, 34'h01c770104, 34'h352010092, 34'h0c0ac5118,
      34'h062831420},
    '{34'h012621008, 34'h308448c0b, 34'h0c2110509, 34'h029900024,
      34'h240c40382, 34'h083105b50, 34'h00340e040, 34'h0972002b8,
      34'h3004c1281},
    '{34'h04c306185, 34'h225280010, 34'h210104a40, 34'h2800c43a0,
      34'h2071008d5, 34'h008170880, 34'h021c0e022, 34'h01a620878,
      34'h112256001}
  };
`else
  localparam logic [KEY_BITS-1:0] HASH_MASK [BANK_COUNT][BANK_INDEX_BITS] = '{
    '{34'h1263c1201, 34'h021819884, 34'h01847aa08, 34'h110160082,
      34'h184031c04, 34'h244520290, 34'h0c0c201c2, 34'h20d204962},
    '{34'h2100780c8, 34'h004d1b008, 34'h0440145ab, 34'h020250106,
      34'h2800d0641, 34'h20084a01d, 34'h088624980, 34'h15104048c},
    '{34'h208421bc8, 34'h348350902, 34'h0d04d4508, 34'h060052014,
      34'h28000c811, 34'h007830828, 34'h0a088c632, 34'h080418882},
    '{34'h050146460, 34'h140088c20, 34'h07e04060c, 34'h2208830b9,
      34'h1840a0185, 34'h0404c0206, 34'h08d749008, 34'h0924d0021}
  };
`endif

  function automatic logic [BANK_INDEX_BITS-1:0] hash_index(input int bank, input logic [KEY_BITS-1:0] key);
    logic [BANK_INDEX_BITS-1:0] index;
    for (int j = 0; j < BANK_INDEX_BITS; j++) begin
      index[j] = ^(key & HASH_MASK[bank][j]);
    end
    return index;
  endfunction

endpackage
