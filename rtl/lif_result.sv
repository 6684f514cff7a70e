// ----------------------------------------------------------------------------
// lif_result.sv    Result register at the east pins
// ----------------------------------------------------------------------------

module lif_result
  import lif_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_sync_n,
  input  logic                  scan_en,

  input  logic                  sdt_valid,
  input  logic                  sdt_hit,
  input  logic [9:0]            sdt_index,
  input  logic [7:0]            sdt_bundle,
  input  logic [31:0]           sdt_meta,
  input  logic [ATTR_BITS-1:0]  sdt_row,

  output logic                  res_valid,
  output logic                  res_hit,
  output logic [95:0]           res_data,
  output logic [31:0]           res_meta
);

  logic [95:0] data_d;
  logic [31:0] meta_d;
  logic        res_enable;
  logic        res_clk;

  // ==========================================================================
  // Flags
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      res_valid <= 1'b0;
      res_hit   <= 1'b0;
    end else begin
      res_valid <= sdt_valid;
      res_hit   <= sdt_valid & sdt_hit;
    end
  end

  // ==========================================================================
  // Data
  // ==========================================================================

  // Attributes and index are zero on a miss. The pins are cleared in reset
  // as well, so the neighbor never sees an unknown word.
  always_comb begin
    data_d = 96'd0;
    meta_d = 32'd0;
    if (rst_sync_n) begin
      data_d[7:0] = sdt_bundle;
      meta_d      = sdt_meta;
      if (sdt_hit) begin
        data_d[17:8]  = sdt_index;
        data_d[95:18] = sdt_row;
      end
    end
  end

  assign res_enable = sdt_valid | ~rst_sync_n;

  lif_clock_gate u_res_gate (
    .clk         (clk),
    .enable      (res_enable),
    .test_enable (scan_en),
    .gated_clk   (res_clk)
  );

  always_ff @(posedge res_clk) begin
    res_data <= data_d;
    res_meta <= meta_d;
  end

endmodule
