// ----------------------------------------------------------------------------
// lif_sram2048x39.sv    Wrapper of the 2048x39 single-port SRAM
// ----------------------------------------------------------------------------

module lif_sram2048x39 (
  input  logic        clk,
  input  logic        rst_sync_n,
  input  logic        chip_enable,
  input  logic        write_enable,
  input  logic [10:0] address,
  input  logic [38:0] write_data,
  output logic [38:0] read_data
);

  // Enables are held low while the core is in reset
  fakeram7_2048x39 u_macro (
    .rd_out  (read_data),
    .addr_in (address),
    .we_in   (write_enable & rst_sync_n),
    .wd_in   (write_data),
    .clk     (clk),
    .ce_in   (chip_enable & rst_sync_n)
  );

endmodule
