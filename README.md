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

The latest release is 1.3.1, commit b0093c3 (`runs/release_1_3_1.rst`):
release 1.3 with the command link's reset fix, for which the top was laid
out again from its RTL, and ECO 1 made in contacts and metal on spare cells
of the partition, whose sources and layout are release 1.3's. Release 1.3 is
commit 39bd5f1 (`runs/release_1_3.rst`), release 1.2 commit 61ab752
(`runs/release_1_2.rst`), release 1.1 commit a30bf75 and release 1.0 commit
e25515f.

## Since release 1.3.1

Not released; release 1.3.1 stays the released design. The flow of both
levels changed after 50ebb4d for the antenna rule, and both levels were laid
out again and signed off with ECO 1, in a fresh clone whose `build/` is a
plain folder of the checkout (below). Runs are in `runs/antennas.rst`.

- ECO 1's copy of the sources (`build/eco1/src`) is patched wherever the
  build folder lies, a plain folder of the checkout included: git's search
  for a repository stops at the copy, every file that the patch names must
  then differ from the repository's, and `eco1-applied-bad` (in
  `eco1-bad` and in CI) refuses an unpatched copy.
- The flow reads `build/kit/sky130_fd_sc_hd.lef`, a run-time copy of the
  kit's cell LEF whose diode states its diffusion and no gate area
  (`flow/kit_views.py`; `kit-views-bad`, in CI, refuses a kit LEF whose
  diode states none). The partition's antenna stage then counts each diode
  by its diffusion alone and puts 1,021 diodes.
- Each input pin of the partition's abstract, and of the top's hand-off
  abstract, states the largest gate area at which any wire outside that
  passes the antenna check against it keeps the whole net, the level's own
  wire and gates behind the pin included, within the technology LEF's
  limit, and at most 0.06 um2 (`flow/pin_antenna.py`). In the partition 22
  of the 190 pins state less than 0.06 um2, the least 0.0302 um2
  (`cal_data[2]`), and in the top's 2 of its 78, the least 0.0538 um2
  (`cmd_data[22]`). The RAM's input pins state theirs from what lies behind
  them in the kit's GDS (`flow/macro_pin_antenna.py`); none comes below
  0.06 um2, so its view is unchanged.
