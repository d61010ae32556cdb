{
  "top": "rana_tnr",
  "files": [
    "rtl/rana_sync.sv",
    "rtl/rana_clock_gate.sv",
    "rtl/rana_reset.sv",
    "rtl/rana_adder.sv",
    "rtl/rana_sram_512x64.sv",
    "rtl/rana_sram_256x48.sv",
    "rtl/rana_sram_64x64.sv",
    "rtl/rana_sram_256x32.sv",
    "rtl/rana_config_regs.sv",
    "rtl/rana_config_core.sv",
    "rtl/rana_config.sv",
    "rtl/rana_input.sv",
    "rtl/rana_reference.sv",
    "rtl/rana_sad_column.sv",
    "rtl/rana_sad_row_cache.sv",
    "rtl/rana_sad_array.sv",
    "rtl/rana_vector_select.sv",
    "rtl/rana_blend_lane.sv",
    "rtl/rana_blend.sv",
    "rtl/rana_writeback.sv",
    "rtl/rana_demosaic_fifo.sv",
    "rtl/rana_demosaic_rows.sv",
    "rtl/rana_demosaic_left.sv",
    "rtl/rana_demosaic_rb_site.sv",
    "rtl/rana_demosaic_g_site.sv",
    "rtl/rana_demosaic_kernel.sv",
    "rtl/rana_demosaic.sv",
    "rtl/rana_line_store.sv",
    "rtl/rana_tnr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "aclk",
      "period_ns": 16.666,
      "target_ns": 16.666
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rana_tnr_tb",
    "files": [
      "tb/rana_tnr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=backpressure +seed=2",
      "+test=cases",
      "+test=fullrow",
      "+test=commit",
      "+test=axi +seed=3",
      "+test=reset_core +seed=4",
      "+test=reset_axi +seed=5",
      "+test=reset_both +seed=6",
      "+test=reset_commit +seed=7",
      "+test=reset_axi_frames +seed=8",
      "+test=case +case=noise"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rana_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_tile_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
