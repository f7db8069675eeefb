{
  "top": "mersey_bvg",
  "files": [
    "rtl/bvg_pkg.sv",
    "rtl/bvg_clock_gate.sv",
    "rtl/bvg_sync.sv",
    "rtl/bvg_reset_sync.sv",
    "rtl/bvg_sram_64x256.sv",
    "rtl/bvg_sram_128x64.sv",
    "rtl/bvg_sram_256x32.sv",
    "rtl/bvg_ingress.sv",
    "rtl/bvg_level_store.sv",
    "rtl/bvg_scheduler.sv",
    "rtl/bvg_lane.sv",
    "rtl/bvg_merge.sv",
    "rtl/bvg_credit.sv",
    "rtl/bvg_regs.sv",
    "rtl/mersey_bvg.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.711,
      "target_ns": 0.711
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
    "top": "mersey_bvg_tb",
    "files": [
      "model/bvg_ref_pkg.sv",
      "tb/bvg_tb_pkg.sv",
      "tb/mersey_bvg_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=backpressure",
      "+test=idle_wait",
      "+test=core_reset",
      "+test=apb",
      "+test=anchor",
      "+test=credit",
      "+test=bursts",
      "+test=boundary_stall",
      "+test=soak",
      "+test=soak +seed=2"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/bvg_ref_pkg.sv",
  "macros": [
    "fakeram7_64x256",
    "fakeram7_128x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/pnr.mk",
    "sdc": [
      "constraints/mersey_bvg_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_scan_cycles",
    "claimed": 256
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
