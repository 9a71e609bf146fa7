{
  "top": "opu_top",
  "files": [
    "build/eco1/src/rtl/opu_sync.sv",
    "build/eco1/src/rtl/opu_reset_sync.sv",
    "build/eco1/src/rtl/opu_clock_gate.sv",
    "build/eco1/src/rtl/opu_mac_cell.sv",
    "build/eco1/src/rtl/opu_tile.sv",
    "build/eco1/src/rtl/opu_lane_leading_zeros.sv",
    "build/eco1/src/rtl/opu_lane.sv",
    "build/eco1/src/rtl/opu_sram.sv",
    "build/eco1/src/rtl/opu_apb.sv",
    "build/eco1/src/rtl/opu_core_ctrl.sv",
    "build/eco1/src/rtl/opu_control.sv",
    "build/eco1/src/rtl/opu_issue.sv",
    "build/eco1/src/rtl/opu_arbiter.sv",
    "build/eco1/src/rtl/opu_drain_seq.sv",
    "build/eco1/src/rtl/opu_store.sv",
    "build/eco1/src/rtl/opu_readout.sv",
    "build/eco1/src/rtl/opu_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "apb_clk",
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
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "opu_tb",
    "files": [
      "build/eco1/src/tb/opu_tb_arith.sv",
      "build/eco1/src/tb/opu_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco1/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=short",
      "+test=readout",
      "+test=bubbles",
      "+test=random",
      "+test=config",
      "+test=core_reset",
      "+test=reset_ports",
      "+test=reset_cross",
      "+test=arith",
      "+test=scenario",
      "+test=overflows"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/eco1/src/model/opu_model.py",
  "macros": [
    "fakeram7_128x64",
    "opu_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/opu_top/config.mk",
    "sdc": [
      "constraints/opu_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_issue_rate_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
