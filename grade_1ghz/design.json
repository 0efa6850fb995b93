{
  "top": "stlb",
  "files": [
    "rtl/stlb_pkg.sv",
    "rtl/stlb_sync.sv",
    "rtl/stlb_rstsync.sv",
    "rtl/stlb_cg.sv",
    "rtl/stlb_sram_256x128.sv",
    "rtl/stlb_sram_64x256.sv",
    "rtl/stlb_sram_256x64.sv",
    "rtl/stlb_apb.sv",
    "rtl/stlb_regs.sv",
    "rtl/stlb_port.sv",
    "rtl/stlb_array.sv",
    "rtl/stlb_pfbuf.sv",
    "rtl/stlb_missq.sv",
    "rtl/stlb_pfq.sv",
    "rtl/stlb_predictor.sv",
    "rtl/stlb_walk.sv",
    "rtl/stlb_lookup.sv",
    "rtl/stlb.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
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
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "stlb_tb",
    "files": [
      "tb/stlb_model_pkg.sv",
      "tb/stlb_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=idle +seed=2",
      "+test=reset_core +seed=3",
      "+test=reset_apb +seed=4",
      "+test=gate +seed=5",
      "+test=same_page +seed=6",
      "+test=hold +seed=7",
      "+test=stride +seed=8",
      "+test=starve +seed=9",
      "+test=apb_core_reset +seed=10",
      "+test=context +seed=11",
      "+test=flush +seed=12"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "tb/stlb_model_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/stlb.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lookup_rate_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
