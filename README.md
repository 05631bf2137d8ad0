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

The latest release is 1.1, commit a30bf75 (`runs/release_1_1.rst`); release
1.0 is commit e25515f (`runs/release_1_0.rst`). The main branch holds the
release 1.2 candidate. Its partition was built and signed off in an
integration build, but its top was not signed off, and the two fresh-clone
builds that make a release were not run, so it is not released
(`runs/release_1_2.rst`).

## Release 1.2 candidate

| item | value |
| --- | --- |
| partition | integration build at commit e0f02f3 (views from c427c25), SIGNOFF PASS (28 passed) with release 1.1's port budgets |
| top | three integration builds, none signed off: the first (split gates, branch-level balancing) failed sign-off's clocks check on port skew (0.635 ns against 0.5 ns), and the two with release 1.1's tree stopped in the ECO (one met3 antenna violation after three rounds; with five rounds the layout read -0.122 ns of hold at ss) |
| not run | the two fresh-clone release builds, `make handoff`, flat timing and the budget choice on a candidate top |
| record | `runs/release_1_2.rst` |

Changes since release 1.1, each for an item of the review of release 1.1
(Kaval-TDC design review, R17 to R24):

- Clock trees (R17). Both trees stay as in release 1.1, and the R17 targets
  are missed. At the partition, only trees with a clock gate at every leaf
  met 2.2 ns of insertion (2.160 ns routed), but the trunk to 368 gate copies
  then switched every cycle: 4.96 mW of clock power against 2.80 mW, and
  191 ps of clock slew at tt. At the top, partition pins fed from the trunk,
  gates split into clusters of 64 registers and branch-level balancing gave
  71 to 83 balance buffers against 128 and a mean arrival of 4.32 ns against
  4.9 ns, but 9.11 mW of clock power against 8.28 mW, a port skew of
  0.635 ns against sign-off's 0.5 ns, and -0.250 ns of setup before the ECO
  where release 1.1's tree read +0.616 ns. The trials are in the run record.
- The top's worst path (`ts_ready` into the FIFO entries' gate enables and
  the sequencer's credits). Credits come back a cycle after their beat
  leaves, so `ts_ready` ends at a register beside its port, and the entries'
  gate enables take `ts_ready` at their last gate. The bench passes with the
  strobe-to-timestamp latency at 11 cycles. Two proofs in `make ci` show
  that every entry's enable equals its earlier `fifo_write` term and that
  the FIFO is never written while full with the late credit (run record
  Stamp merger proofs).
- Partition area (R18). Han-Carlson carries, an ABC script with more area
  recovery at a 9 ns target, and setup repair to 0.3 ns at placement bring
  the partition to 53.60% of its core at placement and 56.35% routed
  (run record Quadrant area at placement). Its antennas wait for the antenna
  stage after detailed routing, since the global repair's 751 diodes
  overflowed the incremental route on the new placement, and its ECO turns
  an `and2_0` that abuts an `a32oi_1` into an `and2_1`, since the pair broke
  npc.2.
- Front-end views (R19, R20, R24). The hand-off carries an early (1.0 ns)
  and a late (4.5 ns) view at every corner, read with `-min` and `-max`, and
  the front end's 15 mA in a table; the top constraints add a 10% check-arc
  derate on the row select.
- Partition views (R21) are characterised on sign-off's own extraction, and
  flat timing fails below 0.2 ns of setup at ss or 0.05 ns of hold at ff.
  The top still repairs setup to 0.3 ns before routing and to 0.2 ns in its
  ECO.
- Global route (R22) fails above 70 congested cells at the top.
- Hand-off (R23). The parasitics carry the date of the newest commit that
  changes a build input, an uncommitted tree is refused, the folder is
  checked against its list and checksums, and `make tool-versions` lists the
  tools and the outside files with their hashes.
- The flow reads a setting with its default through one helper,
  `env_value` in `flow/common.tcl`.

Before and after (release 1.1 from its release builds; the candidate from
its integration build, `make figures` and sign-off; insertion as mean late
arrival / spread in ns):

