{
  "top": "tof_ranging",
  "files": ["build/grade150/src/rtl/*.v"],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 6.667, "target_ns": 6.667},
    {"port": "cfg_clk", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "cfg_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "tof_ranging_tb",
    "files": ["build/grade150/src/tb/tof_ranging_tb.sv"],
    "inc": ["build/grade150/src/tb"],
    "data": ["build/grade150/src/tests/cases"],
    "defines": {"CASE_FOLDER": "\"build/grade150/src/tests/cases\""},
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=random", "+test=backpressure", "+test=registers",
                 "+test=strobes", "+test=resets", "+test=corners", "+test=single",
                 "+test=amplitude"]
  },
  "spec": "doc/plan.rst",
  "model": "build/grade150/src/model/tof_model.py",
  "macros": ["RM_IHPSG13_2P_256x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/settings.mk", "sdc": ["constraints/150mhz/func.sdc"]},
  "goal": {"figure": "bench_processing_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": ["High Speed Digital TDC for D0 Vertex Reconstruction"]}
}
