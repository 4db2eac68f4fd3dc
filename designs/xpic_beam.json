{
  "top": "xpic_beam",
  "files": [
    "rtl/xpic_clock_gate.sv",
    "rtl/xpic_reset_sync.sv",
    "rtl/xpic_sram_2p256x32.sv",
    "rtl/xpic_taps.sv",
    "rtl/xpic_hist.sv",
    "rtl/xpic_collar.sv",
    "rtl/xpic_ctl.sv",
    "rtl/xpic_fir.sv",
    "rtl/xpic_err.sv",
    "rtl/xpic_upd.sv",
    "rtl/xpic_beam.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 6.25, "target_ns": 6.25}],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "xpic_beam_tb",
    "files": ["tb/xpic_beam_model.sv", "tb/xpic_beam_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=plan12",
      "+test=hazard",
      "+test=converge",
      "+test=init",
      "+test=reset",
      "+test=mbist",
      "+test=test_mode",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/xpic_beam_model.sv",
  "macros": ["RM_IHPSG13_2P_256x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/common/platform.tcl", "sdc": ["constraints/xpic_beam_func.sdc"]},
  "goal": {"figure": "area", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
