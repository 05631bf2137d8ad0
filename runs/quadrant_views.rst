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

Slew tables
-----------

The views above were characterised at fixed pin slews (0.08 ns on data, and
0.09, 0.06 and 0.04 ns on ``clk`` at ss, tt and ff), while the release 1.2
top gives the partition pins a wide spread of slews. Timed with the views
on the top's final database and the extraction of its last ECO round
(``make views-slews``), the pins see these slews:

.. list-table::
   :header-rows: 1

   * - pins
     - ss (ns)
     - ff (ns)
   * - ``clk``, four quadrants
     - 0.066 to 0.097
     - 0.028 to 0.040
   * - data inputs, 756 pins
     - 0.036 to 0.678 (median 0.208)
     - 0.016 to 0.281 (median 0.088)

``flow/abstract.tcl`` still writes the model at the fixed slews, one corner
a session, and then writes each setup and hold arc as a table over the
clock slew at ``clk`` (``related_pin_transition``) and the data slew at the
pin (``constrained_pin_transition``). Each entry is the derated margin,
measured as before, with ``set_input_transition`` at that pair of slews.
The clock-to-output arcs become tables over the clock slew and the load,
taken from a model written at each clock point, and stay plain delays for
the top's cell derate. The margins are linear in the clock slew, which only
the partition's root buffer sees, so two clock points are enough.

.. list-table::
   :header-rows: 1

   * - corner
     - clock slews (ns)
     - data slews (ns)
   * - ss
     - 0.06, 0.10
     - 0.04, 0.10, 0.20, 0.40, 0.70
   * - tt
     - 0.04, 0.08
     - 0.025, 0.07, 0.14, 0.28, 0.50
   * - ff
     - 0.025, 0.045
     - 0.015, 0.04, 0.10, 0.18, 0.30

The top has no extraction at tt, so the typical points are set between the
other two and not measured. A view of the routed partition now takes 91 to
94 s a corner with 4 threads, against 16 s before, and one of the placed
partition 78 to 84 s. Most of it is the 7,520 margin searches (752 check
arcs at 10 points).

The worst setup arc of each input group moves by about +0.32 ns at ss and
+0.09 ns at ff, and the worst hold arc by +0.01 to +0.02 ns
(``scripts/compare_views.py``, largest table entry), because the largest
entry now sits at the largest data slew of the table. The worst
clock-to-output arc of ``stamp_data`` moves by 5 ps.

Agreement by port group
-----------------------

``make views-agreement`` now compares the five worst paths of each port
group of the budgets, at ss for setup and at ff for hold. A path into a
partition ends at the pin's check arc, so the five paths end at five pins.
Paths out of one are the worst path through each of the group's five worst
pins. ``rst_n`` has four pins.
``scan_en`` is held by case analysis in the func mode and is not compared.
The check fails when any listed path is more than 20 ps apart, when a group
has no path, or when a pin belongs to no group, and it prints a table for
each case.

The check had also referred the hold slack of a path into a partition the
wrong way. The launch reference was added to the slack, as for setup, so the
difference in reference between the two sessions (-18 ps on ``scan_in[9]``)
was counted twice. Of the -41 ps on the release layout, -5 ps came from the
views and -36 ps from the check. The reference is now subtracted from hold slack and added to
setup slack.

All figures are from a build of its own that holds a copy of the release
1.2 build of both levels, at commit ff198e1. The top was not built again. "Release" is
the release 1.2 views, timed by the same check, and "tables" the views
written at this commit. A positive gap is a view that reads better than
flat timing.

.. list-table::
   :header-rows: 1

   * - group
     - ss setup, release (ps)
     - ss setup, tables (ps)
     - ff hold, release (ps)
     - ff hold, tables (ps)
   * - ``code_*`` into
     - +102 to +178
     - 0 to +6
     - -4 to 0
     - 0
   * - ``cal_*`` into
     - +20 to +50
     - 0
     - -9 to +10
     - 0
   * - ``cfg_*`` into
     - -2 to +119
     - 0 to +1
     - -39 to +12
     - 0
   * - ``rst_n`` into
     - +74 to +187
     - 0 to +5
     - -18 to +1
     - -1 to +1
   * - ``scan_in`` into
     - +28 to +73
     - 0 to +3
     - -17 to -5
     - -1 to 0
   * - ``stamp_*`` out of
     - 0 to +3
     - -3 to 0
     - +2 to +5
     - +1 to +3
   * - ``scan_out`` out of
     - -16 to +4
     - -13 to +1
     - 0 to +2
     - 0

The release views were optimistic at ss by up to 187 ps (``rst_n`` into
``u_quadrant_1``), on paths with more slack than the single worst path that
the check had compared. With the tables every path into a partition agrees
within 6 ps. With check tables alone and clock-to-output arcs at the fixed
clock slew, ``scan_out`` read -16 ps and ``stamp_*`` +5 ps (ff). The largest
gap left is -13 ps on ``u_quadrant_3/scan_out[3]`` at ss, a view that
reads worse than flat timing. On ``scan_out[4]`` the view's arc gives the
pin 8 ps later than the flat path's port buffer and a transition 10 ps
slower, which the next buffer turns into 4 ps more. This was not traced
further.

``make views-agreement`` passed (95 s). ``make views-agreement-bad`` writes
views with the model's plain check arcs at the fixed slews. The check
refused them (110 s), with every one of the 48 paths into a partition over
the limit: +210 to +359 ps at ss and +33 to +91 ps at ff.

Not run with the slew tables
-----------------------------

The top's flow and sign-off were not run with the new views, and ``make
signoff`` was not run, so its other own checks were not run again. The
placed partition's views were written but not compared. Shift mode and the
typical corner were not compared.
