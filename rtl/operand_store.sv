// Operand queues of one pseudo-channel in four SRAMs, with write holding queues and committed tails.
module operand_store #(
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             opw_valid,
  input  logic [3:0]       opw_bank,
  input  logic [63:0]      opw_entry,
  output logic [3:0]       opw_full,
  input  logic             rd_valid,
  input  logic [1:0]       rd_quad,
  input  logic [3:0]       rd_en,
  output logic [255:0]     rd_data,
  output logic [15:0][6:0] bank_head,
  output logic [15:0][6:0] bank_committed
);

  localparam int SLOT_BITS = $clog2(DEPTH);

  logic [3:0] sram_read;
  logic [3:0] sram_write;
  logic [1:0] write_quad [4];

  for (genvar i = 0; i < 4; i++) begin : g_sram

    // HOLDING QUEUE
    logic [65:0]          queue [DEPTH];  // {quad, entry}
    logic [SLOT_BITS-1:0] write_slot;
    logic [SLOT_BITS-1:0] read_slot;
    logic [SLOT_BITS:0]   count;
    logic                 push;
    logic                 pending;
    logic [65:0]          oldest;

    // The packer's write register holds a write that finds the queue full and
    // offers it again, so the queue takes a write in the cycle that it drains.
    assign opw_full[i] = count == (SLOT_BITS+1)'(DEPTH) && !sram_write[i];
    assign push = opw_valid && opw_bank[1:0] == 2'(i) && !opw_full[i];
    assign pending = count != '0;
    assign oldest = queue[read_slot];

    for (genvar k = 0; k < DEPTH; k++) begin : g_entry
      logic        entry_clk;
      logic [65:0] entry;

      clock_gate u_entry_gate (
        .clk       (clk),
        .enable    (push && write_slot == SLOT_BITS'(k)),
        .scan_en   (scan_en),
        .gated_clk (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry <= {opw_bank[3:2], opw_entry};
      end

      assign queue[k] = entry;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_slot <= '0;
        read_slot <= '0;
        count <= '0;
      end else begin
        if (push)
          write_slot <= write_slot == SLOT_BITS'(DEPTH - 1) ? '0 : write_slot + 1'b1;
        if (sram_write[i])
          read_slot <= read_slot == SLOT_BITS'(DEPTH - 1) ? '0 : read_slot + 1'b1;
        count <= count + (SLOT_BITS+1)'(push) - (SLOT_BITS+1)'(sram_write[i]);
      end
    end

    // SRAM PORT
    // Each bank's writes reach its SRAM in arrival order, so the committed
    // count of the bank is the index of its next write.
    logic [7:0] address;

    assign sram_read[i] = rd_valid && rd_en[i];
    assign sram_write[i] = !sram_read[i] && pending;
    assign write_quad[i] = oldest[65:64];
    assign address = sram_read[i] ? {rd_quad, bank_head[{rd_quad, 2'(i)}][5:0]}
                                  : {write_quad[i], bank_committed[{write_quad[i], 2'(i)}][5:0]};

    sram_256x64 u_sram (
      .clk   (clk),
      .ce    (sram_read[i] || sram_write[i]),
      .we    (sram_write[i]),
      .addr  (address),
      .wdata (oldest[63:0]),
      .rdata (rd_data[64*i +: 64])
    );
  end

  // HEADS AND COMMITTED TAILS
  always_ff @(posedge clk) begin
    for (int b = 0; b < 16; b++) begin
      if (!rst_n) begin
        bank_head[b] <= '0;
        bank_committed[b] <= '0;
      end else begin
        bank_head[b] <= bank_head[b] + {6'd0, sram_read[b%4] && rd_quad == 2'(b/4)};
        bank_committed[b] <= bank_committed[b] + {6'd0, sram_write[b%4] && write_quad[b%4] == 2'(b/4)};
      end
    end
  end

endmodule
