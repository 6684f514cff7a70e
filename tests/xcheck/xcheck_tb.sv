`timescale 1ns/1ps

// ==================================================================
// xcheck_tb.sv    Four-state reset check of the control outputs
// ==================================================================

module xcheck_tb;

  // ================================================================
  // Clocks, resets and the block
  // ================================================================

  logic clk       = 1'b0;
  logic cfg_clk   = 1'b0;
  logic rst_n     = 1'b0;
  logic cfg_rst_n = 1'b0;

  logic        desc_valid = 1'b0;
  logic [63:0] desc_data  = '0;
  logic        desc_ready;
  logic        res_valid;
  logic        res_hit;
  logic [95:0] res_data;
  logic [31:0] res_meta;
  logic        cfg_req    = 1'b0;
  logic        cfg_write  = 1'b0;
  logic [11:0] cfg_addr   = '0;
  logic [31:0] cfg_wdata  = '0;
  logic        cfg_ack;
  logic [31:0] cfg_rdata;
  logic [7:0]  scan_out;

  lif_top dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .desc_valid (desc_valid),
    .desc_data  (desc_data),
    .desc_ready (desc_ready),
    .res_valid  (res_valid),
    .res_hit    (res_hit),
    .res_data   (res_data),
    .res_meta   (res_meta),
    .cfg_clk    (cfg_clk),
    .cfg_rst_n  (cfg_rst_n),
    .cfg_req    (cfg_req),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_ack    (cfg_ack),
    .cfg_rdata  (cfg_rdata),
    .scan_en    (1'b0),
    .scan_in    (8'h00),
    .scan_out   (scan_out)
  );

  // Core period of the grade under test
  real period_ns = 1.0;

  initial begin
    if ($value$plusargs("period_ns=%f", period_ns))
      $display("XCHECK core period %0.3f ns", period_ns);
  end

  always #(period_ns / 2.0) clk = ~clk;

  initial begin
    #1.37;
    forever #2.5 cfg_clk = ~cfg_clk;
  end

  // ================================================================
  // Checks
  // ================================================================

  bit checking = 0;
  int unknown  = 0;
  int samples  = 0;
  int hits     = 0;

  task automatic report(string what);
    unknown++;
    if (unknown <= 20)
      $display("XCHECK %0.3f ns: %s is unknown", $realtime, what);
  endtask

  always @(negedge clk)
    if (checking) begin
      samples++;
      if ($isunknown(desc_ready)) report("desc_ready");
      if ($isunknown(res_valid))  report("res_valid");
      if ($isunknown(res_hit))    report("res_hit");
      if (res_valid === 1'b1 && res_hit === 1'b1)
        hits++;
    end

  always @(negedge cfg_clk)
    if (checking && $isunknown(cfg_ack))
      report("cfg_ack");

  // ================================================================
  // Stimulus
  // ================================================================

  // Four-phase access with a bound on every wait
  task automatic access(bit write, bit [11:0] addr, bit [31:0] wdata, output bit [31:0] rdata);
    int waited = 0;
    @(negedge cfg_clk);
    cfg_write = write;
    cfg_addr  = addr;
    cfg_wdata = wdata;
    cfg_req   = 1'b1;
    while (cfg_ack !== 1'b1 && waited < 2000) begin
      @(negedge cfg_clk);
      waited++;
    end
    rdata = cfg_rdata;
    @(negedge cfg_clk);
    cfg_req = 1'b0;
    while (cfg_ack !== 1'b0 && waited < 4000) begin
      @(negedge cfg_clk);
      waited++;
    end
    if (waited >= 2000)
      report($sformatf("acknowledge of %03h", addr));
  endtask

  task automatic write_reg(bit [11:0] addr, bit [31:0] data);
    bit [31:0] rdata;
    access(1'b1, addr, data, rdata);
  endtask

  task automatic wait_open();
    int waited = 0;
    while (desc_ready !== 1'b1 && waited < 1000) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= 1000)
      report("desc_ready after reset");
  endtask

  task automatic wait_commit();
    bit [31:0] status = '0;
    int        polls  = 0;
    do begin
      access(1'b0, 12'h002, 32'h0, status);
      polls++;
    end while (status[6:2] !== 5'b00100 && polls < 50);
  endtask

  // Untagged descriptors on port 3 hit the stash entry; port 40 has no slot
  always @(negedge clk)
    if (checking && rst_n) begin
      desc_valid <= 1'b1;
      desc_data  <= {$urandom, 12'h000, 12'h000, 2'b00, $urandom_range(1) ? 6'd3 : 6'd40};
    end else begin
      desc_valid <= 1'b0;
    end

  initial begin
    bit [31:0] rdata;

    // Both resets from the start; judged once they have acted
    repeat (5) @(posedge cfg_clk);
    checking = 1;
    #1.0 cfg_rst_n = 1'b1;
    repeat (10) @(posedge clk);
    #0.3 rst_n = 1'b1;
    wait_open();

    // Subinterface row, a member-map slot and a stash entry, then a commit
    write_reg(12'h001, 32'h2);
    write_reg(12'h020, 32'd5);
    write_reg(12'h021, 32'h1234_5678);
    write_reg(12'h022, 32'h9ABC_DEF0);
    write_reg(12'h023, 32'h0000_1234);
    write_reg(12'h024, 32'h0);
    write_reg(12'h010, {3'h0, 8'h21, 21'h0});
    write_reg(12'h011, {1'b1, 7'h0, 8'h43, 16'h0});
    write_reg(12'h012, 32'h0);
    write_reg(12'h013, 32'h0);
    write_reg(12'h014, 32'd0);
    write_reg(12'h010, {21'h0, 11'd5});
    write_reg(12'h011, {1'b1, 7'h0, 8'h00, 3'h0, 13'h0420});
    write_reg(12'h014, 32'd9);
    write_reg(12'h001, 32'h1);
    wait_commit();
    repeat (200) @(negedge clk);
    access(1'b0, 12'h000, 32'h0, rdata);
    access(1'b0, 12'h106, 32'h0, rdata);
    access(1'b0, 12'h200, 32'h0, rdata);

    // Each reset alone in mid-traffic
    @(posedge clk);
    #0.3 rst_n = 1'b0;
    repeat (20) @(posedge clk);
    #0.3 rst_n = 1'b1;
    wait_open();
    repeat (100) @(negedge clk);
    @(posedge cfg_clk);
    #1.0 cfg_rst_n = 1'b0;
    repeat (4) @(posedge cfg_clk);
    #1.0 cfg_rst_n = 1'b1;
    access(1'b0, 12'h002, 32'h0, rdata);
    repeat (100) @(negedge clk);

    checking = 0;
    $display("XCHECK %0d samples, %0d unknown, %0d hits before the second reset", samples, unknown, hits);
    if (unknown != 0 || samples < 1000 || hits == 0) begin
      $display("XCHECK FAIL");
      $error("control outputs unknown after reset, or the stimulus did not run");
    end else begin
      $display("XCHECK PASS");
    end
    $finish;
  end

  initial begin
    #200000;
    $display("XCHECK FAIL: watchdog");
    $error("watchdog");
    $finish;
  end

endmodule
