{
  "top": "jizera_sme",
  "files": [
    "rtl/jz_pkg.sv",
    "rtl/jizera_sme.sv",
    "rtl/jizera_tile.sv",
    "rtl/jz_broadcast.sv",
    "rtl/jz_bucket_store.sv",
    "rtl/jz_clock_gate.sv",
    "rtl/jz_control.sv",
    "rtl/jz_event_counter.sv",
    "rtl/jz_hit_intake.sv",
    "rtl/jz_read_sequencer.sv",
    "rtl/jz_register_port.sv",
    "rtl/jz_reset_sync.sv",
    "rtl/jz_result_merge.sv",
    "rtl/jz_seed_dispatch.sv",
    "rtl/jz_sram_1p_256x16.sv",
    "rtl/jz_sram_1p_256x32.sv",
    "rtl/jz_sram_2p_256x32.sv",
    "rtl/jz_sync.sv",
    "rtl/jz_tile_adder.sv",
    "rtl/jz_tile_booth.sv",
    "rtl/jz_tile_capture.sv",
    "rtl/jz_tile_config.sv",
    "rtl/jz_tile_csa_tree.sv",
    "rtl/jz_tile_divider.sv",
    "rtl/jz_tile_issue.sv",
    "rtl/jz_tile_lane.sv",
    "rtl/jz_tile_multiplier.sv",
    "rtl/jz_tile_sagitta.sv",
    "rtl/jz_tile_select.sv",
    "rtl/jz_tile_setup.sv",
    "rtl/jz_tile_squarer.sv",
    "rtl/jz_tile_station.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.2727,
      "target_ns": 7.2727
    },
    {
      "port": "cfg_clk",
      "period_ns": 25.0,
      "target_ns": 25.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "jizera_sme_tb",
    "files": [
      "tb/jizera_sme_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=spacing,orders,arrivals,readout",
      "+test=sparse,holdstale",
      "+test=threehit",
      "+test=precision,compare",
      "+test=registers",
      "+test=reset_clk",
      "+test=reset_cfg",
      "+test=reset_sweep",
      "+test=reload",
      "+test=overload",
      "+test=table_refusal"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/jizera.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist",
    "jizera_tile"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/jizera_sme.tcl",
    "sdc": [
      "flow/constraints/jizera_sme_func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
