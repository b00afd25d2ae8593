{
  "top": "lmd",
  "files": [
    "build/src_a/rtl/lmd_pkg.sv",
    "build/src_a/rtl/lmd_sram_2p_256x32.sv",
    "build/src_a/rtl/lmd_sram_1p_256x32.sv",
    "build/src_a/rtl/lmd_sram_1p_256x64.sv",
    "build/src_a/rtl/lmd_clock_gate.sv",
    "build/src_a/rtl/lmd_reset_sync.sv",
    "build/src_a/rtl/lmd_stream_rx.sv",
    "build/src_a/rtl/lmd_config.sv",
    "build/src_a/rtl/lmd_setup_mult.sv",
    "build/src_a/rtl/lmd_recip.sv",
    "build/src_a/rtl/lmd_row_setup.sv",
    "build/src_a/rtl/lmd_line_buffer.sv",
    "build/src_a/rtl/lmd_lane.sv",
    "build/src_a/rtl/lmd_fetch_engine.sv",
    "build/src_a/rtl/lmd_fetch.sv",
    "build/src_a/rtl/lmd_ridge_column.sv",
    "build/src_a/rtl/lmd_ridge.sv",
    "build/src_a/rtl/lmd_threshold.sv",
    "build/src_a/rtl/lmd_extract.sv",
    "build/src_a/rtl/lmd_out_fifo.sv",
    "build/src_a/rtl/lmd.sv"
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
      "build/src_a/model/lmd_model_pkg.sv",
      "build/src_a/tb/lmd_tb_pkg.sv",
      "build/src_a/tb/lmd_tb.sv"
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
  "model": "build/src_a/model/lmd_model_pkg.sv",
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
