// Two-stage pipeline that carries the fabric ring across the slice.
module ring_stage (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         in_valid,
  input  logic [575:0] in_data,
  output logic         out_valid,
  output logic [575:0] out_data
);

  logic         ring_s1_valid;
  logic         ring_s1_clk;
  logic [575:0] ring_s1_data;
  logic         ring_s2_valid;
  logic         ring_s2_clk;
  logic [575:0] ring_s2_data;

  // STAGE 1 (EAST)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_s1_valid <= 1'b0;
    end else begin
      ring_s1_valid <= in_valid;
    end
  end

  clock_gate ring_s1_gate (
    .clk       (clk),
    .enable    (in_valid),
    .scan_en   (scan_en),
    .gated_clk (ring_s1_clk)
  );

  always_ff @(posedge ring_s1_clk) begin
    ring_s1_data <= in_data;
  end

  // STAGE 2 (WEST)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_s2_valid <= 1'b0;
    end else begin
      ring_s2_valid <= ring_s1_valid;
    end
  end

  clock_gate ring_s2_gate (
    .clk       (clk),
    .enable    (ring_s1_valid),
    .scan_en   (scan_en),
    .gated_clk (ring_s2_clk)
  );

  always_ff @(posedge ring_s2_clk) begin
    ring_s2_data <= ring_s1_data;
  end

  assign out_valid = ring_s2_valid;
  assign out_data  = ring_s2_data;

endmodule
