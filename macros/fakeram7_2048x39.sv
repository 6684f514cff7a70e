// ----------------------------------------------------------------------------
// fakeram7_2048x39.sv    Behavioral model of the 2048x39 single-port SRAM
// ----------------------------------------------------------------------------

module fakeram7_2048x39 (
  output logic [38:0] rd_out,
  input  logic [10:0] addr_in,
  input  logic        we_in,
  input  logic [38:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [38:0] memory [2048];

  // A write cycle leaves the read data unknown. With the chip enable low
  // the output keeps its last value.
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
        rd_out          <= 'x;
      end else begin
        rd_out <= memory[addr_in];
      end
    end
  end

endmodule
