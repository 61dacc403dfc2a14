// Operand queues of one pseudo-channel in four SRAMs, with write holding queues and committed tails.
module operand_store (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             opw_valid,
  input  logic [3:0]       opw_bank,
  input  logic [5:0]       opw_index,
  input  logic [63:0]      opw_entry,
  output logic [3:0]       opw_full,
  input  logic             rd_valid,
  input  logic [1:0]       rd_quad,
  input  logic [3:0]       rd_en,
  output logic [255:0]     rd_data,
  output logic [15:0][6:0] bank_head,
  output logic [15:0][6:0] bank_committed
);

  localparam int DEPTH = 4;

  logic [3:0] sram_read;
  logic [3:0] sram_write;
  logic [1:0] write_quad [4];

  for (genvar i = 0; i < 4; i++) begin : g_sram

    // HOLDING QUEUE
    logic [71:0] queue [DEPTH];           // {quad, index, entry}
    logic [2:0]  write_ptr;
    logic [2:0]  read_ptr;
    logic [2:0]  count_next;
    logic        push;
    logic        pending;
    logic [71:0] oldest;

    assign push = opw_valid && opw_bank[1:0] == 2'(i);
    assign pending = write_ptr != read_ptr;
    assign oldest = queue[read_ptr[1:0]];

    for (genvar k = 0; k < DEPTH; k++) begin : g_entry
      logic        entry_clk;
      logic [71:0] entry;

      clock_gate u_entry_gate (
        .clk       (clk),
        .enable    (push && write_ptr[1:0] == 2'(k)),
        .scan_en   (scan_en),
        .gated_clk (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry <= {opw_bank[3:2], opw_index, opw_entry};
      end

      assign queue[k] = entry;
    end

    // The packer fires on the registered flag and registers its write, so two
    // entries can still arrive after the flag rises. It rises one entry early.
    assign count_next = write_ptr - read_ptr + {2'd0, push} - {2'd0, sram_write[i]};

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_ptr <= '0;
        read_ptr <= '0;
        opw_full[i] <= 1'b0;
      end else begin
        write_ptr <= write_ptr + {2'd0, push};
        read_ptr <= read_ptr + {2'd0, sram_write[i]};
        opw_full[i] <= count_next >= 3'(DEPTH - 1);
      end
    end

    // SRAM PORT
    logic [7:0] address;

    assign sram_read[i] = rd_valid && rd_en[i];
    assign sram_write[i] = !sram_read[i] && pending;
    assign write_quad[i] = oldest[71:70];
    assign address = sram_read[i] ? {rd_quad, bank_head[{rd_quad, 2'(i)}][5:0]} : oldest[71:64];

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
