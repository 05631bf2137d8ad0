{
  "top": "tdc_quadrant",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/pipeline_delay.sv",
    "rtl/pipelined_multiplier.sv",
    "rtl/decode_lane.sv",
    "rtl/period_table.sv",
    "rtl/rls_divider.sv",
    "rtl/rls_engine.sv",
    "rtl/tdc_quadrant.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 13.333, "target_ns": 13.333}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "kaval_tdc_tb",
    "files": [
      "rtl/calibration_port.sv",
      "rtl/calibration_ram.sv",
      "rtl/code_capture.sv",
      "rtl/command_parser.sv",
      "rtl/config_registers.sv",
      "rtl/readout_frontend.sv",
      "rtl/readout_sequencer.sv",
      "rtl/reset_pipeline.sv",
      "rtl/stamp_merger.sv",
      "rtl/kaval_tdc.sv",
      "tb/kaval_tb_pkg.sv",
      "tb/kaval_tdc_tb.sv"
    ],
    "inc": [],
    "data": ["tests/cases/vectors", "tests/cases/rls_corners"],
    "seconds": 15,
    "timescale": "1ns/1ps",
    "instance": "dut.u_quadrant_0",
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
      "+test=rls_corners +vectors=tests/cases/rls_corners"
    ]
  },
  "spec": "doc/specification.rst",
  "model": null,
  "macros": [],
  "platform": "sky130hd",
  "flow": {"config": "Makefile", "sdc": ["constraints/tdc_quadrant.func.sdc"]},
  "goal": {"figure": "bench_latency_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
