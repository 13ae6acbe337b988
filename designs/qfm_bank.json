{
  "top": "qfm_bank",
  "files": [
    "rtl/qfm_clock_gate.sv",
    "rtl/qfm_rf_2c_64x64.sv",
    "rtl/qfm_ram_sp_256x64.sv",
    "rtl/qfm_bank_input.sv",
    "rtl/qfm_bank_state.sv",
    "rtl/qfm_bank_decision.sv",
    "rtl/qfm_bank_evictor.sv",
    "rtl/qfm_bank_pipeline.sv",
    "rtl/qfm_bank_queue.sv",
    "rtl/qfm_bank.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "rst",
    "active": "high",
    "sync": true
  },
  "bench": {
    "top": "qfm_tb",
    "files": [
      "rtl/qfm_rf_2c_128x64.sv",
      "rtl/qfm_merge_candidate_fifo.sv",
      "rtl/qfm_merge_arbiter.sv",
      "rtl/qfm_merge_compare.sv",
      "rtl/qfm_merge_decide.sv",
      "rtl/qfm_merge_packer.sv",
      "rtl/qfm_merge_tag_list.sv",
      "rtl/qfm_merge_owner_port.sv",
      "rtl/qfm_merge_skid.sv",
      "rtl/qfm_merge.sv",
      "rtl/qfm_sync.sv",
      "rtl/qfm_reset.sv",
      "rtl/qfm_in_stage.sv",
      "rtl/qfm_hash.sv",
      "rtl/qfm_issue.sv",
      "rtl/qfm_order.sv",
      "rtl/qfm_ring.sv",
      "rtl/qfm_cfg_sync.sv",
      "rtl/qfm_export.sv",
      "rtl/qfm_top.sv",
      "tb/qfm_tb_pkg.sv",
      "tb/qfm_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_bank0",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=backpressure +seed=1",
      "+test=hazards +seed=1",
      "+test=merge_rules +seed=1",
      "+test=tags +seed=1",
      "+test=reset_core +seed=1",
      "+test=reset_ring +seed=1",
      "+test=reset_min +seed=1",
      "+test=config +seed=1",
      "+test=idle +seed=1",
      "+test=ring +seed=1",
      "+test=random +seed=1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/qfm_model.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/synth/qfm_bank.mk",
    "sdc": [
      "constraints/qfm_bank.func.sdc"
    ]
  },
  "goal": {
    "figure": "input_rate_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
