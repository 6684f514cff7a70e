// ----------------------------------------------------------------------------
// lif_scan_tb.sv    Shift a pattern through every scan chain
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module lif_scan_tb;

  localparam int CHAINS     = 8;
  localparam int MAX_LENGTH = 4096;
  localparam real PERIOD_NS = 10.0;

  logic        clk;
  logic        cfg_clk;
  logic        rst_n;
  logic        cfg_rst_n;
  logic        scan_en;
  logic [7:0]  scan_in;
  wire  [7:0]  scan_out;

  wire         desc_ready;
  wire         res_valid;
  wire         res_hit;
  wire  [95:0] res_data;
  wire  [31:0] res_meta;
  wire         cfg_ack;
  wire  [31:0] cfg_rdata;

  lif_top dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .desc_valid (1'b0),
    .desc_data  (64'd0),
    .desc_ready (desc_ready),
    .res_valid  (res_valid),
    .res_hit    (res_hit),
    .res_data   (res_data),
    .res_meta   (res_meta),
    .cfg_clk    (cfg_clk),
    .cfg_rst_n  (cfg_rst_n),
    .cfg_req    (1'b0),
    .cfg_write  (1'b0),
    .cfg_addr   (12'd0),
    .cfg_wdata  (32'd0),
    .cfg_ack    (cfg_ack),
    .cfg_rdata  (cfg_rdata),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // ==========================================================================
  // Shift clocks
  // ==========================================================================

  // Both clocks shift at 100 MHz on the same edges
  initial begin
    clk     = 1'b0;
    cfg_clk = 1'b0;
    forever begin
      #(PERIOD_NS / 2.0);
      clk     = ~clk;
      cfg_clk = ~cfg_clk;
    end
  end

  // ==========================================================================
  // Chain lengths
  // ==========================================================================

  int length [CHAINS];
  int cycles;

  initial begin
    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      string name;
      name = $sformatf("length%0d=%%d", chain);
      if (!$value$plusargs(name, length[chain])) begin
        $display("SCAN FAIL: no +length%0d", chain);
        $finish;
      end
      if (length[chain] > cycles) cycles = length[chain];
    end
    cycles = cycles + 64;
  end

  // ==========================================================================
  // Shift and compare
  // ==========================================================================

  logic [CHAINS-1:0] sent     [MAX_LENGTH + 64];
  logic [CHAINS-1:0] received [MAX_LENGTH + 64];
  int unsigned       lfsr;
  int                failures;

  initial begin
    rst_n     = 1'b0;
    cfg_rst_n = 1'b0;
    scan_en   = 1'b1;
    scan_in   = '0;
    lfsr      = 32'hACE1_2468;
    failures  = 0;

    #(3 * PERIOD_NS);
    rst_n     = 1'b1;
    cfg_rst_n = 1'b1;

    // Each edge shifts one bit in; the output is sampled just before it
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      received[cycle] = scan_out;
      lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
      scan_in = lfsr[7:0] ^ lfsr[15:8];
      sent[cycle] = scan_in;
    end

    // The bit sent in cycle c is seen length cycles later, inverted once
    // for each QN-only scan flop it passed
    for (int chain = 0; chain < CHAINS; chain++) begin
      int mismatches;
      int inverted_mismatches;
      bit invert;
      invert              = length[chain][0];
      mismatches          = 0;
      inverted_mismatches = 0;
      for (int cycle = length[chain]; cycle < cycles; cycle++) begin
        logic expected;
        expected = sent[cycle - length[chain]][chain] ^ invert;
        if (received[cycle][chain] !== expected) mismatches++;
        if (received[cycle][chain] !== ~expected) inverted_mismatches++;
      end
      if (mismatches != 0) begin
        $display("SCAN FAIL chain %0d: %0d of %0d bits differ after %0d flops%s",
                 chain, mismatches, cycles - length[chain], length[chain],
                 (inverted_mismatches == 0) ? ", all of them inverted" : "");
        failures++;
      end else begin
        $display("chain %0d: %0d flops, %0d bits shifted through", chain, length[chain],
                 cycles - length[chain]);
      end
    end

    if (failures == 0) $display("SCAN PASS");
    else $display("SCAN FAIL: %0d chains", failures);
    $finish;
  end

endmodule
