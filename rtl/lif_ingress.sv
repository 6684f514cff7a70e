// ----------------------------------------------------------------------------
// lif_ingress.sv    Descriptor acceptance and lookup slots
// ----------------------------------------------------------------------------

module lif_ingress (
  input  logic        clk,
  input  logic        rst_sync_n,
  input  logic        scan_en,

  input  logic        desc_valid,
  input  logic [63:0] desc_data,
  output logic        desc_ready,

  input  logic        ports_open,
  input  logic [1:0]  epoch,
  input  logic        slot_start,

  output logic        accept,
  output logic        acc_valid,
  output logic        acc_slot,
  output logic [1:0]  acc_epoch,
  output logic [63:0] acc_desc
);

  logic ready_q;
  logic slot_take_q;

  // ==========================================================================
  // Ready and slot
  // ==========================================================================

  // A slot start closes ready for exactly the next cycle, and ACC takes the
  // slot at the edge that ends it
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      ready_q     <= 1'b0;
      slot_take_q <= 1'b0;
    end else begin
      ready_q     <= ports_open & ~slot_start;
      slot_take_q <= slot_start;
    end
  end

  // The reset synchronizer asserts without a clock edge, so this gate stops
  // an acceptance at the first edge of a reset
  assign desc_ready = ready_q & rst_sync_n;
  assign accept     = desc_valid & desc_ready;

  // ==========================================================================
  // ACC
  // ==========================================================================

  lif_stage #(
    .WIDTH (66)
  ) u_acc (
    .clk        (clk),
    .rst_sync_n (rst_sync_n),
    .scan_en    (scan_en),
    .in_valid   (accept),
    .in_slot    (slot_take_q),
    .in_data    ({epoch, desc_data}),
    .valid      (acc_valid),
    .slot       (acc_slot),
    .data       ({acc_epoch, acc_desc})
  );

endmodule
