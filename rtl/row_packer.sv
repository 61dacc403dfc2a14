// Open-group table, row match and close policy for one pseudo-channel.
module row_packer #(
  parameter int OPEN_GROUPS = 16
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             req_valid,
  input  logic [15:0]      req_row,
  input  logic [3:0]       req_bank,
  input  logic [63:0]      req_entry,
  output logic             req_ready,
  input  logic [9:0]       close_timeout,
  input  logic [7:0]       idle_close,
  output logic             opw_valid,
  output logic [3:0]       opw_bank,
  output logic [63:0]      opw_entry,
  input  logic [3:0]       opw_full,
  input  logic [15:0][6:0] bank_head,
  output logic             grp_valid,
  output logic [31:0]      grp_word,
  input  logic             grp_full
);

  // The table has one slot more than OPEN_GROUPS. A group that closes because
  // the table is full leaves in the next cycle, so the shift never waits on
  // the row match.
  localparam int SLOTS = OPEN_GROUPS + 1;
  localparam int LEVELS = $clog2(SLOTS);

  logic [SLOTS-1:0] slot_valid;
  logic [15:0]      slot_row   [SLOTS];
  logic [15:0]      slot_mask  [SLOTS];
  logic [9:0]       slot_stamp [SLOTS];
  logic [1:0]       slot_wraps [SLOTS];     // wraps of now since the stamp, up to 2
  logic             closing;                // slot 0 leaves for the group store
  logic [9:0]       now;
  logic [7:0]       idle_count;
  logic [15:0][6:0] tail;
  logic [15:0][6:0] head_copy;
  logic [15:0]      queue_full;

  // STALL
  logic fire;
  logic shift;
  logic opw_stall;

  // A write that its holding queue refuses stays in the write register, and the
  // next request waits for the register.
  assign opw_stall = opw_valid && opw_full[opw_bank[1:0]];
  assign req_ready = !grp_full && !queue_full[req_bank] && !opw_stall;
  assign fire = req_valid && req_ready;
  assign shift = closing && !grp_full;

  // ROW MATCH AND BANK LOOK-UP
  logic [15:0]      bank_hot;
  logic [15:0]      bank_fire;
  logic [SLOTS-1:0] row_hit;
  logic [SLOTS-1:0] holds;

  assign bank_hot = 16'd1 << req_bank;
  assign bank_fire = fire ? bank_hot : 16'd0;

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      row_hit[i] = slot_valid[i] && slot_row[i] == req_row;
      holds[i] = slot_valid[i] && |(slot_mask[i] & bank_hot);
    end
    row_hit[0] = row_hit[0] && !closing;
  end

  // ELIGIBILITY SCAN
  // A slot is eligible when it hits and no slot at or after it holds the bank.
  // The oldest eligible slot comes from a carry scan that generates on a hit
  // without the bank and propagates on slots without the bank. It runs beside
  // the suffix OR instead of after it, which keeps the loop short.
  logic [SLOTS-1:0] carry_scan [LEVELS+1];
  logic [SLOTS-1:0] free_scan  [LEVELS+1];
  logic [SLOTS-1:0] hold_scan  [LEVELS+1];
  logic [SLOTS-1:0] earlier;
  logic [SLOTS-1:0] first;
  logic             join_group;
  logic             open_group;

  always_comb begin
    carry_scan[0] = row_hit & ~holds;
    free_scan[0] = ~holds;
    hold_scan[0] = holds;
    for (int l = 0; l < LEVELS; l++) begin
      for (int i = 0; i < SLOTS; i++) begin
        if (i >= (1 << l)) begin
          carry_scan[l+1][i] = carry_scan[l][i] | (free_scan[l][i] & carry_scan[l][i-(1<<l)]);
          free_scan[l+1][i] = free_scan[l][i] & free_scan[l][i-(1<<l)];
        end else begin
          carry_scan[l+1][i] = carry_scan[l][i];
          free_scan[l+1][i] = free_scan[l][i];
        end
        if (i + (1 << l) < SLOTS) begin
          hold_scan[l+1][i] = hold_scan[l][i] | hold_scan[l][i+(1<<l)];
        end else begin
          hold_scan[l+1][i] = hold_scan[l][i];
        end
      end
    end
  end

  assign earlier = {carry_scan[LEVELS][SLOTS-2:0], 1'b0};
  assign first = row_hit & ~hold_scan[LEVELS] & ~earlier;
  assign join_group = carry_scan[LEVELS][SLOTS-1];
  assign open_group = fire && !join_group;

  // TABLE UPDATE
  logic [SLOTS:0]   tail_source;
  logic [SLOTS-1:0] tail_slot;
  logic [SLOTS-1:0] load_new;
  logic [SLOTS-1:0] valid_next;
  logic [15:0]      mask_next [SLOTS];
  logic             mask_clk;

  always_comb begin
    tail_source[0] = !slot_valid[0];
    for (int i = 1; i < SLOTS; i++) begin
      tail_source[i] = slot_valid[i-1] && !slot_valid[i];
    end
    tail_source[SLOTS] = slot_valid[SLOTS-1];
    for (int i = 0; i < SLOTS; i++) begin
      tail_slot[i] = shift ? tail_source[i+1] : tail_source[i];
      load_new[i] = fire && tail_slot[i];
    end
  end

  always_comb begin
    for (int i = 0; i < SLOTS - 1; i++) begin
      valid_next[i] = (shift ? slot_valid[i+1] : slot_valid[i]) || (open_group && tail_slot[i]);
      mask_next[i] = (load_new[i] ? bank_hot : (shift ? slot_mask[i+1] : slot_mask[i]))
                   | (bank_fire & {16{shift ? first[i+1] : first[i]}});
    end
    valid_next[SLOTS-1] = (!shift && slot_valid[SLOTS-1]) || (open_group && tail_slot[SLOTS-1]);
    mask_next[SLOTS-1] = load_new[SLOTS-1] ? bank_hot : slot_mask[SLOTS-1];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= '0;
    end else begin
      slot_valid <= valid_next;
    end
  end

  clock_gate u_mask_gate (
    .clk       (clk),
    .enable    (fire || shift),
    .scan_en   (scan_en),
    .gated_clk (mask_clk)
  );

  always_ff @(posedge mask_clk) begin
    slot_mask <= mask_next;
  end

  for (genvar i = 0; i < SLOTS; i++) begin : g_slot
    logic        slot_clk;
    logic [15:0] row;
    logic [9:0]  stamp;

    clock_gate u_slot_gate (
      .clk       (clk),
      .enable    (shift || load_new[i]),
      .scan_en   (scan_en),
      .gated_clk (slot_clk)
    );

    if (i < SLOTS - 1) begin : g_shift
      always_ff @(posedge slot_clk) begin
        row <= load_new[i] ? req_row : slot_row[i+1];
        stamp <= load_new[i] ? now : slot_stamp[i+1];
      end
    end else begin : g_last
      always_ff @(posedge slot_clk) begin
        row <= req_row;
        stamp <= now;
      end
    end

    assign slot_row[i] = row;
    assign slot_stamp[i] = stamp;
  end

  // WRAP COUNTS
  logic [1:0] wraps_next [SLOTS];
  logic       wraps_clk;

  function automatic logic [1:0] count_wrap(logic [1:0] wraps, logic step);
    return wraps == 2'd2 ? 2'd2 : wraps + {1'b0, step};
  endfunction

  always_comb begin
    for (int i = 0; i < SLOTS - 1; i++) begin
      wraps_next[i] = load_new[i] ? {1'b0, wrap} : count_wrap(shift ? slot_wraps[i+1] : slot_wraps[i], wrap);
    end
    wraps_next[SLOTS-1] = load_new[SLOTS-1] ? {1'b0, wrap} : count_wrap(slot_wraps[SLOTS-1], wrap);
  end

  clock_gate u_wraps_gate (
    .clk       (clk),
    .enable    (fire || shift || wrap),
    .scan_en   (scan_en),
    .gated_clk (wraps_clk)
  );

  always_ff @(posedge wraps_clk) begin
    slot_wraps <= wraps_next;
  end

  // CLOSE POLICY
  logic [9:0] now_next;
  logic [7:0] idle_next;
  logic       table_full;
  logic       head_valid_next;
  logic [1:0] expired;
  logic       wrap;
  logic       idle_expired;
  logic       closing_next;

  assign now_next = now + 10'd1;
  assign wrap = now == 10'h3ff;
  assign idle_next = req_valid ? 8'd0 : idle_count + {7'd0, idle_count != 8'hff};
  assign table_full = closing ? slot_valid[SLOTS-1] : slot_valid[SLOTS-2];
  assign head_valid_next = shift ? slot_valid[1] : slot_valid[0];
  // The stamp gives a group's age modulo 1024. A group that has seen two wraps of
  // now, or one wrap and a stamp at or below now_next, is at least 1024 cycles
  // old, beyond any close_timeout.
  for (genvar k = 0; k < 2; k++) begin : g_expired
    logic [10:0] age;
    logic [2:0]  wraps;
    logic        aged;

    assign age = {1'b0, now_next} - {1'b0, slot_stamp[k]};
    assign wraps = {1'b0, slot_wraps[k]} + {2'd0, wrap};
    assign aged = wraps >= 3'd2 || (wraps == 3'd1 && !age[10]);
    assign expired[k] = close_timeout != 10'd0 && (aged || age[9:0] >= close_timeout);
  end
  assign idle_expired = idle_close != 8'd0 && idle_next >= idle_close;
  assign closing_next = (closing && !shift)
                     || (open_group && table_full)
                     || (head_valid_next && (idle_expired || expired[shift]));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      closing <= 1'b0;
      now <= '0;
      idle_count <= '0;
    end else begin
      closing <= closing_next;
      now <= now_next;
      idle_count <= idle_next;
    end
  end

  // BANK QUEUE TAILS
  always_ff @(posedge clk) begin
    head_copy <= bank_head;
  end

  logic [15:0][6:0] tail_next;

  always_comb begin
    for (int b = 0; b < 16; b++) begin
      tail_next[b] = tail[b] + {6'd0, fire && req_bank == 4'(b)};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail <= '0;
      queue_full <= '0;
    end else begin
      tail <= tail_next;
      for (int b = 0; b < 16; b++) begin
        queue_full[b] <= tail_next[b] - head_copy[b] == 7'd64;
      end
    end
  end

  // OPERAND WRITE
  logic opw_clk;

  clock_gate u_opw_gate (
    .clk       (clk),
    .enable    (fire),
    .scan_en   (scan_en),
    .gated_clk (opw_clk)
  );

  always_ff @(posedge opw_clk) begin
    opw_bank <= req_bank;
    opw_entry <= req_entry;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      opw_valid <= 1'b0;
    end else begin
      opw_valid <= fire || opw_stall;
    end
  end

  // CLOSED GROUP
  logic grp_clk;

  clock_gate u_grp_gate (
    .clk       (clk),
    .enable    (shift),
    .scan_en   (scan_en),
    .gated_clk (grp_clk)
  );

  always_ff @(posedge grp_clk) begin
    grp_word <= {slot_row[0], slot_mask[0]};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grp_valid <= 1'b0;
    end else begin
      grp_valid <= shift;
    end
  end

endmodule
