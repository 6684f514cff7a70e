// ----------------------------------------------------------------------------
// lif_merge.sv    Priority merge of the banks and the stash
// ----------------------------------------------------------------------------

module lif_merge
  import lif_pkg::*;
(
  input  logic                                      clk,
  input  logic                                      rst_sync_n,
  input  logic                                      scan_en,

  input  logic                                      cmp_valid,
  input  logic [BANK_COUNT-1:0]                     bank_hit,
  input  logic [BANK_COUNT-1:0][POINTER_BITS-1:0]   bank_pointer,
  input  logic                                      stash_hit,
  input  logic                                      stash_multi,
  input  logic [POINTER_BITS-1:0]                   stash_pointer,

  output logic                                      mrg_hit,
  output logic [POINTER_BITS-1:0]                   mrg_pointer,
  output logic                                      multi_hit
);

  logic [BANK_COUNT:0]      hits;
  logic                     any_hit;
  logic                     multiple;
  logic [POINTER_BITS-1:0]  pointer;
  logic                     mrg_enable;
  logic                     mrg_clk;

  // ==========================================================================
  // Priority
  // ==========================================================================

  assign hits    = {stash_hit, bank_hit};
  assign any_hit = |hits;

  // Lowest bank first, the stash last
  always_comb begin
    pointer = stash_pointer;
    for (int b = BANK_COUNT - 1; b >= 0; b--) begin
      if (bank_hit[b]) begin
        pointer = bank_pointer[b];
      end
    end
  end

  // More than one source hit, or two stash entries
  always_comb begin
    multiple = stash_multi;
    for (int a = 0; a < BANK_COUNT; a++) begin
      for (int b = a + 1; b <= BANK_COUNT; b++) begin
        multiple = multiple | (hits[a] & hits[b]);
      end
    end
  end

  // ==========================================================================
  // MRG
  // ==========================================================================

  // The hits already carry the lookup's valid bit, so the pulse needs no other
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      multi_hit <= 1'b0;
    end else begin
      multi_hit <= multiple;
    end
  end

  assign mrg_enable = cmp_valid | ~rst_sync_n;

  lif_clock_gate u_mrg_gate (
    .clk         (clk),
    .enable      (mrg_enable),
    .test_enable (scan_en),
    .gated_clk   (mrg_clk)
  );

  // No reset: the data is never read while the stage's valid flag is low
  always_ff @(posedge mrg_clk) begin
    mrg_hit     <= any_hit;
    mrg_pointer <= pointer;
  end

endmodule
