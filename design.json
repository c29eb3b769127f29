{
  "top": "swell_demod",
  "files": [
    "rtl/async_fifo.sv",
    "rtl/bank_port.sv",
    "rtl/bank_xbar.sv",
    "rtl/capture_alloc.sv",
    "rtl/cfg_regs.sv",
    "rtl/clk_gate.sv",
    "rtl/clk_mux.sv",
    "rtl/egress.sv",
    "rtl/ingress.sv",
    "rtl/ingress_events.sv",
    "rtl/ingress_parser.sv",
    "rtl/lane_trig_rom.sv",
    "rtl/pad_in.sv",
    "rtl/pad_out.sv",
    "rtl/refine.sv",
    "rtl/refine_book.sv",
    "rtl/refine_comb.sv",
    "rtl/refine_cordic.sv",
    "rtl/refine_job.sv",
    "rtl/refine_tracker.sv",
    "rtl/reset_ctrl.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_1024x32.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_512x64.sv",
    "rtl/status.sv",
    "rtl/swell_core.sv",
    "rtl/swell_demod.sv",
    "rtl/swell_lane.sv",
    "rtl/sync_2ff.sv",
    "rtl/test_mux.sv",
    "rtl/timebase.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 9.708,
      "target_ns": 9.708
    },
    {
      "port": "smp_clk",
      "period_ns": 25.0,
      "target_ns": 25.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "chip_tb",
    "files": [
      "tb/chip_host.sv",
      "tb/chip_result_rx.sv",
      "tb/chip_pps.sv",
      "tb/chip_checker.sv",
      "tb/chip_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/chip"
    ],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=sf10",
      "+test=index",
      "+test=mixed +part=1",
      "+test=mixed +part=2",
      "+test=stale",
      "+test=resets",
      "+test=dpreset",
      "+test=config",
      "+test=allsf",
      "+test=burst",
      "+test=releases"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/swell_model.py",
  "macros": [
    "RM_IHPSG13_1P_1024x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "swell_lane",
    "sg13g2_IOPadIn",
    "sg13g2_IOPadOut16mA",
    "sg13g2_IOPadVdd",
    "sg13g2_IOPadVss",
    "sg13g2_IOPadIOVdd",
    "sg13g2_IOPadIOVss"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/chip/settings.tcl",
    "sdc": [
      "constraints/chip_func.sdc"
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
