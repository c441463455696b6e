{
  "top": "bfw_pair",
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
    "build/eco1/src/rtl/bfw_wout.sv",
    "build/eco1/src/rtl/bfw_pair.sv"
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
    "top": "bfw_pair_tb",
    "files": [
      "build/eco1/src/tb/bfw_pair_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 60,
    "plusargs": [
      "+test=chain",
      "+test=jobs",
      "+test=reset",
      "+test=ahb"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/bfw_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeram7_256x32",
    "bfw"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/pair/config.mk",
    "sdc": [
      "constraints/bfw_pair.sdc"
    ]
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "goal": {
    "figure": "bench_job_cycles",
    "claimed": null
  }
}
