// Batch issue and data-bus schedule of one pseudo-channel.
module issue_seq (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // BATCH DESCRIPTOR
  input  logic         batch_valid,
  input  logic [15:0]  batch_row,
  input  logic [15:0]  batch_mask,
  output logic         batch_start,
  output logic         batch_reads_done,
  output logic         batch_release,

  // OPERAND STORE
  output logic         rd_valid,
  output logic [1:0]   rd_quad,
  output logic [3:0]   rd_en,
  input  logic [255:0] rd_data,

  // TIMING FIELDS
  input  logic [4:0]   read_latency,
  input  logic [1:0]   t_rtw,
  input  logic [1:0]   t_wtr,

  // PHY
  output logic         phy_cmd_valid,
  output logic [15:0]  phy_cmd_row,
  output logic [15:0]  phy_cmd_bank_mask,
  output logic         phy_wdata_valid,
  output logic [1:0]   phy_wdata_quad,
  output logic [3:0]   phy_wdata_en,
  output logic [255:0] phy_wdata,

  // RESULT SLOT
  input  logic         pc_issue_ok,
  input  logic         slot_avail,
  output logic         slot_reserve,
  output logic         ctx_valid,
  output logic [255:0] ctx_tags,
  input  logic         ctx_ack,
  output logic         slot_command,
  output logic [15:0]  slot_command_mask
);

  logic        busy;
  logic [3:0]  quads_left;
  logic [3:0]  quad_pick;
  logic [3:0]  quads_after;
  logic [1:0]  quad_index;
  logic        write_ok;
  logic        start;
  logic        read_issue;
  logic        command_issue;
  logic        rd_last;
  logic        capture;
  logic [1:0]  capture_quad;
  logic [3:0]  capture_en;
  logic [32:0] return_map;                 // bit n: a return uses the bus n cycles from now
  logic [32:0] return_slot;
  logic [6:0]  write_window;

  // BATCH START
  // The next batch may start in the cycle that decides the command of the one before it
  logic [15:0] row_q;
  logic [15:0] mask_q;
  logic        batch_clk;
  logic        command_clk;

  assign start = (~busy | command_issue) & batch_valid & slot_avail & pc_issue_ok;
  assign batch_start = start;
  assign slot_reserve = start;

  clock_gate u_cg_batch (
    .clk       (clk),
    .enable    (start),
    .scan_en   (scan_en),
    .gated_clk (batch_clk)
  );

  always_ff @(posedge batch_clk) begin
    row_q <= batch_row;
    mask_q <= batch_mask;
  end

  clock_gate u_cg_command (
    .clk       (clk),
    .enable    (command_issue),
    .scan_en   (scan_en),
    .gated_clk (command_clk)
  );

  always_ff @(posedge command_clk) begin
    phy_cmd_row <= row_q;
    phy_cmd_bank_mask <= mask_q;
  end

  assign slot_command_mask = phy_cmd_bank_mask;

  // BUS SCHEDULE
  // A read decided now puts its beat on the bus three cycles later, so only returns near that cycle matter
  for (genvar n = 0; n < 7; n++) begin : g_window
    assign write_window[n] = (n >= 3 - int'(t_rtw)) && (n <= 3 + int'(t_wtr));
  end

  assign write_ok = ~|(return_map[6:0] & write_window);

  // The command leaves next cycle, so its returns land read_latency and read_latency + 1 map places out
  for (genvar n = 0; n < 33; n++) begin : g_return
    assign return_slot[n] = command_issue && (n == int'(read_latency) || n == int'(read_latency) + 1);
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      return_map <= '0;
    else
      return_map <= {1'b0, return_map[32:1]} | return_slot;
  end

  // OPERAND READS
  // Tags of the previous batch must reach the result store before this batch's tags are captured
  assign quad_pick = quads_left & (~quads_left + 4'd1);
  assign quads_after = quads_left & ~quad_pick;
  assign quad_index = {quad_pick[3] | quad_pick[2], quad_pick[3] | quad_pick[1]};
  assign read_issue = busy & (quads_left != 4'd0) & write_ok & pc_issue_ok & (~ctx_valid | ctx_ack);

  // COMMAND
  // The command follows the last beat, which is on the bus when neither read stage holds a read
  assign command_issue = busy & (quads_left == 4'd0) & ~rd_valid & ~capture & pc_issue_ok;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      quads_left <= '0;
      rd_valid <= 1'b0;
      rd_last <= 1'b0;
      capture <= 1'b0;
      batch_reads_done <= 1'b0;
      phy_cmd_valid <= 1'b0;
      phy_wdata_valid <= 1'b0;
      ctx_valid <= 1'b0;
    end else begin
      if (start) begin
        busy <= 1'b1;
        quads_left <= {|batch_mask[15:12], |batch_mask[11:8], |batch_mask[7:4], |batch_mask[3:0]};
      end else if (command_issue) begin
        busy <= 1'b0;
      end else if (read_issue) begin
        quads_left <= quads_after;
      end
      rd_valid <= read_issue;
      rd_last <= read_issue & (quads_after == 4'd0);
      capture <= rd_valid;
      batch_reads_done <= rd_valid & rd_last;
      phy_cmd_valid <= command_issue;
      phy_wdata_valid <= capture;
      if (batch_reads_done)
        ctx_valid <= 1'b1;
      else if (ctx_ack)
        ctx_valid <= 1'b0;
    end
  end

  // Quad and enables are reset as well, so no control output is unknown after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_quad <= '0;
      rd_en <= '0;
      phy_wdata_quad <= '0;
      phy_wdata_en <= '0;
    end else begin
      if (read_issue) begin
        rd_quad <= quad_index;
        rd_en <= mask_q[4 * quad_index +: 4];
      end
      if (capture) begin
        phy_wdata_quad <= capture_quad;
        phy_wdata_en <= capture_en;
      end
    end
  end

  always_ff @(posedge clk) begin
    capture_quad <= rd_quad;
    capture_en <= rd_en;
  end

  assign batch_release = phy_cmd_valid;
  assign slot_command = phy_cmd_valid;

  // WRITE DATA AND TAGS
  // Operand data goes from the store's output straight into the PHY register
  logic wdata_clk;

  clock_gate u_cg_wdata (
    .clk       (clk),
    .enable    (capture),
    .scan_en   (scan_en),
    .gated_clk (wdata_clk)
  );

  always_ff @(posedge wdata_clk) begin
    phy_wdata <= rd_data;
  end

  for (genvar q = 0; q < 4; q++) begin : g_tags
    logic tag_clk;

    clock_gate u_cg_tags (
      .clk       (clk),
      .enable    (capture && capture_quad == 2'(q)),
      .scan_en   (scan_en),
      .gated_clk (tag_clk)
    );

    logic [3:0][15:0] tag_q;

    always_ff @(posedge tag_clk) begin
      for (int i = 0; i < 4; i++)
        tag_q[i] <= rd_data[64 * i + 32 +: 16];
    end

    assign ctx_tags[64 * q +: 64] = tag_q;
  end

endmodule
