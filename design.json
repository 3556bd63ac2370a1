{
  "top": "rebun_tas",
  "files": [
    "rtl/tas_pkg.sv",
    "rtl/tas_clock_gate.sv",
    "rtl/tas_sync.sv",
    "rtl/tas_reset_sync.sv",
    "rtl/tas_edge_reset.sv",
    "rtl/tas_sram.sv",
    "rtl/tas_calendar.sv",
    "rtl/tas_time_sync.sv",
    "rtl/tas_config.sv",
    "rtl/tas_start_divider.sv",
    "rtl/tas_swap_check.sv",
    "rtl/tas_gate_cycle.sv",
    "rtl/tas_walker.sv",
    "rtl/tas_active_table.sv",
    "rtl/tas_fetch.sv",
    "rtl/tas_check.sv",
    "rtl/tas_pick.sv",
    "rtl/rebun_tas.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "time_clk",
      "period_ns": 8.0,
      "target_ns": 8.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "time_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rebun_tas_tb",
    "files": [
      "tb/tas_bench_pkg.sv",
      "tb/tas_schedule.sv",
      "tb/tas_schedule_list.sv",
      "tb/tas_stream_state.sv",
      "tb/tas_command_queue.sv",
      "tb/tas_clock_reset.sv",
      "tb/tas_time_source.sv",
      "tb/tas_queue_manager.sv",
      "tb/tas_mac.sv",
      "tb/tas_config_driver.sv",
      "tb/tas_model.sv",
      "tb/rebun_tas_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=wheel",
      "+test=head_delay",
      "+test=abutting",
      "+test=swap",
      "+test=time_reset",
      "+test=time_jump",
      "+test=preempt",
      "+test=fit",
      "+test=backpressure",
      "+test=core_reset",
      "+test=config"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/tas_model.sv",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_head_checks_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}