{
  "top": "swell_lane",
  "files": [
    "rtl/clk_gate.sv",
    "rtl/lane_trig_rom.sv",
    "rtl/swell_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 9.708,
      "target_ns": 9.708
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "lane_tb",
    "files": [
      "tb/lane_slots.sv",
      "tb/lane_store.sv",
      "tb/lane_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/lane"
    ],
    "seconds": 10,
    "plusargs": [
      "+lane=0 +list=list.txt",
      "+lane=1 +list=list_full.txt +sf=7",
      "+lane=2 +list=list_full.txt +sf=8",
      "+lane=3 +list=list_full.txt +sf=9",
      "+lane=0 +list=list_full.txt +sf=10",
      "+lane=1 +list=list_full.txt +sf=11",
      "+lane=2 +list=list_full.txt +sf=12 +count=5",
      "+lane=3 +list=list_full.txt +sf=12 +skip=5",
      "+lane=1 +list=list_full.txt +shuffle +count=12 +resets=2"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/swell_model.py",
  "macros": [],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/lane/settings.tcl",
    "sdc": [
      "constraints/lane_func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
