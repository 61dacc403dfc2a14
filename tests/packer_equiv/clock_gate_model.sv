// Latch-based clock gate for the proof, in place of the library cell.
module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  output logic gated_clk
);

  logic enable_latched;

  always_latch begin
    if (!clk)
      enable_latched = enable | scan_en;
  end

  assign gated_clk = clk & enable_latched;

endmodule
