{
  "top": "sabal_mxu",
  "files": [
    "rtl/mxu_pkg.sv",
    "rtl/mxu_clock_gate.sv",
    "rtl/mxu_sync.sv",
    "rtl/mxu_constant.sv",
    "rtl/mxu_reset_sync.sv",
    "rtl/mxu_compressor_tree.sv",
    "rtl/mxu_booth_tree.sv",
    "rtl/mxu_montmul.sv",
    "rtl/mxu_accum.sv",
    "rtl/mxu_tile.sv",
    "rtl/mxu_depth_guard.sv",
    "rtl/mxu_ingress.sv",
    "rtl/mxu_barrett.sv",
    "rtl/mxu_readout.sv",
    "rtl/mxu_handshake.sv",
    "rtl/mxu_regs.sv",
    "rtl/sabal_mxu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8,
      "target_ns": 0.8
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
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sabal_mxu_tb",
    "files": [
      "tb/mxu_tb_pkg.sv",
      "tb/sabal_mxu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +period_ns=0.8",
      "+test=directed +period_ns=0.8",
      "+test=depth +period_ns=0.8",
      "+test=apply +period_ns=0.8",
      "+test=random +period_ns=0.8",
      "+test=latency +period_ns=0.8",
      "+test=traffic +period_ns=0.8",
      "+test=status +period_ns=0.8",
      "+test=reset_core +period_ns=0.8",
      "+test=reset_reg +period_ns=0.8",
      "+test=reset_min +period_ns=0.8",
      "+test=apply_reset +period_ns=0.8"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/mxu_model.py",
  "macros": [
    "mxu_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/sabal_mxu/config.mk",
    "sdc": [
      "constraints/sabal_mxu_1250.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
