// ----------------------------------------------------------------------------
// lif_top.sv    Bowness-LIF logical-interface resolver
// ----------------------------------------------------------------------------

module lif_top
  import lif_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        desc_valid,
  input  logic [63:0] desc_data,
  output logic        desc_ready,

  output logic        res_valid,
  output logic        res_hit,
  output logic [95:0] res_data,
  output logic [31:0] res_meta,

  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [11:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,

  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic rst_sync_n;
  logic cfg_rst_sync_n;

  lif_reset_sync u_core_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .rst_sync_n (rst_sync_n)
  );

  lif_reset_sync u_cfg_reset (
    .clk        (cfg_clk),
    .rst_n      (cfg_rst_n),
    .rst_sync_n (cfg_rst_sync_n)
  );

  // ==========================================================================
  // Lookup to control
  // ==========================================================================

  logic                        ports_open;
  logic [1:0]                  epoch;
  logic [3:0]                  epoch_in_use;
  logic                        multi_hit;
  logic                        table_miss;
  logic                        port_miss;

  logic                        slot_start;
  slot_op_t                    slot_op;
  logic [10:0]                 slot_addr;
  logic [ATTR_BITS-1:0]        slot_wdata;
  logic                        readback_valid;
  logic [ATTR_BITS-1:0]        readback_data;

  logic                        map_wen;
  logic [PORT_BITS-1:0]        map_waddr;
  logic [63:0]                 map_wdata;
  logic [BANK_MACRO_COUNT-1:0] bank_wen;
  logic [7:0][6:0]             bank_waddr;
  logic [7:0][63:0]            bank_wdata;
  logic                        stash_wen;
  logic [STASH_BITS-1:0]       stash_waddr;
  logic [47:0]                 stash_wdata;

  // ==========================================================================
  // Lookup pipeline
  // ==========================================================================

  lif_lookup u_lookup (
    .clk            (clk),
    .rst_sync_n     (rst_sync_n),
    .scan_en        (scan_en),
    .desc_valid     (desc_valid),
    .desc_data      (desc_data),
    .desc_ready     (desc_ready),
    .res_valid      (res_valid),
    .res_hit        (res_hit),
    .res_data       (res_data),
    .res_meta       (res_meta),
    .ports_open     (ports_open),
    .epoch          (epoch),
    .epoch_in_use   (epoch_in_use),
    .multi_hit      (multi_hit),
    .table_miss     (table_miss),
    .port_miss      (port_miss),
    .slot_start     (slot_start),
    .slot_op        (slot_op),
    .slot_addr      (slot_addr),
    .slot_wdata     (slot_wdata),
    .readback_valid (readback_valid),
    .readback_data  (readback_data),
    .map_wen        (map_wen),
    .map_waddr      (map_waddr),
    .map_wdata      (map_wdata),
    .bank_wen       (bank_wen),
    .bank_waddr     (bank_waddr),
    .bank_wdata     (bank_wdata),
    .stash_wen      (stash_wen),
    .stash_waddr    (stash_waddr),
    .stash_wdata    (stash_wdata)
  );

  // ==========================================================================
  // Register port, registers and member-change engine
  // ==========================================================================

  lif_control u_control (
    .clk            (clk),
    .rst_sync_n     (rst_sync_n),
    .cfg_clk        (cfg_clk),
    .cfg_rst_sync_n (cfg_rst_sync_n),
    .scan_en        (scan_en),
    .cfg_req        (cfg_req),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_ack        (cfg_ack),
    .cfg_rdata      (cfg_rdata),
    .ports_open     (ports_open),
    .epoch          (epoch),
    .epoch_in_use   (epoch_in_use),
    .multi_hit      (multi_hit),
    .table_miss     (table_miss),
    .port_miss      (port_miss),
    .slot_start     (slot_start),
    .slot_op        (slot_op),
    .slot_addr      (slot_addr),
    .slot_wdata     (slot_wdata),
    .readback_valid (readback_valid),
    .readback_data  (readback_data),
    .map_wen        (map_wen),
    .map_waddr      (map_waddr),
    .map_wdata      (map_wdata),
    .bank_wen       (bank_wen),
    .bank_waddr     (bank_waddr),
    .bank_wdata     (bank_wdata),
    .stash_wen      (stash_wen),
    .stash_waddr    (stash_waddr),
    .stash_wdata    (stash_wdata)
  );

  // ==========================================================================
  // Scan
  // ==========================================================================

  // Chains are stitched in the layout; the outputs are tied until then
  assign scan_out = '0;

endmodule
