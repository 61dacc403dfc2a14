// Request link receiver: input register, request buffer, credits and the split by pseudo-channel.
module req_ingress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         req_valid,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [127:0] req_data,           // bits 127:85 are reserved and ignored
  // verilator lint_on UNUSEDSIGNAL
  output logic         req_credit,
  output logic         pc0_valid,
  output logic [15:0]  pc0_row,
  output logic [3:0]   pc0_bank,
  output logic [63:0]  pc0_entry,
  input  logic         pc0_ready,
  output logic         pc1_valid,
  output logic [15:0]  pc1_row,
  output logic [3:0]   pc1_bank,
  output logic [63:0]  pc1_entry,
  input  logic         pc1_ready
);

  // INPUT REGISTER
  logic        in_valid;
  logic [84:0] in_data;                    // {row, bank, pc, entry}
  logic        in_clk;

  clock_gate u_in_gate (
    .clk       (clk),
    .enable    (req_valid),
    .scan_en   (scan_en),
    .gated_clk (in_clk)
  );

  always_ff @(posedge in_clk) begin
    in_data <= req_data[84:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= req_valid;
    end
  end

  // REQUEST BUFFER
  logic [84:0] buffer [8];
  logic [3:0]  write_ptr;
  logic [3:0]  read_ptr;
  logic        head_valid;
  logic [84:0] head;
  logic        pop;

  for (genvar i = 0; i < 8; i++) begin : g_entry
    logic        entry_clk;
    logic [84:0] entry;

    clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (in_valid && write_ptr[2:0] == 3'(i)),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= in_data;
    end

    assign buffer[i] = entry;
  end

  assign head_valid = write_ptr != read_ptr;
  assign head = buffer[read_ptr[2:0]];
  assign pop = head_valid && (head[64] ? !pc1_valid || pc1_ready : !pc0_valid || pc0_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
    end else begin
      write_ptr <= write_ptr + {3'd0, in_valid};
      read_ptr <= read_ptr + {3'd0, pop};
    end
  end

  // CREDIT RETURN
  logic [4:0] wait_count;
  logic [3:0] owed;
  logic       credit_enable;
  logic       credit_next;

  assign credit_enable = wait_count[4] || wait_count[3:0] == 4'hf;
  assign credit_next = credit_enable && (owed != 4'd0 || pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wait_count <= '0;
      owed <= 4'd8;
      req_credit <= 1'b0;
    end else begin
      wait_count <= wait_count + {4'd0, !wait_count[4]};
      owed <= owed + {3'd0, pop} - {3'd0, credit_next};
      req_credit <= credit_next;
    end
  end

  // PSEUDO-CHANNEL OUTPUTS
  logic load0;
  logic load1;
  logic pc0_clk;
  logic pc1_clk;

  assign load0 = pop && !head[64];
  assign load1 = pop && head[64];

  clock_gate u_pc0_gate (
    .clk       (clk),
    .enable    (load0),
    .scan_en   (scan_en),
    .gated_clk (pc0_clk)
  );

  clock_gate u_pc1_gate (
    .clk       (clk),
    .enable    (load1),
    .scan_en   (scan_en),
    .gated_clk (pc1_clk)
  );

  always_ff @(posedge pc0_clk) begin
    pc0_row <= head[84:69];
    pc0_bank <= head[68:65];
    pc0_entry <= head[63:0];
  end

  always_ff @(posedge pc1_clk) begin
    pc1_row <= head[84:69];
    pc1_bank <= head[68:65];
    pc1_entry <= head[63:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pc0_valid <= 1'b0;
      pc1_valid <= 1'b0;
    end else begin
      pc0_valid <= load0 || (pc0_valid && !pc0_ready);
      pc1_valid <= load1 || (pc1_valid && !pc1_ready);
    end
  end

endmodule
