// ----------------------------------------------------------------------------
// lif_lookup.sv    Lookup pipeline from descriptor to result
// ----------------------------------------------------------------------------

module lif_lookup
  import lif_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_sync_n,
  input  logic                        scan_en,

  input  logic                        desc_valid,
  input  logic [63:0]                 desc_data,
  output logic                        desc_ready,

  output logic                        res_valid,
  output logic                        res_hit,
  output logic [95:0]                 res_data,
  output logic [31:0]                 res_meta,

  input  logic                        ports_open,
  input  logic [1:0]                  epoch,
  output logic [3:0]                  epoch_in_use,
  output logic                        multi_hit,
  output logic                        table_miss,
  output logic                        port_miss,

  input  logic                        slot_start,
  input  slot_op_t                    slot_op,
  input  logic [10:0]                 slot_addr,
  input  logic [ATTR_BITS-1:0]        slot_wdata,
  output logic                        readback_valid,
  output logic [ATTR_BITS-1:0]        readback_data,

  input  logic                        map_wen,
  input  logic [PORT_BITS-1:0]        map_waddr,
  input  logic [63:0]                 map_wdata,
  input  logic [BANK_MACRO_COUNT-1:0] bank_wen,
  input  logic [7:0][6:0]             bank_waddr,
  // Bits 63:48 of a bank row are written zero, so they are not carried
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0][63:0]            bank_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                        stash_wen,
  input  logic [STASH_BITS-1:0]       stash_waddr,
  input  logic [47:0]                 stash_wdata
);

  logic                                     accept;
  logic                                     acc_valid;
  logic                                     acc_slot;
  logic [1:0]                               acc_epoch;
  logic [63:0]                              acc_desc;

  logic                                     mmr_valid;
  logic                                     mmr_slot;
  logic [1:0]                               mmr_epoch;
  logic                                     mms_slot;
  logic [1:0]                               mms_epoch;
  logic                                     mms_search;
  logic [KEY_BITS-1:0]                      mms_key;
  logic [63:0]                              map_readback;

  logic                                     hsh_slot;
  logic                                     brd_slot;
  logic                                     cmp_valid;
  logic [BANK_COUNT-1:0]                    bank_hit;
  logic [BANK_COUNT-1:0][POINTER_BITS-1:0]  bank_pointer;
  logic [BANK_COUNT-1:0][47:0]              bank_readback;
  logic                                     stash_hit;
  logic                                     stash_multi;
  logic [POINTER_BITS-1:0]                  stash_pointer;
  logic [47:0]                              stash_readback;

  logic                                     mrg_valid;
  logic                                     mrg_slot;
  logic                                     mrg_hit;
  logic [POINTER_BITS-1:0]                  mrg_pointer;
  logic                                     srd_valid;
  logic                                     srd_slot;
  logic                                     srd_hit;
  logic                                     sdt_valid;
  logic                                     sdt_slot;
  logic                                     sdt_hit;
  logic                                     sdt_found;
  logic [9:0]                               sdt_index;
  logic [7:0]                               sdt_bundle;
  logic [31:0]                              sdt_meta;
  logic [ATTR_BITS-1:0]                     sdt_row;

  // ==========================================================================
  // Ingress
  // ==========================================================================

  lif_ingress u_ingress (
    .clk        (clk),
    .rst_sync_n (rst_sync_n),
    .scan_en    (scan_en),
    .desc_valid (desc_valid),
    .desc_data  (desc_data),
    .desc_ready (desc_ready),
    .ports_open (ports_open),
    .epoch      (epoch),
    .slot_start (slot_start),
    .accept     (accept),
    .acc_valid  (acc_valid),
    .acc_slot   (acc_slot),
    .acc_epoch  (acc_epoch),
    .acc_desc   (acc_desc)
  );

  // ==========================================================================
  // Side-band
  // ==========================================================================

  lif_sideband u_sideband (
    .clk          (clk),
    .rst_sync_n   (rst_sync_n),
    .scan_en      (scan_en),
    .accept       (accept),
    .epoch        (epoch),
    .acc_valid    (acc_valid),
    .acc_slot     (acc_slot),
    .acc_epoch    (acc_epoch),
    .acc_meta     (acc_desc[63:32]),
    .mms_found    (mms_search),
    .mms_bundle   (mms_key[KEY_BUNDLE_HI:KEY_BUNDLE_LO]),
    .mrg_hit      (mrg_hit),
    .mrg_index    (mrg_pointer[POINTER_BITS-1:1]),
    .mmr_valid    (mmr_valid),
    .mmr_slot     (mmr_slot),
    .mmr_epoch    (mmr_epoch),
    .mms_slot     (mms_slot),
    .mms_epoch    (mms_epoch),
    .hsh_slot     (hsh_slot),
    .brd_slot     (brd_slot),
    .cmp_valid    (cmp_valid),
    .mrg_valid    (mrg_valid),
    .mrg_slot     (mrg_slot),
    .srd_valid    (srd_valid),
    .srd_slot     (srd_slot),
    .srd_hit      (srd_hit),
    .sdt_valid    (sdt_valid),
    .sdt_slot     (sdt_slot),
    .sdt_hit      (sdt_hit),
    .sdt_found    (sdt_found),
    .sdt_index    (sdt_index),
    .sdt_bundle   (sdt_bundle),
    .sdt_meta     (sdt_meta),
    .epoch_in_use (epoch_in_use)
  );

  // ==========================================================================
  // Member map
  // ==========================================================================

  lif_member_map u_member_map (
    .clk          (clk),
    .rst_sync_n   (rst_sync_n),
    .scan_en      (scan_en),
    .acc_valid    (acc_valid),
    .acc_slot     (acc_slot),
    .acc_desc     (acc_desc[31:0]),
    .mmr_valid    (mmr_valid),
    .mmr_slot     (mmr_slot),
    .mmr_epoch    (mmr_epoch),
    .slot_op      (slot_op),
    .slot_row     (slot_addr[PORT_BITS-1:0]),
    .map_wen      (map_wen),
    .map_waddr    (map_waddr),
    .map_wdata    (map_wdata),
    .mms_search   (mms_search),
    .mms_key      (mms_key),
    .map_readback (map_readback)
  );

  // ==========================================================================
  // Hash banks
  // ==========================================================================

  for (genvar b = 0; b < BANK_COUNT; b++) begin : g_bank

    logic [1:0][47:0] write_word;

    // Write port 2b + m feeds macro m of bank b, and macro m + 2 too in D.
    // Each macro has its own write enable.
    assign write_word[0] = bank_wdata[2*b][47:0];
    assign write_word[1] = bank_wdata[2*b+1][47:0];

    lif_bank_tile #(
      .BANK (b)
    ) u_tile (
      .clk           (clk),
      .rst_sync_n    (rst_sync_n),
      .scan_en       (scan_en),
      .mms_search    (mms_search),
      .mms_slot      (mms_slot),
      .mms_epoch     (mms_epoch),
      .mms_key       (mms_key),
      .slot_op       (slot_op),
      .slot_addr     (slot_addr[BANK_INDEX_BITS+1:0]),
      .write_request (bank_wen[BANK_MACROS*b +: BANK_MACROS]),
      .write_row     (bank_waddr[2*b+1:2*b]),
      .write_word    (write_word),
      .cmp_hit       (bank_hit[b]),
      .cmp_pointer   (bank_pointer[b]),
      .bank_readback (bank_readback[b])
    );

  end

  // ==========================================================================
  // Stash
  // ==========================================================================

  lif_stash u_stash (
    .clk            (clk),
    .rst_sync_n     (rst_sync_n),
    .scan_en        (scan_en),
    .mms_search     (mms_search),
    .mms_epoch      (mms_epoch),
    .mms_key        (mms_key),
    .hsh_slot       (hsh_slot),
    .brd_slot       (brd_slot),
    .slot_op        (slot_op),
    .slot_entry     (slot_addr[STASH_BITS-1:0]),
    .stash_wen      (stash_wen),
    .stash_waddr    (stash_waddr),
    .stash_wdata    (stash_wdata),
    .cmp_hit        (stash_hit),
    .cmp_multi      (stash_multi),
    .cmp_pointer    (stash_pointer),
    .stash_readback (stash_readback)
  );

  // ==========================================================================
  // Merge
  // ==========================================================================

  lif_merge u_merge (
    .clk           (clk),
    .rst_sync_n    (rst_sync_n),
    .scan_en       (scan_en),
    .cmp_valid     (cmp_valid),
    .bank_hit      (bank_hit),
    .bank_pointer  (bank_pointer),
    .stash_hit     (stash_hit),
    .stash_multi   (stash_multi),
    .stash_pointer (stash_pointer),
    .mrg_hit       (mrg_hit),
    .mrg_pointer   (mrg_pointer),
    .multi_hit     (multi_hit)
  );

  // ==========================================================================
  // Subinterface table
  // ==========================================================================

  lif_subif_table u_subif_table (
    .clk         (clk),
    .rst_sync_n  (rst_sync_n),
    .scan_en     (scan_en),
    .mrg_valid   (mrg_valid),
    .mrg_slot    (mrg_slot),
    .mrg_hit     (mrg_hit),
    .mrg_pointer (mrg_pointer),
    .srd_valid   (srd_valid),
    .srd_slot    (srd_slot),
    .srd_hit     (srd_hit),
    .slot_op     (slot_op),
    .slot_addr   (slot_addr),
    .slot_wdata  (slot_wdata),
    .sdt_row     (sdt_row)
  );

  // ==========================================================================
  // Result and read-back
  // ==========================================================================

  lif_result u_result (
    .clk        (clk),
    .rst_sync_n (rst_sync_n),
    .scan_en    (scan_en),
    .sdt_valid  (sdt_valid),
    .sdt_hit    (sdt_hit),
    .sdt_index  (sdt_index),
    .sdt_bundle (sdt_bundle),
    .sdt_meta   (sdt_meta),
    .sdt_row    (sdt_row),
    .res_valid  (res_valid),
    .res_hit    (res_hit),
    .res_data   (res_data),
    .res_meta   (res_meta)
  );

  // Misses counted as the result is registered. A port whose slot was
  // found can still have bundle 0, so the slot-found bit decides.
  assign table_miss = sdt_valid & sdt_found & ~sdt_hit;
  assign port_miss  = sdt_valid & ~sdt_found;

  lif_readback u_readback (
    .clk            (clk),
    .rst_sync_n     (rst_sync_n),
    .scan_en        (scan_en),
    .sdt_slot       (sdt_slot),
    .slot_op        (slot_op),
    .slot_bank      (slot_addr[9:8]),
    .map_readback   (map_readback),
    .bank_readback  (bank_readback),
    .stash_readback (stash_readback),
    .sdt_row        (sdt_row),
    .readback_valid (readback_valid),
    .readback_data  (readback_data)
  );

endmodule