| figure | release 1.1 | release 1.2 candidate |
| --- | --- | --- |
| partition gated registers, ss / ff | 3.076 / 0.548, 1.151 / 0.221 | 3.260 / 0.584, 1.024 / 0.247 |
| partition free registers, ss / ff | 3.135 / 0.435, 1.208 / 0.173 | 3.286 / 0.534, 1.149 / 0.157 |
| partition clock cells | 328 `clkbuf_16`, 2 gates | 329 `clkbuf_16`, 2 gates |
| partition power at tt, clock / total | 2.803 / 9.391 mW | 2.826 / 9.336 mW |
| partition utilization, placement / routed | 54.68% / 57.33% | 53.60% / 56.35% |
| partition setup at ss / hold at ff (sign-off) | +0.477 / +0.058 ns | +0.358 / +0.058 ns |
| top | release 1.1: setup +0.247 ns, hold +0.071 ns, 128 balance buffers, clock power 8.282 mW | not signed off (see above) |

## Release 1.1

| item | value |
| --- | --- |
| commit | a30bf75 |
| run | two fresh clones side by side, `make signoff SIGNOFF_ARGS="-j 4"`, `make handoff`, `make stage-hashes`, `make figures` |
| verdicts | partition SIGNOFF PASS (29 passed), top SIGNOFF PASS (31 passed), `make signoff: every step passed`, `make handoff` passed, in both builds |
| record | `runs/release_1_1.rst` (wall times, verdicts, figures, stage hashes of both builds) |

Changes since release 1.0, each for a finding of the review of release 1.0
(Kaval-TDC design review, R13 to R18):

- Rebuilds repeat. Every step that ends on `optimize_mirroring` (the
  partition's placement and tree, the top's placement and tree) mirrors in
  a session of its own from the saved database, because its ties follow net
  addresses in the session that built the nets. Two trial builds and the two
  release builds agreed at every stage. `make stage-hashes` lists the hashes.
- The ECO tells clock nets by signal type, so a data net driven by a
  `clkbuf` (the `din0[5]` slew of a release 1.0 rebuild) is repaired as
  data, and its last round fails on any slew or capacitance violation of its
  own extraction, which uses sign-off's rules.
- The hand-off takes each level's and mode's constraint list from the
  sign-off configuration and refuses a file whose list differs. The
  partition's shift constraints now carry its budgets.
- The front end's code window is carried at every corner: every view gives
  the late edge (4.5 ns) and both top constraint files derate `u_frontend`'s
  early delays to the early edge, with the 10% margin that sign-off asks of
  a view alike at every corner (window timed from 0.90 to 4.95 ns).
- Port buffers are ordinary buffers: they start at `buf_1` (the top's
  outputs at `buf_4`) and repair resizes them, while delay cells serve hold
  repair alone. The partition filled 54.68% of its core at placement in
  release 1.1 (55.09% with release 1.0's delay cells).
- The top repairs setup to 0.3 ns before routing, because the ECO can only
  size cells. Top setup at ss is +0.247 ns.
- The top's ECO repairs hold to 0.07 ns (the partition's keeps 0.05 ns),
  since 0.05 ns left +0.059 ns, 1 ps under release 1.0's hold. Top hold at
  ff is +0.071 ns.
