Partition views on sign-off's extraction
========================================

The partition's timing views are now characterised on sign-off's own
extraction, the one that sign-off's timing and the hand-off's SPEF read. The
Makefile runs ``signoff run signoff/tdc_quadrant.toml --only parasitics``
into ``build/tdc_quadrant/signoff_extract``, a folder of its own because a
run empties its folder, and ``flow/abstract.tcl`` then reads
``parasitics/<corner>.spef`` from it, one corner a session as before. The rule
refuses a run whose parasitics check did not pass or whose database is not
the partition's final one. The flow's own extraction stays for the flow's
timing report.

All figures below are from the release 1.1 layout of both levels (build of
commit a30bf75), timed at commit 983e97a. The top's flow was not rerun.

Extraction
----------

The parasitics check alone exports the layout and extracts the three corners
in 62 s with 4 cores (81 s on the first run, 223 s of processor time). Below
their header, its SPEF files are identical to those of the full sign-off run
in ``build/signoff/tdc_quadrant``. The flow's extraction differs from it in
the via resistances, which only sign-off sets from the kit.

Views
-----

The views written on the flow's extraction at this commit are identical to
the release's, so the change below comes from the extraction alone. Each row
is the worst arc of the group (clock-to-output at a 11.7 fF load, setup and
hold at their largest table entry), from ``scripts/compare_views.py``.

.. list-table::
   :header-rows: 1

   * - group
     - arc
     - ss, flow (ns)
     - ss, sign-off (ns)
     - ff, flow (ns)
     - ff, sign-off (ns)
   * - ``stamp_data`` (64)
     - clock to output
     - 4.544
     - 4.546
     - 1.626
     - 1.628
   * - ``code_data`` (52)
     - setup / hold
     - -0.535 / 1.351
     - -0.536 / 1.354
     - -0.329 / 0.561
     - -0.330 / 0.562
   * - ``cal_data`` (32)
     - setup / hold
     - -0.436 / 1.986
     - -0.438 / 1.987
     - -0.301 / 0.773
     - -0.302 / 0.774
   * - ``cfg_ref_delay`` (24)
     - setup / hold
     - -0.591 / 1.887
     - -0.593 / 1.888
     - -0.373 / 0.737
     - -0.375 / 0.738
   * - ``clk``
     - insertion, max / min
     - 3.024 / 2.662
     - 3.025 / 2.663
     - 1.174 / 0.999
     - 1.175 / 1.001

No arc of any group moves by more than 3 ps.

Top timing
----------

The top was timed in a plain session (``scripts/top_views_timing.tcl``) on
its final database, sign-off's top parasitics and the func constraints, with
each set of partition views.

.. list-table::
   :header-rows: 1

   * - timing
     - setup at ss (ns)
     - hold at ff (ns)
   * - top sign-off
     - +0.247
     - +0.071
   * - top session, views on the flow's extraction
     - +0.247
     - +0.071
   * - top session, views on sign-off's extraction
     - +0.247
     - +0.071
   * - flat, hand-off netlist and SPEF (``make flat-timing``)
     - +0.151
     - +0.058

The views do not explain the gap of 0.096 ns between the top's figure and
the flat one. The worst flat path at ss (func) runs from ``scan_in[32]`` to
``u_quadrant_3/input_row[2]_reg`` (SCD) with +0.151 ns. It enters the
partition at ``u_quadrant_3/scan_in[0]`` at 15.176 ns, and inside the
partition a hold delay cell and the port buffer take 1.613 ns to the flop.
The capture clock runs 2.748 ns from the partition's clock pin through the
lanes' clock gate, and the setup time is 0.365 ns. The view's setup arc on
that pin gives the top 0.932 ns of credit, where the flat path gives 0.770
ns, so the top's session reads the same path at +0.314 ns. The view is
0.16 ns optimistic on this path. Without the 5% cell and net derates of the
hand-off constraints, flat setup at ss reads +0.647 ns, so the derates
matter here, but how the view's arc is formed from the derated paths inside
the partition was not traced.

Build
-----

``make views-quadrant`` at commit 983e97a ran the partition's stages again,
since the flow's scripts had changed since the release build. Every stage's
database up to the final one came out with the release's SHA-256, and the
rule then ran the parasitics check (66 s) and wrote views identical to those
compared above.

Not run
-------

The top's tree, routing and sign-off were not run again, so the new views
have not yet been through the top's flow. Because the views' content
changed, the top's flow will run again from its tree on the next build.

Derated check arcs
------------------

