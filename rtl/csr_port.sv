// Register port on clk_csr with a four-phase handshake into the core register file.
module csr_port (
  input  logic        clk_csr,
  input  logic        rst_csr_n,
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        scan_en,

  input  logic        csr_req,
  input  logic        csr_write,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] csr_addr,            // byte address, [1:0] ignored
  input  logic [31:0] csr_wdata,           // [31:24] holds no field
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        csr_ack,
  output logic [31:0] csr_rdata,

  output logic [4:0]  read_latency,
  output logic [1:0]  t_rtw,
  output logic [1:0]  t_wtr,
  output logic [9:0]  close_timeout,
  output logic [7:0]  idle_close,
  output logic [3:0]  lane_overflow_clear,
  input  logic [3:0]  lane_ready,
  input  logic [3:0]  lane_overflow,
  input  logic [1:0]  slot_in_use          // one bit for each result store
);

  localparam logic [9:0] ADDR_ID     = 10'h000;
  localparam logic [9:0] ADDR_TIMING = 10'h001;
  localparam logic [9:0] ADDR_PACK   = 10'h002;
  localparam logic [9:0] ADDR_STATUS = 10'h003;

  localparam logic [15:0] ID_DESIGN   = 16'h5053;
  localparam logic [15:0] ID_REVISION = 16'h0003;

  // clk_csr side
  logic        port_req;
  logic        port_ack;
  logic [31:0] port_rdata;
  logic        req_released;               // csr_req seen low since the last start
  logic        host_request;
  logic        host_ack;
  logic        start;
  logic        capture;
  logic        held_enable;
  logic        held_clk;
  logic        held_write;
  logic [9:0]  held_addr;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [23:0] held_wdata;                 // [15:14] holds no field
  /* verilator lint_on UNUSEDSIGNAL */
  logic        rdata_clk;

  // clk_core side
  logic        core_request;
  logic        core_taken;
  logic        core_take;
  logic        take_clk;
  logic        core_write;
  logic [9:0]  core_addr;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [23:0] core_wdata;                 // [15:14] holds no field
  /* verilator lint_on UNUSEDSIGNAL */
  logic        core_served;
  logic        core_ack;
  logic        access;
  logic        write_access;
  logic        hold_clk;
  logic [31:0] read_value;
  logic [31:0] read_hold;

  // PORT CAPTURE
  always_ff @(posedge clk_csr) begin
    port_req <= csr_req;
  end

  // The access fields reload only while no access is open, so they are stable
  // from one cycle before host_request rises until after it falls.
  assign held_enable = !port_req && !host_request;

  clock_gate u_held_gate (
    .clk       (clk_csr),
    .enable    (held_enable),
    .scan_en   (scan_en),
    .gated_clk (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_write <= csr_write;
    held_addr  <= csr_addr[11:2];
    held_wdata <= csr_wdata[23:0];
  end

  // HOST HANDSHAKE
  sync_2ff #(
    .WIDTH (1)
  ) u_ack_sync (
    .clk (clk_csr),
    .d   (core_ack),
    .q   (host_ack)
  );

  assign start   = rst_csr_n && port_req && req_released && !port_ack && !host_request && !host_ack;
  assign capture = host_request && host_ack;

  // req_released follows csr_req through a port reset and has no reset of its
  // own. A request still held from an acknowledged access is then not served
  // again after the reset, while one raised during the reset is.
  always_ff @(posedge clk_csr) begin
    req_released <= !port_req || (req_released && !start);
  end

  always_ff @(posedge clk_csr) begin
    if (!rst_csr_n) begin
      host_request <= 1'b0;
      port_ack     <= 1'b0;
    end else begin
      host_request <= start || (host_request && !host_ack);
      port_ack     <= capture || (port_ack && port_req);
    end
  end

  // READ DATA RETURN
  clock_gate u_rdata_gate (
    .clk       (clk_csr),
    .enable    (capture),
    .scan_en   (scan_en),
    .gated_clk (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    port_rdata <= read_hold;
  end

  assign csr_ack   = port_ack;
  assign csr_rdata = port_rdata;

  // CORE HANDSHAKE
  sync_2ff #(
    .WIDTH (1)
  ) u_request_sync (
    .clk (clk_core),
    .d   (host_request),
    .q   (core_request)
  );

  // ACCESS CAPTURE
  // The held fields are copied into core flops one cycle before the access,
  // so the crossing ends at a register and the decode stays inside the core.
  assign core_take = rst_core_n && core_request && !core_taken;

  clock_gate u_take_gate (
    .clk       (clk_core),
    .enable    (core_take),
    .scan_en   (scan_en),
    .gated_clk (take_clk)
  );

  always_ff @(posedge take_clk) begin
    core_write <= held_write;
    core_addr  <= held_addr;
    core_wdata <= held_wdata;
  end

  // No access in reset, so the read hold register keeps an answer that is
  // still crossing to clk_csr when a core reset arrives.
  assign access       = rst_core_n && core_taken && core_request && !core_served;
  assign write_access = access && core_write;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      core_taken  <= 1'b0;
      core_served <= 1'b0;
      core_ack    <= 1'b0;
    end else begin
      core_taken  <= core_request;
      core_served <= core_taken && core_request;
      core_ack    <= core_served && core_request;
    end
  end

  // REGISTER FILE
  // A read latency written outside 6 to 24 saturates at the nearer limit
  logic [4:0] latency_written;
  logic       timing_write;
  logic       timing_accepted;
  logic       timing_rejected;

  assign latency_written = core_wdata[4:0] < 5'd6  ? 5'd6
                         : core_wdata[4:0] > 5'd24 ? 5'd24
                         : core_wdata[4:0];

  // A TIMING write while a result slot of either PC is in use would move the read capture window
  // under commands already issued, so it is refused and flagged
  assign timing_write    = write_access && core_addr == ADDR_TIMING;
  assign timing_accepted = timing_write && slot_in_use == 2'b00;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      read_latency <= 5'd12;
      t_rtw        <= 2'd1;
      t_wtr        <= 2'd1;
    end else if (timing_accepted) begin
      read_latency <= latency_written;
      t_rtw        <= core_wdata[9:8];
      t_wtr        <= core_wdata[13:12];
    end
  end

  // A PACK write with both fields 0 would leave the last open group open for good,
  // so idle_close takes its reset value instead
  logic [7:0] idle_written;

  assign idle_written = core_wdata[9:0] == 10'd0 && core_wdata[23:16] == 8'd0 ? 8'd32
                      : core_wdata[23:16];

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      close_timeout <= 10'd256;
      idle_close    <= 8'd32;
    end else if (write_access && core_addr == ADDR_PACK) begin
      close_timeout <= core_wdata[9:0];
      idle_close    <= idle_written;
    end
  end

  // The flag has a synchronous clear only, since the flop that holds it on the base has no reset pin
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      timing_rejected <= 1'b0;
    end else if (timing_write && !timing_accepted) begin
      timing_rejected <= 1'b1;
    end else if (write_access && core_addr == ADDR_STATUS && core_wdata[16]) begin
      timing_rejected <= 1'b0;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      lane_overflow_clear <= 4'd0;
    end else if (write_access && core_addr == ADDR_STATUS) begin
      lane_overflow_clear <= core_wdata[11:8];
    end else begin
      lane_overflow_clear <= 4'd0;
    end
  end

  // REVISION
  // The low half of ID comes from tie cells that a metal-only fix can rewire
  logic [15:0] revision;

  revision_ties #(
    .VALUE (ID_REVISION)
  ) u_revision (
    .revision (revision)
  );

  // READ HOLD
  always_comb begin
    case (core_addr)
      ADDR_ID:     read_value = {ID_DESIGN, revision};
      ADDR_TIMING: read_value = {18'd0, t_wtr, 2'd0, t_rtw, 3'd0, read_latency};
      ADDR_PACK:   read_value = {8'd0, idle_close, 6'd0, close_timeout};
      ADDR_STATUS: read_value = {15'd0, timing_rejected, 4'd0, lane_overflow, 4'd0, lane_ready};
      default:     read_value = 32'd0;
    endcase
  end

  clock_gate u_hold_gate (
    .clk       (clk_core),
    .enable    (access),
    .scan_en   (scan_en),
    .gated_clk (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    read_hold <= read_value;
  end

endmodule
