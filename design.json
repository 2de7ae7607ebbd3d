{
  "top": "tsunami_sre",
  "files": [
    "rtl/reset_pipe.sv",
    "rtl/clock_gate.sv",
    "rtl/csr.sv",
    "rtl/desc_ram.sv",
    "rtl/desc_queue.sv",
    "rtl/tile_ctrl.sv",
    "rtl/ingress_unpack.sv",
    "rtl/expand.sv",
    "rtl/stage_write.sv",
    "rtl/staging_bank.sv",
    "rtl/column_read.sv",
    "rtl/corner_turn.sv",
    "rtl/compact.sv",
    "rtl/egress_pack.sv",
    "rtl/tsunami_sre.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "cfg_clk",
      "period_ns": 1.778,
      "target_ns": 1.778
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "tsunami_sre_tb",
    "files": [
      "tb/tsunami_sre_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=window",
      "+test=errors",
      "+test=registers",
      "+test=backpressure +seed=1",
      "+test=backpressure +seed=2",
      "+test=boundaries",
      "+test=core_reset",
      "+test=cfg_reset",
      "+test=both_resets",
      "+test=directed"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/tsunami_model.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "sdc/tsunami_sre.sdc"
    ]
  },
  "goal": {
    "figure": "bench_tile_cycles_85pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
