Top congestion at global route
==============================

The top's global route allows congested cells for the detailed router to
settle. Release 1.0 ended its global route with 4 congested cells and
release 1.1 with 60, which was allowed without a record. The step now caps
the congested cells by hot spot (Cap, below), counted by
``flow/congestion_cap.py`` from the step's congestion reports and log.

The figures are from the release 1.1 top layout (build of commit a30bf75),
read from ``build/kaval_tdc/reports/congestion.rpt`` and the global route
log. The route was not run again. That report is the incremental route's
after repair, which overwrote the first route's (Cap, below).

::

    [WARNING GRT-0115] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
    global route: 60 congested cells allowed, see build/kaval_tdc/reports/congestion.rpt
    global route: 60 congested cells (11 horizontal, 49 vertical), 65 tracks of overflow, at most 2 in a cell; cap 60 cells

Hot spots
---------

The report gives a direction for each cell but no layer. The gcells are 6.9
um square. The RAMs obstruct met1 to met4, so over a RAM only met5 is free,
and its power straps leave it no horizontal capacity either.

.. list-table::
   :header-rows: 1

   * - hot spot
     - gcells, x and y (um)
     - cells
     - overflow (tracks)
     - direction
     - capacity
   * - RAM north edges
     - 131.1 to 538.2 and 669.3 to 696.9, y 1,842.3 to 1,856.1
     - 23
     - 28
     - vertical
     - 0 (22 cells), 6
   * - front end's west end
     - 289.8 to 303.6, y 1,876.8 to 1,932.0
     - 5
     - 5
     - horizontal
     - 1 to 20
   * - last RAM's east pins
     - 2,152.8 to 2,173.5, y 1,166.1 to 1,262.7
     - 32
     - 32
     - 26 vertical, 6 horizontal
     - 0

The RAM north edges hold most of the row of gcells from 1,849.2 to 1,856.1
um over ``u_calibration_ram_0`` and the west end of ``u_calibration_ram_1``.
The RAM row's top edge lies 0.8 um inside that row, so its gcells have no
vertical capacity, yet the first row of the capture band starts there. Each
vertical wire into a capture cell in that row overflows by one track. The
nets are capture and configuration nets (``ram_write_data``, ``cfg_init_*``)
and four leaf and branch clock nets.

At the front end's west end (its edge at x 291.64 um), four gcells of the
capture band under the front end's clearance carry 13 to 20 horizontal
tracks and one more net each, and the gcell that the front end's bottom
edge crosses has 1 track for 2 nets. Four of the crossing nets are clock
nets of the first station's up branch (``clknet_0_clknet_up_0_regs``) and of
the capture clock.

Over ``u_calibration_ram_3``, three nets run up the RAM's east edge to its
port-1 pins, which face the die edge 2.3 um away: ``addr1[0]`` and
``addr1[1]``, tied low by their own tie cells (``net7653``, ``net7654``), and
``clk1`` from the balance buffer of ``clknet_balance_1238758``. With no
room east of the RAM, the global router draws them over it, where no track
is free, and every gcell on the way counts. This hot spot holds more than
half of the count. The other RAMs' port-1 pins face the next RAM's channel.

The clock trunk channel and the merger band hold no congested cell.
Detailed routing finished every hot spot without a violation, and both
levels signed off on this layout.

Last RAM off the east edge
--------------------------

``u_calibration_ram_3`` stood flush with the east core edge, its port-1 pins
(x 2,180.72 to 2,181.78 um) 2.3 um from the die edge. Three of them are
driven from the trunk channel below the RAM: ``addr1[0]`` and ``addr1[1]``
from their tie cells (``net8036``, ``net8037``) at y 1,150 to 1,153 um, and
``clk1`` from its balance buffer. The pins lie 30 to 90 um up the RAM's east
edge, and the strip east of the RAM is narrower than a gcell, so the router
drew the nets up over the RAM, where met2 and met4 have no track and met5
has no vertical one. Every gcell on the way overflowed by one track. The met4
straps near that edge end at the RAM's south edge and took no part.

The floorplan now places the RAM 4.6 um (5 met4 pitches) in from the core
edge (``PORT1_ACCESS`` in ``flow/top_floorplan.py``), which gives a 6.9 um
routing strip from the RAM to the die edge. The strip is too narrow for a
tapped row and gets none. The RAM channel of the fourth partition shrinks to
123.78 um and still holds every partition input (0.38 um to spare), and
``check_floorplan.py`` passed on the placed top.

