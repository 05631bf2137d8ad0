`release_1_1` holds the congestion report that OpenROAD's `global_route`
wrote for the top in the release 1.1 build (commit a30bf75), and the
router's lines of that step's log. `no_report` holds the same log lines
without a report.
