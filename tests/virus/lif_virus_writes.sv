`timescale 1ns/1ps

// ==================================================================
// lif_virus_writes.sv    Table writes inside the virus power window
// ==================================================================

// Runs the testbench unchanged and watches the write pins of every table
// from outside it, because the bench itself keeps to the block's ports.
module lif_virus_writes;
  import lif_ref_model_pkg::*;

  lif_tb bench ();

  // ================================================================
  // Write strobes
  // ================================================================

  localparam int PORTS      = MACROS + 4;
  localparam int MAP        = 0;
  localparam int STASH      = MACROS + 1;
  localparam int SUBIF_LOW  = MACROS + 2;
  localparam int SUBIF_HIGH = MACROS + 3;

  // Writes of one commit with eight items in every queue. The member map
  // takes one row per item, the banks and the stash an old and a new
  // entry. Only register slots write the subinterface table. In D each
  // bank queue's items split four and four over the two macros behind it.
  localparam int ITEMS = 8;

`ifdef LIF_DERIVATIVE_D
  string names [PORTS] = '{"map",
                           "bank0_macro0", "bank0_macro1", "bank0_macro2", "bank0_macro3",
                           "bank1_macro0", "bank1_macro1", "bank1_macro2", "bank1_macro3",
                           "bank2_macro0", "bank2_macro1", "bank2_macro2", "bank2_macro3",
                           "bank3_macro0", "bank3_macro1", "bank3_macro2", "bank3_macro3",
                           "stash", "subif_low", "subif_high"};
`else
  string names [PORTS] = '{"map",
                           "bank0_macro0", "bank0_macro1", "bank1_macro0", "bank1_macro1",
                           "bank2_macro0", "bank2_macro1", "bank3_macro0", "bank3_macro1",
                           "stash", "subif_low", "subif_high"};
`endif
  int    expected [PORTS];

  logic [PORTS-1:0] strobe;

  assign strobe[MAP] = bench.dut.u_lookup.u_member_map.u_map.u_macro.wen_in;

  for (genvar b = 0; b < 4; b++) begin : g_bank
    for (genvar m = 0; m < BANK_MACROS; m++) begin : g_macro
      assign strobe[1 + BANK_MACROS * b + m] = bench.dut.u_lookup.g_bank[b].u_tile.g_macro[m].u_bank.u_macro.wen_in;
    end
  end

  assign strobe[STASH]      = bench.dut.u_lookup.u_stash.write_q;
  assign strobe[SUBIF_LOW]  = bench.dut.u_lookup.u_subif_table.u_table_low.u_macro.we_in
                            & bench.dut.u_lookup.u_subif_table.u_table_low.u_macro.ce_in;
  assign strobe[SUBIF_HIGH] = bench.dut.u_lookup.u_subif_table.u_table_high.u_macro.we_in
                            & bench.dut.u_lookup.u_subif_table.u_table_high.u_macro.ce_in;

  // ================================================================
  // Write log
  // ================================================================

  // A strobe high at the falling edge writes at the next rising edge. Each
  // cycle with a write is kept with its start time.
  typedef struct {
    realtime          start;
    logic [PORTS-1:0] ports;
  } write_cycle_t;

  write_cycle_t write_cycles [$];

  always @(negedge bench.clk)
    if (strobe != '0)
      write_cycles.push_back('{$realtime - bench.period_ns / 2.0, strobe});

  // ================================================================
  // Window check
  // ================================================================

  // Every table that the engine writes must take all of the commit's
  // writes inside the window, and the window's first and last cycles must
  // each hold a write.
  final begin
    realtime from;
    realtime to;
    realtime period;
    realtime slack;
    int      cycles;
    int      errors;
    bit      first_held;
    bit      last_held;

    from       = bench.power_from;
    to         = bench.power_to;
    period     = bench.period_ns;
    slack      = period / 4.0;
    cycles     = int'((to - from) / period);
    errors     = 0;
    first_held = 0;
    last_held  = 0;

    expected[MAP] = ITEMS * 2;
    for (int p = 1; p < STASH; p++)
      expected[p] = ITEMS * 8 / BANK_MACROS;
    expected[STASH] = ITEMS * 4;
    expected[SUBIF_LOW]  = 0;
    expected[SUBIF_HIGH] = 0;

    if (cycles <= 0) begin
      $display("ERROR no power window: from %0.1f ns to %0.1f ns", from, to);
      errors++;
    end
    for (int p = 0; p < PORTS; p++) begin
      int      count;
      realtime start;
      count = 0;
      for (int i = 0; i < write_cycles.size(); i++) begin
        start = write_cycles[i].start;
        if (write_cycles[i].ports[p] === 1'b1 && start > from - slack && start < to - slack) begin
          count++;
          if (start < from + slack)
            first_held = 1;
          if (start > to - period - slack)
            last_held = 1;
        end
      end
      $display("FIGURE virus_writes_%s %0d", names[p], count);
      if (count != expected[p]) begin
        $display("ERROR %s has %0d writes in the window of %0d cycles, the commit gives %0d",
                 names[p], count, cycles, expected[p]);
        errors++;
      end
    end
    if (cycles > 0 && !first_held) begin
      $display("ERROR no table is written in the first cycle of the window");
      errors++;
    end
    if (cycles > 0 && !last_held) begin
      $display("ERROR no table is written in the last cycle of the window");
      errors++;
    end
    $display("NOTE  power window %0.1f to %0.1f ns, %0d cycles", from, to, cycles);
    if (errors == 0)
      $display("VIRUS WRITES PASS");
    else
      $display("VIRUS WRITES FAIL");
  end

endmodule
