{
  "top": "qfm_top",
  "files": [
    "build/eco/rtl/qfm_clock_gate.sv",
    "build/eco/rtl/qfm_rf_2c_64x64.sv",
    "build/eco/rtl/qfm_ram_sp_256x64.sv",
    "build/eco/rtl/qfm_bank_input.sv",
    "build/eco/rtl/qfm_bank_state.sv",
    "build/eco/rtl/qfm_bank_decision.sv",
    "build/eco/rtl/qfm_bank_evictor.sv",
    "build/eco/rtl/qfm_bank_pipeline.sv",
    "build/eco/rtl/qfm_bank_queue.sv",
    "build/eco/rtl/qfm_bank.sv",
    "build/eco/rtl/qfm_rf_2c_128x64.sv",
    "build/eco/rtl/qfm_merge_candidate_fifo.sv",
    "build/eco/rtl/qfm_merge_arbiter.sv",
    "build/eco/rtl/qfm_merge_compare.sv",
    "build/eco/rtl/qfm_merge_decide.sv",
    "build/eco/rtl/qfm_merge_packer.sv",
    "build/eco/rtl/qfm_merge_tag_list.sv",
    "build/eco/rtl/qfm_merge_owner_port.sv",
    "build/eco/rtl/qfm_merge_skid.sv",
    "build/eco/rtl/qfm_merge.sv",
    "build/eco/rtl/qfm_sync.sv",
    "build/eco/rtl/qfm_reset.sv",
    "build/eco/rtl/qfm_in_stage.sv",
    "build/eco/rtl/qfm_hash.sv",
    "build/eco/rtl/qfm_issue.sv",
    "build/eco/rtl/qfm_order.sv",
    "build/eco/rtl/qfm_ring.sv",
    "build/eco/rtl/qfm_cfg_sync.sv",
    "build/eco/rtl/qfm_export.sv",
    "build/eco/rtl/qfm_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "ring_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "qfm_tb",
    "files": [
      "build/eco/tb/qfm_tb_pkg.sv",
      "build/eco/tb/qfm_tb.sv"
    ],
    "inc": [
      "build/eco/tb"
    ],
    "data": [
      "tests/cases/merge_facing.qfm"
    ],
    "seconds": 40,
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
  "model": "build/eco/model/qfm_model.py",
  "macros": [
    "qfm_bank",
    "qfm_merge",
    "fakeregfile_64x64",
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/synth/qfm_top.mk",
    "sdc": [
      "constraints/qfm_top.func.sdc"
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
