Quadrant area at placement
==========================

The release 1.1 partition filled 54.68% of its core at placement (256,752.5
of 469,541.6 um2, 30,002 instances), against the 54% that the requirements
accept. From commit f428470 on, it fills 53.60% (251,657.6 um2, 28,623
instances) with +0.354 ns setup at ss_100C_1v60, against +0.312 ns before.
The outline, the die (518.42 x 932.96 um, a core of 509.22 x 922.08 um in 339
rows) and the pins are those of release 1.1: the die, the core and the boxes
of all 265 pins in the new ``4_place.odb`` equal those of the release 1.1
``6_final.odb``.

The tables below come from ``scripts/area_breakdown.py``, run with
``openroad -python -threads 4 -exit`` on the build of each commit
(``make area-quadrant``; ``make area-final-quadrant`` for the final
database). A scan flop is counted in synthesized logic at the size of the
``dfxtp`` that synthesis chose, and the extra area of its ``sdfxtp`` twin is
counted apart. A resized cell keeps its synthesized area in its origin, and
the difference goes to resizing. Port buffers start at ``buf_1``.

Cause
-----

Synthesis makes 217,108 um2, of which 94,070 um2 are flip-flops, and the
scan twins add 29,397 um2 to these. Neither can shrink without a change to
the RTL or the test method. The synthesized combinational logic (118,241
um2) is the largest share that the flow controls, and its carries used a
Kogge-Stone lookahead in every adder. Placement repair (6,185
um2) replaces the 1,261 buffers that ABC inserted (4,748 um2) with buffers of
its own during timing-driven global placement, so ABC's buffering costs
nothing at placement either way.

Release 1.1 (a97894b), ``4_place.odb``:

.. list-table::
   :header-rows: 1

   * - origin
     - cells
     - area (um2)
     - share of core (%)
   * - synthesized logic
     - 22,404
     - 212,356.2
     - 45.23
   * - scan twins (sdfxtp over dfxtp)
     - 4,699
     - 29,396.9
     - 6.26
   * - resizing
     - 49
     - 151.4
     - 0.03
   * - tie cells
     - 1
     - 3.8
     - 0.00
   * - taps and well ties
     - 6,138
     - 7,679.9
     - 1.64
   * - port buffers
     - 261
     - 979.7
     - 0.21
   * - placement repair
     - 1,198
     - 6,184.7
     - 1.32
   * - total
     - 30,002
     - 256,752.5
     - 54.68

Of the synthesized logic, 118,240.9 um2 are combinational cells, 94,070.2
um2 flip-flops and 45.0 um2 the two clock gates. The placement repair is
1,194 ``place*`` buffers of global placement (buf_1 323, buf_2 682, buf_4 178,
buf_6 10, buf_12 1), one ``fanout*`` and three ``wire*`` buffers.

Release 1.1 (a97894b), ``6_final.odb`` against its ``4_place.odb``:

.. list-table::
   :header-rows: 1

   * - origin
     - cells
     - area (um2)
   * - synthesized logic
     - 22,404
     - 212,356.2
   * - scan twins
     - 4,699
     - 29,396.9
   * - resizing (142.6 at placement, 83.8 after it, 13.8 port buffers)
     - 80
     - 240.2
   * - tie cells
     - 1
     - 3.8
   * - taps and well ties
     - 6,138
     - 7,679.9
   * - port buffers
     - 261
     - 979.7
   * - placement repair
     - 1,203
     - 6,232.2
   * - clock tree
     - 328
     - 8,207.9
   * - hold repair (dlygate4sd3_1)
     - 225
     - 2,252.2
   * - antenna diodes
     - 738
     - 1,846.8
   * - fill and decap
     - 29,246
     - 200,345.9
   * - total
     - 60,544
     - 469,541.6

Fix
---

The partition alone now synthesizes with these settings, which the Makefile
passes to ``flow/synth.tcl`` and ``flow/place.tcl`` and counts in each stage's
signature:

