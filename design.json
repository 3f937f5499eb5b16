{
  "top": "smc",
  "files": [
    "rtl/smc_tree_pkg.sv",
    "rtl/smc_clock_gate.sv",
    "rtl/smc_sync.sv",
    "rtl/smc_reset_sync.sv",
    "rtl/smc_ram.sv",
    "rtl/smc_ing_write.sv",
    "rtl/smc_fifo.sv",
    "rtl/smc_parse.sv",
    "rtl/smc_expand.sv",
    "rtl/smc_issue.sv",
    "rtl/smc_lane.sv",
    "rtl/smc_build.sv",
    "rtl/smc_regs.sv",
    "rtl/smc.sv",
    "rtl/sim/fakeregfile_128x64.sv",
    "tests/assertions/smc_gate_rules.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "mac_clk",
      "period_ns": 2.56,
      "target_ns": 2.56
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "mac_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "smc_tb",
    "files": [
      "tb/smc_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=interleave",
      "+test=window",
      "+test=forward",
      "+test=restart",
      "+test=resets",
      "+test=formats",
      "+test=config",
      "+test=lead",
      "+test=random",
      "+test=ingress"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/smc_model.py",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "sdc/smc_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_merge_cycles",
    "claimed": 112
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
