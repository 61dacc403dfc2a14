// Reset synchronizer that asserts and releases on a clock edge of its domain.
module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic stage1;
  logic stage2;

  // Both edges are synchronous, so every register of the domain leaves or enters reset on the same edge
  always_ff @(posedge clk) begin
    stage1 <= rst_n_in;
    stage2 <= stage1;
  end

  // Reset pin controls the domain directly in test
  assign rst_n_out = test_mode ? rst_n_in : stage2;

endmodule
