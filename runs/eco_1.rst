ECO 1 on the routed partition
=============================

ECO 1 (Kaval-TDC specification, ECO 1) was made in metal on release 1.3's
routed partition, from the ``6_final.odb`` of a release 1.3 build at commit
ea09792, with ``make eco1-layout`` at commit b12857d in the branch's
``build/``. Only spare cells of the RLS engine region were
connected. The layout keeps every cell, and sign-off proves it equal to the
patched RTL's synthesis and meets timing, but it fails the electrical and
antenna checks, so the spares as placed do not carry the change.

Change
------

``eco/eco1_layout.py`` finds the 24 ``gain_error`` registers by name and the
valid register (``update_valid_reg`` in the release's netlist) by the same
route. Each load of its output is followed through logic to the registers
that it reaches. Loads whose logic reaches only the period table's ``theta``
and ``covariance`` data inputs are moved behind the new gate. The scan input
of ``u_period_table.covariance[72]_reg`` and the clock gate's enable
(through ``_34101_/C``) stay on the register. Eleven loads were moved, six
of them from behind the buffer ``place1679``.

The compare is two trees under a mux. Six ``nor4_1`` test bits 22:0 for
zeros and six ``nand4_1`` for ones, four bits each and the last one three
with its fourth input left on the tie. A ``nand4_1``, ``nand2_1`` and
``nor2_1`` join the zero tests, a ``nor4_1``, ``nor2_1``, ``nand2_1`` and
``inv_2`` the one tests, and a ``mux2_1`` selects by bit 23. The two flags
are spare ``dfrtp_1`` cells with ``RESET_B`` left on HI, since the RTL has
no reset on them. The gate is a ``mux2_1`` whose ``A1`` stays on LO, so it
passes the valid while ``correction_limited`` is low.

Each cell takes the free spare of its type in the ``rls`` region that lies
nearest (centre to centre, Manhattan) to the mean of the cells that it
connects to and that are already fixed: the register bits for the leaves,
the chosen gates for the trees and the mux, and the moved loads for the
gate. Cells are chosen from the register bits towards the gate. The flags
stay on the clock leaves that the tree gave them, which the script checks
to be behind the engine's clock gate (``clknet_leaf_10`` and
``eco_clock_split_net_5``).

.. list-table::
   :header-rows: 1

   * - spare
     - used
     - left in ``rls``
     - groups used
   * - ``nor4_1``
     - 7
     - 9
     - 0, 1, 2, 3
   * - ``nand4_1``
     - 7
     - 9
     - 0, 1, 2, 3
   * - ``nand2_1``
     - 2
     - 14
     - 0, 1
   * - ``nor2_1``
     - 2
     - 14
     - 1
   * - ``inv_2``
     - 1
     - 15
     - 0
   * - ``mux2_1``
     - 2
     - 6
     - 1, 5
   * - ``dfrtp_1``
     - 2
     - 6
     - 1, 4
   * - ``a21oi_1``, ``o21ai_1``
     - 0
     - 8 each
     - 

The ``lane0`` and ``lane1`` groups were not touched. The valid register and
the two spare flip-flops were renamed to the patched synthesis's names
(``tail_valid[3]_reg``, ``read_limited_reg``, ``correction_limited_reg``).

Routing
-------

``global_route -start_incremental``, the edits, ``odb::dbWire_destroy`` on
each net whose pins changed, ``global_route -end_incremental`` and
``detailed_route`` routed 66 nets again: the 24 register bits, 23 new nets,
11 spare tie nets, the valid and its buffered branch, and 6 more on the
renamed registers' pins. Seven of the 66 changed only in the names of their
pins, because the script renamed the registers before it compared the nets'
pins: three clock nets (``clknet_leaf_10``, ``clknet_leaf_27`` and
``eco_clock_split_net_5``), ``_01710_``, ``net164``,
``u_period_table.covariance[36]`` and ``spare_rls_4_hi``. They should have
kept their wires. Since a6fbe2a the script renames the registers after the
comparison. Its trial run into ``build/eco1/rerun`` (not signed off)
touched 59 nets, without those seven, redrew 19 neighbours and left 1
antenna violation, so ``eco1_check.py`` fails it too.

The router also redrew 20 untouched neighbours. Detailed routing ended with
no violation (14 minutes).

Wire of the 66 nets, from ``make eco1-layout-check``:

.. list-table::
   :header-rows: 1

   * - layer
     - before (um)
     - after (um)
     - added (um)
   * - met1
     - 1,159.3
     - 1,522.3
     - 363.0
   * - met2
     - 1,653.7
     - 3,538.0
     - 1,884.3
   * - met3
     - 388.6
     - 4,202.2
     - 3,813.6
   * - met4
     - 1,101.5
     - 2,876.5
     - 1,775.0
   * - vias (mcon, via, via2, via3)
     - 422, 285, 58, 29
     - 434, 453, 163, 61
     - 12, 168, 105, 32

