{
  "top": "grayling_mgt",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_256x32.sv",
    "rtl/popcount.sv",
    "rtl/prefix_or.sv",
    "rtl/rr_arbiter.sv",
    "rtl/secded64_encode.sv",
    "rtl/secded64_decode.sv",
    "rtl/secded32_encode.sv",
    "rtl/secded32_decode.sv",
    "rtl/head_table.sv",
    "rtl/intake.sv",
    "rtl/walker.sv",
    "rtl/walker_pool.sv",
    "rtl/bank_arbiter.sv",
    "rtl/entry_bank.sv",
    "rtl/lane_output.sv",
    "rtl/stat_counters.sv",
    "rtl/splice_engine.sv",
    "rtl/reg_port.sv",
    "rtl/pass_through.sv",
    "rtl/grayling_mgt.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.888,
      "target_ns": 0.888
    },
    {
      "port": "mgmt_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "mgmt_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "grayling_mgt_tb",
    "files": [
      "tb/grayling_mgt_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=latency",
      "+test=workload",
      "+test=lanes",
      "+test=splice",
      "+test=errors",
      "+test=core_reset",
      "+test=mgmt_reset",
      "+test=handshake",
      "+test=random1",
      "+test=random2",
      "+test=counter_clear"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/grayling_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/grayling_mgt_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
