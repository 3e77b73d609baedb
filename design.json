{
  "top": "fcc",
  "files": [
    "rtl/fcc_reset_sync.v",
    "rtl/fcc_clock_gate.v",
    "rtl/fcc_sram_512x32.v",
    "rtl/fcc_sram_256x64.v",
    "rtl/fcc_sram_256x48.v",
    "rtl/fcc_register_file.v",
    "rtl/fcc_density_ingest.v",
    "rtl/fcc_column_accumulator.v",
    "rtl/fcc_field_combiner.v",
    "rtl/fcc_shot_interpolator.v",
    "rtl/fcc_deflection_pipe.v",
    "rtl/fcc.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.7,
      "target_ns": 8.7
    },
    {
      "port": "ctrl_clk",
      "period_ns": 17.4,
      "target_ns": 17.4
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "ctrl_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "fcc_tb",
    "files": [
      "tb/fcc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stripes",
      "+test=edges",
      "+test=order",
      "+test=backpressure +seed=2",
      "+test=registers",
      "+test=core_reset +seed=3",
      "+test=ctrl_reset +seed=4",
      "+test=both_resets +seed=5",
      "+test=framing,stripe_gap,start_in_reset,withdrawn_write,window_in_reset",
      "+test=tall",
      "+test=overflow +seed=7"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/fcc_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/fcc_func.sdc"
    ]
  },
  "goal": {
    "figure": "shots_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
