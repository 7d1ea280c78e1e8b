{
  "top": "sgm_engine",
  "files": [
    "rtl/sgm_clock_gate.sv",
    "rtl/sgm_synchronizer.sv",
    "rtl/sgm_reset_synchronizer.sv",
    "rtl/sgm_sram_256x64.sv",
    "rtl/sgm_sram_256x32.sv",
    "rtl/sgm_path_aggregator.sv",
    "rtl/sgm_path_minimum.sv",
    "rtl/sgm_path_sum.sv",
    "rtl/sgm_lane.sv",
    "rtl/sgm_lane_bypass.sv",
    "rtl/sgm_path_memory.sv",
    "rtl/sgm_minima_memory.sv",
    "rtl/sgm_register_port.sv",
    "rtl/sgm_scheduler.sv",
    "rtl/sgm_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 7.5, "target_ns": 7.5},
    {"port": "reg_clk", "period_ns": 20, "target_ns": 20}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "reg_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "sgm_engine_tb",
    "files": ["tests/tb/sgm_engine_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "timescale": "1ns/1ps",
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=input_gaps",
      "+test=credit_stress,credit_excess",
      "+test=strip_flush",
      "+test=gap_latency",
      "+test=odd_widths",
      "+test=parameter_change",
      "+test=commit_boundary",
      "+test=core_reset,core_reset_handshake",
      "+test=register_reset",
      "+test=stall_clear_reset",
      "+test=registers"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/sgm_model.py",
  "macros": ["RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/sgm_engine_func.sdc"]},
  "goal": {"figure": "bench_pixels_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