The first route, with the flow's layer range of met1 to met4, broke the
side-area antenna rule at 5 pins. ``repair_antennas -jumper_only`` after
the detailed route found 7 violations on the global routes and changed
nothing, over two rounds. The run recorded here set the global router to
met1 and met2 for the touched nets and the detailed router back to met4,
which left 2 violations. The table shows that the nets still reached met3
and met4, so the global router's range did not hold them.

Checks
------

``make eco1-layout-check`` compared the ECO's database with the start:

::

    cells: 59301 of 59301 compared, 3 renamed, 0 added, 0 removed, 0 resized, 0 moved, 0 turned, 0 status
    base layers li1, mcon: 88330 shapes in signal routing before, 88342 after, 97 removed, 109 added
    supply wiring: 13956 shapes before, 13956 after
    antennas: 0 violations before, 2 after
    eco1 layout check: FAIL

The 12 new ``mcon`` vias land on spare outputs, which were open and had
none. The 97 moved ones are access points that the router chose again at
pins that kept their net or changed it. A spare whose output has no contact
cannot be used with met1 and above alone.

``signoff run signoff/eco1/tdc_quadrant.toml -j 4 --out
build/signoff/tdc_quadrant-eco1``:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, design, size, structure, placement, crossings, grid, parasitics, corners
     - pass
   * - equiv
     - pass, 5 of 5, against ``make eco1-synth``
   * - frozen
     - pass, base layers, pins and outline, with no entry under ``except``
   * - slack, clocks, sdc, constrained, exceptions
     - pass
   * - routing, lvs
     - pass
   * - bench, rtl, coverage, power, ir
     - pass
   * - antenna
     - fail: ``gain_error[18]`` on met3 at ``spare_rls_1_nand4_1/C`` (759.77
       against 400), ``eco1_all_one`` on met2 at ``spare_rls_1_mux2_0/A0``
       (752.53)
   * - electrical
     - fail: 36 pins over the slew limit at ss, worst
       ``spare_rls_3_nor4_0/Y`` at 5.268 ns against 1.492 ns, and 9 over
       their capacitance limit, worst the same pin at 79.98 fF against
       20.15 fF

``make eco1-gds`` streamed the GDS, whose check passed, and ``make
eco1-views`` wrote the abstract and the three timing views (752 check arcs
each) on sign-off's extraction. The top's ECO stage was not run, since no
routed top of release 1.3 was available to this build.

Timing
------

``make eco1-timing`` times both layouts on their own flow extraction
(``flow/extract.tcl``, the release's from its last ECO round) with the
functional and budget SDCs, setup at ss_100C_1v60 and hold at ff_n40C_1v95.
Slack in ns:

.. list-table::
   :header-rows: 1

   * - paths
     - setup before
     - setup after
     - hold before
     - hold after
   * - into the engine's registers
     - 0.346
     - 0.346
     - 0.083
     - 0.083
   * - into the period table's ``theta`` and ``covariance``
     - 0.497
     - 0.483
     - 0.066
     - 0.030
   * - from the valid register
     - 6.216
     - 5.463
     - 0.088
     - 0.030
   * - from ``gain_error``
     - 3.049
     - 2.287
     - 0.154
     - 0.216
   * - from the flags
     - 
     - 5.045
     - 
     - 0.303
   * - into the flags
     - 
     - 2.571
     - 
     - 0.303

The worst new path runs from ``gain_error`` through the compare into
``read_limited_reg`` (2.571 ns to spare at ss). The hold loss lies on the
scan path from the valid register into ``u_period_table.covariance[72]_reg``
(``SCD``), whose net was routed again. Sign-off read setup +0.346 ns and
hold +0.029 ns for the whole partition, and passed slack in every mode and
corner.

Spare set
---------

The ``gain_error`` registers stand within 25 um of (420, 380) um, except
bit 0 at (423, 126) um. Only group 3 lies beside them. The trees need 7
``nor4_1`` and 7 ``nand4_1``, two of each to a group, so four groups take
part, and groups 0, 1 and 2 lie 170 to 320 um away. A ``nor4_1`` or
``nand4_1`` cannot drive such a net within its limits, and the nets into
their small gates break the antenna rule where the router bridges on a
higher layer. The spares near the engine therefore do not carry the change
within the electrical and antenna rules, although its paths meet timing.

A spare set that would carry it holds, within about 50 um of the engine's
pipeline registers, 8 ``nor4`` and 8 ``nand4`` (four groups' worth in one
place), or gates of drive 2 and a pair of ``buf_4`` for the long
``update_valid`` branch. No base-layer cell was added to test it.
