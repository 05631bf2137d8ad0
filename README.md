# Kaval-TDC

Kaval-TDC is the time-to-digital decoding and period-tracking block of a
64 x 64 SPAD flash lidar receiver, on sky130_fd_sc_hd at 75 MHz. It reads the
front end's ring-oscillator snapshots eight pixels a cycle, decodes each into a
raw code, scales it by the RLS-tracked period of its column, applies the
pixel's offset and gain trim, and streams 256-bit timestamp beats to the
histogram engine. The top level `kaval_tdc` holds the readout sequencer, four
calibration RAMs, the command parser and the stamp merger, four hardened
`tdc_quadrant` partitions, and the front end `readout_frontend` as a black box.

![top level, final layout](runs/kaval_tdc_layout.png)

Release 1.0 is commit e25515f: from a fresh clone with an empty build
folder, `make signoff SIGNOFF_ARGS="-j 8"` built both levels from RTL to GDS,
signed each off with `signoff` (SIGNOFF PASS, 29 passed on the partition
`tdc_quadrant`, 31 passed on the top `kaval_tdc`) and ran every own check,
and `make handoff` wrote the hand-off folder (`runs/release_1_0.rst`, third
and fourth release builds). The top is its seventh layout, which keeps 25 um
clear of cells on every side of the front end inside a die of
2,184.08 x 2,094.40 um.

## Release 1.0

| item | value |
| --- | --- |
| commit | e25515f |
| run | fresh clone, empty build folder, `make signoff SIGNOFF_ARGS="-j 8"` (6,494 s) then `make handoff` (223 s), from 17:20 UTC |
| verdicts | partition SIGNOFF PASS (29 passed), top SIGNOFF PASS (31 passed), `make signoff: every step passed`, `make handoff` passed |
| record | `runs/release_1_0.rst` (wall time of each level, verdicts, figures) |

The top's placement now repeats (commit e25515f, `runs/top_place.rst`), but
its tree step mirrors in the session that built the tree and ties at random
the same way: a later build (commit 08d1c43, with budgets chosen again on
the seventh layout) mirrored one balance buffer the other way, and its top
then failed sign-off on one RAM input's slew (0.875 ns against 0.75 ns) and
the re-chosen `cfg_` minimum budget (0.136 ns against 0.15 ns). Those budgets
were taken back (commit 0ce9f9c); the tree step's two-session fix was shown
in scratch runs and is not in the flow. A rebuild of the release from its
commit gives the released layout only where the tree's tie falls as it did.

## Targets and results

Figures are from the release 1.0 build (commit e25515f, the fourth release
build in `runs/release_1_0.rst`; the top's figures equal the seventh run's in
`runs/top_signoff.rst`, whose databases it gave byte for byte). Figures resting on the typical-only RAM model or on
the front end's own views are estimates.

