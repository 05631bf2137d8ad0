{
  "top": "kaval_tdc",
  "files": [
    "build/eco1/src/rtl/*.sv"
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
      "build/eco1/src/tb/kaval_tb_pkg.sv",
      "build/eco1/src/tb/kaval_tdc_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco1/src/tests/cases/vectors"
    ],
    "seconds": 3,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +vectors=build/eco1/src/tests/cases/vectors",
      "+test=backpressure +vectors=build/eco1/src/tests/cases/vectors",
      "+test=long_stall +vectors=build/eco1/src/tests/cases/vectors",
      "+test=config_writes +vectors=build/eco1/src/tests/cases/vectors",
      "+test=malformed +vectors=build/eco1/src/tests/cases/vectors",
      "+test=rls_row0 +vectors=build/eco1/src/tests/cases/vectors",
      "+test=rls_row63 +vectors=build/eco1/src/tests/cases/vectors",
      "+test=reset_mid +vectors=build/eco1/src/tests/cases/vectors",
      "+test=reset_random +vectors=build/eco1/src/tests/cases/vectors",
      "+test=shot_rules +vectors=build/eco1/src/tests/cases/vectors",
      "+test=nohit_wrap +vectors=build/eco1/src/tests/cases/vectors",
      "+test=rls_extremes +vectors=build/eco1/src/tests/cases/vectors"
    ]
  },
  "spec": "build/eco1/src/doc/specification.rst",
  "model": "build/eco1/src/model/kaval_model.py",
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
