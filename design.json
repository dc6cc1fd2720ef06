{
  "top": "rfc_engine",
  "files": [
    "rtl/rfc_pkg.sv",
    "rtl/sync_2ff.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_64x28.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_256x128.sv",
    "rtl/class_match.sv",
    "rtl/update_queue.sv",
    "rtl/update_walk.sv",
    "rtl/update_seq.sv",
    "rtl/lookup_pipe.sv",
    "rtl/cmd_sync.sv",
    "rtl/ahb_slave.sv",
    "rtl/rfc_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.119,
      "target_ns": 1.119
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
    "top": "rfc_engine_tb",
    "files": [
      "tb/macros/fakeram7_64x28.sv",
      "tb/macros/fakeram7_256x32.sv",
      "tb/macros/fakeram_256x64.sv",
      "tb/macros/fakeram_256x128.sv",
      "tb/rfc_tb_pkg.sv",
      "tb/rfc_engine_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=consistency",
      "+test=resets +verilator+rand+reset+2",
      "+test=handshake",
      "+test=overflow",
      "+test=bus",
      "+test=trace +case=basic",
      "+test=trace +case=review",
      "+test=trace +case=dense",
      "+test=trace +case=loaded",
      "+test=trace +case=clear",
      "+test=ahb_trace +case=regs"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/rfc_model.py",
  "macros": [
    "fakeram7_64x28",
    "fakeram7_256x32",
    "fakeram_256x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/rfc_engine_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}