{
  "top": "nlc_tile",
  "files": [
    "rtl/nlc_clock_gate.sv",
    "rtl/nlc_round.sv",
    "rtl/nlc_rf.sv",
    "rtl/nlc_lane.sv",
    "rtl/nlc_accumulator.sv",
    "rtl/nlc_act.sv",
    "rtl/nlc_tile_ctrl.sv",
    "rtl/nlc_tile.sv"
  ],
  "inc": [],
  "clocks": [{"port": "core_clk", "period_ns": 0.888, "target_ns": 0.888}],
  "reset": {"port": "core_rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "nlc_tile_tb",
    "files": ["tests/nlc_tile_tb.sv"],
    "inc": [],
    "data": ["tests/cases/tile"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=reset_phase",
      "+test=reset_stopped",
      "+test=stop_restart",
      "+test=pwl_writes",
      "+test=switch_copies",
      "+test=segments",
      "+test=tile_ids",
      "+test=saturation",
      "+test=rounding",
      "+test=stream",
      "+test=random"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/nlc_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {"config": "flow/nlc_tile/config.mk", "sdc": ["constraints/nlc_tile/func.sdc"]},
  "goal": {"figure": "symbols_per_kcycle", "claimed": 250},
  "lineage": {"kind": "own", "documents": []}
}
