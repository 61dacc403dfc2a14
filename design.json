{
  "top": "pimseq",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_64x256.sv",
    "rtl/req_ingress.sv",
    "rtl/row_packer.sv",
    "rtl/operand_store.sv",
    "rtl/group_store.sv",
    "rtl/batch_stage.sv",
    "rtl/issue_seq.sv",
    "rtl/lane_ebuf.sv",
    "rtl/deskew_join.sv",
    "rtl/result_store.sv",
    "rtl/rsp_egress.sv",
    "rtl/ring_stage.sv",
    "rtl/revision_ties.sv",
    "rtl/csr_port.sv",
    "rtl/pimseq.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "clk_lane0",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "clk_lane1",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "clk_lane2",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "clk_lane3",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "clk_csr",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_lane0_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_lane1_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_lane2_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_lane3_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_csr_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pimseq_tb",
    "files": [
      "model/pimseq_model.sv",
      "tb/clock_source.sv",
      "tb/phy_model.sv",
      "tb/pimseq_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=drift +seed=1",
      "+test=resets_alone +seed=1",
      "+test=resets_together +seed=1",
      "+test=ordering +seed=1",
      "+test=sram_worst +seed=1",
      "+test=full +seed=1",
      "+test=credit_skew +seed=1",
      "+test=ring +seed=1",
      "+test=csr +then=timing_range +seed=1",
      "+test=gray +seed=1",
      "+test=single_pc +seed=1"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_req_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
