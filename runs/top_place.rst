Top placement
=============

``make place-top`` at 4 threads, with the quadrant views of the
518.42 x 932.96 um partition, the RAMs' typical view with 10% derate and the
front end's views. Timing is at the slow corner with ideal clocks and
placement parasitics, hold at the fast corner.

First attempts
--------------

The first top synthesis stopped in ``check -assert`` on the cells that Yosys
made of the RTL's assertions, and OpenSTA refused the netlist because the
blackbox quadrant instances kept their parameters. Synthesis now removes
both. The first placement then stopped in the constraint check on
``scan_out[8..39]``, which come from the quadrants' tied scan outputs and
have no timing arc until the chains are stitched. The flow now lists those
endpoints by name and allows only them::

    check_constrained: 32 endpoints allowed as unconstrained until scan stitching (scan_out*)

Result
------

::

    top_floorplan: die 2184.08 x 2012.80 um, core (2.30, 2.72) to (2181.78, 2010.08)
    top_floorplan: pitch 544.92 um, RAM channel 128.38 um, partition channel 26.50 um
    macros: 9 placed legally
    supply pins: all connected
    tns max 0.000
    wns max 0.000
    worst slack max 1.921
    worst slack min 0.051
    utilization 80.66% (3528907 of 4375001 um2, 26740 instances)
    build/kaval_tdc/logs/4_place took 1564 s

The utilization counts the macros. The worst setup path runs from
``ts_ready`` (6.0 ns input delay) to the sequencer's credit count. The
floorplan check on the placed top passed, with the merger band at 53.1%
(cells and taps over 149.60 x 2,179.48 um) against the 68% that routes on
sky130hd (R1).

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - die
     - 2,184.08 x 2,012.80 um (1.085:1)
   * - worst setup slack
     - +1.921 ns
   * - TNS
     - 0
   * - worst hold slack
     - +0.051 ns
   * - merger band
     - 53.1%
   * - channels between partitions
     - 27.14, 26.22, 26.22 um

Not checked: the clock tree and its balance against the quadrants' insertion
delay, routing, IR drop, and timing across the partition boundary, which the
top sees only through the quadrant's placement-stage views with ideal clocks.
The placement takes 26 minutes on one effective core, so CI judges the top at
its grid stage only.

Mirroring in a session of its own (commit e25515f)
--------------------------------------------------

The top's placement had differed between builds from the same grid
database, in the mirroring of one pair of stacked repeaters (``wire8910``
and ``wire8911`` in one build, ``wire8825`` and ``wire8826`` in another;
``runs/top_signoff.rst``). To find the step, a scratch copy of
``flow/place.tcl`` wrote a database after each step, and two runs from the
main build's ``3_pdn.odb`` at 4 threads were compared with ``cmp``:

- after global placement, after the port buffers, after ``repair_design``
  and after the first ``detailed_placement``: byte-identical in both runs;
- three further runs read the database after that first legalization and
  ran timing repair, the second legalization and ``optimize_mirroring``:
  their databases after each step were byte-identical to each other, and
  their ``4_place.odb`` differed from the main build's only in
  ``wire8825`` (MX against R180) and ``wire8826`` (R180 against MX).

Cause, from OpenROAD's source of ``optimize_mirroring`` (read, not run in a
debugger): it collects the nets in a table hashed on their addresses and
sorts them by bounding box with an unstable sort, so nets of equal size are
visited in an order that follows where the session allocated them. Of two
stacked repeaters on one net, the first visited is mirrored and the second
then gains nothing. In the session that placed, stitched and repaired the
top, the nets created on the way lie wherever the allocator had room, and
that differed from run to run; in a session that reads a database, the nets
are laid out by the reader in one order.

Fix: the top's placement runs in two sessions (``PLACE_PHASE``):
``legalize`` writes ``4_2_legal.odb`` after the second legalization, and
``finish`` reads it, mirrors, checks and reports. Two full runs of both
sessions from the main build's grid database gave byte-identical
``4_2_legal.odb`` and ``4_place.odb``, and that ``4_place.odb`` was
byte-identical to the three runs above: five placements agreed, with address
randomization on. It is the placement of the second release build (commit
b041f82), not the main build's.

The partition keeps one session (``PLACE_PHASE=all``). Its placement came
out byte-identical in the main build and in every release build, and a trial
of the two sessions on it mirrored one cell (``_32692_``, MY against R0),
which would have changed the signed-off partition. The same exposure stays
there and is listed as a weakness.

The tree step (``flow/cts.tcl``) also ends on ``optimize_mirroring``, in the
session that built the tree and repaired it, and it has the same exposure.
It was seen once: the fifth release build's (commit 08d1c43) ``5_cts.odb`` differs from the
seventh run's, from the same ``4_place.odb`` (``cmp``), only in the
mirroring of the balance buffer ``clk_balance_1209520`` (MX against R180);
the fourth release build's was byte-identical to the seventh run's. The
same two-session split would serve there: two scratch runs of it on the
seventh run's placement gave the seventh run's ``5_cts.odb`` byte for byte.
It is not in the flow, since it was not run through ``make`` before this
pass ended.
