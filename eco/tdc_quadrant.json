{
  "top": "tdc_quadrant",
  "files": [
    "build/eco1/src/rtl/clock_gate.sv",
    "build/eco1/src/rtl/pipeline_delay.sv",
    "build/eco1/src/rtl/pipelined_multiplier.sv",
    "build/eco1/src/rtl/decode_lane.sv",
    "build/eco1/src/rtl/period_table.sv",
    "build/eco1/src/rtl/rls_divider.sv",
    "build/eco1/src/rtl/rls_engine.sv",
    "build/eco1/src/rtl/tdc_quadrant.sv"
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
      "build/eco1/src/rtl/calibration_port.sv",
      "build/eco1/src/rtl/calibration_ram.sv",
      "build/eco1/src/rtl/code_capture.sv",
      "build/eco1/src/rtl/command_parser.sv",
      "build/eco1/src/rtl/config_registers.sv",
      "build/eco1/src/rtl/readout_frontend.sv",
      "build/eco1/src/rtl/readout_sequencer.sv",
      "build/eco1/src/rtl/reset_pipeline.sv",
      "build/eco1/src/rtl/stamp_merger.sv",
      "build/eco1/src/rtl/kaval_tdc.sv",
      "build/eco1/src/tb/kaval_tb_pkg.sv",
      "build/eco1/src/tb/kaval_tdc_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco1/src/tests/cases/vectors",
      "build/eco1/src/tests/cases/rls_corners"
    ],
    "seconds": 15,
    "timescale": "1ns/1ps",
    "instance": "dut.u_quadrant_0",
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
      "+test=rls_corners +vectors=build/eco1/src/tests/cases/rls_corners"
    ]
  },
  "spec": "build/eco1/src/doc/specification.rst",
  "model": null,
  "macros": [],
  "platform": "sky130hd",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/tdc_quadrant.func.sdc"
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