.. list-table::
   :header-rows: 1

   * - setting
     - release 1.1
     - now
     - reason
   * - ``CARRY_LOOKAHEAD``
     - kogge-stone
     - han-carlson
     - Han-Carlson has about half the prefix cells of Kogge-Stone for one
       more level. It saves 4,400 um2 at synthesis.
   * - ``ABC_SCRIPT``
     - yosys's default
     - ``flow/quadrant.abc``
     - The default script with pin permutation, 8 area-flow rounds and 32
       cuts in ``&nf``. It saves 1,450 um2 with Kogge-Stone.
   * - ``ABC_DELAY_PS``
     - 13,333
     - 9,000
     - ABC's own model (buf_1 drivers, 5 fF loads, no wires) reads paths
       short of the placed ones: its 10.56 ns of release 1.1 became a
       12.04 ns arrival. At 10,000 ps placement ended at +0.042 ns on a
       divider step.
   * - ``SETUP_MARGIN``
     - none
     - 0.3
     - Setup repair at placement goes on to +0.3 ns, so that routing keeps
       the 0.2 ns that the partition must hold at sign-off.
   * - rows
     - from the area (54%)
     - 339, fixed
     - The floorplan step derived the height from the synthesized area, so
       a smaller netlist would have shrunk the die. The outline is held.

The top is synthesized by the same script with none of these settings. Its
``1_synth.v`` was byte-identical before and after ``make synth-top``
(SHA-256 8d7204e5...). Its placement runs the same commands as before, since
``SETUP_MARGIN`` is not set for it.

Runs, each to placement (``make place-quadrant`` in a folder of its own,
``QUADRANT=build/exp/qN``, with the settings on the command line):

.. list-table::
   :header-rows: 1

   * - run
     - synthesized (um2)
     - placed (um2)
     - utilization (%)
     - setup at ss (ns)
   * - release 1.1
     - 217,108
     - 256,752.5
     - 54.68
     - +0.312
   * - ABC script, 10,000 ps, Kogge-Stone (337 rows, before the outline was held)
     - 215,659
     - 255,397.4
     - 54.72 of a smaller core
     - +0.480
   * - the same, global placement keeping none of its repair
     - 215,659
     - 261,549.6
     - 55.70
     - +0.042
   * - ABC script, 10,000 ps, Han-Carlson
     - 211,263
     - 251,064.5
     - 53.47
     - +0.042
   * - ABC script, 9,000 ps, Han-Carlson, 0.3 ns margin (f428470)
     - 211,579
     - 251,657.6
     - 53.60
     - +0.354

Global placement without its own repair (``-keep_resize_below_overflow 0``)
left the synthesized buffers in place, and repair after it then inserted 527
buffers and resized 612 cells, so that setting was dropped. Sklansky and
Brent-Kung carries were smaller still at synthesis (209,988 and 210,378 um2),
but ABC read 13.3 and 12.4 ns on them against 10.0 ns for Han-Carlson, and
they were not placed.

Result
------

Commit f428470, ``4_place.odb``:

.. list-table::
   :header-rows: 1

   * - origin
     - cells
     - area (um2)
     - share of core (%)
     - change (um2)
   * - synthesized logic
     - 21,051
     - 206,788.3
     - 44.04
     - -5,567.9
   * - scan twins
     - 4,699
     - 29,396.9
     - 6.26
     - 0
   * - resizing
     - 49
     - 207.7
     - 0.04
     - +56.3
   * - tie cells
     - 1
     - 3.8
     - 0.00
     - 0
   * - taps and well ties
     - 6,138
     - 7,679.9
     - 1.64
     - 0
   * - port buffers
     - 261
     - 979.7
     - 0.21
     - 0
   * - placement repair
     - 1,172
     - 6,601.3
     - 1.41
     - +416.6
   * - total
     - 28,623
     - 251,657.6
     - 53.60
     - -5,094.9

The combinational cells fall from 118,240.9 to 112,673.1 um2. The worst
setup path is still a divider step at ss_100C_1v60::

    Startpoint: g_engine[0].u_engine.u_divider.g_step[3].g_carry.remainder[0]_reg
    ...
                                        0.354   slack (MET)

Repair before legalization read +0.40 ns, so the 0.3 ns margin did not act
in this run. Hold at ff_n40C_1v95 with ideal clocks is +0.049 ns, as before.

``make early-quadrant`` passed (lock, placement, constrained, exceptions,
sdc). The equivalence check of sign-off (``signoff run
signoff/tdc_quadrant.toml --only equiv``) proved the new ``1_synth.v`` against
the release 1.1 final netlist in 5 of 5 items, with ``scan_en`` at 0.
``scripts/check_floorplan.py`` passed both levels with the new window, and
failed the run at 55.70% on its utilization.

Not run
-------

The clock tree, routing and sign-off of the new placement were not run, so
the +0.2 ns after routing is not yet shown, and ``6_final.odb`` in this build
is still the release 1.1 layout. The top was not placed again, and its views
of the partition are those of release 1.1.
