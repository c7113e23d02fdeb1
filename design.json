{
  "top": "ist_top",
  "files": ["rtl/ist_pkg.sv", "rtl/ist_clock_gate.sv", "rtl/ist_sync.sv", "rtl/ist_reset_sync.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 8.333, "target_ns": 8.333},
    {"port": "clk_fabric", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [{"port": "rst_fabric_n", "active": "low", "sync": false}],
  "bench": {
    "top": "ist_tb",
    "files": ["tb/ist_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=full_load"]
  },
  "spec": "doc/specification.rst",
  "model": "model/ist_model.py",
  "macros": ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_stream_shifts", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
