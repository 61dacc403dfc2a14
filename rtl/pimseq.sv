// Top level of the PIMSEQ channel slice.
module pimseq #(
  parameter int OPEN_GROUPS = 24
) (
  input  logic         clk_core,
  input  logic         clk_lane0,
  input  logic         clk_lane1,
  input  logic         clk_lane2,
  input  logic         clk_lane3,
  input  logic         clk_csr,
  input  logic         rst_core_n,
  input  logic         rst_lane0_n,
  input  logic         rst_lane1_n,
  input  logic         rst_lane2_n,
  input  logic         rst_lane3_n,
  input  logic         rst_csr_n,
  input  logic         rst_ring_n,

  input  logic         req_valid,
  input  logic [127:0] req_data,
  output logic         req_credit,

  output logic         rsp_valid,
  output logic [95:0]  rsp_data,
  input  logic         rsp_credit,

  output logic         phy0_cmd_valid,
  output logic [15:0]  phy0_cmd_row,
  output logic [15:0]  phy0_cmd_bank_mask,
  output logic         phy0_wdata_valid,
  output logic [1:0]   phy0_wdata_quad,
  output logic [3:0]   phy0_wdata_en,
  output logic [255:0] phy0_wdata,

  output logic         phy1_cmd_valid,
  output logic [15:0]  phy1_cmd_row,
  output logic [15:0]  phy1_cmd_bank_mask,
  output logic         phy1_wdata_valid,
  output logic [1:0]   phy1_wdata_quad,
  output logic [3:0]   phy1_wdata_en,
  output logic [255:0] phy1_wdata,

  input  logic         lane0_valid,
  input  logic [127:0] lane0_data,
  input  logic         lane1_valid,
  input  logic [127:0] lane1_data,
  input  logic         lane2_valid,
  input  logic [127:0] lane2_data,
  input  logic         lane3_valid,
  input  logic [127:0] lane3_data,

  input  logic         ring_in_valid,
  input  logic [575:0] ring_in_data,
  output logic         ring_out_valid,
  output logic [575:0] ring_out_data,

  input  logic         csr_req,
  input  logic         csr_write,
  input  logic [11:0]  csr_addr,
  input  logic [31:0]  csr_wdata,
  output logic         csr_ack,
  output logic [31:0]  csr_rdata,

  input  logic         scan_en,
  input  logic         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,            // read by the chains stitched in the layout
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  // SYNCHRONIZED RESETS
  logic       core_reset_n;
  logic       ring_reset_n;
  logic       csr_reset_n;
  logic [3:0] lane_reset_n;                // lane reset in its lane domain
  logic [3:0] lane_core_reset_n;           // core reset in each lane domain

  // REGISTER FIELDS
  logic [4:0] read_latency;
  logic [1:0] t_rtw;
  logic [1:0] t_wtr;
  logic [9:0] close_timeout;
  logic [7:0] idle_close;
  logic [3:0] lane_ready;
  logic [3:0] lane_overflow;
  logic [3:0] lane_overflow_clear;

  // READ LANES
  logic [3:0]        lane_head_valid;
  logic [3:0][127:0] lane_head_data;
  logic [3:0]        lane_pop;

  // PSEUDO-CHANNEL 0
  logic             pc0_req_valid;
  logic [15:0]      pc0_req_row;
  logic [3:0]       pc0_req_bank;
  logic [63:0]      pc0_req_entry;
  logic             pc0_req_ready;
  logic             pc0_opw_valid;
  logic [3:0]       pc0_opw_bank;
  logic [63:0]      pc0_opw_entry;
  logic [3:0]       pc0_opw_full;
  logic [15:0][6:0] pc0_bank_head;
  logic [15:0][6:0] pc0_bank_committed;
  logic             pc0_grp_valid;
  logic [31:0]      pc0_grp_word;
  logic             pc0_grp_full;
  logic             pc0_group_valid;
  logic [31:0]      pc0_group_word;
  logic             pc0_group_ready;
  logic             pc0_batch_valid;
  logic [15:0]      pc0_batch_row;
  logic [15:0]      pc0_batch_mask;
  logic             pc0_batch_start;
  logic             pc0_batch_reads_done;
  logic             pc0_batch_release;
  logic             pc0_rd_valid;
  logic [1:0]       pc0_rd_quad;
  logic [3:0]       pc0_rd_en;
  logic [255:0]     pc0_rd_data;
  logic             pc0_issue_ok;
  logic             pc0_slot_avail;
  logic             pc0_slot_reserve;
  logic             pc0_ctx_valid;
  logic [255:0]     pc0_ctx_tags;
  logic             pc0_ctx_ack;
  logic             pc0_slot_command;
  logic [15:0]      pc0_slot_command_mask;
  logic             pc0_beat_valid;
  logic             pc0_beat_index;
  logic [255:0]     pc0_beat_data;
  logic             pc0_slot_room;
  logic             pc0_slot_free;
  logic             pc0_word_valid;
  logic [1:0]       pc0_word_index;
  logic [255:0]     pc0_word_data;
  logic [15:0]      pc0_word_mask;
  logic             pc0_word_lost;

  // PSEUDO-CHANNEL 1
  logic             pc1_req_valid;
  logic [15:0]      pc1_req_row;
  logic [3:0]       pc1_req_bank;
  logic [63:0]      pc1_req_entry;
  logic             pc1_req_ready;
  logic             pc1_opw_valid;
  logic [3:0]       pc1_opw_bank;
  logic [63:0]      pc1_opw_entry;
  logic [3:0]       pc1_opw_full;
  logic [15:0][6:0] pc1_bank_head;
  logic [15:0][6:0] pc1_bank_committed;
  logic             pc1_grp_valid;
  logic [31:0]      pc1_grp_word;
  logic             pc1_grp_full;
  logic             pc1_group_valid;
  logic [31:0]      pc1_group_word;
  logic             pc1_group_ready;
  logic             pc1_batch_valid;
  logic [15:0]      pc1_batch_row;
  logic [15:0]      pc1_batch_mask;
  logic             pc1_batch_start;
  logic             pc1_batch_reads_done;
  logic             pc1_batch_release;
  logic             pc1_rd_valid;
  logic [1:0]       pc1_rd_quad;
  logic [3:0]       pc1_rd_en;
  logic [255:0]     pc1_rd_data;
  logic             pc1_issue_ok;
  logic             pc1_slot_avail;
  logic             pc1_slot_reserve;
  logic             pc1_ctx_valid;
  logic [255:0]     pc1_ctx_tags;
  logic             pc1_ctx_ack;
  logic             pc1_slot_command;
  logic [15:0]      pc1_slot_command_mask;
  logic             pc1_beat_valid;
  logic             pc1_beat_index;
  logic [255:0]     pc1_beat_data;
  logic             pc1_slot_room;
  logic             pc1_slot_free;
  logic             pc1_word_valid;
  logic [1:0]       pc1_word_index;
  logic [255:0]     pc1_word_data;
  logic [15:0]      pc1_word_mask;
  logic             pc1_word_lost;

  // A TIMING write is refused while either result store holds a slot
  logic [1:0]       slot_in_use;

  // RESET SYNCHRONIZERS
  reset_sync u_rst_core (
    .clk       (clk_core),
    .rst_n_in  (rst_core_n),
    .test_mode (test_mode),
    .rst_n_out (core_reset_n)
  );

  reset_sync u_rst_ring (
    .clk       (clk_core),
    .rst_n_in  (rst_ring_n),
    .test_mode (test_mode),
    .rst_n_out (ring_reset_n)
  );

  reset_sync u_rst_csr (
    .clk       (clk_csr),
    .rst_n_in  (rst_csr_n),
    .test_mode (test_mode),
    .rst_n_out (csr_reset_n)
  );

  reset_sync u_rst_lane0 (
    .clk       (clk_lane0),
    .rst_n_in  (rst_lane0_n),
    .test_mode (test_mode),
    .rst_n_out (lane_reset_n[0])
  );

  reset_sync u_rst_lane1 (
    .clk       (clk_lane1),
    .rst_n_in  (rst_lane1_n),
    .test_mode (test_mode),
    .rst_n_out (lane_reset_n[1])
  );

  reset_sync u_rst_lane2 (
    .clk       (clk_lane2),
    .rst_n_in  (rst_lane2_n),
    .test_mode (test_mode),
    .rst_n_out (lane_reset_n[2])
  );

  reset_sync u_rst_lane3 (
    .clk       (clk_lane3),
    .rst_n_in  (rst_lane3_n),
    .test_mode (test_mode),
    .rst_n_out (lane_reset_n[3])
  );

  reset_sync u_rst_core_lane0 (
    .clk       (clk_lane0),
    .rst_n_in  (rst_core_n),
    .test_mode (test_mode),
    .rst_n_out (lane_core_reset_n[0])
  );

  reset_sync u_rst_core_lane1 (
    .clk       (clk_lane1),
    .rst_n_in  (rst_core_n),
    .test_mode (test_mode),
    .rst_n_out (lane_core_reset_n[1])
  );

  reset_sync u_rst_core_lane2 (
    .clk       (clk_lane2),
    .rst_n_in  (rst_core_n),
    .test_mode (test_mode),
    .rst_n_out (lane_core_reset_n[2])
  );

  reset_sync u_rst_core_lane3 (
    .clk       (clk_lane3),
    .rst_n_in  (rst_core_n),
    .test_mode (test_mode),
    .rst_n_out (lane_core_reset_n[3])
  );

  // REQUEST INGRESS
  req_ingress u_ingress (
    .clk        (clk_core),
    .rst_n      (core_reset_n),
    .scan_en    (scan_en),

    .req_valid  (req_valid),
    .req_data   (req_data),
    .req_credit (req_credit),

    .pc0_valid  (pc0_req_valid),
    .pc0_row    (pc0_req_row),
    .pc0_bank   (pc0_req_bank),
    .pc0_entry  (pc0_req_entry),
    .pc0_ready  (pc0_req_ready),

    .pc1_valid  (pc1_req_valid),
    .pc1_row    (pc1_req_row),
    .pc1_bank   (pc1_req_bank),
    .pc1_entry  (pc1_req_entry),
    .pc1_ready  (pc1_req_ready)
  );

  // PSEUDO-CHANNEL 0 FRONT
  row_packer #(
    .OPEN_GROUPS (OPEN_GROUPS)
  ) u_packer0 (
    .clk           (clk_core),
    .rst_n         (core_reset_n),
    .scan_en       (scan_en),

    .req_valid     (pc0_req_valid),
    .req_row       (pc0_req_row),
    .req_bank      (pc0_req_bank),
    .req_entry     (pc0_req_entry),
    .req_ready     (pc0_req_ready),

    .close_timeout (close_timeout),
    .idle_close    (idle_close),

    .opw_valid     (pc0_opw_valid),
    .opw_bank      (pc0_opw_bank),
    .opw_entry     (pc0_opw_entry),
    .opw_full      (pc0_opw_full),
    .bank_head     (pc0_bank_head),

    .grp_valid     (pc0_grp_valid),
    .grp_word      (pc0_grp_word),
    .grp_full      (pc0_grp_full)
  );

  operand_store u_opstore0 (
    .clk            (clk_core),
    .rst_n          (core_reset_n),
    .scan_en        (scan_en),

    .opw_valid      (pc0_opw_valid),
    .opw_bank       (pc0_opw_bank),
    .opw_entry      (pc0_opw_entry),
    .opw_full       (pc0_opw_full),

    .rd_valid       (pc0_rd_valid),
    .rd_quad        (pc0_rd_quad),
    .rd_en          (pc0_rd_en),
    .rd_data        (pc0_rd_data),

    .bank_head      (pc0_bank_head),
    .bank_committed (pc0_bank_committed)
  );

  group_store u_grpstore0 (
    .clk       (clk_core),
    .rst_n     (core_reset_n),
    .scan_en   (scan_en),

    .grp_valid (pc0_grp_valid),
    .grp_word  (pc0_grp_word),
    .grp_full  (pc0_grp_full),

    .out_valid (pc0_group_valid),
    .out_word  (pc0_group_word),
    .out_ready (pc0_group_ready)
  );

  batch_stage u_batch0 (
    .clk              (clk_core),
    .rst_n            (core_reset_n),
    .scan_en          (scan_en),

    .grp_valid        (pc0_group_valid),
    .grp_word         (pc0_group_word),
    .grp_ready        (pc0_group_ready),

    .bank_head        (pc0_bank_head),
    .bank_committed   (pc0_bank_committed),

    .batch_valid      (pc0_batch_valid),
    .batch_row        (pc0_batch_row),
    .batch_mask       (pc0_batch_mask),
    .batch_start      (pc0_batch_start),
    .batch_reads_done (pc0_batch_reads_done),
    .batch_release    (pc0_batch_release)
  );

  // PSEUDO-CHANNEL 1 FRONT
  row_packer #(
    .OPEN_GROUPS (OPEN_GROUPS)
  ) u_packer1 (
    .clk           (clk_core),
    .rst_n         (core_reset_n),
    .scan_en       (scan_en),

    .req_valid     (pc1_req_valid),
    .req_row       (pc1_req_row),
    .req_bank      (pc1_req_bank),
    .req_entry     (pc1_req_entry),
    .req_ready     (pc1_req_ready),

    .close_timeout (close_timeout),
    .idle_close    (idle_close),

    .opw_valid     (pc1_opw_valid),
    .opw_bank      (pc1_opw_bank),
    .opw_entry     (pc1_opw_entry),
    .opw_full      (pc1_opw_full),
    .bank_head     (pc1_bank_head),

    .grp_valid     (pc1_grp_valid),
    .grp_word      (pc1_grp_word),
    .grp_full      (pc1_grp_full)
  );

  operand_store u_opstore1 (
    .clk            (clk_core),
    .rst_n          (core_reset_n),
    .scan_en        (scan_en),

    .opw_valid      (pc1_opw_valid),
    .opw_bank       (pc1_opw_bank),
    .opw_entry      (pc1_opw_entry),
    .opw_full       (pc1_opw_full),

    .rd_valid       (pc1_rd_valid),
    .rd_quad        (pc1_rd_quad),
    .rd_en          (pc1_rd_en),
    .rd_data        (pc1_rd_data),

    .bank_head      (pc1_bank_head),
    .bank_committed (pc1_bank_committed)
  );

  group_store u_grpstore1 (
    .clk       (clk_core),
    .rst_n     (core_reset_n),
    .scan_en   (scan_en),

    .grp_valid (pc1_grp_valid),
    .grp_word  (pc1_grp_word),
    .grp_full  (pc1_grp_full),

    .out_valid (pc1_group_valid),
    .out_word  (pc1_group_word),
    .out_ready (pc1_group_ready)
  );

  batch_stage u_batch1 (
    .clk              (clk_core),
    .rst_n            (core_reset_n),
    .scan_en          (scan_en),

    .grp_valid        (pc1_group_valid),
    .grp_word         (pc1_group_word),
    .grp_ready        (pc1_group_ready),

    .bank_head        (pc1_bank_head),
    .bank_committed   (pc1_bank_committed),

    .batch_valid      (pc1_batch_valid),
    .batch_row        (pc1_batch_row),
    .batch_mask       (pc1_batch_mask),
    .batch_start      (pc1_batch_start),
    .batch_reads_done (pc1_batch_reads_done),
    .batch_release    (pc1_batch_release)
  );

  // PSEUDO-CHANNEL 0 BACK
  issue_seq u_issue0 (
    .clk               (clk_core),
    .rst_n             (core_reset_n),
    .scan_en           (scan_en),

    .batch_valid       (pc0_batch_valid),
    .batch_row         (pc0_batch_row),
    .batch_mask        (pc0_batch_mask),
    .batch_start       (pc0_batch_start),
    .batch_reads_done  (pc0_batch_reads_done),
    .batch_release     (pc0_batch_release),

    .rd_valid          (pc0_rd_valid),
    .rd_quad           (pc0_rd_quad),
    .rd_en             (pc0_rd_en),
    .rd_data           (pc0_rd_data),

    .read_latency      (read_latency),
    .t_rtw             (t_rtw),
    .t_wtr             (t_wtr),

    .phy_cmd_valid     (phy0_cmd_valid),
    .phy_cmd_row       (phy0_cmd_row),
    .phy_cmd_bank_mask (phy0_cmd_bank_mask),
    .phy_wdata_valid   (phy0_wdata_valid),
    .phy_wdata_quad    (phy0_wdata_quad),
    .phy_wdata_en      (phy0_wdata_en),
    .phy_wdata         (phy0_wdata),

    .pc_issue_ok       (pc0_issue_ok),
    .slot_avail        (pc0_slot_avail),
    .slot_reserve      (pc0_slot_reserve),
    .ctx_valid         (pc0_ctx_valid),
    .ctx_tags          (pc0_ctx_tags),
    .ctx_ack           (pc0_ctx_ack),
    .slot_command      (pc0_slot_command),
    .slot_command_mask (pc0_slot_command_mask)
  );

  deskew_join u_deskew0 (
    .clk         (clk_core),
    .rst_n       (core_reset_n),
    .scan_en     (scan_en),
    .pc_issue_ok (pc0_issue_ok),

    .even_valid  (lane_head_valid[0]),
    .even_data   (lane_head_data[0]),
    .even_pop    (lane_pop[0]),
    .odd_valid   (lane_head_valid[1]),
    .odd_data    (lane_head_data[1]),
    .odd_pop     (lane_pop[1]),

    .beat_valid  (pc0_beat_valid),
    .beat_index  (pc0_beat_index),
    .beat_data   (pc0_beat_data)
  );

  result_store u_result0 (
    .clk               (clk_core),
    .rst_n             (core_reset_n),
    .scan_en           (scan_en),

    .lane_ready_even   (lane_ready[0]),
    .lane_ready_odd    (lane_ready[1]),
    .pc_issue_ok       (pc0_issue_ok),

    .slot_avail        (pc0_slot_avail),
    .slot_reserve      (pc0_slot_reserve),
    .ctx_valid         (pc0_ctx_valid),
    .ctx_tags          (pc0_ctx_tags),
    .ctx_ack           (pc0_ctx_ack),
    .slot_command      (pc0_slot_command),
    .slot_command_mask (pc0_slot_command_mask),

    .beat_valid        (pc0_beat_valid),
    .beat_index        (pc0_beat_index),
    .beat_data         (pc0_beat_data),

    .slot_room         (pc0_slot_room),
    .slot_free         (pc0_slot_free),
    .word_valid        (pc0_word_valid),
    .word_index        (pc0_word_index),
    .word_data         (pc0_word_data),
    .word_mask         (pc0_word_mask),
    .word_lost         (pc0_word_lost),

    .slot_in_use       (slot_in_use[0])
  );

  // PSEUDO-CHANNEL 1 BACK
  issue_seq u_issue1 (
    .clk               (clk_core),
    .rst_n             (core_reset_n),
    .scan_en           (scan_en),

    .batch_valid       (pc1_batch_valid),
    .batch_row         (pc1_batch_row),
    .batch_mask        (pc1_batch_mask),
    .batch_start       (pc1_batch_start),
    .batch_reads_done  (pc1_batch_reads_done),
    .batch_release     (pc1_batch_release),

    .rd_valid          (pc1_rd_valid),
    .rd_quad           (pc1_rd_quad),
    .rd_en             (pc1_rd_en),
    .rd_data           (pc1_rd_data),

    .read_latency      (read_latency),
    .t_rtw             (t_rtw),
    .t_wtr             (t_wtr),

    .phy_cmd_valid     (phy1_cmd_valid),
    .phy_cmd_row       (phy1_cmd_row),
    .phy_cmd_bank_mask (phy1_cmd_bank_mask),
    .phy_wdata_valid   (phy1_wdata_valid),
    .phy_wdata_quad    (phy1_wdata_quad),
    .phy_wdata_en      (phy1_wdata_en),
    .phy_wdata         (phy1_wdata),

    .pc_issue_ok       (pc1_issue_ok),
    .slot_avail        (pc1_slot_avail),
    .slot_reserve      (pc1_slot_reserve),
    .ctx_valid         (pc1_ctx_valid),
    .ctx_tags          (pc1_ctx_tags),
    .ctx_ack           (pc1_ctx_ack),
    .slot_command      (pc1_slot_command),
    .slot_command_mask (pc1_slot_command_mask)
  );

  deskew_join u_deskew1 (
    .clk         (clk_core),
    .rst_n       (core_reset_n),
    .scan_en     (scan_en),
    .pc_issue_ok (pc1_issue_ok),

    .even_valid  (lane_head_valid[2]),
    .even_data   (lane_head_data[2]),
    .even_pop    (lane_pop[2]),
    .odd_valid   (lane_head_valid[3]),
    .odd_data    (lane_head_data[3]),
    .odd_pop     (lane_pop[3]),

    .beat_valid  (pc1_beat_valid),
    .beat_index  (pc1_beat_index),
    .beat_data   (pc1_beat_data)
  );

  result_store u_result1 (
    .clk               (clk_core),
    .rst_n             (core_reset_n),
    .scan_en           (scan_en),

    .lane_ready_even   (lane_ready[2]),
    .lane_ready_odd    (lane_ready[3]),
    .pc_issue_ok       (pc1_issue_ok),

    .slot_avail        (pc1_slot_avail),
    .slot_reserve      (pc1_slot_reserve),
    .ctx_valid         (pc1_ctx_valid),
    .ctx_tags          (pc1_ctx_tags),
    .ctx_ack           (pc1_ctx_ack),
    .slot_command      (pc1_slot_command),
    .slot_command_mask (pc1_slot_command_mask),

    .beat_valid        (pc1_beat_valid),
    .beat_index        (pc1_beat_index),
    .beat_data         (pc1_beat_data),

    .slot_room         (pc1_slot_room),
    .slot_free         (pc1_slot_free),
    .word_valid        (pc1_word_valid),
    .word_index        (pc1_word_index),
    .word_data         (pc1_word_data),
    .word_mask         (pc1_word_mask),
    .word_lost         (pc1_word_lost),

    .slot_in_use       (slot_in_use[1])
  );

  // READ LANE BUFFERS
  lane_ebuf u_ebuf0 (
    .wr_clk              (clk_lane0),
    .wr_rst_n            (lane_reset_n[0]),
    .wr_ptr_rst_n        (lane_core_reset_n[0]),
    .lane_valid          (lane0_valid),
    .lane_data           (lane0_data),

    .rd_clk              (clk_core),
    .rd_rst_n            (core_reset_n),
    .scan_en             (scan_en),
    .head_valid          (lane_head_valid[0]),
    .head_data           (lane_head_data[0]),
    .head_pop            (lane_pop[0]),

    .lane_ready          (lane_ready[0]),
    .lane_overflow       (lane_overflow[0]),
    .lane_overflow_clear (lane_overflow_clear[0])
  );

  lane_ebuf u_ebuf1 (
    .wr_clk              (clk_lane1),
    .wr_rst_n            (lane_reset_n[1]),
    .wr_ptr_rst_n        (lane_core_reset_n[1]),
    .lane_valid          (lane1_valid),
    .lane_data           (lane1_data),

    .rd_clk              (clk_core),
    .rd_rst_n            (core_reset_n),
    .scan_en             (scan_en),
    .head_valid          (lane_head_valid[1]),
    .head_data           (lane_head_data[1]),
    .head_pop            (lane_pop[1]),

    .lane_ready          (lane_ready[1]),
    .lane_overflow       (lane_overflow[1]),
    .lane_overflow_clear (lane_overflow_clear[1])
  );

  lane_ebuf u_ebuf2 (
    .wr_clk              (clk_lane2),
    .wr_rst_n            (lane_reset_n[2]),
    .wr_ptr_rst_n        (lane_core_reset_n[2]),
    .lane_valid          (lane2_valid),
    .lane_data           (lane2_data),

    .rd_clk              (clk_core),
    .rd_rst_n            (core_reset_n),
    .scan_en             (scan_en),
    .head_valid          (lane_head_valid[2]),
    .head_data           (lane_head_data[2]),
    .head_pop            (lane_pop[2]),

    .lane_ready          (lane_ready[2]),
    .lane_overflow       (lane_overflow[2]),
    .lane_overflow_clear (lane_overflow_clear[2])
  );

  lane_ebuf u_ebuf3 (
    .wr_clk              (clk_lane3),
    .wr_rst_n            (lane_reset_n[3]),
    .wr_ptr_rst_n        (lane_core_reset_n[3]),
    .lane_valid          (lane3_valid),
    .lane_data           (lane3_data),

    .rd_clk              (clk_core),
    .rd_rst_n            (core_reset_n),
    .scan_en             (scan_en),
    .head_valid          (lane_head_valid[3]),
    .head_data           (lane_head_data[3]),
    .head_pop            (lane_pop[3]),

    .lane_ready          (lane_ready[3]),
    .lane_overflow       (lane_overflow[3]),
    .lane_overflow_clear (lane_overflow_clear[3])
  );

  // RESPONSE EGRESS
  rsp_egress u_egress (
    .clk            (clk_core),
    .rst_n          (core_reset_n),
    .scan_en        (scan_en),

    .pc0_word_valid (pc0_word_valid),
    .pc0_word_index (pc0_word_index),
    .pc0_word_data  (pc0_word_data),
    .pc0_word_mask  (pc0_word_mask),
    .pc0_word_lost  (pc0_word_lost),
    .pc0_slot_room  (pc0_slot_room),
    .pc0_slot_free  (pc0_slot_free),

    .pc1_word_valid (pc1_word_valid),
    .pc1_word_index (pc1_word_index),
    .pc1_word_data  (pc1_word_data),
    .pc1_word_mask  (pc1_word_mask),
    .pc1_word_lost  (pc1_word_lost),
    .pc1_slot_room  (pc1_slot_room),
    .pc1_slot_free  (pc1_slot_free),

    .rsp_valid      (rsp_valid),
    .rsp_data       (rsp_data),
    .rsp_credit     (rsp_credit)
  );

  // RING
  ring_stage u_ring (
    .clk       (clk_core),
    .rst_n     (ring_reset_n),
    .scan_en   (scan_en),
    .in_valid  (ring_in_valid),
    .in_data   (ring_in_data),
    .out_valid (ring_out_valid),
    .out_data  (ring_out_data)
  );

  // REGISTER PORT
  csr_port u_csr (
    .clk_csr             (clk_csr),
    .rst_csr_n           (csr_reset_n),
    .clk_core            (clk_core),
    .rst_core_n          (core_reset_n),
    .scan_en             (scan_en),

    .csr_req             (csr_req),
    .csr_write           (csr_write),
    .csr_addr            (csr_addr),
    .csr_wdata           (csr_wdata),
    .csr_ack             (csr_ack),
    .csr_rdata           (csr_rdata),

    .read_latency        (read_latency),
    .t_rtw               (t_rtw),
    .t_wtr               (t_wtr),
    .close_timeout       (close_timeout),
    .idle_close          (idle_close),
    .lane_overflow_clear (lane_overflow_clear),
    .lane_ready          (lane_ready),
    .lane_overflow       (lane_overflow),
    .slot_in_use         (slot_in_use)
  );

  // SCAN
  // Chains are stitched in the layout, so the outputs are tied low here.
  assign scan_out = 16'd0;

endmodule
