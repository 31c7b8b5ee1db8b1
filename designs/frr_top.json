{
  "top": "frr_top",
  "files": [
    "rtl/bank_ram.sv",
    "rtl/clock_gate.sv",
    "rtl/monitor_config.sv",
    "rtl/monitor_epoch.sv",
    "rtl/monitor_forward.sv",
    "rtl/monitor_heartbeat.sv",
    "rtl/monitor_ratio.sv",
    "rtl/monitor_report.sv",
    "rtl/monitor_update.sv",
    "rtl/path_regfile.sv",
    "rtl/plane_monitor.sv",
    "rtl/remap_allocator.sv",
    "rtl/remap_column.sv",
    "rtl/remap_first_free.sv",
    "rtl/remap_replace.sv",
    "rtl/remap_bank.sv",
    "rtl/remap_centre.sv",
    "rtl/remap_config.sv",
    "rtl/remap_response_queue.sv",
    "rtl/remap_sweep.sv",
    "rtl/remap_mask_copy.sv",
    "rtl/remap_engine.sv",
    "rtl/top_active_mirror.sv",
    "rtl/top_endpoint_resolver.sv",
    "rtl/top_mask_register.sv",
    "rtl/top_report_list.sv",
    "rtl/top_aggregator.sv",
    "rtl/top_config_decoder.sv",
    "rtl/top_config_port.sv",
    "rtl/top_config_registers.sv",
    "rtl/top_event_counter.sv",
    "rtl/top_event_skid.sv",
    "rtl/top_notify_fifo.sv",
    "rtl/top_notify_queue.sv",
    "rtl/top_report_spine.sv",
    "rtl/synchronizer.sv",
    "rtl/top_reset.sv",
    "rtl/top_tick_generator.sv",
    "rtl/frr_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.84,
      "target_ns": 0.84
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "frr_tb",
    "files": [
      "tb/frr_model.sv",
      "tb/frr_tb.sv"
    ],
    "inc": [],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=reset",
      "+test=reset_edges",
      "+test=config",
      "+test=sweep",
      "+test=policy",
      "+test=monitor",
      "+test=insert",
      "+test=stall",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=paths"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/frr_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64",
    "plane_monitor",
    "remap_engine"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/frr_top/config.mk",
    "sdc": [
      "constraints/frr_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_max_detect_latency",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
