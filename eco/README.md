# ECO 1

ECO 1 drops every RLS update whose prediction error is at either limit
(Kaval-TDC specification, ECO 1). It is made in metal on the routed partition
of the design that the repository's sources build, whose partition sources
are frozen, and `make signoff` makes and signs it off beside the design's own
sign-off. `eco1.patch` changes the engine, the model, the model tests, the vector
generators, the corner run, the specification and the integration notes.
`make eco1-src` applies it to a copy in `build/eco1/src` and generates that
copy's vectors again. The patch adds `tests/rls_engine_limits_tb.sv`, a bench
of the engine alone.

## Targets

| target | what it does |
|---|---|
| `eco1-src` | copies rtl, model, tb, tests and doc, applies the patch with `git apply` (no fuzz), with git's search for a repository stopped at the copy, so that a build folder inside the checkout is patched too; every file that the patch names must then differ from the repository's; generates the vectors again |
| `eco1-vectors-release` | the repository's generators, unpatched, give the locked vectors byte for byte |
| `eco1-model` | the patched model's tests |
| `eco1-engine` | the engine bench: update_valid, update_column and theta' checked at every edge where an event is in the last stage |
| `eco1-bench` | the chip bench on the copy, every run of the top's and the partition's benches |
| `eco1-mutants` | ten mutants of the changed logic, each run on the engine bench and on `rls_corners` |
| `eco1-synth` | the patched partition by `flow/synth.tcl`, into `build/eco1/tdc_quadrant/1_synth.v` |
| `eco1-function` | sign-off's design and bench checks of both ECO configurations |
| `eco1-bad` | refusals: a patch on a changed engine, a copy that the patch left unchanged, the release's engine, a flag one stage early, the patched vectors taken for the locked ones |
| `eco1-bench-wide` | `rls_row0_wide` and `rls_row63_wide` with the release's 3% rings, tracked and untracked |
| `eco1-bench-wide-bad` | the release's engine must fail both wide runs untracked |
| `eco1-import` | copies a release build's routed partition into `build/tdc_quadrant` (`ECO1_FROM=folder`) |
| `eco1-layout` | the metal-only change on spare cells, `eco/eco1_layout.py`, into `build/eco1/tdc_quadrant/6_final.odb`, `.def` and `.v` |
| `eco1-layout-check` | no cell added, removed, moved, resized or turned, li1 and the supply wiring unchanged, no antenna violation added; contacts (mcon) and wire of the touched nets by layer |
| `eco1-layout-check-bad` | a moved, a resized and an added cell must be refused |
| `eco1-timing` | the engine's worst paths before and after, setup at ss and hold at ff, on each layout's own extraction |
| `eco1-gds`, `eco1-views` | GDS by the method of `flow/gds.mk`, abstract and timing views as for a release |
| `eco1-signoff-quadrant` | the partition's sign-off run into `build/eco1/signoff/tdc_quadrant` |
| `eco1-top` | the top's database, netlist and DEF copied, and its GDS streamed again with the ECO's partition |
| `eco1-signoff-top` | the top's sign-off run into `build/eco1/signoff/kaval_tdc`, which reads the partition's run |
| `eco1-handoff` | the hand-off of the changed design into `build/eco1/handoff`, by `make handoff` on the ECO's folders and configurations |
| `eco1-checks` | flat timing, front-end margins, IR at the front end and summed over the levels, and the views' agreement, on the ECO's hand-off and sign-off runs, into `build/eco1/flat` |
| `eco1-signoff` | the steps of `make signoff`: `eco1`, `eco1-bad`, `eco1-layout-check`, both sign-off runs, `eco1-top`, `eco1-handoff` and `eco1-checks` |

## Layout

`eco/eco1_layout.py` makes the change on a copy of the routed partition by
connecting spare cells of the RLS engine region alone. It finds the 24
`gain_error` registers by name and the valid register behind `update_valid`,
and moves behind the new gate exactly those loads of the valid whose logic
reaches only the period table's `theta` and `covariance` data inputs.

The compare is split over three spare groups, since the gates have unit
drive and the groups lie up to about 600 um apart. The group nearest the
registers tests five bits and joins the results. Two other groups within
`SPAN_UM` (350 um) of it each test nine bits, chosen by the least added wire,
and each bit is taken from the register's net or from a buffer behind it,
whichever passes nearest. The net from the first flag to the second runs
through an even number of `inv_2` in other groups, none of its pieces longer
than `SPAN_UM`. Long nets that end on small gates get gate area: the "all
one" nets end on an `inv_2`, and every input of a spare `a21oi` or `o21ai`
joins each "not all zero" net, with its output open.

The valid register and the two spare flip-flops take the patched
synthesis's register names. The touched nets are routed again with
`global_route -start_incremental`, `odb::dbWire_destroy`, `global_route
-end_incremental` and `detailed_route`, on the flow's layers and
adjustments, and no cell is added, moved or resized.

