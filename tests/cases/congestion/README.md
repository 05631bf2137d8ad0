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
