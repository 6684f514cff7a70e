// ----------------------------------------------------------------------------
// lif_stage.sv    Pipeline stage register with gated data
// ----------------------------------------------------------------------------

module lif_stage #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_sync_n,
  input  logic             scan_en,
  input  logic             in_valid,
  input  logic             in_slot,
  input  logic [WIDTH-1:0] in_data,
  output logic             valid,
  output logic             slot,
  output logic [WIDTH-1:0] data
);

  logic data_enable;
  logic data_clk;

  // ==========================================================================
  // Flags
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      valid <= 1'b0;
      slot  <= 1'b0;
    end else begin
      valid <= in_valid;
      slot  <= in_slot;
    end
  end

  // ==========================================================================
  // Data
  // ==========================================================================

  assign data_enable = in_valid | in_slot | ~rst_sync_n;

  lif_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (data_enable),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  // No reset: the data is never read while both flags are low
  always_ff @(posedge data_clk) begin
    data <= in_data;
  end

endmodule
