{
  "top": "tmb_top",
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
    "rtl/tmb_tile.sv",
    "rtl/tmb_clock_gate.sv",
    "rtl/tmb_sync.sv",
    "rtl/tmb_reset_sync.sv",
    "rtl/tmb_sram_256x64.sv",
    "rtl/tmb_sram_256x128.sv",
    "rtl/tmb_cdc.sv",
    "rtl/tmb_apb_regs.sv",
    "rtl/tmb_stream_in.sv",
    "rtl/tmb_column.sv",
    "rtl/tmb_grad_out.sv",
    "rtl/tmb_sequencer.sv",
    "rtl/tmb_ckpt_store.sv",
    "rtl/tmb_mbist.sv",
    "rtl/tmb_bank_mux.sv",
    "rtl/tmb_bist_stage.sv",
    "rtl/tmb_top.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.111, "target_ns": 1.111},
    {"port": "apb_pclk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "apb_presetn", "active": "low", "sync": false}],
  "bench": {
    "top": "tmb_top_tb",
    "files": [
      "tb/models/tmb_sram_stats_pkg.sv",
      "tb/tmb_apb_master.sv",
      "tb/tmb_axis_source.sv",
      "tb/tmb_axis_sink.sv",
      "tb/tmb_top_tb.sv"
    ],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=idle_two_tiles",
      "+test=enables",
      "+test=apb_reset",
      "+test=late_reverse",
      "+test=ckpt_first",
      "+test=stress",
      "+test=core_reset",
      "+test=tlast_error",
      "+test=bist",
      "+test=bist_fault +sram_fault=5",
      "+test=bist_fault +sram_fault=18 +sram_fault_bit=77 +sram_fault_value=1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/tmb_model.py",
  "macros": ["fakeram_256x64", "fakeram_256x128", "tmb_tile"],
  "platform": "asap7",
  "flow": {"config": "flow/tmb_top/config.mk", "sdc": ["constraints/tmb_top_flow.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
