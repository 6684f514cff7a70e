// ----------------------------------------------------------------------------
// lif_gated_register.sv    Register behind a clock gate, synchronous reset
// ----------------------------------------------------------------------------

module lif_gated_register #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             rst_sync_n,
  input  logic             scan_en,
  input  logic             write,
  input  logic [WIDTH-1:0] data,
  output logic [WIDTH-1:0] value
);

  logic enable;
  logic gated_clk;

  // Reset opens the gate so that the synchronous reset is clocked in
  assign enable = write | ~rst_sync_n;

  lif_clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    if (!rst_sync_n) begin
      value <= '0;
    end else begin
      value <= data;
    end
  end

endmodule
