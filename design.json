{
  "top": "sbt_top",
  "files": [
    "rtl/common/sbt_pkg.sv",
    "rtl/common/sbt_clock_gate.sv",
    "rtl/common/sbt_regfile_128x64.sv",
    "rtl/common/sbt_regfile_64x64.sv",
    "rtl/common/sbt_sync.sv",
    "rtl/common/sbt_reset_sync.sv",
    "rtl/engine/sbt_engine_admit.sv",
    "rtl/engine/sbt_engine_capture_fifo.sv",
    "rtl/engine/sbt_engine_descriptors.sv",
    "rtl/engine/sbt_engine_fold.sv",
    "rtl/engine/sbt_engine_run_build.sv",
    "rtl/engine/sbt_engine_request_fifo.sv",
    "rtl/engine/sbt_engine_run_reader.sv",
    "rtl/engine/sbt_engine_run_table.sv",
    "rtl/engine/sbt_engine.sv",
    "rtl/merge/sbt_merge_align_queue.sv",
    "rtl/merge/sbt_merge_landing.sv",
    "rtl/merge/sbt_merge_notice_queue.sv",
    "rtl/merge/sbt_merge_order_queue.sv",
    "rtl/merge/sbt_merge_pointer.sv",
    "rtl/merge/sbt_merge_prefetch.sv",
    "rtl/merge/sbt_merge_rebuild.sv",
    "rtl/merge/sbt_merge.sv",
    "rtl/top/sbt_ahb_slave.sv",
    "rtl/top/sbt_top_capture_port.sv",
    "rtl/top/sbt_top_config_send.sv",
    "rtl/top/sbt_top_config_take.sv",
    "rtl/top/sbt_top_counters.sv",
    "rtl/top/sbt_top_order_port.sv",
    "rtl/top/sbt_top_raster_port.sv",
    "rtl/top/sbt_top_regfile.sv",
    "rtl/top/sbt_top_reset.sv",
    "rtl/top/sbt_top_snapshot_copy.sv",
    "rtl/top/sbt_top_snapshot_take.sv",
    "rtl/top/sbt_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ahb_resetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "sbt_tb",
    "files": [
      "tb/sbt_tb_pkg.sv",
      "tb/sbt_tb.sv"
    ],
    "inc": [],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=runs_of_one",
      "+test=stalled_raster",
      "+test=random_stalls",
      "+test=short_batches",
      "+test=long_grant",
      "+test=tag_mismatch",
      "+test=window_error",
      "+test=core_reset",
      "+test=ahb_reset",
      "+test=latency",
      "+test=order_fill"
    ]
  },
  "macros": [
    {
      "name": "fakeregfile_128x64",
      "model": "rtl/models/fakeregfile_128x64.v"
    },
    {
      "name": "fakeregfile_64x64",
      "model": "rtl/models/fakeregfile_64x64.v"
    },
    {
      "name": "sbt_engine",
      "model": null
    },
    {
      "name": "sbt_merge",
      "model": null
    }
  ],
  "flow": {
    "config": "flow/top/config.mk",
    "sdc": [
      "constraints/top_func.sdc"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/sbt_model.py",
  "platform": "asap7",
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
