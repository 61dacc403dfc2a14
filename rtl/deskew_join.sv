// Joins the heads of one pseudo-channel's two lane buffers into 256-bit beats.
module deskew_join (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         pc_issue_ok,        // low during a lane fault and its settle time

  // LANE BUFFERS
  input  logic         even_valid,
  input  logic [127:0] even_data,
  output logic         even_pop,
  input  logic         odd_valid,
  input  logic [127:0] odd_data,
  output logic         odd_pop,

  // BEAT TO RESULT STORE
  output logic         beat_valid,
  output logic         beat_index,
  output logic [255:0] beat_data
);

  logic join_beat;
  logic next_index;
  logic beat_clk;

  // POP CONTROL
  // While the lanes are faulted each buffer drains on its own, one entry a cycle
  assign join_beat = pc_issue_ok & even_valid & odd_valid;
  assign even_pop = pc_issue_ok ? join_beat : even_valid;
  assign odd_pop = pc_issue_ok ? join_beat : odd_valid;

  // BEAT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      next_index <= 1'b0;
    end else begin
      beat_valid <= join_beat;
      if (!pc_issue_ok)
        next_index <= 1'b0;
      else if (join_beat)
        next_index <= ~next_index;
    end
  end

  assign beat_index = ~next_index;

  clock_gate u_cg_beat (
    .clk       (clk),
    .enable    (join_beat),
    .scan_en   (scan_en),
    .gated_clk (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_data <= {odd_data, even_data};
  end

endmodule