- Antennas are measured on the flat GDS of each level and of ECO 1's, with
  the partitions' and the RAMs' own metal and gates (`make gds-antenna`,
  `make eco1-gds-antenna`, `flow/gds_antenna.py`, with KLayout's netter and
  the technology LEF's rules). On release 1.3.1's partition flow it finds 11
  nets over the limit, `net1607` at 5,235 against 2,952 on met4.
- At the top, each macro input pin driven from more than 300 um gets a
  `buf_8` beside the macro's edge ahead of the tree step's repair (572
  pins). The antenna stage buffers the macro pins that still break the rule
  before its diode rounds, and every other non-clock pin that the diode
  rounds leave; the diode rounds' repair may leave congested cells for the
  detailed router, the macro buffers' wires lose dont_touch there, and a
  detailed route of the stage that ends with violations routes their nets
  again, twice at most.
- The top's last ECO round sizes up the buffers on the worst path to each
  partition input that comes within 0.05 ns of its budget, as measured on
  the round's source at ss by `scripts/port_budgets.tcl`.
- The top's spare groups keep out of the recorded congestion spots.

| item | value |
| --- | --- |
| run | a fresh clone of 44b7a12 with `build/` a plain folder of the checkout (r2): `make signoff`, which laid out both levels and failed three steps (the top's and ECO 1's top sign-off on `record`, `make check-budgets` on the fourth partition's `rst_n`, `runs/antennas.rst`); brought to cf3047b, which changes the top's last ECO round, `make layouts`, `signoff run --record` of the top and of ECO 1's top, and brought to 06b9c57, which changes records and documents alone (`runs/signoff.csv` among them), `make signoff`, then `make handoff` (36 files, checked against `SHA256SUMS`), `make stage-hashes` and `make figures`. The commits after 06b9c57 change documents and the CI target's list alone |
| layouts | partition `6_final.odb` MD5 dd5413b6..., as in the development builds since 20254f2; top `6_final.odb` 7910af84... |
| verdicts | at 06b9c57: partition SIGNOFF PASS (29 passed), top SIGNOFF PASS (31 passed), with ECO 1 partition SIGNOFF PASS (30 passed) and top SIGNOFF PASS (32 passed); `make signoff: every step passed`, every own check and `eco1-signoff: every step passed` among them |
| antennas on the GDS | 0 violations at each level and on ECO 1's partition and top (`make gds-antenna`, `make eco1-gds-antenna`) |

| figure | release 1.3.1 with ECO 1 | main line, before ECO 1 | main line with ECO 1 |
| --- | --- | --- | --- |
| partition cells placed / diodes | 23,867 / not counted here | 24,270 / 1,021 | the same layout, 39 spares used |
| top cells placed / macro-input buffers / diodes | 19,165 / none | 19,717 / 572 / 1,369 | the same layout |
| setup at ss / hold at ff, partition (sign-off) | +0.345 / +0.066 ns | +0.348 / +0.060 ns | +0.346 / +0.060 ns |
| setup at ss / hold at ff, top (sign-off) | +0.241 / +0.070 ns | +0.237 / +0.075 ns | +0.237 / +0.075 ns |
| setup at ss / hold at ff, flat on the hand-off | +0.241 / +0.066 ns | +0.237 / +0.060 ns | +0.237 / +0.060 ns |
| power at tt, partition / top (sign-off) | 9.338 / 126.340 mW | 9.348 / 126.652 mW | 9.349 / 126.657 mW |
| IR summed over the levels, VPWR / VGND | 0.609% / 0.598% | 0.609% / 0.598% | 0.609% / 0.598% |
| port budgets, least margin max / min | 0.056 / 0.092 ns (before ECO 1) | 0.141 / 0.096 ns | not run |

## Release 1.3.1

| item | value |
| --- | --- |
| commit | b0093c3 |
| run | two fresh clones of 908d8d3 side by side, `make layouts`; then each checked out at b0093c3, which changes no file that the layout stages read, and `make signoff SIGNOFF_ARGS="-j 4"`, `make handoff`, `make stage-hashes`, `make figures` |
| verdicts | partition SIGNOFF PASS (29 passed) and top SIGNOFF PASS (31 passed) before ECO 1, and with it partition SIGNOFF PASS (30 passed) and top SIGNOFF PASS (32 passed), in both builds; `make signoff: every step passed` (every own check, and `eco1-signoff: every step passed`) in both; `make handoff`, `make stage-hashes` and `make figures` passed in both; every stage's result, both hand-off folders (36 files each) and the tool list byte-identical (108 hashes) |
| record | `runs/release_1_3_1.rst`; the runs behind the changes in `runs/command_ready_reset.rst` and `runs/eco_1_groups.rst` |

Changes since release 1.3:

- The command link takes no word at the edge at which the top's reset acts.
  `cmd_ready` now drops one edge ahead of the reset, from the first
  register of `rst_n`, so it is low when sampled at the third edge with
  `rst_n` low. The top was laid out again from this RTL. The partition's
  sources and flow did not change, and its layout is release 1.3's byte for
  byte.
- ECO 1 drops an RLS update whose prediction error is at either limit
  (Kaval-TDC specification, ECO 1). `eco/eco1_layout.py` makes it on 39
  spare cells of the partition's RLS region, in contacts and metal, and
  `eco/eco1.patch` changes a copy of the sources for its bench and its
  equivalence reference. Both levels are signed off with the ECO's own
  configurations (`signoff/eco1/`), and the hand-off of the changed design
  is `build/eco1/handoff/`. The first trial of the layout script, whose
  spare choice broke the electrical and antenna limits, ran at commit
  e082127 (`runs/eco_1.rst`).
- `make signoff` lays out both levels, then runs the design's sign-off and
  own checks beside ECO 1's steps (`make eco1-signoff`): the ECO's model,
  bench and mutant checks, its layout check, both ECO sign-offs, the top's
  ECO stage, the ECO's hand-off, and flat timing, front-end margins, IR and
  the views' agreement on that hand-off.
- The documents give the reset edges of `cmd_ready` and `ts_valid`, the
  rate and wait of calibration words, one definition of the frame start,
  an `ACQ_WINDOW` of 0 and the front end after a reset.

Before and after (release 1.3 from its release builds, release 1.3.1 from
its release builds; the ECO's figures are those of the design handed off):

| figure | release 1.3 | release 1.3.1, before ECO 1 | release 1.3.1 with ECO 1 |
| --- | --- | --- | --- |
| partition cells placed / spares used | 23,867 / 0 of 165 | the same layout | the same cells / 39 of 165 |
| top cells placed / synthesized | 19,104 / 11,077 | 19,165 / 11,199 | the same layout |
| setup at ss / hold at ff, partition (sign-off) | +0.346 / +0.067 ns | +0.346 / +0.067 ns | +0.345 / +0.066 ns |
| setup at ss / hold at ff, top (sign-off) | +0.308 / +0.073 ns | +0.241 / +0.070 ns | +0.241 / +0.070 ns |
| setup at ss / hold at ff, flat on the hand-off | +0.308 / +0.067 ns | +0.241 / +0.067 ns | +0.241 / +0.066 ns |
| views' gap, view minus flat, ss setup | -12 to +5 ps | -12 to +5 ps | -12 to +5 ps |
| power at tt, partition / top (sign-off) | 9.337 / 126.293 mW | 9.337 / 126.336 mW | 9.338 / 126.340 mW |
| IR summed over the levels, VPWR / VGND | 0.609% / 0.598% | 0.609% / 0.598% | 0.609% / 0.598% |
| congestion, first route: RAM north edges, front end, RAM3 port 1, elsewhere, worst cell | 20, 2, 0, 1 cells, 3 tracks | 22, 0, 0, 2 cells, 1 track | the same layout |
| top ECO: setup at ss before / after the first round | -0.184 / +0.020 ns | +0.236 / +0.238 ns | not rerun |

## Release 1.3

| item | value |
| --- | --- |
| commit | 39bd5f1 |
| run | two fresh clones side by side, `make signoff SIGNOFF_ARGS="-j 4"`, `make handoff`, `make stage-hashes`, `make figures` |
| verdicts | partition SIGNOFF PASS (29 passed) and top SIGNOFF PASS (31 passed) in both builds; `make signoff: every step passed` (every own check, `views-agreement` included), `make handoff`, `make stage-hashes` and `make figures` passed in both; every stage's result (67 hashes) and the hand-off folder (36 files) byte-identical |
| record | `runs/release_1_3.rst` (wall times, verdicts, figures, the first builds at ea09792 that stopped at the top's congestion cap) |

Changes since release 1.2, each for a finding of the review of release 1.2
(Kaval-TDC design review, R31 to R35):

- Partition views (R31) hold setup and hold arcs as tables over the clock
  and data pins' slews, and clock-to-output arcs over clock slew and load,
  so that the top's timer takes the slews that its layout gives. The
  agreement check takes the five worst paths of every port group in each
  direction.
- Budgets (R32) stand in one table, from which one generator writes the
  budget SDC's lines, the sign-off port entries and the specification's
  table, checked in CI; each group's sign-off entry now binds its ports.
- ECO (R33): a round repairs slack under its margins and the last round
  fails below them; the partition's rounds read the budget SDC and repair
  hold to 0.06 ns and capacitance to 3% under each limit.
- Congestion (R34): caps by the stated rule from release 1.3's top and
  three placements of it, and a missing report passes only on its route's
  own zero overflow.
- Spare cells (R35): 11 groups of 15 in each level (1,073.5 um2), spread
  over the lanes and the RLS engine in the partition and over the capture
  band, the sequencer and the merger band at the top.

Before and after (release 1.2 from its release builds; release 1.3 from its
release builds; ECO 1 from its trial on release 1.3's partition, not signed
off):

| figure | release 1.2 | release 1.3 | ECO 1 trial |
| --- | --- | --- | --- |
| partition cells placed / spares | 23,752 / 0 | 23,867 / 165 | unchanged cells, 23 spares used |
| top cells placed / spares | 18,902 / 0 | 19,104 / 165 | not run |
| partition utilization, placement / routed | 53.60% / 56.35% | 53.83% / 56.56% | unchanged |
| top utilization at placement | 77.74% | 77.76% | not run |
| setup at ss / hold at ff, partition (sign-off) | +0.358 / +0.049 ns | +0.346 / +0.067 ns | +0.346 (engine) / +0.029 ns, electrical and antenna failed |
| setup at ss / hold at ff, top (sign-off) | +0.213 / +0.078 ns | +0.308 / +0.073 ns | not run |
| setup at ss / hold at ff, flat on the hand-off | +0.213 / +0.058 ns | +0.308 / +0.067 ns | not run |
| views' worst gap, view minus flat, ss setup / ff hold | +28 / -41 ps (worst path each way; the check then counted the launch reference twice in hold) | -12 / +2 ps (five worst paths of each of seven port groups, each way; into a partition +5 / -1 ps) | not run |
| power at tt, partition / top (sign-off) | 9.336 / 126.626 mW | 9.337 / 126.293 mW | not run |
| congestion, first route: RAM north edges, front end, RAM3 port 1, elsewhere, worst cell | 20, 0, 0, 0 cells, 1 track | 20, 2, 0, 1 cells, 3 tracks (caps 34, 6, 2, 11, 5) | not run |
| partition ECO, first round: buffers, resized, diodes | 7 clock splits, 2, 4 | 8 clock splits and 5 hold buffers, 1, 3 | 23 spares connected, 66 nets routed again |
| top ECO: setup at ss before / after each round | +0.006 / +0.169 / +0.214 / +0.214 ns | -0.184 / +0.020 / +0.192 / +0.310 ns | not run |

## Release 1.2

| item | value |
| --- | --- |
| commit | 61ab752 |
| run | two fresh clones side by side, `make signoff SIGNOFF_ARGS="-j 4"`, `make handoff`, `make stage-hashes`, `make figures` |
| verdicts | partition SIGNOFF PASS (29 passed) and top SIGNOFF PASS (31 passed) in both builds, every stage's result and the hand-off folder byte-identical; `make signoff` failed in both on one own check, `make views-agreement` (+28 and -41 ps against 20 ps); `make handoff`, `make stage-hashes` and `make figures` passed |
| record | `runs/release_1_2.rst` (wall times, verdicts, figures, stage hashes, tool versions) |

Changes since release 1.1, each for a finding of the reviews of release 1.1
and of the release 1.2 candidate (Kaval-TDC design review, R17 to R30):

- Clock trunk (R26). The root drives two buffers at the middle of the trunk
  and each of them a buffer between its half's two stations, so no trunk
  net exceeds about 0.9 mm; loads of branch nets over 400 um from their
  driver get a repeater. The ECO fails on a clock net over its limit instead
  of cutting it, which had put 0.39 pF of trunk wire on `clk` in the
  candidate.
- ECO (R25). Antennas are repaired on the touched nets' global routes with
  jumpers, routed nets keep their wires when they gain a diode, and a pin
  that still fails gets a diode beside it; the candidate's loop had
  destroyed each net that gained a diode and drawn it from stale guides
  (`net10136`, run record Release 1.2, ECO antenna repair).
- Partition views (R27) carry the derates inside the partition in their
  check arcs and leave out the partition's own drivers and loads.
- Hand-off (R28) constraints keep sign-off's margins on the front end.
- Congestion (R29) is capped by hot spot and worst cell at every global
  route of the top, and the last RAM stands 4.6 um off the east core edge,
  which cleared the 33 cells at its port-1 pins.
- Proofs (R30) of the FIFO entry enables and of the credit bound run in
  `make ci`.
- The top's worst path: credits come back a cycle after their beat leaves,
  and each FIFO entry's gate enable takes `ts_ready` at its last term.
- Partition area (R18): Han-Carlson carries and more area recovery, 53.60%
  of the core at placement.
- The partition's port budgets were chosen again on the new top layout.
- Clock trees below the trunk stay as in release 1.1, and the targets of
  R17 are missed (run record Release 1.2, Clock trials).

Before and after (release 1.1 from its release builds; release 1.2 from
its release builds, `make figures`, sign-off and the own checks; insertion as mean late arrival / spread in ns):

| figure | release 1.1 | release 1.2 |
| --- | --- | --- |
| top gated registers, ss / ff | 4.933 / 1.348, 1.788 / 0.439 | 5.533 / 1.228, 2.036 / 0.442 |
| top free registers, ss / ff | 4.946 / 0.825, 1.798 / 0.296 | 5.608 / 0.954, 2.072 / 0.358 |
| top clock-gate clock pins, ss / ff | 3.514 / 1.280, 1.288 / 0.446 | 4.115 / 1.140, 1.535 / 0.414 |
| top RAM clock pins, ss / ff | 4.925 / 0.895, 1.782 / 0.331 | 5.548 / 0.961, 2.030 / 0.345 |
| top partition clock pins, ss / ff | 1.747 / 0.289, 0.633 / 0.122 | 2.388 / 0.251, 0.879 / 0.092 |
| top trunk: worst slew at its loads, ss | 0.600 ns (sign-off) | 0.360 ns (flow's clock report); stations at 1.888 to 1.897 ns |
| top clock cells | 17 trunk, 128 balance, 2,197 buffers in all | 17 trunk, 126 balance, 15 branch repeaters, 2,158 buffers in all |
| partition gated registers, ss / ff | 3.076 / 0.548, 1.151 / 0.221 | 3.260 / 0.584, 1.206 / 0.235 |
| partition free registers, ss / ff | 3.135 / 0.435, 1.208 / 0.173 | 3.286 / 0.534, 1.256 / 0.206 |
| partition clock cells | 328 `clkbuf_16`, 2 gates | 329 `clkbuf_16`, 2 gates |
| power at tt, clock / total | top 8.282 / 126.699 mW, partition 2.803 / 9.391 mW | top 8.481 / 126.626 mW, partition 2.826 / 9.336 mW |
| partition utilization, placement / routed | 54.68% / 57.33% | 53.60% / 56.35% |
| setup at ss / hold at ff, top (sign-off) | +0.247 / +0.071 ns | +0.213 / +0.078 ns |
| setup at ss / hold at ff, partition (sign-off, own budgets) | +0.477 / +0.058 ns | +0.358 / +0.049 ns |
| setup at ss / hold at ff, flat on the hand-off | +0.151 / +0.058 ns (FLAT FAIL) | +0.213 / +0.058 ns (FLAT PASS) |
| view gap on the worst path into a partition, ss setup / ff hold | +141 / +86 ps (views of cad61c8) | +28 / -41 ps (limit 20) |
| congestion by spot: RAM north edges, front end, last RAM's port-1 pins | 23, 5, 32 cells | 20, 3, 0 cells (caps 26, 8, 2) |
| top ECO, first round: nets cut, buffers, resized, diodes removed / added, antenna rounds | candidate: 15 (2 clock), 146, 1, 29 / 124, 3 and failed | 22 (data), 30, 5, 29 / 17, 1 (second round: 4 nets, 7 buffers) |
| top ECO, first round, partition | candidate: 7 clock splits, 2 resized, 3 diodes | 7 clock splits, 2 resized, 4 diodes |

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

Figures are from the main line's build of `make signoff` at 06b9c57 in a
fresh clone (Since release 1.3.1), and are those of the design handed off,
with ECO 1, unless a row says otherwise or names an earlier release, whose
figure was not read again.
Figures resting on the typical-only RAM model or on the front end's own
views are estimates.

| target (requirement) | measured | run | status |
| --- | --- | --- | --- |
| clk 75 MHz at ss, 0.4 ns setup uncertainty, 5% derate | partition +0.346 ns (with its budgets; +0.348 before ECO 1); top +0.237 ns | sign-off of both ECO configurations | met |
| hold at ff | partition +0.060 ns (+0.060 before ECO 1); top +0.075 ns | sign-off of both ECO configurations | met |
| flat timing across both levels, with the top's margins of 0.2 ns setup at ss and 0.05 ns hold at ff | setup +0.237 ns (ss), hold +0.060 ns (ff), alike before ECO 1 | `make eco1-checks` on `build/eco1/handoff/`, `make flat-timing` on `build/handoff/`, both modes at three corners | met |
| front-end code window, codes valid 1.0 to 4.5 ns after its clock pin, with sign-off's 10% each way | setup / hold at ss +2.575 / +0.370 ns, tt +5.162 / +0.500 ns, ff +6.148 / +0.605 ns, alike in sign-off and on the hand-off | `make eco1-checks` (front-end margins, 24 passed), func (estimate) | met |
| front-end row select, 2.0 ns setup and 0.3 ns hold, with a 10% check derate | setup / hold at ss +6.889 / +1.264 ns, ff +9.425 / +0.165 ns, alike in sign-off and on the hand-off | `make eco1-checks`, func (estimate) | met |
| code strobe to timestamp at most 12 cycles | 11 cycles | sign-off bench | met |
| frame of 512 reads in 512 cycles | 512 cycles | sign-off bench | met |
| outline a rectangle near 1.1:1, wider than tall; die-area goal 4,575,500 um2 | 2,184.08 x 2,094.40 um, 1.043:1, 4,574,337 um2 | top sign-off (goals) | met |
| front end 25 um clear of cells on every side | 25.00 um on all four sides inside the core, one hard blockage | `make check-floorplan` | met |
| partition utilization 54% | 53.83% at placement with its port buffers and 165 spare cells, 56.77% routed (floorplan check window 53 to 54%; release 1.3.1: 53.83% and 56.56%) | `make check-floorplan`, `make area-quadrant`, partition sign-off | met at placement |
| static IR, 3% per rail summed over the levels | VPWR 0.609%, VGND 0.598% (top 0.595% and 0.583%, partition 0.015%) | `make eco1-checks` on both ECO sign-off runs (estimate) | met |
| static IR at the front end's supply pins, 2% | VPWR 0.595%, VGND 0.583% | `make eco1-checks` (estimate) | met |
| clock slew 150 ps at tt | sign-off clocks passed at both levels (release 1.1: partition 97.5 ps, top 106.2 ps) | sign-off clocks | met |
| electrical limits | both levels clean with ECO 1 and before it, and the flow's ECO's last round found no violation on its own extraction (the partition's capacitance judged 3% under each limit) | sign-off electrical, flow ECO | met |
| partition port budgets | 14 of 14 groups within the budgets chosen by the rule on the release 1.2 top, margins at least 0.141 ns (max, `cfg_ref_row[0]`) and 0.096 ns (min, `scan_in[3]`) on the top before ECO 1, the fourth partition's `rst_n` at 4.326 ns against 4.550 ns after the budget repair; budget SDC, sign-off entries and specification written from one table; func `scan_in` paths on two setup cycles, proved | `make check-budgets`, `make check-scan-inputs` | met before ECO 1; not run on the ECO's design, whose ports and port paths the ECO does not touch |
| scan: chains of at most about 1,000 flops, flushed | 8 partition chains of 587 to 588, 40 chains of the top flushed with no mismatch, before ECO 1 | `make scan-sim` on the final netlists before ECO 1 | met before ECO 1; the ECO's netlist was not flushed (its two flags are plain flip-flops outside the chains, which the shift run refuses) |
| four-state: no control output unknown after reset | FOURSTATE PASS | `make fourstate` | met |
| clock gates closed when idle | both faulted gates refused, 12 runs pass | `make -f tb/bench.mk gate-check gate-check-fault` | met |
| coverage 90%, mutants | with ECO 1: top 26 of 30 and 19 of 20 mutants (lines 98.4%, branches 97.4%), partition 29 of 30 and 18 of 20 (97.6%, 95.7%); before it: top 27 of 30, partition 30 of 30 | sign-off of both levels, both configurations | met |
| gate-level simulation from random starts | 24 of 24 at each level | sign-off gatesim | met |
| DRC and LVS | no marker at either level, LVS clean | sign-off | met |
| antenna rule of the technology LEF, on the GDS with the partitions' and the RAMs' own metal and gates | 0 violations on both levels' GDS and on ECO 1's; sign-off's check on each level's database passed | `make gds-antenna`, `make eco1-gds-antenna`, sign-off antenna | met |
| about 77,000 cells placed | release 1.1: 119,754 placed (top 19,114 and 4 x 25,160), 100,192 logic cells; the partition now places 24,270 with its spares and 1,021 diodes, the top 19,717 | sign-off placed_cells and all_levels_cells | over the estimate, see below |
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

Figures below are from the main line's build at 06b9c57 (Since release
1.3.1) unless a line names another run.

Closed: specification, RTL (frozen at commit 12be263, then changed at commit
8c5c457 for the top's worst path and at 03487f4 for the command link's reset
edge, with the bench, the clock-gate check and two proofs in CI), bench with
coverage, mutants and the clock-gate check in CI, constraints, scan and its
shift simulations, the four-state simulation, both levels from RTL to a
signed-off GDS in releases 1.0 to 1.3.1, the hand-off folder with its
constraint lists, file list and checksums checked, early and late front-end
views with sign-off's margins carried in the hand-off, the front end's
current in the hand-off, the repeated clock trunk, the tool versions and
outside files listed, the integration notes, the review findings R31 to R35
of release 1.3, and, in release 1.3.1, the command link's reset fix and ECO 1
in contacts and metal on 39 spares of the partition, signed off at both
levels with the ECO's hand-off, flat timing, front-end margins, IR and the
views' agreement passing on it; on the main line since release 1.3.1, the
antenna rule at the kit's diode and behind every partition and RAM pin,
measured on the flat GDS of both levels and of ECO 1's, and both levels
laid out again and signed off with ECO 1 from a fresh clone whose `build/`
is a plain folder.

Open:
- Release 1.3.1's layouts break the antenna rule where the kit's diode
  counted as a gate and the partition's pins stated none: its partition's
  antenna-stage database has 11 nets over the limit on met4
  (`runs/antennas.rst`), and its top's nets into partition pins were not
  measured here. The main line's layouts meet it (Since release 1.3.1).
- Release 1.3.1's `make signoff` in a checkout whose `build/` is a plain
  folder fails ECO 1's steps, since its recipe leaves the copy unpatched;
  fixed since.
- The release 1.3.1 builds made their layouts in fresh clones of 908d8d3
  and were signed off at b0093c3, which changes no file that the layout
  stages read; the layout stages did not run again there. The top's first
  ECO round at 908d8d3 left a stray file in each clone's root (the router's
  congestion markers under a garbage name, 704 bytes), which the release
  script removed before `make signoff`; since b0093c3 the round removes it.
- The ECO's design was not run through the scan shift simulation, which
  refuses its two flags as plain flip-flops outside the chains, nor through
  `make check-budgets`; its scan path change is an inverter pair on the
  valid register's scan load.
- The top's setup at ss is +0.237 ns on the main line (+0.241 ns in release
  1.3.1, +0.308 ns in release 1.3); the top's placement of release 1.3.1
  gave most of that loss, and it meets the 0.2 ns margin of the flat check.
- The clock targets of review finding R17 (partition insertion at most
  2.2 ns, top at most 3.5 ns, at most 32 balance buffers, 20% less clock
  power at each level).
- The ECO's setup repair still neither inserts nor removes buffers
  (GRT-0703 on a routed database), so the ECO can only size cells and cut
  nets for slew.
- Whether repair on global-route parasitics could take the ECO's
  routed-slew cuts away was not settled.
Weaknesses:
- A macro pin's stated gate area bounds the layers at and above the highest
  one that its net uses inside. Below it, a gate inside may join the pin only
  through a higher metal, so 21 of the partition's input pins have wire
  that the routers' checks do not see; the flat GDS measurement covers
  them. Nets into the front end, an empty cell in the GDS, are judged only
  against the 0.06 um2 that its views state.
- The GDS measurement judges a net's diffusion below 0.0225 um2 on the
  PWL's upper line; the smallest diffusion on a net with a gate in every
  layout measured is 0.14 um2. `flow/pin_antenna.py` was seen to refuse a
  partition only by hand (a copy of the technology LEF with met3's limit
  lowered to 100), not in CI, which routes no partition.
- The top's budget repair only sizes buffers, and its round fails where
  sizing cannot win what a pin needs.
- The antenna stage's layer adjustments are a third copy of those of
  `flow/global_route.tcl` and `flow/eco.tcl`; `flow/top_macro_buffers.tcl`
  hands its cell to `add_pin_buffers` through a global and repeats its box
  centre; and the macro buffers' wires are set dont_touch at the tree step
  and found again by name at the antenna stage.
- The top's budget repair (`flow/eco.tcl`) reads the budget SDC with a
  parser of its own beside that of `scripts/check_budgets.py`, asks the
  timer for each pin's worst path twice before sizing, and its table's
  recipe in `flow/eco.mk` writes out again the environment that
  `budget_env` in `scripts/budget.mk` builds. The budgets reach the ECO as
  a list of pins to size, not as constraints that the round's own repair
  would meet.
- ECO 1 narrows what the period tracking can capture: a column more than
  about 2% off `INIT_PERIOD` never updates, since its first errors all lie
  at the limit. The patched bench keeps the release's 3% rings as runs that
  stop on the bench's reference tolerance (12,750 and 14,250 units against
  2,000), listed as misses of `make eco1-bench-wide` in `eco/README.md`.
- ECO 1's two "not all zero" nets meet the side-area antenna ratio through
  the gate area of a spare `a21oi` and `o21ai` whose outputs are open. The
  RLS region's eight groups keep 81 of their 120 spares free, but only one
  of them stands beside the engine's pipeline registers.
- The congestion caps are loose where placements differ most: the spread
  over four placements of release 1.3's top gives the RAM north edges 34
  cells, cells outside the named spots 11 and the worst cell 5 tracks. A
  spot in the channel between the first two partitions (x 517 to 552 um,
  y 593 to 607 um) shows in three of the four placements and is not yet
  named. The spare cells of the capture region and the sequencer stand in
  or beside the recorded hot spots; the placement does not keep them out.
- The top's worst setup path runs from `ts_ready` to the pitch-3 copies of
  the FIFO entries' clock gates, and the top's setup before the ECO read
  -0.184 ns on the antenna stage's extraction; the ECO's rounds
  bring it over the 0.2 ns margin.
- The credit-bound proof assumes three rules on the quadrants'
  `stamp_valid`; the proofs run on the RTL only, and the entry-enable proof
  needs the repository's history (commit 433aee6).
- The top's mutant check catches 28 of 30: survivors 13 and 15 change no
  port in any cycle; the gate check refuses mutant 13
  (`make survivor-capture-reset`) and faults of survivor 15's kind
  (`gate-check-fault`).
- The ECO's antenna rounds inside one round are judged by the antenna check
  alone, without an extraction, since the router cannot read back extracted
  wires (DRT-1010).
- The ECO turns an `and2_0` that abuts an `a32oi_1` into an `and2_1`
  (npc.2); other abutting pairs that break npc.2 are found only by
  sign-off's DRC.
- A used spare flip-flop is a plain flip-flop outside the scan chains, which
  the floorplan check and the scan shift run refuse until the change records
  it; the spare flip-flops at the top are on the free `clk`.
- The front end's window is timed 10% wider on each side than the
  specification's (0.90 to 4.95 ns) in sign-off, since sign-off takes views
  that are alike at every corner as typical-only; the hand-off carries the
  same margins.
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
congestion cap, of the hand-off's constraint lists and checksums, of the
tool-version list, of the kit's run-time views, of the GDS antenna
measurement and of ECO 1's patched copy of the sources, and the agreement of the partition's budget files with its
budget table, with the refused cases of that check and of sign-off's port
limits.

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
| `make budget-files`, `make check-budget-files` | the budget SDC's budget lines, sign-off's port limits and the specification's budget table written from, or compared with, `constraints/tdc_quadrant.budgets.csv` (`check-budget-files-bad` shows two hand edits and a budget off the rule refused) |
| `make port-limits-bad` | sign-off refusing a copy of the quadrant's configuration whose `cfg_*` limit is tighter than the budget SDC |
| `make check-scan-inputs` | the proof of the func-mode `scan_in` multicycle on the quadrant's final netlist (`check-scan-inputs-bad` shows two cases refused) |
| `make -f tb/bench.mk bench` | the testbench on the RTL |
| `make -f tb/bench.mk gate-check` | the testbench's runs with every clock gate held to its closing rule (`gate-check-fault` shows two faults refused) |
| `make ci-proofs` | the stamp merger's entry enables against the merger before the late credit, and its FIFO bound with the late credit (`proof-entry-enable-bad` and `proof-credit-bound-bad` show two changes refused) |
| `make survivor-capture-reset` | the top's mutant survivor 13 in a copy of the RTL, passing the workload at the ports and refused by the gate check (`survivor-capture-reset-bad` shows the design's own enable refused as a survivor) |
| `make stage-hashes` | SHA-256 of every stage's result of both levels and of the hand-off folder, after `make tool-versions` |
| `make kit-views` | run-time copies of the kit's views in `build/kit/`: the RAM's LEF with each input pin's gate area from what lies behind it in the RAM's GDS, its Liberty without the 0.04 ns pin limit, and the cell LEF whose diode states no gate area (`kit-views-bad` shows a cell LEF without the diode's gate area and a RAM pin with 500 um2 of met3 behind it refused) |
| `make gds-antenna` | the antenna rule measured on each level's flat GDS, with the partitions' and the RAMs' own metal and gates (`eco1-gds-antenna` on ECO 1's; `gds-antenna-bad` shows a gate at the end of a long met1 wire refused) |
| `make tool-versions` | tool versions and the SHA-256 of the kit and tool files that the flow reads, in `build/tool_versions.txt` (`tool-versions-bad` shows two cases refused) |
| `make figures` | port groups' delays, clock insertion and power by group, for both levels |
| `make ci` | the CI checks |
