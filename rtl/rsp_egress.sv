// Response formation for both pseudo-channels and the response link sender.
module rsp_egress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // PC0 SLOTS
  input  logic         pc0_word_valid,
  input  logic [1:0]   pc0_word_index,
  input  logic [255:0] pc0_word_data,
  input  logic [15:0]  pc0_word_mask,
  input  logic         pc0_word_lost,
  output logic         pc0_slot_room,
  output logic         pc0_slot_free,

  // PC1 SLOTS
  input  logic         pc1_word_valid,
  input  logic [1:0]   pc1_word_index,
  input  logic [255:0] pc1_word_data,
  input  logic [15:0]  pc1_word_mask,
  input  logic         pc1_word_lost,
  output logic         pc1_slot_room,
  output logic         pc1_slot_free,

  // RESPONSE LINK
  output logic         rsp_valid,
  output logic [95:0]  rsp_data,
  input  logic         rsp_credit
);

  logic [1:0]        word_valid;
  logic [1:0][1:0]   word_index;
  logic [1:0][255:0] word_data;
  logic [1:0][15:0]  word_mask;
  logic [1:0]        word_lost;
  logic [1:0]        slot_room;
  logic [1:0]        slot_free;
  logic [1:0]        stage_valid;
  logic [1:0]        stage_take;
  logic [1:0][15:0]  stage_tag;
  logic [1:0][31:0]  stage_value;
  logic [1:0]        stage_lost;
  logic [1:0][3:0]   stage_bank;

  assign word_valid = {pc1_word_valid, pc0_word_valid};
  assign word_index = {pc1_word_index, pc0_word_index};
  assign word_data = {pc1_word_data, pc0_word_data};
  assign word_mask = {pc1_word_mask, pc0_word_mask};
  assign word_lost = {pc1_word_lost, pc0_word_lost};
  assign pc0_slot_room = slot_room[0];
  assign pc1_slot_room = slot_room[1];
  assign pc0_slot_free = slot_free[0];
  assign pc1_slot_free = slot_free[1];

  for (genvar p = 0; p < 2; p++) begin : g_pc

    // SLOT REGISTER SETS
    // One set emits while the other takes the next slot straight from the memory output
    logic [1:0]             allocated;
    logic [1:0]             loaded;
    logic [1:0][15:0]       remaining;
    logic [1:0]             set_lost;
    logic [1:0][255:0]      set_tags;
    logic [1:0][511:0]      set_values;
    logic                   load_set;
    logic                   emit_set;

    assign slot_room[p] = ~allocated[load_set];

    for (genvar s = 0; s < 2; s++) begin : g_set
      for (genvar w = 0; w < 3; w++) begin : g_word
        logic word_clk;
        logic [255:0] word_q;

        clock_gate u_cg_word (
          .clk       (clk),
          .enable    (word_valid[p] && word_index[p] == 2'(w) && load_set == 1'(s)),
          .scan_en   (scan_en),
          .gated_clk (word_clk)
        );

        always_ff @(posedge word_clk) begin
          word_q <= word_data[p];
        end

        if (w == 0) begin : g_tags
          assign set_tags[s] = word_q;
        end else begin : g_values
          assign set_values[s][256 * (w - 1) +: 256] = word_q;
        end
      end
    end

    // RESPONSE SELECTION
    logic [15:0] current;
    logic [15:0] pick;
    logic [15:0] left_after;
    logic [3:0]  pick_bank;
    logic [15:0] pick_tag;
    logic [31:0] pick_value;
    logic        emit;
    logic        emit_last;
    logic        free_q;
    logic        valid_q;

    assign current = remaining[emit_set];
    assign pick = current & (~current + 16'd1);
    assign left_after = current & ~pick;
    assign emit = loaded[emit_set] & (~valid_q | stage_take[p]);
    assign emit_last = (left_after == 16'd0);

    always_comb begin
      pick_bank = '0;
      pick_tag = '0;
      pick_value = '0;
      for (int b = 0; b < 16; b++) begin
        pick_bank = pick_bank | (pick[b] ? 4'(b) : 4'd0);
        pick_tag = pick_tag | (set_tags[emit_set][16 * b +: 16] & {16{pick[b]}});
        pick_value = pick_value | (set_values[emit_set][32 * b +: 32] & {32{pick[b]}});
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        allocated <= '0;
        loaded <= '0;
        load_set <= 1'b0;
        emit_set <= 1'b0;
        free_q <= 1'b0;
        valid_q <= 1'b0;
      end else begin
        if (word_valid[p] && word_index[p] == 2'd0)
          allocated[load_set] <= 1'b1;
        if (word_valid[p] && word_index[p] == 2'd2) begin
          loaded[load_set] <= 1'b1;
          load_set <= ~load_set;
        end
        if (emit && emit_last) begin
          allocated[emit_set] <= 1'b0;
          loaded[emit_set] <= 1'b0;
          emit_set <= ~emit_set;
        end
        free_q <= emit & emit_last;
        if (emit)
          valid_q <= 1'b1;
        else if (stage_take[p])
          valid_q <= 1'b0;
      end
    end

    assign slot_free[p] = free_q;
    assign stage_valid[p] = valid_q;

    always_ff @(posedge clk) begin
      if (word_valid[p] && word_index[p] == 2'd0) begin
        remaining[load_set] <= word_mask[p];
        set_lost[load_set] <= word_lost[p];
      end
      if (emit)
        remaining[emit_set] <= left_after;
    end

    // RESPONSE STAGE
    logic stage_clk;

    clock_gate u_cg_stage (
      .clk       (clk),
      .enable    (emit),
      .scan_en   (scan_en),
      .gated_clk (stage_clk)
    );

    logic [15:0] tag_q;
    logic [31:0] value_q;
    logic        lost_q;
    logic [3:0]  bank_q;

    // A lost slot answers with an old value of zero
    always_ff @(posedge stage_clk) begin
      tag_q <= pick_tag;
      value_q <= set_lost[emit_set] ? 32'd0 : pick_value;
      lost_q <= set_lost[emit_set];
      bank_q <= pick_bank;
    end

    assign stage_tag[p] = tag_q;
    assign stage_value[p] = value_q;
    assign stage_lost[p] = lost_q;
    assign stage_bank[p] = bank_q;
  end

  // ROUND ROBIN AND CREDITS
  logic       credit_in;
  logic [4:0] credits;
  logic       prefer_pc1;
  logic       send;
  logic       send_pc;
  logic       link_clk;

  assign stage_take[0] = (credits != 5'd0) & stage_valid[0] & (~stage_valid[1] | ~prefer_pc1);
  assign stage_take[1] = (credits != 5'd0) & stage_valid[1] & (~stage_valid[0] | prefer_pc1);
  assign send = |stage_take;
  assign send_pc = stage_take[1];

  // Credit pulses are registered first, which also drops a pulse seen in the last reset cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_in <= 1'b0;
      credits <= '0;
      prefer_pc1 <= 1'b0;
      rsp_valid <= 1'b0;
    end else begin
      credit_in <= rsp_credit;
      credits <= credits + 5'(credit_in) - 5'(send);
      if (send)
        prefer_pc1 <= ~send_pc;
      rsp_valid <= send;
    end
  end

  clock_gate u_cg_link (
    .clk       (clk),
    .enable    (send | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (link_clk)
  );

  always_ff @(posedge link_clk) begin
    if (!rst_n) begin
      rsp_data[48:0] <= '0;
      rsp_data[54:50] <= '0;
    end else begin
      rsp_data[15:0] <= stage_tag[send_pc];
      rsp_data[47:16] <= stage_value[send_pc];
      rsp_data[48] <= stage_lost[send_pc];
      rsp_data[50] <= send_pc;
      rsp_data[54:51] <= stage_bank[send_pc];
    end
  end

  assign rsp_data[49] = 1'b0;
  assign rsp_data[95:55] = '0;

endmodule
