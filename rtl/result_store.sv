// Result slots of one pseudo-channel and its lane-fault hold.
module result_store (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // LANE STATUS
  input  logic         lane_ready_even,
  input  logic         lane_ready_odd,
  output logic         pc_issue_ok,

  // ISSUE SIDE
  output logic         slot_avail,
  input  logic         slot_reserve,
  input  logic         ctx_valid,
  input  logic [255:0] ctx_tags,
  output logic         ctx_ack,
  input  logic         slot_command,
  input  logic [15:0]  slot_command_mask,

  // BEATS
  input  logic         beat_valid,
  input  logic         beat_index,
  input  logic [255:0] beat_data,

  // RESPONSE SIDE
  input  logic         slot_room,
  input  logic         slot_free,
  output logic         word_valid,
  output logic [1:0]   word_index,
  output logic [255:0] word_data,
  output logic [15:0]  word_mask,
  output logic         word_lost,

  // REGISTER PORT
  output logic         slot_in_use
);

  localparam int Slots = 21;

  function automatic logic [4:0] next_slot(input logic [4:0] slot);
    return (slot == 5'(Slots - 1)) ? 5'd0 : slot + 5'd1;
  endfunction

  function automatic logic [5:0] next_base(input logic [5:0] base);
    return (base == 6'(3 * Slots - 3)) ? 6'd0 : base + 6'd3;
  endfunction

  // LANE FAULT AND SETTLE
  // Issue resumes after both lanes have been seen ready for 32 consecutive cycles
  logic [5:0] settle_count;

  always_ff @(posedge clk) begin
    if (!rst_n || !lane_ready_even || !lane_ready_odd)
      settle_count <= '0;
    else if (!settle_count[5])
      settle_count <= settle_count + 6'd1;
  end

  assign pc_issue_ok = settle_count[5];

  // SLOT TABLE
  logic [4:0]             used_count;
  logic [4:0]             command_slot;
  logic [5:0]             command_base;
  logic [4:0]             return_slot;
  logic [5:0]             return_base;
  logic [4:0]             ctx_slot;
  logic [5:0]             ctx_base;
  logic [4:0]             fetch_slot;
  logic [5:0]             fetch_base;
  logic [Slots-1:0]       pending;         // commanded, beats outstanding
  logic [Slots-1:0]       returned;
  logic [Slots-1:0]       has_ctx;
  logic [Slots-1:0]       lost;
  logic [Slots-1:0][15:0] member_mask;
  logic                   return_done;
  logic                   fetch_start;
  logic                   fetch_active;
  logic [1:0]             fetch_word;
  logic [5:0]             read_base;
  logic                   read_grant;

  // Slot pointers are 5 bits wide and never pass 20; the table reads zero-extended
  // copies so that no read is out of range.
  logic [31:0]       pending_wide;
  logic [31:0]       returned_wide;
  logic [31:0]       has_ctx_wide;
  logic [31:0]       lost_wide;
  logic [31:0][15:0] member_mask_wide;

  assign pending_wide = 32'(pending);
  assign returned_wide = 32'(returned);
  assign has_ctx_wide = 32'(has_ctx);
  assign lost_wide = 32'(lost);
  assign member_mask_wide = 512'(member_mask);

  assign slot_avail = (used_count != 5'(Slots));
  assign slot_in_use = (used_count != 5'd0);
  assign ctx_ack = ctx_valid & ~beat_valid;
  assign return_done = beat_valid & beat_index & pending_wide[return_slot];
  assign fetch_start = ~fetch_active & returned_wide[fetch_slot] & has_ctx_wide[fetch_slot] & slot_room;
  assign read_grant = fetch_active & ~beat_valid & ~ctx_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      used_count <= '0;
      command_slot <= '0;
      command_base <= '0;
      return_slot <= '0;
      return_base <= '0;
      ctx_slot <= '0;
      ctx_base <= '0;
      fetch_slot <= '0;
      fetch_base <= '0;
      pending <= '0;
      returned <= '0;
      has_ctx <= '0;
      lost <= '0;
    end else begin
      used_count <= used_count + 5'(slot_reserve) - 5'(slot_free);

      if (slot_command) begin
        pending[command_slot] <= 1'b1;
        lost[command_slot] <= 1'b0;
        command_slot <= next_slot(command_slot);
        command_base <= next_base(command_base);
      end

      if (ctx_ack) begin
        has_ctx[ctx_slot] <= 1'b1;
        ctx_slot <= next_slot(ctx_slot);
        ctx_base <= next_base(ctx_base);
      end

      // A lane fault closes every commanded slot as lost, since its returns were dropped
      if (!pc_issue_ok) begin
        for (int s = 0; s < Slots; s++) begin
          if (pending[s]) begin
            pending[s] <= 1'b0;
            returned[s] <= 1'b1;
            lost[s] <= 1'b1;
          end
        end
        return_slot <= command_slot;
        return_base <= command_base;
      end else if (return_done) begin
        pending[return_slot] <= 1'b0;
        returned[return_slot] <= 1'b1;
        return_slot <= next_slot(return_slot);
        return_base <= next_base(return_base);
      end

      if (fetch_start) begin
        returned[fetch_slot] <= 1'b0;
        has_ctx[fetch_slot] <= 1'b0;
        fetch_slot <= next_slot(fetch_slot);
        fetch_base <= next_base(fetch_base);
      end
    end
  end

  // Each slot's mask loads on one command in 21 and then holds, so it has a gate of its own
  for (genvar s = 0; s < Slots; s++) begin : g_mask
    logic mask_clk;

    clock_gate u_mask_gate (
      .clk       (clk),
      .enable    (slot_command && command_slot == 5'(s)),
      .scan_en   (scan_en),
      .gated_clk (mask_clk)
    );

    always_ff @(posedge mask_clk) begin
      member_mask[s] <= slot_command_mask;
    end
  end

  // SLOT READ FOR RESPONSES
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_active <= 1'b0;
      fetch_word <= '0;
      word_valid <= 1'b0;
    end else begin
      if (fetch_start) begin
        fetch_active <= 1'b1;
        fetch_word <= '0;
      end else if (read_grant) begin
        fetch_active <= (fetch_word != 2'd2);
        fetch_word <= fetch_word + 2'd1;
      end
      word_valid <= read_grant;
    end
  end

  always_ff @(posedge clk) begin
    word_index <= fetch_word;
    if (fetch_start) begin
      read_base <= fetch_base;
      word_mask <= member_mask_wide[fetch_slot];
      word_lost <= lost_wide[fetch_slot];
    end
  end

  // MEMORY PORT
  // Beat writes win because the PHY cannot be stalled, then context writes, then slot reads
  logic         ram_ce;
  logic         ram_we;
  logic [5:0]   ram_addr;
  logic [255:0] ram_wdata;

  assign ram_ce = beat_valid | ctx_valid | fetch_active;
  assign ram_we = beat_valid | ctx_valid;

  always_comb begin
    if (beat_valid)
      ram_addr = return_base + {4'd0, beat_index, ~beat_index};
    else if (ctx_valid)
      ram_addr = ctx_base;
    else
      ram_addr = read_base + {4'd0, fetch_word};
  end

  assign ram_wdata = beat_valid ? beat_data : ctx_tags;

  sram_64x256 u_ram (
    .clk   (clk),
    .ce    (ram_ce),
    .we    (ram_we),
    .addr  (ram_addr),
    .wdata (ram_wdata),
    .rdata (word_data)
  );

endmodule
