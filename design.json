{
  "top": "ist_top",
  "files": [
    "rtl/ist_pkg.sv",
    "rtl/ist_async_fifo.sv",
    "rtl/ist_channel_unit.sv",
    "rtl/ist_checker.sv",
    "rtl/ist_clock_gate.sv",
    "rtl/ist_command.sv",
    "rtl/ist_compactor.sv",
    "rtl/ist_core_reset.sv",
    "rtl/ist_decompressor.sv",
    "rtl/ist_descriptor.sv",
    "rtl/ist_edf_stage.sv",
    "rtl/ist_edf_tree.sv",
    "rtl/ist_event_queue.sv",
    "rtl/ist_link_control.sv",
    "rtl/ist_packet_port.sv",
    "rtl/ist_pattern_fetch.sv",
    "rtl/ist_reset_sync.sv",
    "rtl/ist_scheduler.sv",
    "rtl/ist_sram_256x32.sv",
    "rtl/ist_sram_256x64.sv",
    "rtl/ist_sram_512x64.sv",
    "rtl/ist_sync.sv",
    "rtl/ist_top.sv",
    "rtl/ist_wrapper_control.sv",
    "rtl/ist_xmask.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "clk_fabric",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fabric_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ist_tb",
    "files": [
      "tb/ist_bench_if.sv",
      "tb/ist_bench_pkg.sv",
      "tb/ist_agent_pkg.sv",
      "tb/ist_runs_pkg.sv",
      "tb/ist_core_model.sv",
      "tb/ist_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=full_load",
      "+test=quarter_rate",
      "+test=half_rate",
      "+test=idle",
      "+test=sched,miss_failures",
      "+test=hung",
      "+test=wake",
      "+test=fail_log",
      "+test=core_reset,fabric_reset,core_reset_load,reset_handshake",
      "+test=backpressure",
      "+test=wrap",
      "+test=single_miss,handshake_timeouts,write_reply,empty_set,stale_acknowledge"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/ist_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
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
    "figure": "bench_stream_shifts",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}