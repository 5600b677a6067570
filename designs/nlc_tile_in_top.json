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
    "top": "nlc_tb",
    "instance": "dut.u_tile_0",
    "files": [
      "rtl/nlc_sram_256x128.sv",
      "rtl/nlc_regfile_64x64.sv",
      "rtl/nlc_clkrst.sv",
      "rtl/nlc_regs.sv",
      "rtl/nlc_feeder.sv",
      "rtl/nlc_wseq.sv",
      "rtl/nlc_delay.sv",
      "rtl/nlc_collector.sv",
      "rtl/nlc_capture.sv",
      "rtl/lancers_nlc.sv",
      "tb/nlc_tb.sv"
    ],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=bypass",
      "+test=idle",
      "+test=bursts",
      "+test=edges",
      "+test=switch",
      "+test=pwl_bypass",
      "+test=bypass_toggle",
      "+test=core_reset",
      "+test=reg_reset",
      "+test=axi",
      "+test=restart"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/nlc_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {"config": "flow/nlc_tile/config.mk", "sdc": ["constraints/nlc_tile/func.sdc"]},
  "goal": {"figure": "symbols_per_kcycle", "claimed": 2000},
  "lineage": {"kind": "own", "documents": []}
}
