{
  "top": "mxu_tile",
  "files": [
    "rtl/mxu_pkg.sv",
    "rtl/mxu_clock_gate.sv",
    "rtl/mxu_compressor_tree.sv",
    "rtl/mxu_booth_tree.sv",
    "rtl/mxu_montmul.sv",
    "rtl/mxu_accum.sv",
    "rtl/mxu_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "mxu_tile_tb",
    "files": [
      "tb/mxu_tile_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=directed",
      "+test=random",
      "+test=traffic",
      "+test=reset",
      "+test=reset +seed=2"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/mxu_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/mxu_tile/config.mk",
    "sdc": [
      "constraints/mxu_tile_1250.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