| target (requirement) | measured | run | status |
| --- | --- | --- | --- |
| clk 75 MHz at ss, 0.4 ns setup uncertainty, 5% derate | partition +0.566 ns (with measured budgets); top +0.113 ns | sign-off, both levels | met |
| hold at ff | partition +0.054 ns; top +0.060 ns | sign-off, both levels | met |
| flat timing across both levels | setup +0.113 ns (ss), hold +0.054 ns (ff) | `make flat-timing` on `build/handoff/` | met |
| front-end code window, codes valid 1.0 to 4.5 ns after its clock pin | ss: setup +2.767 ns, hold +0.311 ns; ff: setup +6.478 ns, hold +0.677 ns | `make flat-timing` (estimate) | met |
| front-end row select, 2.0 ns setup and 0.3 ns hold | ss: setup +7.579 ns, hold +1.525 ns; ff: setup +9.811 ns, hold +0.262 ns | `make flat-timing` (estimate) | met |
| code strobe to timestamp at most 12 cycles | 11 cycles | sign-off bench | met |
| frame of 512 reads in 512 cycles | 512 cycles | sign-off bench | met |
| outline a rectangle near 1.1:1, wider than tall; die-area goal 4,575,500 um2 | 2,184.08 x 2,094.40 um, 1.043:1, 4,574,337 um2 | top sign-off (goals) | met |
| front end 25 um clear of cells on every side | 25.00 um on all four sides inside the core, one hard blockage | `make check-floorplan` | met |
| partition utilization 54% | 55.1% at the floorplan with port buffers, 57.6% routed | floorplan check, partition sign-off | met at placement |
| static IR, 3% per rail summed over the levels | VPWR 1.159%, VGND 1.138% (top 1.144% and 1.123%, partition 0.015%) | `make ir-levels` on both sign-off runs (estimate) | met |
| static IR at the front end's supply pins, 2% | VPWR 1.144%, VGND 1.123% | `make frontend-ir` (estimate) | met |
| clock slew 150 ps at tt | partition 94.9 ps; top 102.5 ps | sign-off clocks | met |
| electrical limits | both levels clean; top worst capacitance 24.3 of 27.56 fF | sign-off electrical | met |
| partition port budgets | 14 of 14 groups within the budgets chosen on the sixth layout; margins on the released layout at least 0.006 ns (max, `stamp_`, under the rule's 0.5 ns) and 0.061 ns (min); func `scan_in` paths on two setup cycles, proved | `make check-budgets`, `make check-scan-inputs` | met |
| scan: chains of at most about 1,000 flops, flushed | 8 partition chains of 587 to 588, 40 chains of the top flushed with no mismatch | `make scan-sim` on the final netlists | met |
| four-state: no control output unknown after reset | FOURSTATE PASS | `make fourstate` | met |
| clock gates closed when idle | both faulted gates refused, 12 runs pass | `make -f tb/bench.mk gate-check gate-check-fault` | met |
| coverage 90%, mutants | top: lines 98.4%, branches 97.4%, 29 of 30 and 19 of 20 mutants | top sign-off | met |
| gate-level simulation from random starts | 22 of 22 (partition), 24 of 24 (top) | sign-off gatesim | met |
| DRC and LVS | no marker at either level; LVS clean (the top compared 110,723 instances) | sign-off | met |
| about 77,000 cells placed | 121,123 placed (top 20,763 and 4 x 25,090), 100,192 logic cells | sign-off placed_cells and all_levels_cells | over the estimate, see below |
| partition size with `RLS_ENGINES` at 1 | 23,666 cells synthesized, 25,090 placed, against 16,000 planned with two engines | synthesis, partition sign-off | planned size corrected from synthesis |

The requirements' estimate of 16,000 cells a partition was made for two RLS
engines. Trial synthesis gave 23,666 cells with one engine, so the plan
takes one engine (each column then updates every second frame) and the
partition's size is the synthesized one (Kaval-TDC specification, Sizes).
The whole design's cell count follows from it and is not a miss of the
layout.

## Hand-off views

`make handoff` writes `build/handoff/` from both levels' final databases and
their sign-off runs (Kaval-TDC integration notes, Hand-off views):

| view | files |
| --- | --- |
| top GDS, with the partitions' and the RAMs' layouts merged and the front end as an empty cell | `kaval_tdc.gds` |
| top abstract and timing models at ss, tt and ff | `kaval_tdc.lef`, `kaval_tdc_<corner>.lib` |
| one gate-level netlist of both levels | `kaval_tdc.v` |
| parasitics of each level at each corner | `kaval_tdc_<corner>.spef`, `tdc_quadrant_<corner>.spef` |
| constraints of each mode for each level, port delays as numbers | `kaval_tdc.<mode>.<corner>.sdc`, `tdc_quadrant.<mode>.<corner>.sdc` |
| partition abstract, timing models and budgets | `tdc_quadrant.lef`, `tdc_quadrant_<corner>.lib`, its `func` SDC with the budgets |
| front-end views | `readout_frontend.lef`, `readout_frontend_<corner>.lib` |

`make flat-timing` times that folder's netlist, parasitics and constraints.

## Status

Closed: specification, RTL (frozen at commit 12be263), bench with coverage,
mutants and the clock-gate check in CI, constraints, scan and its shift
simulations, the four-state simulation, both levels from RTL to a signed-off
GDS (`runs/quadrant_signoff.rst`; `runs/top_signoff.rst`, seventh run), flat
timing on the hand-off views, the hand-off folder, the integration notes,
the partition's port budgets with the proof of the func-mode `scan_in`
multicycle, a top placement that repeats, and release 1.0.

Open: the tree step's mirroring tie (above), and budgets with the rule's
margins on the released layout: `stamp_` keeps 0.006 ns of its 0.5 ns, and
five more maximum margins lie between 0.333 and 0.454 ns.

Weaknesses:
- Setup at the top is +0.113 ns at ss, on `ts_ready` to the FIFO entries'
  clock-gate copies, under the ECO's 0.2 ns margin; the ECO's setup repair
  neither inserts nor removes buffers. Hold at ff is +0.060 ns at the top
  and +0.054 ns in the partition.
- The ECO's setup repair skips buffer removal, which stopped with GRT-0703
  on a routed database; the cause inside the incremental global router is
  not known beyond that.
- The ECO judges its repairs on placement parasitics for the nets that it
  routes again, so a round's own estimate and its extraction differ (round 1
  of the seventh layout: -0.177 to -0.072 ns).
- The top's tree step mirrors in the session that built the tree; one tie
  went either way between builds (`runs/top_place.rst`).
- The partition's placement still mirrors in the session that placed it,
  which is exposed to the same address-ordered tie as the top was. It came
  out byte-identical in the main build and in every release build; mirroring
  in a session of its own would change one cell and with it the signed-off
  partition.
- The two clock-gate mutants survive sign-off's mutant check; the bench
  cannot reach inside the flattened mutant build, so `gate-check` in CI
  refuses them instead (`runs/bench_and_mutants.rst`).
- The quadrant keeps the delay-cell port buffers (clkdlybuf4s15_1). Building
  a pin's centre point is written three times in the flow, and the ECO's
  capacitance step builds by hand what `insert_buffer` does.
- The partition's Liberty views are characterized on the flow's extraction,
  the top's hand-off views on sign-off's (0.6% more resistance, 7 ps of flat
  slack at most).

Limit that misstates the requirements: the lock's `cells` limits (26,000 at
the top, 32,000 in the partition) are twice the requirements' estimates of
13,000 and 16,000.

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
The port-budget check reads the budget SDC through Python's tkinter (Debian
package python3-tk).

## Test command

    .ci/run

It runs `make ci`: the reference model's unit tests, `signoff run --only
lock,design,bench,mutants,coverage` on the top level, the two-engine bench
build, the clock-gate check with its two refused faults, the flow of
`tdc_quadrant` through placement with its constraint, macro and supply
checks, `signoff run --early` on both levels, the four-state simulation and
its short-reset case, the floorplan and scan check with its two refused
cases, and the refused cases of the IR checks and of the `scan_in` proof.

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
| `make check-scan-inputs` | the proof of the func-mode `scan_in` multicycle on the quadrant's final netlist (`check-scan-inputs-bad` shows two cases refused) |
| `make -f tb/bench.mk bench` | the testbench on the RTL |
| `make -f tb/bench.mk gate-check` | the testbench's runs with every clock gate held to its closing rule (`gate-check-fault` shows two faults refused) |
| `make ci` | the CI checks |