- The front end counts once in power and IR: its views stated 27 mW that
  sign-off adds from the limits as well, so release 1.0 and the trial build
  counted it twice (153.8 mW at the top; now 126.7 mW, and 0.595% of drop at
  the front end's supply pins in place of 1.144%).
- The partition's budgets were chosen again by the rule on the new top
  layout, and the RLS corner run catches the partition's two surviving
  mutants (30 of 30).

## Targets and results

Figures are from the release 1.1 builds (commit a30bf75,
`runs/release_1_1.rst`), which gave the same figures, unless a row names
another run. The release 1.2 candidate's figures are in its section above.
Figures resting on the typical-only RAM model or on the front end's own
views are estimates.

| target (requirement) | measured | run | status |
| --- | --- | --- | --- |
| clk 75 MHz at ss, 0.4 ns setup uncertainty, 5% derate | partition +0.477 ns (with its budgets); top +0.247 ns | sign-off, both levels | met |
| hold at ff | partition +0.058 ns; top +0.071 ns | sign-off, both levels | met |
| flat timing across both levels, with the top's margins of 0.2 ns setup at ss and 0.05 ns hold at ff | setup +0.151 ns (ss), hold +0.058 ns (ff) | `make flat-timing` on `build/handoff/`, three corners (run at commit f714d24) | not met, setup 0.049 ns under its margin |
| front-end code window, codes valid 1.0 to 4.5 ns after its clock pin, with sign-off's 10% each way | release 1.1, sign-off's margins: setup / hold at ss +2.695 / +0.470 ns, tt +5.158 / +0.619 ns, ff +6.143 / +0.689 ns; the hand-off now times the same (release 1.2 development build: sign-off and hand-off both +2.626 / +0.519 ns at ss), where up to commit cad61c8 it read 0.450 / 0.100 ns kinder | `make flat-timing` (release 1.1), `make frontend-margin` (development build), func (estimate) | met |
| front-end row select, 2.0 ns setup and 0.3 ns hold, with a 10% check derate | release 1.1 with the check derate: setup at ss +7.330 ns, hold at ff +0.163 ns; release 1.2 development build, sign-off and hand-off alike: setup / hold at ss +7.244 / +1.322 ns, ff +9.565 / +0.178 ns | `make flat-timing` (release 1.1), `make frontend-margin` (development build), func (estimate) | met |
| code strobe to timestamp at most 12 cycles | 11 cycles | sign-off bench | met |
| frame of 512 reads in 512 cycles | 512 cycles | sign-off bench | met |
| outline a rectangle near 1.1:1, wider than tall; die-area goal 4,575,500 um2 | 2,184.08 x 2,094.40 um, 1.043:1, 4,574,337 um2 | top sign-off (goals) | met |
| front end 25 um clear of cells on every side | 25.00 um on all four sides inside the core, one hard blockage | `make check-floorplan` | met |
| partition utilization 54% | release 1.1: 54.68% at placement with its port buffers, 57.33% routed; candidate: 53.60% at placement, 56.35% routed (floorplan check window 53 to 54%) | `make check-floorplan`, `make area-quadrant`, partition sign-off | release 1.1 not met; candidate met at placement |
| static IR, 3% per rail summed over the levels | VPWR 0.609%, VGND 0.598% (top 0.595% and 0.584%, partition 0.014%) | `make ir-levels` on both sign-off runs (estimate) | met |
| static IR at the front end's supply pins, 2% | VPWR 0.595%, VGND 0.584% | `make frontend-ir` (estimate) | met |
| clock slew 150 ps at tt | partition 97.5 ps; top 106.2 ps | sign-off clocks | met |
| electrical limits | both levels clean, and the ECO's last round found no violation on its own extraction | sign-off electrical, ECO | met |
| partition port budgets | 14 of 14 groups within the budgets chosen by the rule on this layout, margins at least 0.503 ns (max) and 0.054 ns (min); func `scan_in` paths on two setup cycles, proved | `make check-budgets`, `make check-scan-inputs` | met |
| scan: chains of at most about 1,000 flops, flushed | 8 partition chains of 587 to 588, 40 chains of the top flushed with no mismatch | `make scan-sim` on the final netlists | met |
| four-state: no control output unknown after reset | FOURSTATE PASS | `make fourstate` | met |
| clock gates closed when idle | both faulted gates refused, 12 runs pass | `make -f tb/bench.mk gate-check gate-check-fault` | met |
| coverage 90%, mutants | top: lines 98.4%, branches 97.4%, 29 of 30 and 19 of 20 mutants; partition: 30 of 30 and 18 of 20 | sign-off, both levels | met |
| gate-level simulation from random starts | 24 of 24 at each level | sign-off gatesim | met |
| DRC and LVS | no marker at either level, LVS clean | sign-off | met |
| about 77,000 cells placed | 119,754 placed (top 19,114 and 4 x 25,160), 100,192 logic cells | sign-off placed_cells and all_levels_cells | over the estimate, see below |
| partition size with `RLS_ENGINES` at 1 | 23,666 cells synthesized, 25,160 placed, against 16,000 planned with two engines | synthesis, partition sign-off | planned size corrected from synthesis |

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
| partition abstract, timing models and budgets | `tdc_quadrant.lef`, `tdc_quadrant_<corner>.lib`, its SDC of each mode with the budgets |
| front-end views, a late view (codes at 4.5 ns) and an early view (1.0 ns) at each corner, to be read with `read_liberty -max` and `-min` | `readout_frontend.lef`, `readout_frontend_<corner>.lib`, `readout_frontend_<corner>_early.lib` |
| the front end's supply current, which its views do not state | `readout_frontend_power.csv` |

`make flat-timing` times that folder's netlist, parasitics and constraints
at ss, tt and ff. Every SDC names the sign-off constraint list that it was
resolved from, and `make handoff` fails where that list differs from the
sign-off configuration's (`make handoff-lists-bad`, in CI, shows it refused).
The parasitics carry the date of the newest commit that changes a file the
build reads, so that two builds of one commit, or of commits that differ only
in records, hand over the same files. A tree with uncommitted changes to
those files is refused unless `HANDOFF_DIRTY=1` marks the folder, and
`make handoff` ends by checking the folder against its list and `SHA256SUMS`
(`make handoff-sums-bad`, in CI, shows it refused).

## Status

Closed: specification, RTL (frozen at commit 12be263, then changed at commit
8c5c457 for the top's worst path, with the bench and the clock-gate check
passing), bench with coverage, mutants and the clock-gate check in CI,
constraints, scan and its shift simulations, the four-state simulation, both
levels from RTL to a signed-off GDS in releases 1.0 and 1.1, flat timing on
the hand-off views at three corners, the hand-off folder with its constraint
lists, file list and checksums checked, early and late front-end views and
the front end's current in the hand-off, the partition's views on sign-off's
extraction, a congestion cap at the top's global route, the tool versions
and outside files listed (`make tool-versions`), the integration notes, the
partition's port budgets with the proof of the func-mode `scan_in`
multicycle, a layout that rebuilds byte for byte, releases 1.0 and 1.1, and
the partition at 53.60% of its core, signed off in the release 1.2
integration build.

Open:
- Release 1.2. The top of the candidate was not signed off: with release
  1.1's tree its ECO leaves one met3 antenna violation after three rounds
  (`net10136`, side area ratio 595 against 400), and a fourth round's
  layout was broken. The two fresh-clone release builds were not run.
- The clock targets of review finding R17 (partition insertion at most
  2.2 ns, top at most 3.5 ns, at most 32 balance buffers, 20% less clock
  power at each level). Trees that met the insertion targets moved the clock
  gates to the leaves and raised the clock power; both trees stay as in
  release 1.1 (run record Release 1.2 candidate, Clock trials).
- The partition's port budgets were not chosen again on a new top layout,
  since no top of the candidate was signed off with time left; they are
  release 1.1's.
- The ECO's setup repair still neither inserts nor removes buffers. The
  cause of GRT-0703 is known: on a routed database the session holds no
  global route for a net that keeps its wires, and removing a buffer whose
  pins lie in different gcells joins two such routes, which OpenROAD 26Q2
  refuses and leaves the buffer's input undriven. Routing the changed nets
  after the edits cured it on release 1.0's top but crashed the repair on
  another database (`addDirtyNet`), so it was taken back.

Weaknesses:
- Flat setup of release 1.1 is +0.151 ns at ss, under the top's 0.2 ns
  margin, so `make flat-timing` fails on that hand-off. The path runs from
  `scan_in[32]` into `u_quadrant_3`, where the partition's view gives
  0.16 ns more setup credit than the flat path through the same pin (run
  record Partition views on sign-off's extraction). No top of the candidate
  was signed off to show whether the gap remains.
- The top's global route allows 70 congested cells and fails above. The
  cells lie over and beside `u_calibration_ram_3`'s port-1 pins, at the
  RAMs' north edges and at the front end's west end (run record Top
  congestion at global route).
- The top's ECO left one met3 antenna violation through three antenna
  rounds with either setup margin (0.3 and 0.2 ns), and a fourth round's
  layout came out with -0.122 ns of hold at ss and 0.78 pF on front-end code
  nets; the cause was not found.
- The top's mutant check catches 28 of 30 on the candidate's RTL: survivor
  13 inverts the reset term of the capture gate's enable and survivor 15 a
  partition gate's test enable, both of which change only when a gate opens.
  No port shows either, and the gate check refuses both
  (`make survivor-capture-reset`, and `gate-check-fault` for a fault of
  survivor 15's kind).
- The front end's window is timed 10% wider on each side than the
  specification's (0.90 to 4.95 ns) in sign-off, since sign-off takes views
  that are alike at every corner as typical-only. The hand-off's views and
  constraints carry the specification's 1.0 and 4.5 ns.
- Port buffers are sized by repair on placement estimates: one partition
  input (`buf_1` on a `cfg_` net with 12 antenna diodes) broke the slew
  limit at routing and was mended by the ECO.
- The ECO turns an `and2_0` that abuts an `a32oi_1` into an `and2_1`
  (npc.2); other abutting pairs that break npc.2 are found only by
  sign-off's DRC.
- Building a pin's centre point is written three times in the flow, and the
  ECO's capacitance step builds by hand what `insert_buffer` does.
- Sign-off's IR gives each RAM 6.3 mA, the limits' macro_mw of 7.2 mW on top
  of the 4.17 mW that the RAM's view states, which errs on the safe side for
  the drop and overstates the RAMs' power.

Limits that misstate the requirements: the lock's `cells` limits (26,000 at
the top, 32,000 in the partition) are twice the requirements' estimates of
13,000 and 16,000; and its RAM power of 7.2 mW, which sign-off adds to the
RAM view's own, gives each RAM 6.3 mA where the requirements say to use
4 mA.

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
its short-reset case, the floorplan and scan check with its refused cases,
the stamp merger's two proofs with their refused cases, and the refused
cases of the IR checks, of the `scan_in` proof, of the
congestion cap, of the hand-off's constraint lists and checksums and of the
tool-version list.

## Build

| target | result |
| --- | --- |
| `make quadrant` | `tdc_quadrant` to its routed database, timing report and views |
| `make gds-quadrant`, `make gds-top` | GDS of each level from its final database |
| `make handoff` | the hand-off folder `build/handoff/` from both levels' final databases and sign-off runs |
| `make flat-timing` | flat timing of the hand-off folder's netlist, parasitics and constraints |
| `make frontend-margin` | the hand-off's front-end paths in flat timing against the top's sign-off slack report, endpoint by endpoint |
| `make handoff-bad`, `make handoff-sums-bad`, `make flat-timing-bad`, `make flat-timing-early-bad`, `make flat-margin-bad`, `make frontend-margin-bad` | the refused cases of the hand-off and flat-timing checks |
| `make area-quadrant`, `make area-final-quadrant` | the partition's cell area by origin at placement and in the final layout (`area-breakdown-bad` shows a wrong netlist refused) |
| `make congestion-cap-bad` | the top's congestion cap refusing release 1.1's report under a lower cap |
| `make route-top` | `kaval_tdc` through its trunk, tree, balance and routing |
| `make signoff` | both levels from a clean checkout to GDS, `signoff` on each, then the own checks |
| `make check-budgets` | the quadrant's port budgets against the outside delays measured on the signed-off top |
| `make check-scan-inputs` | the proof of the func-mode `scan_in` multicycle on the quadrant's final netlist (`check-scan-inputs-bad` shows two cases refused) |
| `make -f tb/bench.mk bench` | the testbench on the RTL |
| `make -f tb/bench.mk gate-check` | the testbench's runs with every clock gate held to its closing rule (`gate-check-fault` shows two faults refused) |
| `make ci-proofs` | the stamp merger's entry enables against the merger before the late credit, and its FIFO bound with the late credit (`proof-entry-enable-bad` and `proof-credit-bound-bad` show two changes refused) |
| `make survivor-capture-reset` | the top's mutant survivor 13 in a copy of the RTL, passing the workload at the ports and refused by the gate check (`survivor-capture-reset-bad` shows the design's own enable refused as a survivor) |
| `make stage-hashes` | SHA-256 of every stage's result of both levels and of the hand-off folder, after `make tool-versions` |
| `make tool-versions` | tool versions and the SHA-256 of the kit and tool files that the flow reads, in `build/tool_versions.txt` (`tool-versions-bad` shows two cases refused) |
| `make figures` | port groups' delays, clock insertion and power by group, for both levels |
| `make ci` | the CI checks |
