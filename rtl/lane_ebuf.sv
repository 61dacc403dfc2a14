// Elastic buffer between one read lane and the core clock.
module lane_ebuf (
  // LANE SIDE
  input  logic         wr_clk,
  input  logic         wr_rst_n,            // lane reset in the lane domain
  input  logic         wr_ptr_rst_n,        // core reset in the lane domain
  input  logic         lane_valid,
  input  logic [127:0] lane_data,

  // CORE SIDE
  input  logic         rd_clk,
  input  logic         rd_rst_n,
  input  logic         scan_en,
  output logic         head_valid,
  output logic [127:0] head_data,
  input  logic         head_pop,
  output logic         lane_ready,
  output logic         lane_overflow,
  input  logic         lane_overflow_clear
);

  // LANE SIDE POINTERS
  logic [3:0] rd_gray;                      // core side, launched to the lane
  logic [3:0] wr_ptr;
  logic [3:0] wr_ptr_next;
  logic [3:0] wr_gray;
  logic [3:0] rd_gray_lane;
  logic       full;
  logic       lane_up;
  logic       write;
  logic [7:0] entry_write;

  assign full = (wr_gray == {~rd_gray_lane[3:2], rd_gray_lane[1:0]});
  assign write = lane_valid & wr_rst_n & wr_ptr_rst_n & ~full;
  assign wr_ptr_next = wr_ptr + 4'd1;

  // The lane reset alone keeps the pointer, so the Gray copy seen by the core never jumps
  always_ff @(posedge wr_clk) begin
    if (!wr_ptr_rst_n) begin
      wr_ptr <= '0;
      wr_gray <= '0;
    end else if (write) begin
      wr_ptr <= wr_ptr_next;
      wr_gray <= wr_ptr_next ^ (wr_ptr_next >> 1);
    end
  end

  always_ff @(posedge wr_clk) begin
    lane_up <= wr_rst_n & wr_ptr_rst_n;
  end

  sync_2ff #(.WIDTH(4)) u_sync_rd_gray (
    .clk (wr_clk),
    .d   (rd_gray),
    .q   (rd_gray_lane)
  );

  // STORAGE
  logic [7:0][127:0] entry;

  for (genvar i = 0; i < 8; i++) begin : g_entry
    logic         entry_clk;
    logic [127:0] entry_q;

    assign entry_write[i] = write & (wr_ptr[2:0] == 3'(i));

    clock_gate u_cg_entry (
      .clk       (wr_clk),
      .enable    (entry_write[i]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= lane_data;
    end

    assign entry[i] = entry_q;
  end

  // OVERFLOW FLAG
  logic overflow_lane;
  logic clear_toggle;
  logic clear_toggle_lane;
  logic clear_toggle_seen;

  sync_2ff u_sync_clear (
    .clk (wr_clk),
    .d   (clear_toggle),
    .q   (clear_toggle_lane)
  );

  always_ff @(posedge wr_clk) begin
    clear_toggle_seen <= clear_toggle_lane;
  end

  always_ff @(posedge wr_clk) begin
    if (!wr_ptr_rst_n)
      overflow_lane <= 1'b0;
    else if (lane_valid & wr_rst_n & full)
      overflow_lane <= 1'b1;
    else if (clear_toggle_lane != clear_toggle_seen)
      overflow_lane <= 1'b0;
  end

  always_ff @(posedge rd_clk) begin
    if (!rd_rst_n)
      clear_toggle <= 1'b0;
    else if (lane_overflow_clear)
      clear_toggle <= ~clear_toggle;
  end

  sync_2ff u_sync_overflow (
    .clk (rd_clk),
    .d   (overflow_lane),
    .q   (lane_overflow)
  );

  // CORE SIDE POINTERS
  logic [3:0] rd_ptr;
  logic [3:0] rd_ptr_next;
  logic [3:0] wr_gray_core;
  logic       lane_seen;

  sync_2ff #(.WIDTH(4)) u_sync_wr_gray (
    .clk (rd_clk),
    .d   (wr_gray),
    .q   (wr_gray_core)
  );

  sync_2ff u_sync_ready (
    .clk (rd_clk),
    .d   (lane_up),
    .q   (lane_ready)
  );

  // After a core reset the synchronized write pointer counts only once the lane has left both resets
  always_ff @(posedge rd_clk) begin
    if (!rd_rst_n)
      lane_seen <= 1'b0;
    else if (lane_ready)
      lane_seen <= 1'b1;
  end

  assign head_valid = lane_seen & (rd_gray != wr_gray_core);
  assign rd_ptr_next = rd_ptr + 4'd1;

  always_ff @(posedge rd_clk) begin
    if (!rd_rst_n) begin
      rd_ptr <= '0;
      rd_gray <= '0;
    end else if (head_pop) begin
      rd_ptr <= rd_ptr_next;
      rd_gray <= rd_ptr_next ^ (rd_ptr_next >> 1);
    end
  end

  // HEAD ENTRY
  assign head_data = entry[rd_ptr[2:0]];

endmodule
