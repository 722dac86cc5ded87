{
  "top": "minv",
  "files": [
    "rtl/minv_schedule_pkg.sv",
    "rtl/minv_clock_gate.sv",
    "rtl/minv_sync.sv",
    "rtl/minv_reset_sync.sv",
    "rtl/minv_sram_64x256.sv",
    "rtl/minv_factor_buffer.sv",
    "rtl/minv_weight_buffer.sv",
    "rtl/minv_reciprocal.sv",
    "rtl/minv_lane.sv",
    "rtl/minv_operand_rf.sv",
    "rtl/minv_weight_writer.sv",
    "rtl/minv_sequencer.sv",
    "rtl/minv_regs.sv",
    "rtl/minv_ahb_bridge.sv",
    "rtl/minv_passthrough.sv",
    "rtl/minv.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.25, "target_ns": 1.25},
    {"port": "hclk", "period_ns": 2.5, "target_ns": 2.5}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "hresetn", "active": "low", "sync": false}],
  "bench": {
    "top": "minv_tb",
    "files": ["tb/minv_tb.sv"],
    "inc": ["tb"],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=short",
      "+test=random",
      "+test=registers +hclk_ppm=7000",
      "+test=resets",
      "+test=reset_sweep",
      "+test=queue",
      "+test=conflicts",
      "+test=passthrough",
      "+test=detector",
      "+test=flag_race"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/minv_model.py",
  "macros": ["fakeram7_64x256"],
  "platform": "asap7",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_tile_cycles", "claimed": 1024},
  "lineage": {"kind": "own", "documents": ["A Scalable and Compact Systolic Architecture for Linear Solvers"]}
}
