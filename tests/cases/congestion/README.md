`release_1_1` holds the congestion report that OpenROAD's `global_route`
wrote for the top in the release 1.1 build (commit a30bf75), and the
router's lines of that step's log. Its `spots.csv` caps each hot spot at
exactly the cells of that report, and `spots_tight.csv` has one cell fewer
at the last RAM's port-1 pins. `no_report` holds the same log lines
without a report.

`new_spot` holds the report and the router's log lines of the top's global
route in the release 1.2 candidate's integration build with release 1.1's
tree (commit cad61c8, before the last RAM was moved off the east edge).
The report is that of the incremental route after repair, which then
overwrote the first route's report. Its `spots.csv` leaves out the spot at
the last RAM's port-1 pins, so those 33 cells form a new spot.

The cases below hold no report, or a report that its route's own lines
contradict. Their logs come from the release 1.2 build (commit 61ab752).
Without `-verbose`, OpenROAD's global router logs only GRT-0115 for a
congested route and nothing for a clean one, and an incremental route in a
fresh session logs nothing either way. With `-verbose`, each route ends with
a congestion table (GRT-0096) whose `Total` row gives its overflow.

| case | log | report | expected |
|---|---|---|---|
| `routes_clean` | both routes of `global_route -verbose` on the partition's tree database, every layer adjusted by 0.3, total overflow 0 | none | pass |
| `routes_silent` | the same routes without `-verbose` | none | fail |
| `route_overflow` | both routes with every layer adjusted by 0.9, total overflow 82756 | none | fail |
| `table_unreadable` | `routes_clean` with the overflow of each `Total` row replaced by `-` | none | fail |
| `eco_silent` | the top's first ECO round, router and `eco:` lines | none | fail |
| `eco_unrouted` | the top's third ECO round, which had nothing to mend | none | pass with `--unrouted`, fail without |
| `eco_replayed` | `-start_incremental` and `-end_incremental -verbose` on the top's antenna-stage database with one buffer moved, total overflow 0 | the report that this session wrote, 23 cells | fail |

`eco_replayed` shows that the router's report in a fresh session lists the
congestion markers stored in the database by the last full route (the same
23 cells as the global route step's `congestion.rpt`, byte for byte), and
not the incremental route's own overflow.
| `eco_cleared` | the two routes of a development build's first top ECO round (commit 03487f4): the repair's route with total overflow 4, in four cells, then the route after antenna repair with none | the report that the first route wrote, 4 cells; `spots.csv`, a copy of `flow/congestion_spots.csv` at that commit | pass |
| `eco_overwritten` | `eco_cleared` with the second route's total overflow set to 3 | the same report, which the second route would have overwritten | fail |
