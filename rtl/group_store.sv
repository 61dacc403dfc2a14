// FIFO of closed groups in one SRAM, with a two-entry prefetch at its output.
module group_store (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        grp_valid,
  input  logic [31:0] grp_word,
  output logic        grp_full,
  output logic        out_valid,
  output logic [31:0] out_word,
  input  logic        out_ready
);

  logic [7:0]  write_addr;
  logic [7:0]  read_addr;
  logic [8:0]  mem_count;
  logic        reading;                  // SRAM read data arrives this cycle
  logic [1:0]  out_wptr;
  logic [1:0]  out_rptr;
  logic [31:0] sram_data;

  // PREFETCH ROOM
  logic [1:0] out_count;
  logic       pop;
  logic       room;

  assign out_count = out_wptr - out_rptr;
  assign out_valid = out_count != 2'd0;
  assign pop = out_valid && out_ready;
  assign room = {1'b0, out_count} + {2'd0, reading} - {2'd0, pop} < 3'd2;

  // SRAM ACCESS
  // A group that finds the SRAM empty and no read in flight skips it, so a
  // lone group reaches the batch stage one cycle after it closes.
  logic bypass;
  logic mem_write;
  logic mem_read;
  logic push;

  assign bypass = grp_valid && mem_count == 9'd0 && !reading && room;
  assign mem_write = grp_valid && !bypass;
  assign mem_read = !mem_write && mem_count != 9'd0 && room;
  assign push = bypass || reading;

  sram_256x32 u_sram (
    .clk   (clk),
    .ce    (mem_write || mem_read),
    .we    (mem_write),
    .addr  (mem_write ? write_addr : read_addr),
    .wdata (grp_word),
    .rdata (sram_data)
  );

  logic [8:0] count_next;

  assign count_next = mem_count + {8'd0, mem_write} - {8'd0, mem_read};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_addr <= '0;
      read_addr <= '0;
      mem_count <= '0;
      reading <= 1'b0;
      grp_full <= 1'b0;
    end else begin
      write_addr <= write_addr + {7'd0, mem_write};
      read_addr <= read_addr + {7'd0, mem_read};
      mem_count <= count_next;
      reading <= mem_read;
      grp_full <= count_next >= 9'd255;
    end
  end

  // PREFETCH
  logic [31:0] prefetch [2];

  for (genvar k = 0; k < 2; k++) begin : g_prefetch
    logic        entry_clk;
    logic [31:0] entry;

    clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (push && out_wptr[0] == 1'(k)),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= reading ? sram_data : grp_word;
    end

    assign prefetch[k] = entry;
  end

  assign out_word = prefetch[out_rptr[0]];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_wptr <= '0;
      out_rptr <= '0;
    end else begin
      out_wptr <= out_wptr + {1'b0, push};
      out_rptr <= out_rptr + {1'b0, pop};
    end
  end

endmodule
