{
  "top": "transit_engine",
  "files": [
    "rtl/common/transit_pkg.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/sync_2ff.sv",
    "rtl/common/table_ram.sv",
    "rtl/slice/insert_controller.sv",
    "rtl/slice/pending_queue.sv",
    "rtl/slice/scrubber.sv",
    "rtl/slice/slice_broadcast.sv",
    "rtl/slice/slice_decision.sv",
    "rtl/slice/slice_hash.sv",
    "rtl/slice/slice_request.sv",
    "rtl/slice/slice_statistics.sv",
    "rtl/slice/table_init.sv",
    "rtl/slice/table_port.sv",
    "rtl/slice/tier_match.sv",
    "rtl/slice/transit_slice.sv",
    "rtl/top/apb_frontend.sv",
    "rtl/top/broadcast_registers.sv",
    "rtl/top/bucket_shadow.sv",
    "rtl/top/close_port.sv",
    "rtl/top/core_reset.sv",
    "rtl/top/register_file.sv",
    "rtl/top/result_registers.sv",
    "rtl/top/transit_engine.sv",
    "rtl/top/version_control.sv",
    "rtl/top/version_counters.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low"
    }
  ],
  "bench": {
    "top": "transit_engine_tb",
    "files": [
      "model/transit_model_pkg.sv",
      "tb/transit_engine_tb.sv"
    ],
    "inc": [],
    "plusargs": [
      "+test=workload",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=registers",
      "+test=tiers",
      "+test=connections",
      "+test=ring",
      "+test=wrap",
      "+test=scrub_insert",
      "+test=scrub_remap",
      "+test=bucket_collision",
      "+test=inject"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/transit_model_pkg.sv",
  "macros": [
    "fakeregfile_128x64",
    "transit_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/engine/config.mk",
    "sdc": [
      "constraints/transit_engine.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lookups_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