The fix was judged at global route. The before figures come from the
integration build's placement and tree (commit cad61c8), the after figures
from floorplan, grid, placement and tree run again on commit addbfb3, and
both routes ran with the global route script of commit addbfb3. The top's
detailed route, ECO and sign-off were not run on the new layout.

.. list-table::
   :header-rows: 1

   * - spot
     - before, first route
     - before, after repair
     - after, first route
     - after, after repair
     - cap
   * - RAM north edges
     - 17
     - 19
     - 15
     - 16
     - 26
   * - front end's west end
     - 3
     - 1
     - 0
     - 0
     - 8
   * - last RAM's port-1 pins
     - 33
     - 33
     - 0
     - 0
     - 2
   * - cells in all
     - 53
     - 53
     - 15
     - 16
     -
   * - worst cell (tracks)
     - 3
     - 3
     - 1
     - 1
     - 2

::

    global route: build/kaval_tdc/reports/congestion_first.rpt: 15 congested cells, at most 1 tracks in a cell (cap 2)
      ram_north_edges: 15 cells, cap 19
      frontend_west_end: 0 cells, cap 2
      ram3_port1_pins: 0 cells, cap 2
      outside the recorded spots: 0 cells

The north-edge cells lie between x 310.5 and 545.1 um over
``u_calibration_ram_0``, as before. The worst setup slack after repair was
+0.182 ns against +0.258 ns before, on a placement that was run again, and
the worst hold slack +0.081 ns against +0.080 ns.

Cap
---

The step caps each hot spot of ``flow/congestion_spots.csv`` (a box in um and
a number of cells) and the worst cell (``TOP_CONGESTION_WORST``), and any
congested cell outside every box fails as a new spot. The boxes cover the
cells of release 1.1 and of the candidate's integration builds with a gcell
to spare. The front end's box reaches down to the RAM row, since the
candidate's first route had a capture-band cell at (310.5, 1856.1) um. The
caps are the new layout's worst route plus 3 cells at the north edges, 2 at
each cleared spot and 1 track, for the spread seen between the two routes
and between builds of one layout.

The first route's report is kept as ``congestion_first.rpt``, and the
incremental route after repair writes ``congestion.rpt``. Both are capped.
The router takes a report name only when it sets up, so a name given on
``-end_incremental`` is ignored, and until now the step's
``congestion.rpt`` was the incremental route's report. The ECO names its
report on ``-start_incremental``, where the router sets up again on the
routed nets, and each top round caps ``eco_<round>_congestion.rpt`` the
same way.

``make congestion-cap-bad``, part of the CI's refusal cases, passes release
1.1's report under its own counts and refuses it with one cell fewer at the
port-1 spot or a worst cell of 1 track. It refuses the integration build's
report under a table without the port-1 spot, and a log that reports
congestion without a report.

::

    FAIL: tests/cases/congestion/release_1_1/congestion.rpt: 32 congested cells at ram3_port1_pins exceed its cap of 31
    FAIL: tests/cases/congestion/release_1_1/congestion.rpt: 2 tracks of overflow in a cell exceed the cap of 1
    FAIL: tests/cases/congestion/new_spot/congestion.rpt: 33 congested cells outside the recorded spots, a new spot: (2145.9, 1255.8) (2159.7, 1248.9) (2152.8, 1255.8) (2166.6, 1255.8) (2139.0, 1255.8)
    FAIL: tests/cases/congestion/no_report/global_route.log reports congestion but no report holds it: tests/cases/congestion/no_report/congestion.rpt

Open
----

Release 1.0's report was not kept, so the growth from 4 to 60 cells is not
attributed cell by cell. The integration build with split gates (64 cells)
kept no report, and its spots are taken from its record. The ECO's report
and its cap have not run yet, since the top's ECO was not run again. The
ECO's antenna repair also sets up the router on routed nets and may write
the same report again. The 6.9 um strip east of the last RAM has not been
through detailed routing.

Caps from one placement proved too tight for the next. The integration
build at commit c2dabcd (derated partition views, setup repaired to 0.05 ns
before routing) left 23 and 24 cells at the RAM north edges, and the one at
commit aae5d7a (0.3 ns again) 3 at the front end's west end, each over the
cap taken above; every cell was one track over, and none lay outside the
spots. Release 1.1 had 23 cells at the north edges and 5 at the front end, and
the candidate 23 and 6. The caps at those two spots are therefore the most
recorded there plus 2 (26 and 8 cells), while the last RAM's port-1 pins,
whose cause is fixed, keep 2. These spots routed clean in every release.
