{
  "top": "lce_top",
  "files": [
    "rtl/lce_top.v",
    "rtl/lce_clock_mux.v",
    "rtl/lce_clock_reset.v",
    "rtl/lce_crossbar.v",
    "rtl/lce_ctrl.v",
    "rtl/lce_dealer.v",
    "rtl/lce_extract.v",
    "rtl/lce_feeder.v",
    "rtl/lce_field_map.v",
    "rtl/lce_field_mask.v",
    "rtl/lce_field_range.v",
    "rtl/lce_line_buffer.v",
    "rtl/lce_line_in.v",
    "rtl/lce_line_reader.v",
    "rtl/lce_page_pool.v",
    "rtl/lce_record_out.v",
    "rtl/lce_result_arb.v",
    "rtl/lce_spine_stage.v",
    "rtl/lce_sram_256x256.v",
    "rtl/lce_sync.v",
    "rtl/lce_slice.v",
    "rtl/lce_slice_feed.v",
    "rtl/lce_class_map.v",
    "rtl/lce_scheduler.v",
    "rtl/lce_round_robin.v",
    "rtl/lce_dfa_table.v",
    "rtl/lce_context.v",
    "rtl/lce_result.v",
    "rtl/lce_slice_cfg.v",
    "rtl/lce_sram_256x128.v",
    "rtl/lce_clock_gate.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.9434,
      "target_ns": 0.9434
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "s_axil_aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lce_top_tb",
    "files": [
      "tb/lce_top_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=short",
      "+test=resets",
      "+test=powerup",
      "+test=errors",
      "+test=tables",
      "+test=protocol",
      "+test=contexts",
      "+test=restarts",
      "+test=restarts_ready",
      "+test=pulses"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/lce_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x256",
    "lce_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/lce_top/config.mk",
    "sdc": [
      "sdc/lce_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_bytes_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