## Databases

The configurations in `signoff/eco1` include the release's limits files and
read the copy. They expect these files, which the layout ECO will write.

| level | start ([frozen]) | ECO result |
|---|---|---|
| partition | `build/tdc_quadrant/6_final.odb` | `build/eco1/tdc_quadrant/6_final.odb`, `6_final.gds`, `views/` |
| top | `build/kaval_tdc/6_final.odb` | `build/eco1/kaval_tdc/6_final.odb`, `6_final.gds` |

The partition keeps its base layers, pins and outline, and its `files.synth`
is the patched synthesis. The top keeps its ports, netlist, clock tree,
placement, pins, outline and every layer, and its level check reads the
partition's ECO run at `build/eco1/signoff/tdc_quadrant/report.json`.

## Results

Development runs at commits 0440d36 and after, on the routed partition and
top of a development build of 908d8d3, whose partition is byte-identical to
release 1.3's. The release's runs are in its record.

| check | result |
|---|---|
| `make eco1-layout` | 39 spares connected (1 a21oi, 2 dfrtp, 10 inv, 2 mux2, 5 nand2, 6 nand4, 6 nor2, 6 nor4, 1 o21ai), 73 nets touched, no routing violation, 743 s |
| `make eco1-layout-check` | passed: no cell added, removed, moved, resized or turned; li1 and the supply wiring unchanged; no antenna violation before or after; contacts 97 removed and 125 added |
| partition sign-off, with `--record` | SIGNOFF PASS, 29 passed; setup +0.345 ns, hold +0.066 ns, power 9.338 mW |
| top sign-off, with `--record` | 30 passed, frozen failed on the configuration then in force (its start was the copied database itself); setup +0.241 ns, hold +0.070 ns, power 126.340 mW. `--only frozen` with the top's netlist as the start then passed (4 of 4) |
| release 1.3.1 builds (b0093c3) | `make eco1-signoff` passed every step in both; partition SIGNOFF PASS (30 passed), top SIGNOFF PASS (32 passed); the same figures |
| development build of 97f22f5, on its partition laid out with the diode's diffusion alone (6_final.odb 2b2d7b3b) | `make eco1-src eco1-synth eco1-layout eco1-layout-check`: 39 spares, 73 nets touched, 712 s, layout check passed, antennas 0 before and 0 after; `make eco1-gds eco1-views eco1-signoff-quadrant`: SIGNOFF PASS (30 passed), setup +0.346 ns, hold +0.060 ns, power 9.349 mW. The top's ECO stage was not run, since the top had no final database at that commit |
| main line at 06b9c57, fresh clone with `build/` a plain folder (README, Since release 1.3.1) | `make eco1-signoff` passed every step, `eco1-gds-antenna` included (0 violations on the ECO's partition and top GDS); partition SIGNOFF PASS (30 passed), setup +0.346 ns, hold +0.060 ns, 9.349 mW; top SIGNOFF PASS (32 passed), setup +0.237 ns, hold +0.075 ns, 126.657 mW |

The release's vectors hold reference events at the error limit in every run
(42 in `workload`, 205 in `rls_extremes`), so the patched design cannot pass
them, and the copy's vectors are generated again by the patched model. With
the rings of `rls_row0` and `rls_row63` spread by 3%, as in the release,
columns more than 2.05% from `INIT_PERIOD` never updated and the reference
pixels stayed 12,750 units (3.2 ns) from the delay against a tolerance of
2,000. The patch spreads them by 1.5%, and they come within 1,207 and 1,481
units. The corner run's divider case relied on a limited error and now starts
from `INIT_PERIOD` = 81,860, where its error is -7,312,980.

The release's 3% rings stay in the bench beside the 1.5% runs, as
`rls_row0_wide` and `rls_row63_wide`, with vectors from the patched model.
Their columns beyond the capture range keep `INIT_PERIOD`, and their
reference pixels stay up to 12,750 and 14,250 units from the delay. Tracked,
each run stops on the bench's tolerance of 2,000 in frame 6, so both are
listed misses of `make eco1-bench-wide`. Run with `+untracked`, the same
vectors pass beat for beat against the model, and the bench prints the
distance as the figure `reference_distance`. The wide runs are not in the
configurations' bench lists, whose `rls_row0` and `rls_row63` use 1.5%.

| run | rings | tracked | untracked | reference distance |
|---|---|---|---|---|
| `rls_row0` | 1.5% | pass | | 1,207 |
| `rls_row63` | 1.5% | pass | | 1,481 |
| `rls_row0_wide` | 3% | miss, column 48 at -9,750 in frame 6 | pass | 12,750 |
| `rls_row63_wide` | 3% | miss, column 32 at +9,375 in frame 6 | pass | 14,250 |
