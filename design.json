{
  "top": "krems_fpf",
  "files": ["rtl/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 8.51, "target_ns": 8.51},
    {"port": "reg_clk", "period_ns": 17.02, "target_ns": 17.02},
    {"port": "tck", "period_ns": 50.0, "target_ns": 50.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "reg_rst_n", "active": "low", "sync": false},
    {"port": "trst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "krems_fpf_tb",
    "files": ["tb/krems_fpf_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=shift", "+test=mbist", "+test=core_reset", "+test=reg_reset",
                 "+test=tap_reset", "+test=backpressure", "+test=malformed", "+test=settings", "+test=borders",
                 "+test=random", "+test=far_flying"]
  },
  "spec": "doc/plan.rst",
  "model": "model/krems_fpf_model.py",
  "macros": ["RM_IHPSG13_1P_512x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "pixel_rate_mpix_s", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
