Top congestion at global route
==============================

The top's global route allows congested cells for the detailed router to
settle. Release 1.0 ended its global route with 4 congested cells and
release 1.1 with 60, which was allowed without a record. The step now fails
above a cap of 60 cells (``TOP_CONGESTION_CAP`` in ``flow/top.mk``), counted
by ``flow/congestion_cap.py`` from the step's congestion report and log.

The figures are from the release 1.1 top layout (build of commit a30bf75),
read from ``build/kaval_tdc/reports/congestion.rpt`` and the global route
log. The route was not run again.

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

Cap
---

The cap is release 1.1's count, so the step passes on this layout and fails
on any growth until the growth is explained and the cap is moved with its
reason. ``make congestion-cap-bad``, part of the CI's refusal cases, reads a
copy of this report and log: it passes them under a cap of 60, refuses them
under 59, and refuses a log that reports congestion without a report.

::

    global route: 60 congested cells (11 horizontal, 49 vertical), 65 tracks of overflow, at most 2 in a cell; cap 59 cells
    FAIL: 60 congested cells exceed the cap of 59
    FAIL: tests/cases/congestion/no_report/global_route.log reports congestion but tests/cases/congestion/no_report/congestion.rpt is missing

Open
----

Release 1.0's report was not kept, so the growth from 4 to 60 cells is not
attributed cell by cell. The report is written by the first global route
only; the incremental route after repair also ends with congestion and its
cells are not counted. The cap has not yet run inside the top's flow, since
the top was not routed again. The tie cells on ``u_calibration_ram_3``'s
port-1 address pins could be placed in the trunk channel right under the
pins, and a tie cell on every port-1 pin would shorten those nets, but this
was not tried.
