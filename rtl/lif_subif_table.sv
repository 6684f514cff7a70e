// ----------------------------------------------------------------------------
// lif_subif_table.sv    Subinterface table read and slot write
// ----------------------------------------------------------------------------

module lif_subif_table
  import lif_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_sync_n,
  input  logic                     scan_en,

  input  logic                     mrg_valid,
  input  logic                     mrg_slot,
  input  logic                     mrg_hit,
  input  logic [POINTER_BITS-1:0]  mrg_pointer,

  input  logic                     srd_valid,
  input  logic                     srd_slot,
  input  logic                     srd_hit,

  input  slot_op_t                 slot_op,
  input  logic [10:0]              slot_addr,
  input  logic [ATTR_BITS-1:0]     slot_wdata,

  output logic [ATTR_BITS-1:0]     sdt_row
);

  logic                     slot_access;
  logic                     chip_enable;
  logic                     write_enable;
  logic [10:0]              address;
  logic [1:0][38:0]         read_data;
  logic                     sdt_enable;
  logic                     sdt_clk;

  // ==========================================================================
  // SRD
  // ==========================================================================

  assign slot_access  = mrg_slot & ((slot_op == SLOT_SUBIF_READ) | (slot_op == SLOT_SUBIF_WRITE));
  assign chip_enable  = (mrg_valid & mrg_hit) | slot_access;
  assign write_enable = mrg_slot & (slot_op == SLOT_SUBIF_WRITE);
  assign address      = mrg_slot ? slot_addr : mrg_pointer;

  lif_sram2048x39 u_table_low (
    .clk          (clk),
    .rst_sync_n   (rst_sync_n),
    .chip_enable  (chip_enable),
    .write_enable (write_enable),
    .address      (address),
    .write_data   (slot_wdata[38:0]),
    .read_data    (read_data[0])
  );

  lif_sram2048x39 u_table_high (
    .clk          (clk),
    .rst_sync_n   (rst_sync_n),
    .chip_enable  (chip_enable),
    .write_enable (write_enable),
    .address      (address),
    .write_data   (slot_wdata[77:39]),
    .read_data    (read_data[1])
  );

  // ==========================================================================
  // SDT
  // ==========================================================================

  assign sdt_enable = (srd_valid & srd_hit) | (srd_slot & (slot_op == SLOT_SUBIF_READ)) | ~rst_sync_n;

  lif_clock_gate u_sdt_gate (
    .clk         (clk),
    .enable      (sdt_enable),
    .test_enable (scan_en),
    .gated_clk   (sdt_clk)
  );

  // No reset: the row is read only on a hit or a table read slot
  always_ff @(posedge sdt_clk) begin
    sdt_row <= read_data;
  end

endmodule
