# Kaval-TDC

Kaval-TDC is the time-to-digital decoding and period-tracking block of a
64 x 64 SPAD flash lidar receiver, on sky130_fd_sc_hd at 75 MHz. It reads the
front end's ring-oscillator snapshots eight pixels a cycle, decodes each into a
raw code, scales it by the RLS-tracked period of its column, applies the
pixel's offset and gain trim, and streams 256-bit timestamp beats to the
histogram engine. The top level `kaval_tdc` holds the readout sequencer, four
calibration RAMs, the command parser and the stamp merger, four hardened
`tdc_quadrant` partitions, and the front end `readout_frontend` as a black box.

![top level](runs/kaval_tdc_layout.png)

The design is not signed off. The partition is routed, streamed to GDS and
run through `signoff` in full; its remaining misses are listed in
`signoff/pending`. The top is placed, clocked by its drawn trunk and routed with no router violation, but its antenna stage left 2 of 405 nets after three rounds, so it has no final database, GDS or sign-off run yet. The RTL is frozen at commit 12be263,
with the outline of 2,184.08 x 2,069.92 um.

## Targets and results

Each figure names its run; the run records are in `runs/`. Partition figures
are from `signoff run signoff/tdc_quadrant.toml` on the routed partition
(commit 4823a74, recorded in `runs/signoff.csv`). Figures resting on
the typical-only RAM model or on the front end's own views are estimates.

| target (requirement) | measured | run | status |
| --- | --- | --- | --- |
| clk 75 MHz (13.333 ns) at ss 1.60 V 100 C, 0.4 ns setup uncertainty, 5% derate | partition +0.566 ns, extracted, both modes; top +0.114 ns in flat timing across both levels (top before antenna repair) | partition sign-off; flat timing (`runs/top_route.rst`) | partition met; top open |
| hold at ff with 50 ps uncertainty | partition +0.054 ns; flat -0.029 ns at ff on one input port path | partition sign-off; flat timing (`runs/top_route.rst`) | partition met; top open |
| front-end interface timing at both corners (codes 1.0 to 4.5 ns, select 2.0 ns setup, 0.3 ns hold) | codes hold +0.544 ns, select hold +0.336 ns at ff; codes setup +3.491 ns, select setup +7.026 ns at ss | flat timing on the routed top (estimate: front-end and RAM models) | met, before the top's antenna repair |
| code strobe to timestamp at most 12 cycles | 11 cycles | signoff bench, run `workload` | met |
| frame of 512 reads in 512 cycles | 512 cycles | signoff bench, run `workload` | met |
| partition utilization 54% | 54% at the floorplan, 55.1% with port buffers at placement, 57.5% routed | floorplan check; partition sign-off | met at placement |
| outline near 1.1:1, wider than tall | 2,184.08 x 2,069.92 um (1.055:1), fixed at RTL freeze | top floorplan | met |
| channels between partitions at most 30 um | 26.22 to 27.14 um | floorplan check | met |
| partitions met1 to met4, top met1 to met5 | partition routed on met1 to met4 | floorplan check, partition sign-off routing | met for the partition |
| static IR 3% per rail (1% in a partition, 2% at the top) | partition 0.015% (0.27 mV) | partition sign-off, ir | partition met; top open |
| front end's supply drop at most 2% | not measured: needs the top's IR run | | open |
| scan: full scan, chains of at most about 1,000 flops, flushed | 8 partition chains of 587 to 588 and 8 top chains of 674 to 675 flops; every partition chain flushed on the routed netlist | floorplan check; `make scan-sim-quadrant` | met for the partition |
| no control output unknown after reset (four-state) | FOURSTATE PASS, 982 edges after a 4-edge reset | `make fourstate` (CI) | met |
| testbench, coverage 90%, mutants 26 of 30 and 14 of 20 | 12 runs pass; lines 98.3%, branches 97.2%; mutants 28 of 30 and 18 of 20 | partition sign-off (bench, coverage, mutants) | met |
| gate-level simulation from random starts | fails at 20 ns on an RTL assertion armed by a random reset sample | partition sign-off, gatesim | open, see `signoff/pending` |
| DRC and LVS | partition: no DRC marker, LVS clean (60,496 instances) | partition sign-off | met for the partition |
| size: about 16,000 cells a quadrant, 13,000 at the top | 23,666 and 11,291 synthesized | synthesis | missed: one RLS engine is about 13,000 cells |

## Status

Closed: the specification and interface, the reference model, full-size RTL
of both levels (frozen), the testbench with mutants and coverage in CI, the
constraints of both modes and levels with the partition's port budgets, the
front end's views, scan stitching at both levels with the own chain check and
scan shift simulation, the four-state simulation, the partition's clock tree,
routing, antenna repair and GDS, its timing views (one corner a session), and
its full sign-off run.

Open:
- The partition's three electrical and clock-slew misses (`signoff/pending`),
  for an ECO round on the routed partition (`flow/eco.tcl`, tested on a copy:
  26 slew and 1 capacitance violations to none).
- Gate-level simulation from random starts at both levels (`signoff/pending`).
- The top: antenna repair (2 of 405 nets left after three rounds), the ECO round, GDS, the top's sign-off run, its IR and front-end supply drop, and the scan shift simulation on its final netlist.
- Flat timing ends `FLAT FAIL` on one hold path (-0.029 ns) from an input
  port, whose budget counts from the mean over both levels' registers.

## Documents

| document | contents |
| --- | --- |
| `doc/specification.rst` | function, number formats, pipeline, floorplan, clocking, port budgets, RTL freeze, sizes |
| `doc/interface.rst` | ports, packets, registers, and the outcome where requests meet |
| `doc/design_review.rst` | review findings and the tests that cover them |
| `doc/integration.rst` | integration notes for the chip |
| `runs/` | run table, run records, `signoff.csv` |

## Tools

The project needs the machine's `signoff` command (version 1.6), which is the
sign-off of this project, with Yosys, OpenROAD, Verilator, Icarus Verilog,
KLayout (with its Python module), Python 3 and the sky130A PDK
(sky130_fd_sc_hd and sky130_sram_macros) under `PDK_ROOT`, and the
OpenROAD-flow-scripts platform files under `FLOW_HOME` for the GDS stream.

## Test command

    .ci/run

It runs `make ci`: the reference model's unit tests, `signoff run --only
lock,design,bench,mutants,coverage` on the top level, the two-engine bench
build, the flow of `tdc_quadrant` through placement with its constraint,
macro and supply checks, `signoff run --early` on both levels, the four-state
simulation and its short-reset case, and the floorplan and scan check with
its two refused cases.

## Build

| target | result |
| --- | --- |
| `make quadrant` | `tdc_quadrant` to its routed database, timing report and views |
| `make gds-quadrant`, `make gds-top` | GDS of each level from its final database |
| `make route-top` | `kaval_tdc` through its trunk, tree, balance and routing |
| `make signoff` | both levels from a clean checkout to GDS, `signoff` on each, then the own checks |
| `make -f tb/bench.mk bench` | the testbench on the RTL |
| `make ci` | the CI checks |
