{
  "top": "kaval_tdc",
  "files": [
    "rtl/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 13.333,
      "target_ns": 13.333
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "kaval_tdc_tb",
    "files": [
      "tb/kaval_tb_pkg.sv",
      "tb/kaval_tdc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/vectors"
    ],
    "seconds": 3,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=backpressure",
      "+test=long_stall",
      "+test=config_writes",
      "+test=malformed",
      "+test=rls_row0",
      "+test=rls_row63",
      "+test=reset_mid",
      "+test=reset_random",
      "+test=shot_rules",
      "+test=nohit_wrap",
      "+test=rls_extremes"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/kaval_model.py",
  "macros": [
    "readout_frontend",
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "tdc_quadrant"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/kaval_tdc.func.sdc",
      "constraints/kaval_tdc.shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
