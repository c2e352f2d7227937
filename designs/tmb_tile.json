{
  "top": "tmb_tile",
  "files": [
    "rtl/tmb_pkg.sv",
    "rtl/tmb_fp_add.sv",
    "rtl/tmb_fp_mul.sv",
    "rtl/tmb_fp_exp_table.sv",
    "rtl/tmb_fp_exp.sv",
    "rtl/tmb_fp_recip_table.sv",
    "rtl/tmb_fp_recip.sv",
    "rtl/tmb_delay_buffer.sv",
    "rtl/tmb_recompute.sv",
    "rtl/tmb_gradient.sv",
    "rtl/tmb_param_accum.sv",
    "rtl/tmb_tile_ctrl.sv",
    "rtl/tmb_lane.sv",
    "rtl/tmb_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "tmb_tile_tb",
    "files": [
      "tb/models/tmb_sram_stats_pkg.sv",
      "tb/models/fakeram_256x64.sv",
      "tb/tmb_tile_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=bubbles +tile=5 +sequence=1",
      "+test=reset +tile=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/tmb_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/tmb_tile/config.mk",
    "sdc": [
      "constraints/tmb_tile_flow.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
