{
  "top": "nerja_egs",
  "files": [
    "build/nerja_egs_16b/src/rtl/egs_sync.sv",
    "build/nerja_egs_16b/src/rtl/egs_reset_sync.sv",
    "build/nerja_egs_16b/src/rtl/egs_sram_256x64.sv",
    "build/nerja_egs_16b/src/rtl/egs_sram_256x32.sv",
    "build/nerja_egs_16b/src/rtl/egs_regfile_128x64.sv",
    "build/nerja_egs_16b/src/rtl/egs_station.sv",
    "build/nerja_egs_16b/src/rtl/egs_bank.sv",
    "build/nerja_egs_16b/src/rtl/egs_req_front.sv",
    "build/nerja_egs_16b/src/rtl/egs_calendar.sv",
    "build/nerja_egs_16b/src/rtl/egs_group_state.sv",
    "build/nerja_egs_16b/src/rtl/egs_tournament.sv",
    "build/nerja_egs_16b/src/rtl/egs_grant_buf.sv",
    "build/nerja_egs_16b/src/rtl/egs_enq.sv",
    "build/nerja_egs_16b/src/rtl/egs_apb_bridge.sv",
    "build/nerja_egs_16b/src/rtl/egs_csr.sv",
    "build/nerja_egs_16b/src/rtl/nerja_egs.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.1765,
      "target_ns": 1.1765
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "nerja_egs_tb",
    "files": [
      "build/nerja_egs_16b/src/model/egs_model_pkg.sv",
      "build/nerja_egs_16b/src/tb/nerja_egs_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=hot_bank",
      "+test=one_row",
      "+test=credit",
      "+test=rotation",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=races",
      "+test=calendar",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/egs_model_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/nerja_egs/setup.tcl",
    "sdc": [
      "constraints/nerja_egs_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_kplacement",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
