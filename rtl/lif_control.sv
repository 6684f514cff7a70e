// ----------------------------------------------------------------------------
// lif_control.sv    Register port, registers and member-change engine
// ----------------------------------------------------------------------------

module lif_control
  import lif_pkg::*;
  import lif_control_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_sync_n,
  input  logic                        cfg_clk,
  input  logic                        cfg_rst_sync_n,
  input  logic                        scan_en,

  input  logic                        cfg_req,
  input  logic                        cfg_write,
  input  logic [11:0]                 cfg_addr,
  input  logic [31:0]                 cfg_wdata,
  output logic                        cfg_ack,
  output logic [31:0]                 cfg_rdata,

  output logic                        ports_open,
  output logic [1:0]                  epoch,
  input  logic [3:0]                  epoch_in_use,
  input  logic                        multi_hit,
  input  logic                        table_miss,
  input  logic                        port_miss,

  output logic                        slot_start,
  output slot_op_t                    slot_op,
  output logic [10:0]                 slot_addr,
  output logic [ATTR_BITS-1:0]        slot_wdata,
  input  logic                        readback_valid,
  input  logic [ATTR_BITS-1:0]        readback_data,

  output logic                        map_wen,
  output logic [PORT_BITS-1:0]        map_waddr,
  output logic [63:0]                 map_wdata,
  output logic [BANK_MACRO_COUNT-1:0] bank_wen,
  output logic [7:0][6:0]             bank_waddr,
  output logic [7:0][63:0]            bank_wdata,
  output logic                        stash_wen,
  output logic [STASH_BITS-1:0]       stash_waddr,
  output logic [47:0]                 stash_wdata
);

  // ==========================================================================
  // Register port, cfg_clk
  // ==========================================================================

  logic        request;
  logic        request_write;
  logic [11:0] request_addr;
  logic [31:0] request_wdata;
  logic        core_ack;
  logic [31:0] core_rdata;

  lif_cfg_port u_cfg_port (
    .cfg_clk        (cfg_clk),
    .cfg_rst_sync_n (cfg_rst_sync_n),
    .scan_en        (scan_en),
    .cfg_req        (cfg_req),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_ack        (cfg_ack),
    .cfg_rdata      (cfg_rdata),
    .request        (request),
    .request_write  (request_write),
    .request_addr   (request_addr),
    .request_wdata  (request_wdata),
    .core_ack       (core_ack),
    .core_rdata     (core_rdata),
    .core_open      (ports_open)
  );

  // ==========================================================================
  // Registers, clk
  // ==========================================================================

  phase_t                                 phase;
  logic [1:0]                             result;
  logic                                   core_reset;
  logic                                   stage_error;
  logic [QUEUE_COUNT-1:0][LEVEL_BITS-1:0] queue_level;
  logic                                   push_request;
  logic                                   control_request;
  logic [3:0]                             command;
  stage_item_t                            item;

  lif_regs u_regs (
    .clk             (clk),
    .rst_sync_n      (rst_sync_n),
    .scan_en         (scan_en),
    .request         (request),
    .request_write   (request_write),
    .request_addr    (request_addr),
    .request_wdata   (request_wdata),
    .core_ack        (core_ack),
    .core_rdata      (core_rdata),
    .ports_open      (ports_open),
    .phase           (phase),
    .epoch           (epoch),
    .result          (result),
    .core_reset      (core_reset),
    .stage_error     (stage_error),
    .queue_level     (queue_level),
    .push_request    (push_request),
    .control_request (control_request),
    .command         (command),
    .item            (item),
    .multi_hit       (multi_hit),
    .table_miss      (table_miss),
    .port_miss       (port_miss),
    .slot_start      (slot_start),
    .slot_op         (slot_op),
    .slot_addr       (slot_addr),
    .slot_wdata      (slot_wdata),
    .readback_valid  (readback_valid),
    .readback_data   (readback_data)
  );

  // ==========================================================================
  // Member-change engine, clk
  // ==========================================================================

  lif_engine u_engine (
    .clk             (clk),
    .rst_sync_n      (rst_sync_n),
    .scan_en         (scan_en),
    .push_request    (push_request),
    .control_request (control_request),
    .command         (command),
    .item            (item),
    .ports_open      (ports_open),
    .epoch           (epoch),
    .phase           (phase),
    .result          (result),
    .core_reset      (core_reset),
    .stage_error     (stage_error),
    .queue_level     (queue_level),
    .epoch_in_use    (epoch_in_use),
    .map_wen         (map_wen),
    .map_waddr       (map_waddr),
    .map_wdata       (map_wdata),
    .bank_wen        (bank_wen),
    .bank_waddr      (bank_waddr),
    .bank_wdata      (bank_wdata),
    .stash_wen       (stash_wen),
    .stash_waddr     (stash_waddr),
    .stash_wdata     (stash_wdata)
  );

endmodule
