// ----------------------------------------------------------------------------
// lif_sideband.sv    Lookup side-band carried from MMR to SDT
// ----------------------------------------------------------------------------

module lif_sideband
  import lif_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_sync_n,
  input  logic                     scan_en,

  input  logic                     accept,
  input  logic [1:0]               epoch,
  input  logic                     acc_valid,
  input  logic                     acc_slot,
  input  logic [1:0]               acc_epoch,
  input  logic [31:0]              acc_meta,

  input  logic                     mms_found,
  input  logic [7:0]               mms_bundle,
  input  logic                     mrg_hit,
  input  logic [9:0]               mrg_index,

  output logic                     mmr_valid,
  output logic                     mmr_slot,
  output logic [1:0]               mmr_epoch,
  output logic                     mms_slot,
  output logic [1:0]               mms_epoch,
  output logic                     hsh_slot,
  output logic                     brd_slot,
  output logic                     cmp_valid,
  output logic                     mrg_valid,
  output logic                     mrg_slot,
  output logic                     srd_valid,
  output logic                     srd_slot,
  output logic                     srd_hit,
  output logic                     sdt_valid,
  output logic                     sdt_slot,
  output logic                     sdt_hit,
  output logic [9:0]               sdt_index,
  output logic                     sdt_found,
  output logic [7:0]               sdt_bundle,
  output logic [31:0]              sdt_meta,

  output logic [3:0]               epoch_in_use
);

  logic [31:0] mmr_meta;
  logic        mms_valid;
  logic [31:0] mms_meta;

  logic        hsh_valid;
  logic        hsh_found;
  logic [1:0]  hsh_epoch;
  logic [7:0]  hsh_bundle;
  logic [31:0] hsh_meta;

  logic        brd_valid;
  logic        brd_found;
  logic [1:0]  brd_epoch;
  logic [7:0]  brd_bundle;
  logic [31:0] brd_meta;

  logic        cmp_slot;
  logic        cmp_found;
  logic [1:0]  cmp_epoch;
  logic [7:0]  cmp_bundle;
  logic [31:0] cmp_meta;

  logic        mrg_found;
  logic [1:0]  mrg_epoch;
  logic [7:0]  mrg_bundle;
  logic [31:0] mrg_meta;

  logic        srd_found;
  logic [9:0]  srd_index;
  logic [7:0]  srd_bundle;
  logic [31:0] srd_meta;

  logic [3:0]  in_use;

  // ==========================================================================
  // MMR and MMS
  // ==========================================================================

  lif_stage #(
    .WIDTH (34)
  ) u_mmr (
    .clk        (clk),
    .rst_sync_n (rst_sync_n),
    .scan_en    (scan_en),
    .in_valid   (acc_valid),
    .in_slot    (acc_slot),
    .in_data    ({acc_epoch, acc_meta}),
    .valid      (mmr_valid),
    .slot       (mmr_slot),
    .data       ({mmr_epoch, mmr_meta})
  );

  lif_stage #(
    .WIDTH (34)
  ) u_mms (
    .clk        (clk),
    .rst_sync_n (rst_sync_n),
    .scan_en    (scan_en),
    .in_valid   (mmr_valid),
    .in_slot    (mmr_slot),
    .in_data    ({mmr_epoch, mmr_meta}),
    .valid      (mms_valid),
    .slot       (mms_slot),
    .data       ({mms_epoch, mms_meta})
  );

  // ==========================================================================
  // HSH to MRG
  // ==========================================================================

  lif_stage #(
    .WIDTH (43)
  ) u_hsh (
    .clk        (clk),
    .rst_sync_n (rst_sync_n),
    .scan_en    (scan_en),
    .in_valid   (mms_valid),
    .in_slot    (mms_slot),
    .in_data    ({mms_found, mms_epoch, mms_bundle, mms_meta}),
    .valid      (hsh_valid),
    .slot       (hsh_slot),
    .data       ({hsh_found, hsh_epoch, hsh_bundle, hsh_meta})
  );

  lif_stage #(
    .WIDTH (43)
  ) u_brd (
    .clk        (clk),
    .rst_sync_n (rst_sync_n),
    .scan_en    (scan_en),
    .in_valid   (hsh_valid),
    .in_slot    (hsh_slot),
    .in_data    ({hsh_found, hsh_epoch, hsh_bundle, hsh_meta}),
    .valid      (brd_valid),
    .slot       (brd_slot),
    .data       ({brd_found, brd_epoch, brd_bundle, brd_meta})
  );

  lif_stage #(
    .WIDTH (43)
  ) u_cmp (
    .clk        (clk),
    .rst_sync_n (rst_sync_n),
    .scan_en    (scan_en),
    .in_valid   (brd_valid),
    .in_slot    (brd_slot),
    .in_data    ({brd_found, brd_epoch, brd_bundle, brd_meta}),
    .valid      (cmp_valid),
    .slot       (cmp_slot),
    .data       ({cmp_found, cmp_epoch, cmp_bundle, cmp_meta})
  );

  lif_stage #(
    .WIDTH (43)
  ) u_mrg (
    .clk        (clk),
    .rst_sync_n (rst_sync_n),
    .scan_en    (scan_en),
    .in_valid   (cmp_valid),
    .in_slot    (cmp_slot),
    .in_data    ({cmp_found, cmp_epoch, cmp_bundle, cmp_meta}),
    .valid      (mrg_valid),
    .slot       (mrg_slot),
    .data       ({mrg_found, mrg_epoch, mrg_bundle, mrg_meta})
  );

  // ==========================================================================
  // SRD and SDT
  // ==========================================================================

  lif_stage #(
    .WIDTH (52)
  ) u_srd (
    .clk        (clk),
    .rst_sync_n (rst_sync_n),
    .scan_en    (scan_en),
    .in_valid   (mrg_valid),
    .in_slot    (mrg_slot),
    .in_data    ({mrg_found, mrg_hit, mrg_index, mrg_bundle, mrg_meta}),
    .valid      (srd_valid),
    .slot       (srd_slot),
    .data       ({srd_found, srd_hit, srd_index, srd_bundle, srd_meta})
  );

  lif_stage #(
    .WIDTH (52)
  ) u_sdt (
    .clk        (clk),
    .rst_sync_n (rst_sync_n),
    .scan_en    (scan_en),
    .in_valid   (srd_valid),
    .in_slot    (srd_slot),
    .in_data    ({srd_found, srd_hit, srd_index, srd_bundle, srd_meta}),
    .valid      (sdt_valid),
    .slot       (sdt_slot),
    .data       ({sdt_found, sdt_hit, sdt_index, sdt_bundle, sdt_meta})
  );

  // ==========================================================================
  // Epochs in use
  // ==========================================================================

  // The register holds what ACC to SRD hold in the same cycle, because it is
  // computed from the inputs of those stages: the incoming descriptor and
  // ACC to MRG
  always_comb begin
    for (int e = 0; e < 4; e++) begin
      in_use[e] = (accept & (epoch == 2'(e)))
                | (acc_valid & (acc_epoch == 2'(e)))
                | (mmr_valid & (mmr_epoch == 2'(e)))
                | (mms_valid & (mms_epoch == 2'(e)))
                | (hsh_valid & (hsh_epoch == 2'(e)))
                | (brd_valid & (brd_epoch == 2'(e)))
                | (cmp_valid & (cmp_epoch == 2'(e)))
                | (mrg_valid & (mrg_epoch == 2'(e)));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      epoch_in_use <= 4'd0;
    end else begin
      epoch_in_use <= in_use;
    end
  end

endmodule
