// ----------------------------------------------------------------------------
// lif_cfg_port.sv    Register-port handshake on the port clock
// ----------------------------------------------------------------------------

module lif_cfg_port (
  input  logic        cfg_clk,
  input  logic        cfg_rst_sync_n,
  input  logic        scan_en,

  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [11:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,

  output logic        request,
  output logic        request_write,
  output logic [11:0] request_addr,
  output logic [31:0] request_wdata,
  input  logic        core_ack,
  input  logic [31:0] core_rdata,
  input  logic        core_open
);

  // ==========================================================================
  // Acknowledge from the core
  // ==========================================================================

  logic ack_sync;
  logic ack_held;
  logic request_rise;
  logic ack_rise;

  lif_sync u_ack_sync (
    .clk   (cfg_clk),
    .rst_n (cfg_rst_sync_n),
    .d     (core_ack),
    .q     (ack_sync)
  );

  // ==========================================================================
  // Core state
  // ==========================================================================

  logic open_sync;
  logic cut;

  lif_sync u_open_sync (
    .clk   (cfg_clk),
    .rst_n (cfg_rst_sync_n),
    .d     (core_open),
    .q     (open_sync)
  );

  // An access in flight when the core is reset is completed here with read
  // data 0, so that the core never performs a request held across its reset
  // (a held CLEAR_RESET would otherwise hide the reset).
  assign cut = request & ~open_sync & ~ack_held;

  // A new request waits until both acknowledges are low and the core is open
  assign request_rise = cfg_req & ~request & ~ack_held & ~ack_sync & open_sync;
  assign ack_rise     = (ack_sync | cut) & ~ack_held & request;

  // ==========================================================================
  // Forwarded request
  // ==========================================================================

  // The forwarded request falls as soon as the acknowledge is taken, so
  // the core never repeats an access that the requester has seen complete,
  // even when the requester holds cfg_req through a core reset.
  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_sync_n) begin
      request <= 1'b0;
    end else if (ack_rise) begin
      request <= 1'b0;
    end else if (request_rise) begin
      request <= 1'b1;
    end
  end

  // ==========================================================================
  // Held fields
  // ==========================================================================

  // The fields are not reset, because the core can still take a request
  // that this side's reset has cut until its synchronizer shows the request
  // low, and the fields must not change under it.
  logic fields_clk;

  lif_clock_gate u_fields_gate (
    .clk         (cfg_clk),
    .enable      (request_rise),
    .test_enable (scan_en),
    .gated_clk   (fields_clk)
  );

  always_ff @(posedge fields_clk) begin
    request_write <= cfg_write;
    request_addr  <= cfg_addr;
    request_wdata <= cfg_wdata;
  end

  // ==========================================================================
  // Acknowledge to the requester
  // ==========================================================================

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_sync_n) begin
      ack_held <= 1'b0;
    end else if (ack_rise) begin
      ack_held <= 1'b1;
    end else if (!cfg_req) begin
      ack_held <= 1'b0;
    end
  end

  assign cfg_ack = ack_held & cfg_rst_sync_n;

  // ==========================================================================
  // Read data
  // ==========================================================================

  // Loaded as the acknowledge is taken, while the core holds its copy
  logic rdata_clk;

  lif_clock_gate u_rdata_gate (
    .clk         (cfg_clk),
    .enable      (ack_rise),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    cfg_rdata <= cut ? 32'd0 : core_rdata;
  end

endmodule
