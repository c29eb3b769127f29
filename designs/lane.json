{
  "top": "swell_lane",
  "files": ["rtl/clk_gate.sv", "rtl/lane_trig_rom.sv", "rtl/swell_lane.sv"],
  "inc": [],
  "clocks": [{"port": "core_clk", "period_ns": 9.708, "target_ns": 9.708}],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "lane_tb",
    "files": ["tb/lane_slots.sv", "tb/lane_store.sv", "tb/lane_tb.sv"],
    "inc": [],
    "data": ["tests/cases/lane"],
    "seconds": 40,
    "plusargs": ["+lane=0 +seed=1", "+lane=3 +seed=2"]
  },
  "spec": "doc/spec.rst",
  "model": "model/swell_model.py",
  "macros": [],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/lane/settings.tcl", "sdc": ["constraints/lane_func.sdc"]},
  "goal": {"figure": "area", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
