{
  "top": "tynset",
  "files": [
    "rtl/tynset_pkg.sv",
    "rtl/tynset_tables_pkg.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x64.sv",
    "rtl/tynset_lzc.sv",
    "rtl/tynset_softmax_term.sv",
    "rtl/tynset_lane.sv",
    "rtl/tynset_reduce.sv",
    "rtl/tynset_scalar.sv",
    "rtl/tynset_ingress.sv",
    "rtl/tynset_sequencer.sv",
    "rtl/tynset_egress.sv",
    "rtl/tynset_checker.sv",
    "rtl/tynset_regs.sv",
    "rtl/tynset_core_link.sv",
    "rtl/tynset.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "reg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "tynset_tb",
    "files": [
      "tb/tynset_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=softmax",
      "+test=layernorm",
      "+test=params",
      "+test=illegal",
      "+test=mixed",
      "+test=config",
      "+test=stalls",
      "+test=core_reset",
      "+test=reg_reset",
      "+test=reset_both",
      "+test=regs",
      "+test=workload"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/tynset_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/tynset_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_row_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "NOCTUA: A High-Efficiency Reconfigurable NoC-based Transformer Universal Accelerator"
    ]
  }
}
