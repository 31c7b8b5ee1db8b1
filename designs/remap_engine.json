{
  "top": "remap_engine",
  "files": [
    "rtl/bank_ram.sv",
    "rtl/clock_gate.sv",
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
    "rtl/remap_engine.sv"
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
    "sync": true
  },
  "bench": {
    "top": "frr_tb",
    "files": [
      "rtl/monitor_config.sv",
      "rtl/monitor_epoch.sv",
      "rtl/monitor_forward.sv",
      "rtl/monitor_heartbeat.sv",
      "rtl/monitor_ratio.sv",
      "rtl/monitor_report.sv",
      "rtl/monitor_update.sv",
      "rtl/path_regfile.sv",
      "rtl/plane_monitor.sv",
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
      "rtl/frr_top.sv",
      "tb/frr_model.sv",
      "tb/frr_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_remap",
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=reset",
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
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/remap_engine/config.mk",
    "sdc": [
      "constraints/remap_engine.sdc"
    ]
  },
  "goal": {
    "figure": "core_area_um2",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
