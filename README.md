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

Both levels are signed off. The partition `tdc_quadrant`: `signoff run
signoff/tdc_quadrant.toml` ended SIGNOFF PASS with 27 checks passed, on a
layout rebuilt from a clean build folder (flow at commit 388e5ad; its ECO,
views and GDS run again at 9e2344d came out byte-identical; its recorded
figures equal those first recorded in commit e2b86ad). The
top `kaval_tdc`: its fifth layout (flow at commit 42992d9, rebuilt from a
clean build folder) ended SIGNOFF PASS with 30 checks passed in `signoff
run signoff/kaval_tdc.toml` (recorded in `runs/signoff.csv`; 31 passed
with `--release`), with setup
+0.201 ns at ss and hold +0.050 ns at ff; `signoff/pending` is empty.
With the flow at commit b6a51ee, both levels' ECO rounds, views and GDS
were run again and came out byte-identical to the signed-off ones. Flat
timing passed (FLAT PASS), and on the hand-off folder it reads the same
setup as sign-off, +0.201 ns at ss (run record Hand-off views). The RTL is frozen at commit 12be263, with the
outline of 2,184.08 x 2,069.92 um.

## Targets and results

Each figure names its run; the run records are in `runs/`. Partition figures
are from its sign-off run on the flow at 388e5ad (the same figures as
recorded in commit e2b86ad); top figures from the top's fifth sign-off run
(flow at 42992d9, recorded in `runs/signoff.csv`).
Figures resting on the typical-only RAM model or on the front end's own
views are estimates.

| target (requirement) | measured | run | status |
| --- | --- | --- | --- |
| clk 75 MHz at ss, 0.4 ns setup uncertainty, 5% derate | partition +0.566 ns; top +0.201 ns, scan outputs +0.958 ns | sign-off, both levels | met |
| hold at ff | partition +0.054 ns; top +0.050 ns | sign-off, both levels | met |
| front-end interface at both corners | code window hold +0.361 ns (ss), +0.702 ns (ff); select hold +0.217 ns (ff); setups met | `make flat-timing` on the fifth layout (estimate) | met |
| code strobe to timestamp at most 12 cycles | 11 cycles | sign-off bench | met |
| frame of 512 reads in 512 cycles | 512 cycles | sign-off bench | met |
| partition utilization 54% | 54% at the floorplan, 57.5% routed | floorplan check, partition sign-off | met at placement |
| outline near 1.1:1, wider than tall | 2,184.08 x 2,069.92 um (1.055:1) | top floorplan | met |
| static IR (1% partition, 2% top, front end 2%) | partition 0.015%; top 1.194% at the front end's pin | sign-off ir, both levels; `make frontend-ir` | met |
| clock slew 150 ps at tt | partition 94.9 ps; top 101.8 ps | sign-off clocks | met |
| electrical limits | both levels clean; top worst slew 0.571 ns at ss (limit 0.75), capacitance 23.2 of 27.56 fF | sign-off electrical | met |
| scan: chains of at most about 1,000 flops, flushed | 8 partition chains of 587 to 588, 40 chains of the top flushed with no mismatch | `make scan-sim-quadrant`, `make -f tb/sim.mk scan-sim-top` (final netlists) | met |
| four-state: no control output unknown after reset | FOURSTATE PASS | `make fourstate` (CI) | met |
| coverage 90%, mutants | lines 97.5%, branches 95.7%; 28 of 30 and 18 of 20 | partition sign-off | met |
| gate-level simulation from random starts | 22 of 22 (partition), 24 of 24 (top) | sign-off gatesim | met |
| DRC and LVS | no marker at either level; LVS clean (60,497 and 109,558 instances) | sign-off | met |
| size: about 16,000 cells a quadrant, 13,000 at the top | 23,666 and 11,291 synthesized | synthesis | missed: one RLS engine is about 13,000 cells |

## Status

Closed: specification, RTL (frozen), bench with coverage and mutants in CI,
constraints, scan and its shift simulations at both levels, the four-state
simulation, flat timing (FLAT PASS on the top's fifth layout, and on its
hand-off folder), and both
levels from RTL to a signed-off GDS (SIGNOFF PASS at each;
`runs/quadrant_signoff.rst`, `runs/top_signoff.rst`, fifth run).

