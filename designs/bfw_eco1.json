{
  "top": "bfw",
  "files": [
    "build/eco1/src/rtl/bfw.sv",
    "build/eco1/src/rtl/bfw_ahb.sv",
    "build/eco1/src/rtl/bfw_chain.sv",
    "build/eco1/src/rtl/bfw_clock_gate.sv",
    "build/eco1/src/rtl/bfw_covport.sv",
    "build/eco1/src/rtl/bfw_ingest.sv",
    "build/eco1/src/rtl/bfw_lane.sv",
    "build/eco1/src/rtl/bfw_norm.sv",
    "build/eco1/src/rtl/bfw_regs.sv",
    "build/eco1/src/rtl/bfw_round.sv",
    "build/eco1/src/rtl/bfw_scale.sv",
    "build/eco1/src/rtl/bfw_seq.sv",
    "build/eco1/src/rtl/bfw_snapreg.sv",
    "build/eco1/src/rtl/bfw_sram_256x128.sv",
    "build/eco1/src/rtl/bfw_sram_256x32.sv",
    "build/eco1/src/rtl/bfw_sram_256x64.sv",
    "build/eco1/src/rtl/bfw_sync.sv",
    "build/eco1/src/rtl/bfw_wout.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "bfw_tb",
    "files": [
      "build/eco1/src/tb/bfw_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=shapes",
      "+test=framing",
      "+test=ahb",
      "+test=compute_reset",
      "+test=compute_reset +seed=4",
      "+test=fabric_reset",
      "+test=fabric_reset +seed=6",
      "+test=ready",
      "+test=ready +seed=3",
      "+test=config",
      "+test=fullscale"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/bfw_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/bfw.sdc"
    ]
  },
  "goal": {
    "figure": "bench_job_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