The gap above comes from ``write_timing_model``, which moves the SDC's
derates aside while it times the partition and puts them back afterwards.
Its setup and hold arcs therefore hold plain path delays, while the top's
cell derate never reaches a check arc. On the release 1.1 path the view gave
0.932 ns of setup credit where the derated path gives 0.770 ns. Two smaller
errors sat beside it. The SDC's ``buf_2`` driver on the data inputs was
counted in every input arc and again by the top's own driver, and the
20 fF output load stayed in the clock-to-output arcs, to which the model then
adds the top's load (0.265 ns on ``scan_out[7]`` at ss).

``flow/abstract.tcl`` now reads the partition's constraints without their
drivers and loads, gives the pins the slews that the top's buffers give them
in flat timing (clk 0.09 ns at ss and 0.04 ns at ff, data 0.08 ns), writes
the model and then replaces each setup and hold value by the worst margin of
the derated paths from that pin and edge. The clock-to-output arcs stay
plain, because the top's cell derate (1.05 late, 0.95 early) scales them
once, as it would scale the cells inside. The top's constraints say so, and
set no derate on the partitions. A negative setup arc cannot be derated by a
factor at the top, so the derate has to be in the path that forms it.

Worst arcs of the routed views before and after, from
``scripts/compare_views.py`` (commit 2e201ee):

.. list-table::
   :header-rows: 1

   * - group
     - arc
     - ss before (ns)
     - ss after (ns)
     - ff before (ns)
     - ff after (ns)
   * - ``code_data`` (52)
     - setup / hold
     - -0.706 / 1.452
     - -0.584 / 1.799
     - -0.403 / 0.595
     - -0.342 / 0.709
   * - ``cal_data`` (32)
     - setup / hold
     - -0.715 / 1.307
     - -0.593 / 1.626
     - -0.404 / 0.551
     - -0.345 / 0.655
   * - ``cfg_ref_delay`` (24)
     - setup / hold
     - -0.731 / 2.021
     - -0.571 / 2.298
     - -0.417 / 0.779
     - -0.347 / 0.870
   * - ``stamp_data`` (64)
     - clock to output
     - 4.647
     - 4.423
     - 1.659
     - 1.552

Agreement with flat timing
--------------------------

``make views-agreement`` finds the worst path into a partition and the worst
out of one on the top with the views, at ss for setup and at ff for hold, and
times the same paths flat through the partition netlists. Both sessions read
the top's final database and the extraction of its last ECO round, the
partition's sign-off extraction and the func constraints. The port budgets
count from the mean clock arrival over all registers, which differs between
the two sessions by up to 38 ps, so each slack is compared without its port
reference (launch for a path in, capture for a path out). A gap over 20 ps
fails. ``make views-agreement-bad`` writes views with the model's plain check
arcs and must see the check fail.

The figures are from the development build of the release 1.2 candidate,
whose top is the layout of its last ECO round and is not signed off, at
commit 56f0435. In every case the views' worst path is also the flat level's
worst path across the partition pins.

.. list-table::
   :header-rows: 1

   * - case
     - path
     - flat slack (ns)
     - gap before (ps)
     - gap, plain check arcs (ps)
     - gap after (ps)
   * - ss setup, into
     - ``scan_in[32]`` to ``u_quadrant_3/g_lane[1].u_lane.ring[3]_reg``
     - +0.981
     - +141
     - +223
     - -1
   * - ss setup, out of
     - ``u_quadrant_3`` ``divisor_copy[22]_reg`` to ``scan_out[39]``
     - +1.123
     - -243
     - -2
     - -2
   * - ff hold, into
     - ``scan_in[9]`` to ``u_quadrant_0/input_init_period[13]_reg``
     - +0.275
     - +86
     - +53
     - -11
   * - ff hold, out of
     - ``u_quadrant_0/stamp_data[37]_reg`` to ``u_stamp_merger.merger_beat[37]_reg``
     - +0.028
     - +68
     - 0
     - 0

A positive gap is a view that reads better than flat timing. The gaps
before are those of the build's views from commit cad61c8, timed by the same
target with ``AGREEMENT_VIEWS`` set to a copy of them. Those views were
optimistic on hold at ff by 86 ps into a partition and 68 ps out of one, and
their clock-to-output load error made them 0.24 ns pessimistic out of a
partition at ss.

Not run
-------

The views were written by running ``flow/abstract.tcl`` with the Makefile
rule's settings, not through ``make views-quadrant``, so the views'
signature is still the old one and the next build writes them again (the
same files). The top's flow and sign-off were not run with the new views,
and shift mode and the typical corner were not compared. The typical
corner's clock slew (0.06 ns) is set between the slow and fast ones, not
measured. Only the single worst path of each kind is compared, so a path
with a larger gap and more slack is not seen.