Open: nothing in `signoff/pending`. The quadrant's sign-off now reads port
budgets measured on the top's fifth layout (Kaval-TDC specification,
Partition port budgets). With them its timing check passed on the
signed-off quadrant, with setup +0.092 ns at ss and hold +0.025 ns at ff on
`cal_data[17]`. The whole sign-off of the quadrant has not been run with
them yet.

Weaknesses:
- The top's margins are thin at the fast corner: hold +0.050 ns (flat
  timing agrees, +0.050 ns), on a FIFO entry's data pin.
- The partition's hand-off constraints wait for its port budget file
  (`constraints/tdc_quadrant.budget.sdc`), so `make handoff` fails until it
  is written; the rest of the hand-off folder and flat timing do not need it.
- The ECO judges its repairs on placement parasitics for the nets that it
  routes again: round 1 read +0.215 ns in its own session and the next
  round, from the same extraction in a fresh session, +0.156 ns.
- The ECO's placement and connection snapshots are keyed by instance name
  and are taken before the routed-slew step removes diodes and renames the
  highest-numbered ones into the gaps, so each renamed diode counts as a
  moved cell: it is left unlocked in legalization and its net is routed
  again (in round 1, 80 cells and 96 nets counted, against 38 and 80 with no
  diode removal in a scratch run). Mending it changes the layout, so it
  waits for the next layout run.
- The quadrant's ports keep buffer_ports' delay cell (clkdlybuf4s15_1); only
  the top's outputs were changed.
- Building a pin's centre point is written three times in the flow (the
  leaf split, the ECO's routed-slew step, the clock-gate copies), and the
  ECO's capacitance step builds by hand what `insert_buffer` does.
- `make` runs that overlap race on the stages' signature files; run one at
  a time.

## Documents

| document | contents |
| --- | --- |
| `doc/specification.rst` | function, number formats, pipeline, floorplan, clocking, port budgets, RTL freeze, sizes |
| `doc/interface.rst` | ports, packets, registers, and the outcome where requests meet |
| `doc/design_review.rst` | review findings and the tests that cover them |
| `doc/integration.rst` | integration notes for the chip |
| `runs/` | run table, run records, `signoff.csv` |

## Tools

The project needs the machine's `signoff` command (version 1.6d), which is the
sign-off of this project, with Yosys, OpenROAD, Verilator, Icarus Verilog,
KLayout (with its Python module), Python 3 and the sky130A PDK
(sky130_fd_sc_hd and sky130_sram_macros) under `PDK_ROOT`, and the
OpenROAD-flow-scripts platform files under `FLOW_HOME` for the GDS stream.

## Test command

    .ci/run

It runs `make ci`: the reference model's unit tests, `signoff run --only
lock,design,bench,mutants,coverage` on the top level, the two-engine bench
build, the clock-gate check with its two refused faults, the flow of
`tdc_quadrant` through placement with its constraint, macro and supply
checks, `signoff run --early` on both levels, the four-state simulation and
its short-reset case, and the floorplan and scan check with its two refused
cases.

## Build

| target | result |
| --- | --- |
| `make quadrant` | `tdc_quadrant` to its routed database, timing report and views |
| `make gds-quadrant`, `make gds-top` | GDS of each level from its final database |
| `make handoff` | the hand-off folder `build/handoff/` from both levels' final databases and sign-off runs |
| `make flat-timing` | flat timing of the hand-off folder's netlist, parasitics and constraints |
| `make handoff-bad`, `make flat-timing-bad` | the refused cases of the hand-off and flat-timing checks |
| `make route-top` | `kaval_tdc` through its trunk, tree, balance and routing |
| `make signoff` | both levels from a clean checkout to GDS, `signoff` on each, then the own checks |
| `make check-budgets` | the quadrant's port budgets against the outside delays measured on the signed-off top |
| `make -f tb/bench.mk bench` | the testbench on the RTL |
| `make -f tb/bench.mk gate-check` | the testbench's runs with every clock gate held to its closing rule (`gate-check-fault` shows two faults refused) |
| `make ci` | the CI checks |
