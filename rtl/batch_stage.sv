// Two batch descriptors between the group store and the issue sequencer.
module batch_stage (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             grp_valid,
  input  logic [31:0]      grp_word,
  output logic             grp_ready,
  input  logic [15:0][6:0] bank_head,
  input  logic [15:0][6:0] bank_committed,
  output logic             batch_valid,
  output logic [15:0]      batch_row,
  output logic [15:0]      batch_mask,
  input  logic             batch_start,
  input  logic             batch_reads_done,
  input  logic             batch_release
);

  typedef enum logic [1:0] {
    EMPTY,
    FILLING,
    READY,
    ISSUING
  } state_t;

  state_t      state [2];
  logic [1:0]  popped;                   // every read of the descriptor has been sent
  logic [15:0] row   [2];
  logic [15:0] mask  [2];
  logic        fill_ptr;
  logic        start_ptr;
  logic        reads_ptr;
  logic        release_ptr;

  // ENTRIES AVAILABLE PER BANK
  logic [15:0] one_entry;
  logic [15:0] two_entries;

  always_comb begin
    for (int b = 0; b < 16; b++) begin
      logic [6:0] count;
      count = bank_committed[b] - bank_head[b];
      one_entry[b] = count != 7'd0;
      two_entries[b] = count[6:1] != 6'd0;
    end
  end

  // DESCRIPTORS
  logic fill;

  assign grp_ready = state[fill_ptr] == EMPTY;
  assign fill = grp_valid && grp_ready;

  for (genvar d = 0; d < 2; d++) begin : g_desc
    logic        load;
    logic        desc_clk;
    logic [31:0] word;
    logic [15:0] ahead;
    logic        members_committed;

    assign load = fill && fill_ptr == 1'(d);

    clock_gate u_desc_gate (
      .clk       (clk),
      .enable    (load),
      .scan_en   (scan_en),
      .gated_clk (desc_clk)
    );

    always_ff @(posedge desc_clk) begin
      word <= grp_word;
    end

    assign row[d] = word[31:16];
    assign mask[d] = word[15:0];

    // An older descriptor whose reads are not all sent still owns the head
    // entry of each of its banks, so a shared bank needs two committed entries.
    assign ahead = release_ptr != 1'(d) && state[1-d] != EMPTY && !popped[1-d] ? mask[1-d] : 16'd0;
    assign members_committed = &(~mask[d] | (ahead & two_entries) | (~ahead & one_entry));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        state[d] <= EMPTY;
        popped[d] <= 1'b0;
      end else begin
        case (state[d])
          EMPTY: begin
            if (load) begin
              state[d] <= FILLING;
            end
          end
          FILLING: begin
            if (members_committed) begin
              state[d] <= READY;
            end
          end
          READY: begin
            if (batch_start && start_ptr == 1'(d)) begin
              state[d] <= ISSUING;
            end
          end
          ISSUING: begin
            if (batch_release && release_ptr == 1'(d)) begin
              state[d] <= EMPTY;
            end
          end
        endcase
        if (batch_release && release_ptr == 1'(d)) begin
          popped[d] <= 1'b0;
        end else if (batch_reads_done && reads_ptr == 1'(d)) begin
          popped[d] <= 1'b1;
        end
      end
    end
  end

  // ISSUE ORDER
  assign batch_valid = state[start_ptr] == READY;
  assign batch_row = row[start_ptr];
  assign batch_mask = mask[start_ptr];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_ptr <= 1'b0;
      start_ptr <= 1'b0;
      reads_ptr <= 1'b0;
      release_ptr <= 1'b0;
    end else begin
      fill_ptr <= fill_ptr ^ fill;
      start_ptr <= start_ptr ^ (batch_start && batch_valid);
      reads_ptr <= reads_ptr ^ batch_reads_done;
      release_ptr <= release_ptr ^ batch_release;
    end
  end

endmodule
