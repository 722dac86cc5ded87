{
  "top": "minv",
  "files": [
    "build/eco3/rtl/minv_schedule_pkg.sv",
    "build/eco3/rtl/minv_clock_gate.sv",
    "build/eco3/rtl/minv_sync.sv",
    "build/eco3/rtl/minv_reset_sync.sv",
    "build/eco3/rtl/minv_sram_64x256.sv",
    "build/eco3/rtl/minv_factor_buffer.sv",
    "build/eco3/rtl/minv_weight_buffer.sv",
    "build/eco3/rtl/minv_reciprocal.sv",
    "build/eco3/rtl/minv_lane.sv",
    "build/eco3/rtl/minv_operand_rf.sv",
    "build/eco3/rtl/minv_weight_writer.sv",
    "build/eco3/rtl/minv_sequencer.sv",
    "build/eco3/rtl/minv_regs.sv",
    "build/eco3/rtl/minv_ahb_bridge.sv",
    "build/eco3/rtl/minv_passthrough.sv",
    "build/eco3/rtl/minv.sv"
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
    "files": ["build/eco3/tb/minv_tb.sv"],
    "inc": ["build/eco3/tb"],
    "data": ["build/eco3/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +cases=build/eco3/cases",
      "+test=short +cases=build/eco3/cases",
      "+test=random +cases=build/eco3/cases",
      "+test=registers +hclk_ppm=7000 +cases=build/eco3/cases",
      "+test=resets +cases=build/eco3/cases",
      "+test=reset_sweep +cases=build/eco3/cases",
      "+test=queue +cases=build/eco3/cases",
      "+test=conflicts +cases=build/eco3/cases",
      "+test=passthrough +cases=build/eco3/cases",
      "+test=detector +cases=build/eco3/cases",
      "+test=flag_race +cases=build/eco3/cases",
      "+test=ill_conditioned +cases=build/eco3/cases"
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
