// ----------------------------------------------------------------------------
// lif_rf128x64.sv    Wrapper of the 128x64 register file
// ----------------------------------------------------------------------------

module lif_rf128x64 (
  input  logic        read_clk,
  input  logic        write_clk,
  input  logic        rst_sync_n,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data
);

  // Enables are held low while the core is in reset
  fakeregfile_128x64 u_macro (
    .rclk      (read_clk),
    .wclk      (write_clk),
    .ren_in    (read_enable & rst_sync_n),
    .raddr_in  (read_address),
    .rdata_out (read_data),
    .wen_in    (write_enable & rst_sync_n),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}})
  );

endmodule
