{
  "top": "lmd",
  "files": [
    "rtl/lmd_pkg.sv",
    "rtl/lmd_sram_2p_256x32.sv",
    "rtl/lmd_sram_1p_256x32.sv",
    "rtl/lmd_sram_1p_256x64.sv",
    "rtl/lmd_clock_gate.sv",
    "rtl/lmd_reset_sync.sv",
    "rtl/lmd_stream_rx.sv",
    "rtl/lmd_config.sv",
    "rtl/lmd_setup_mult.sv",
    "rtl/lmd_recip.sv",
    "rtl/lmd_row_setup.sv",
    "rtl/lmd_line_buffer.sv",
    "rtl/lmd_lane.sv",
    "rtl/lmd_fetch_engine.sv",
    "rtl/lmd_fetch.sv",
    "rtl/lmd_ridge_column.sv",
    "rtl/lmd_ridge.sv",
    "rtl/lmd_threshold.sv",
    "rtl/lmd_extract.sv",
    "rtl/lmd_out_fifo.sv",
    "rtl/lmd.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.407,
      "target_ns": 7.407
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "lmd_tb",
    "files": [
      "model/lmd_model_pkg.sv",
      "tb/lmd_tb_pkg.sv",
      "tb/lmd_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=config",
      "+test=backpressure",
      "+test=reset",
      "+test=stream_errors",
      "+test=limits",
      "+test=near_rows",
      "+test=row_edges",
      "+test=frame_cancel",
      "+test=finishing_row",
      "+test=same_cycle",
      "+test=queue_carry"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/lmd_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/lmd.sdc"
    ]
  },
  "goal": {
    "figure": "bench_row_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
