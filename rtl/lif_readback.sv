// ----------------------------------------------------------------------------
// lif_readback.sv    Table read-back register toward the control block
// ----------------------------------------------------------------------------

module lif_readback
  import lif_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_sync_n,
  input  logic                        scan_en,

  input  logic                        sdt_slot,
  input  slot_op_t                    slot_op,
  input  logic [1:0]                  slot_bank,

  input  logic [63:0]                 map_readback,
  input  logic [BANK_COUNT-1:0][47:0] bank_readback,
  input  logic [47:0]                 stash_readback,
  input  logic [ATTR_BITS-1:0]        sdt_row,

  output logic                        readback_valid,
  output logic [ATTR_BITS-1:0]        readback_data
);

  logic [ATTR_BITS-1:0] data_d;
  logic                 readback_enable;
  logic                 readback_clk;

  // ==========================================================================
  // Select
  // ==========================================================================

  // Each unit holds its captured word until this edge, since only one slot
  // is outstanding
  always_comb begin
    data_d = '0;
    case (slot_op)
      SLOT_MAP_READ: begin
        data_d[63:0] = map_readback;
      end
      SLOT_BANK_READ: begin
        data_d[47:0] = bank_readback[slot_bank];
      end
      SLOT_STASH_READ: begin
        data_d[47:0] = stash_readback;
      end
      SLOT_SUBIF_READ: begin
        data_d = sdt_row;
      end
      default: begin
        data_d = '0;
      end
    endcase
  end

  // ==========================================================================
  // Register
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      readback_valid <= 1'b0;
    end else begin
      readback_valid <= sdt_slot;
    end
  end

  assign readback_enable = sdt_slot | ~rst_sync_n;

  lif_clock_gate u_readback_gate (
    .clk         (clk),
    .enable      (readback_enable),
    .test_enable (scan_en),
    .gated_clk   (readback_clk)
  );

  // No reset: the word is read only with readback_valid
  always_ff @(posedge readback_clk) begin
    readback_data <= data_d;
  end

endmodule
