rtl/clock_gate.sv
rtl/sync_2ff.sv
rtl/reset_sync.sv
rtl/sram_256x64.sv
rtl/sram_256x32.sv
rtl/sram_64x256.sv
rtl/req_ingress.sv
rtl/row_packer.sv
rtl/operand_store.sv
rtl/group_store.sv
rtl/batch_stage.sv
rtl/issue_seq.sv
rtl/lane_ebuf.sv
rtl/deskew_join.sv
rtl/result_store.sv
rtl/rsp_egress.sv
rtl/ring_stage.sv
rtl/revision_ties.sv
rtl/csr_port.sv
rtl/pimseq.sv
