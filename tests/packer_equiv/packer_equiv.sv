// Row packer against its copy with the tail-slot load of one slot taken without fire, from a start of zeros.
module packer_equiv (
  input logic             rst_n,
  input logic             req_valid,
  input logic [15:0]      req_row,
  input logic [3:0]       req_bank,
  input logic [63:0]      req_entry,
  input logic [9:0]       close_timeout,
  input logic [7:0]       idle_close,
  input logic [3:0]       opw_full,
  input logic [15:0][6:0] bank_head,
  input logic             grp_full
);

  localparam int OPEN_GROUPS = 24;
  localparam int SLOTS = OPEN_GROUPS + 1;

  // DESIGNS
  // scan_en is held at 0 as in functional mode. With the clock gates forced open, the group word
  // would also load the head of an empty table, whose contents the two copies need not share.
  logic clk;
  logic scan_en = 1'b0;

  step_clock u_clock (
    .clk (clk)
  );

  logic             ready      [2];
  logic             opw_valid  [2];
  logic [3:0]       opw_bank   [2];
  logic [5:0]       opw_index  [2];
  logic [63:0]      opw_entry  [2];
  logic             grp_valid  [2];
  logic [31:0]      grp_word   [2];

  row_packer #(
    .OPEN_GROUPS (OPEN_GROUPS)
  ) u_design (
    .clk (clk), .rst_n (rst_n), .scan_en (scan_en),
    .req_valid (req_valid), .req_row (req_row), .req_bank (req_bank), .req_entry (req_entry),
    .req_ready (ready[0]), .close_timeout (close_timeout), .idle_close (idle_close),
    .opw_valid (opw_valid[0]), .opw_bank (opw_bank[0]), .opw_index (opw_index[0]), .opw_entry (opw_entry[0]),
    .opw_full (opw_full), .bank_head (bank_head),
    .grp_valid (grp_valid[0]), .grp_word (grp_word[0]), .grp_full (grp_full)
  );

  row_packer_mutant #(
    .OPEN_GROUPS (OPEN_GROUPS)
  ) u_mutant (
    .clk (clk), .rst_n (rst_n), .scan_en (scan_en),
    .req_valid (req_valid), .req_row (req_row), .req_bank (req_bank), .req_entry (req_entry),
    .req_ready (ready[1]), .close_timeout (close_timeout), .idle_close (idle_close),
    .opw_valid (opw_valid[1]), .opw_bank (opw_bank[1]), .opw_index (opw_index[1]), .opw_entry (opw_entry[1]),
    .opw_full (opw_full), .bank_head (bank_head),
    .grp_valid (grp_valid[1]), .grp_word (grp_word[1]), .grp_full (grp_full)
  );

  // OUTPUTS
  always_comb begin
    assert (ready[0] == ready[1]);
    assert (opw_valid[0] == opw_valid[1]);
    assert (opw_bank[0] == opw_bank[1]);
    assert (opw_index[0] == opw_index[1]);
    assert (opw_entry[0] == opw_entry[1]);
    assert (grp_valid[0] == grp_valid[1]);
    assert (grp_word[0] == grp_word[1]);
  end

  // STATE
  // Valid slots form a prefix of the table, and a closing table has a head. The two copies hold
  // the same state except in the contents of invalid slots.
  always_comb begin
    assert (u_design.slot_valid == u_mutant.slot_valid);
    assert (u_design.closing == u_mutant.closing);
    assert (u_design.now == u_mutant.now);
    assert (u_design.idle_count == u_mutant.idle_count);
    assert (u_design.tail == u_mutant.tail);
    assert (u_design.head_copy == u_mutant.head_copy);
    assert (u_design.queue_full == u_mutant.queue_full);
    assert (!u_design.closing || u_design.slot_valid[0]);
    for (int i = 1; i < SLOTS; i++)
      assert (!u_design.slot_valid[i] || u_design.slot_valid[i-1]);
    for (int i = 0; i < SLOTS; i++)
      if (u_design.slot_valid[i]) begin
        assert (u_design.slot_row[i] == u_mutant.slot_row[i]);
        assert (u_design.slot_mask[i] == u_mutant.slot_mask[i]);
        assert (u_design.slot_stamp[i] == u_mutant.slot_stamp[i]);
      end
  end

  // REACH
  // The mutated load must take effect, on a shift without a request, and the table must fill
  always_comb begin
    cover (u_mutant.load_new != u_design.load_new && u_design.shift && !u_design.fire);
    cover (&u_design.slot_valid && u_design.shift);
  end

endmodule
