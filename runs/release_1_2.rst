Release 1.2
===========

Release 1.2 is commit 61ab752. It was built from two fresh clones of that
commit with empty build folders, side by side on one machine (``make
signoff SIGNOFF_ARGS="-j 4"``, ``make handoff``, ``make stage-hashes`` and
``make figures`` in each). Both builds signed off both levels (``tdc_quadrant``
SIGNOFF PASS, 29 passed; ``kaval_tdc`` SIGNOFF PASS, 31 passed), and every
stage's result and the hand-off folder are byte-identical between them.
``make signoff`` ended failed in both on one own check, ``make
views-agreement`` (below); ``make handoff``, ``make stage-hashes`` and
``make figures`` passed in both.

Release builds
--------------

.. list-table::
   :header-rows: 1

   * - step
     - build a
     - build b
   * - ``make signoff``
     - 6,633 s; partition and top SIGNOFF PASS; own checks failed on
       ``views-agreement`` alone
     - 6,698 s; the same
   * - ``make handoff``
     - 151 s, 36 files matching ``SHA256SUMS``
     - 148 s, the same
   * - ``make stage-hashes``
     - 3 s, 67 lines
     - 2 s, identical to build a
   * - ``make figures``
     - 76 s
     - 72 s

``diff`` of the two builds' ``stage_hashes.txt``, ``handoff/SHA256SUMS`` and
``tool_versions.txt`` found no difference. The top's final database has
SHA-256 ad317f53038f4e5c... in both. The sign-off records (``runs/signoff.csv``)
were written on the integration build at commit 665ab7c, whose top differs
from the released one by the removed row and the ECO's second round; the
record check passed in both builds at both levels (top setup +0.213 ns
against the recorded +0.169 ns, within its 0.267 ns).

Changes since release 1.1
-------------------------

- The top's clock trunk is repeated (R26): the root drives two buffers at
  the middle, each of which drives a buffer between its half's two
  stations, and a load of a branch net over 400 um from its driver gets a
  repeater. The ECO fails on a clock net over its slew limit instead of
  cutting it.
- The ECO's antenna loop works as the antenna stage does (R25): the
  touched nets are repaired on their global routes with jumpers allowed,
  routed nets keep their wires when they gain a diode, and a pin that still
  fails gets a diode beside its cell with its net's wires kept.
- The partition's views carry the derates inside the partition in their
  check arcs, and are written without the partition's drivers and loads
  (R27).
- The hand-off constraints carry sign-off's margins on the front end (R28).
- The top's global route is capped by hot spot and worst cell, in the ECO's
  routes too, and the last RAM stands 4.6 um off the east core edge, which
  cleared its port-1 pins' spot (R29).
- Proofs of the FIFO entry enables and of the credit bound are in ``make
  ci`` (R30).
- The readout sequencer's credits come back a cycle after their beat
  leaves, and each FIFO entry's gate enable takes ``ts_ready`` at its last
  term (the top's worst path).
- The partition is synthesized with Han-Carlson carries and more area
  recovery (R18), and its ECO turns an ``and2_0`` abutting an ``a32oi_1``
  into an ``and2_1`` (npc.2).
- The partition's port budgets were chosen again on the new top layout.
- The ECO's and the top makefile's comments were cut to the action and
  its reason, with the code unchanged (the partition's ECO round 1 on the
  integration build's antenna-stage database gave a byte-identical
  ``6_4_eco.odb`` with the old and the new ``flow/eco.tcl``, SHA-256
  0881da7a...).

Margins
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
   * - top setup at ss / hold at ff, sign-off (ns)
     - +0.247 / +0.071
     - +0.213 / +0.078
   * - partition setup at ss / hold at ff, sign-off, with its budgets (ns)
     - +0.477 / +0.058
     - +0.358 / +0.049
   * - flat setup at ss / hold at ff on the hand-off (ns), against 0.2 / 0.05
     - +0.151 / +0.058, FLAT FAIL
     - +0.213 / +0.058, FLAT PASS in both modes at three corners
   * - view gap, worst flat path into a partition at ss setup / ff hold (ps)
     - +141 / +86 (development build, views of commit cad61c8)
     - +28 / -41, against 20 (``make views-agreement`` fails)
   * - view gap, worst flat path out of a partition at ss setup / ff hold (ps)
     - -243 / +68
     - -4 / +3
   * - budgets, least margin max / min (ns)
     - 0.503 / 0.054
     - 0.408 / 0.052 (``make check-budgets`` on the release builds)

The top's worst setup path runs from ``ts_ready`` to
``u_stamp_merger.gen_entry[7].u_clock_gate.u_cell_pitch3`` (+0.213 ns), and
its worst hold path from ``cfg_init_covariance[7]_reg`` (+0.078 ns).

Clock trunk
-----------

Release 1.1's trunk was one ``clkbuf_16`` (``clk_trunk_root``) on 1.7 mm of
wire to the four stations, built with ``-apply_ndr none`` and routed among
the signals. Its loads read 0.600 ns of slew at ss at release 1.1's
sign-off, and 0.788 ns on the candidate's own extraction at the antenna
stage, against the ECO's 0.75 ns cut threshold for clock nets, so the
candidate's ECO cut it into three more drivers on ``clk``. About 0.39 pF of
trunk wire then hung on ``clk`` and the stations' arrivals no longer
matched: the five-round build's 0.40 pF on ``clk`` and its -0.122 ns of
hold at ss came from that cut. The candidate's record had put both on the
fourth antenna round.

The root now drives two ``clkbuf_16`` at the middle of the trunk, each of
which drives a ``clkbuf_16`` midway between its half's two stations. No
trunk net is longer than about 0.9 mm and the four stations sit at equal
distances from the root. The target is at most 0.45 ns of slew at ss on the
ECO's own extraction, which uses sign-off's rules, and the last ECO round
fails above it. A clock net over its 0.75 ns limit now fails the ECO
instead of being cut; ``make eco-clock-slew-bad`` runs the ECO on the
partition's antenna-stage database with a clock limit of 0.05 ns and
requires that refusal. A load of a branch net over 400 um from its driver
(the tree builder's root buffers up the RAM channels and down to the merger
band, and macro pins) gets a ``clkbuf_16`` halfway before the balance,
since the candidate's up branch of pitch 1 (1.6 mm to two loads, five
diodes on it) routed at 0.83 ns.

.. list-table::
   :header-rows: 1

   * - figure, ss
     - candidate, release 1.1's tree (flow extraction, antenna stage)
     - release 1.2 (flow extraction, final database)
   * - worst slew at the trunk's loads (ns)
     - 0.788 (``clk_trunk_root``)
     - 0.360 (``clk_trunk_root``; halves and quarters 0.234 to 0.242)
   * - stations' late arrival (ns)
     - 1.114, 1.237, 1.436, 1.449 (spread 0.335)
     - 1.891, 1.897, 1.888, 1.888 (spread 0.009)
   * - trunk buffers / branch repeaters
     - 5 / 0
     - 9 / 15
   * - balance buffers
     - 133
     - 126
   * - mean register arrival (ns)
     - 4.714
     - 5.280

Release 1.1's trunk read 0.600 ns at its own sign-off. Clock power at tt
(``make figures``) was 8.282 mW at release 1.1 and is 8.481 mW
in release 1.2, for the four added trunk buffers, the 15
repeaters and their wire. The stations' figures come from the flow's clock
report (``make clock-report``), which lists each trunk buffer's arrival and
the worst slew at its loads.

ECO antenna repair
------------------

The candidate's top stopped in its first ECO round on one met3 antenna
violation. The round was run again outside the flow on the integration
build's antenna-stage database (release 1.1's tree, the ECO of commit
0f66be1, whose code equals the candidate's), with the database written
after each antenna round, and ``net10136`` was traced through them:

.. list-table::
   :header-rows: 1

   * - state
     - wire, met1 / met2 / met3 / met4 (um)
     - diodes
     - antenna check
   * - before the ECO
     - 460.0 / 111.9 / 131.7 / 29.8
     - none
     - clean
   * - after round 1
     - unchanged
     - none
     - clean
   * - after round 2
     - 425.3 / 115.9 / 172.8 / 33.5
     - none
     - ``_06936_/A``, met3 side area ratio 705 against 400
   * - after round 3
     - 247.5 / 74.9 / 355.1 / 10.0
     - ``ANTENNA_1484``, 12.3 um from ``_06936_/A``
     - ``_09128_/A`` and ``_09243_/A``, met3 side area ratio 594.7 against
       400, and the step fails

``net10136`` is a data net from ``wire10246`` (``buf_16``) at (87.3,
1875.2) um to six gate inputs between x 140 and 667 um along the capture
band. The ECO never edited it, and it was not a routed-slew net. Round 1's
repair put 114 diodes on global routes, and the loop destroyed and routed
again 421 nets; round 2 added 8 diodes and destroyed 136 nets, and the
detailed router moved ``net10136`` as a neighbour. Round 3's repair put a
diode beside the failing pin, which changed the net's pins, so the loop
destroyed the whole net and the router drew it again from guides that no
global route had updated, with 355 um of met3. Round 1 had also left a met1
violation on ``net7727``, an input net that a hold buffer of the ECO had
split and whose global route the repair had judged clean.

The loop now works as the antenna stage does. The touched nets' antennas
are repaired on their global routes before any is drawn, with jumpers
allowed. A routed net that gains a diode keeps its wires, and the router
joins the diode to them. A pin that still fails gets a diode beside its
cell, with guides from an incremental global route and its net's wires
kept. A net cut for routed slew that held diodes gets one again at each new
buffer's input. On the same database, the new loop ended round 1
antenna-clean after one detailed route (3 diodes on global routes), with
setup +0.616 ns and hold +0.069 ns at ff; its remaining slew violations
were all on clock nets (0.79 ns on the trunk, 0.83 ns on the up branch of
pitch 1), which the repeated trunk and the branch repeaters now prevent.
More rounds were not needed. On the integration build at commit c2dabcd,
round 1 left two violations, and the pin diodes with kept wires cleared
them in round 2.

Each ECO round is extracted and timed, and the next round decides on that
extraction. The antenna rounds inside one round are judged by the antenna
check alone, because an extraction inside the session leaves wires that the
router cannot read back (DRT-1010).

Edits of the ECO, first round (the later rounds found nothing to mend):

.. list-table::
   :header-rows: 1

   * - level and build
     - nets cut for routed slew
     - buffers added
     - cells resized
     - diodes removed / added
     - antenna rounds
   * - partition, candidate (old loop)
     - 0
     - 7 (clock splits)
     - 2
     - 0 / 3
     - 1
   * - partition, release 1.2
     - 0
     - 7 (clock splits)
     - 2
     - 0 / 4
     - 1
   * - top, candidate (old loop, release 1.1's tree)
     - 15, two of them clock nets (``clknet_trunk`` 3 copies,
       ``clknet_up_1`` 1)
     - 18 for slew, 1 beside a driver, 127 for hold
     - 1
     - 29 / 124
     - 3, failed
   * - top, release 1.2 (integration build at 665ab7c)
     - 22, all data nets
     - 30 (24 for slew, 5 beside drivers, 1 for hold)
     - 4
     - 27 / 12
     - 1

Whether repair on global-route parasitics, with margins set from the
measured spread between the estimate and the extraction, could take the
routed-slew cuts out of the ECO was not settled: the 22 cut nets were not
timed on their global routes, so the spread was not measured net by net.
The cuts are all data nets now, and each is a buffer on one net.

Setup repair before routing
---------------------------

The top repairs setup to 0.3 ns before routing, because the ECO can only
size cells. A run at 0.05 ns (integration build at commit c2dabcd) read
+0.021 ns at global route and -0.199 ns on the antenna stage's extraction,
on ``ts_ready`` into the pitch-3 copies of the FIFO entries' gates (eight
wire buffers across the merger band), and its ECO sized cells up to
+0.052 ns, short of the 0.2 ns target. The margin therefore stays at 0.3 ns.
With it, the release layout's worst path is of the same kind, ``ts_ready`` to
``u_stamp_merger.gen_entry[7].u_clock_gate.u_cell_pitch3``, at +0.213 ns at
sign-off: the ECO's first round ended at +0.169 ns, and its second cut four
nets for routed slew and sized cells. The gate copy sees
the clock 1.75 ns before the registers' mean while ``ts_ready`` is given
6.0 ns from that mean, and synthesis put five gates, not one, between
``ts_ready`` and the enable (``nand2b``, ``a21oi``, a buffer, ``nand3``,
``o21ai``), so the RTL's order of terms did not survive.

Budgets
-------

``make check-budgets`` on the integration build at commit 665ab7c failed
release 1.1's minimum budgets on ``rst_n`` (0.312 against 0.45 ns) and
``scan_in`` (-0.007 against 0.00 ns), since the new trunk and the derated
views moved the top's arrivals. Every group was chosen again by the rule
(``scripts/choose_budgets.py``): the table is in the specification
(Partition port budgets). The partition signed off with them (SIGNOFF PASS,
28 passed, on the integration build's partition with the budgets of
commit 558a29a): setup +0.358 ns, hold +0.049 ns.
On the release builds ``make check-budgets`` passed, every group keeping
at least 0.408 ns on its maximum (a scan group, whose paths the ECO's second
round moved) and 0.052 ns on its minimum (``cfg_*``).

Partition views and flat timing
-------------------------------

The partition's views now carry the derates inside the partition in their
setup and hold arcs, since ``write_timing_model`` sets the derates aside,
and they are written without the partition's own drivers and loads, which
had been counted in every arc besides the top's (run record Partition views
on sign-off's extraction). ``make views-agreement`` times the worst path
into and out of a partition at the top on the views and flat through the
partition netlists. On the release layout the paths out of a partition
agree within 4 ps, but the paths into one differ by +28 ps at ss setup
(``scan_in[32]`` into ``u_quadrant_3``) and -41 ps at ff hold
(``scan_in[9]`` into ``u_quadrant_0``), against the 20 ps limit, so the
check fails in both builds; before the change the gaps were +141 and
+86 ps. The views' pin slews are fixed numbers taken from one top layout,
and the input paths are the ones they bear on; this was not traced further.

Flat timing on the hand-off (``make flat-timing``) passes its margins in
both modes at ss, tt and ff: setup +0.213 ns at ss, hold +0.058 ns at ff
(func), where release 1.1 read +0.151 ns of setup. The top's setup repair
before routing stays at 0.3 ns (above).

Front end in the hand-off
-------------------------

The hand-off's constraints carry sign-off's four derates on ``u_frontend``
(the early one scaled to the early view, 0.90), so a consumer reading the
early and late views with ``-min`` and ``-max`` times the code window from
0.90 to 4.95 ns and the select checks at 2.2 and 0.33 ns, as sign-off does.
``make frontend-margin`` compares every front-end endpoint's slack on the
hand-off with sign-off's slack report, and on both release builds found no
difference over 1 ps (24 passed):

.. list-table::
   :header-rows: 1

   * - func mode (ns)
     - code window setup / hold
     - select setup / hold
   * - ss, sign-off and hand-off
     - +2.341 / +0.260
     - +6.656 / +1.656
   * - tt, sign-off and hand-off
     - +5.005 / +0.451
     - +8.579 / +0.649
   * - ff, sign-off and hand-off
     - +6.057 / +0.567
     - +9.348 / +0.286

Until commit cad61c8 the hand-off used unity derates there and read the
code window 0.450 ns (setup) and 0.100 ns (hold) kinder than sign-off
(``make frontend-margin-bad``, run record Front-end margins in the
hand-off).

Congestion
----------

Congested cells by spot in the release builds (each cell one track over):

.. list-table::
   :header-rows: 1

   * - spot
     - cap
     - release 1.1
     - candidate
     - first route
     - after repair
     - ECO rounds 1 and 2
   * - RAM north edges
     - 26
     - 23
     - 23
     - 20
     - 20
     - 20
   * - front end's west end
     - 8
     - 5
     - 6
     - 0
     - 3
     - 3
   * - last RAM's port-1 pins
     - 2
     - 32
     - 35
     - 0
     - 0
     - 0
   * - outside every spot
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0

The port-1 spot's cause and fix, and the caps, are in run record Top
congestion at global route.

Proofs and mutants
------------------

``make ci`` proves that every FIFO entry's enable, every next state and
every output of the stamp merger equal those of the merger before the late
credit (a SAT miter on the RTL in 5 s, the earlier merger read from the
repository's history at commit 433aee6), and that the FIFO is never written
when full and never holds more than 16 entries with the late credit
(k-induction on the top's RTL with the quadrants free, closing in 3 steps).
The credit proof assumes three rules on the quadrants' ``stamp_valid``: the
four quadrants are in step, every stamp follows a launch by at least a
cycle, and no stamp outlives a reset. Each proof has a bad case that fails
(``~ts_ready`` dropped, 18 credits). The top's mutant check catches 28 of
30: survivors 13 and 15 change no port in any cycle, and mutant 13 fails the
gate check (``make survivor-capture-reset``). Run record Stamp merger proofs.

Faults found and fixed on the way to the release, each in the commit named:

.. list-table::
   :header-rows: 1

   * - fault
     - fix
     - commit
   * - the partition's global route stopped with GRT-0232 after the global
       antenna repair put 751 diodes and 79 jumpers on the 53.6% placement
     - antennas wait for the antenna stage after detailed routing, as at the
       top
     - 67f207a
   * - the partition's sign-off DRC found one npc.2 marker at (415.00,
       659.70), an ``and2_0`` abutting an unflipped ``a32oi_1``
     - the ECO turns such an ``and2_0`` into an ``and2_1`` of the same
       outline
     - e0f02f3
   * - the views' sign-off extraction refused its own folder, which the run
       macro had made, on an empty build
     - the rule runs sign-off into a folder that does not exist yet
     - c427c25
   * - the top's balance chains put a ``clkbuf_4`` on the branch net (1.14
       to 1.67 ns of routed slew), and the new top tree failed port skew
     - release 1.1's top tree again (below)
     - 13b1d92
   * - the top's global route left 64 congested cells, over the cap of 60
     - cap 70, all cells at release 1.1's three spots
     - c8f7e19
   * - the top's ECO left one met3 antenna violation (``net10136``, side
       area ratio 595 against 400) after three rounds, and cut the clock
       trunk for routed slew
     - the antenna loop at its cause and a repeated trunk (ECO antenna
       repair and Clock trunk, above); the five-round build's 0.40 pF on
       ``clk`` and -0.122 ns of hold came from the trunk's cut, not from the
       fourth antenna round
     - 02db4d8, f554875
   * - the ECO's congestion cap failed on the count of GRT-0115 warnings,
       which an incremental route does not log
     - ``--incremental`` for the ECO's routes
     - 665ab7c
   * - sign-off's taps check found a tie cell on a 2.3 um row east of the
       last RAM, left by tapcell's second cut once the RAM stood off the edge
     - rows narrower than a tapped row are removed
     - 4d5bddd

Partition in the candidate
--------------------------

The partition's integration build (commit 67f207a's flow, with the ECO of
e0f02f3 and the views of c427c25) signed off with ``signoff run
signoff/tdc_quadrant.toml -j 4 --record``: SIGNOFF PASS, 28 passed, with
release 1.1's port budgets. Its figures against release 1.1's:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - candidate
   * - setup at ss / hold at ff (ns)
     - +0.477 / +0.058
     - +0.358 / +0.058
   * - cells synthesized / placed
     - 23,666 / 25,160
     - 22,290 / 23,751
   * - utilization at placement / routed
     - 54.68% / 57.33%
     - 53.60% / 56.35%
   * - wire length (um)
     - 821,187
     - 866,279
   * - power at tt: clock / registers / combinational / total (mW)
     - 2.803 / 4.663 / 1.925 / 9.391
     - 2.826 / 4.646 / 1.864 / 9.336
   * - gated registers, ss / ff (mean / spread, ns)
     - 3.076 / 0.548, 1.151 / 0.221
     - 3.260 / 0.584, 1.024 / 0.247
   * - free registers, ss / ff (mean / spread, ns)
     - 3.135 / 0.435, 1.208 / 0.173
     - 3.286 / 0.534, 1.149 / 0.157
   * - clock cells
     - 328 ``clkbuf_16``, 2 gates
     - 329 ``clkbuf_16``, 2 gates
   * - mutants, all / control
     - 30 of 30 / 18 of 20
     - 30 of 30 / 18 of 20

Insertion and power come from ``make figures-quadrant`` on the integration
build. The area at placement by origin, and the settings that recovered it,
are in run record Quadrant area at placement: the synthesized logic fell by
5,568 um2, and placement repair grew by 417 um2. The partition spent 0.119 ns
of its setup on it (+0.477 to +0.358 ns at sign-off); the 0.2 ns target
holds.

Clock trials
------------

The partition's tree was tried in five forms on release 1.1's placement
(commit a97894b plus the trial scripts, tree step only, placement
estimates at ss unless stated; release 1.1 itself: mean register
insertion 2.94 ns, spread 0.29 ns, 328 ``clkbuf_16``). The tree step ran in
a scratch folder with the settings named, and ``flow/clock_report.tcl`` read
the result.

.. list-table::
   :header-rows: 1

   * - structure
     - mean / spread at ss (ns)
     - clock cells
   * - each gate copied for clusters of 200 registers, tree builder below
       and above the copies
     - 2.97 / 0.59
     - 519 ``clkbuf_16``, 33 gates
   * - root to four quarter buffers, copies of 200 registers and one buffer
       for the free registers in each quarter, tree builder below
     - 2.40 / 0.35
     - 501 ``clkbuf_16``, 24 gates
   * - three-level region trunk (4, 16 and 64 buffers), gates copied for
       every cluster of at most 20 registers within 120 um and driving their
       registers directly, free registers behind ``clkbuf_8`` in clusters of
       the same size
     - 2.28 / 0.39; routed (full partition flow): 2.160 / 0.361, ff 0.809 /
       0.154
     - 84 ``clkbuf_16``, 65 ``clkbuf_8``, 368 gates
   * - the same with the root buffer moved 30%, half or all of the way to
       the core's centre
     - 2.51, 2.66 and 3.10
     - as above
   * - the same with clusters under 8 registers joined to their neighbours
     - 2.28 / 0.53
     - 301 gates
   * - quarter buffers, gates copied per quarter, a ``clkbuf_16`` above
       every 180 registers and leaf buffers below
     - 2.73 / 1.72
     - 45 ``clkbuf_16``, 421 ``clkbuf_8``, 6 gates

Only the trees with gates at the leaves met the 2.2 ns target. The routed
trial of the region trunk (sign-off run ``--only slack,clocks,power,electrical``
on its layout) read 2.160 ns of mean insertion, but its clock network took
4.964 mW at tt against release 1.1's 2.803 mW (``scripts/power_groups.py``),
and 323 register clock pins had more than 150 ps of slew at tt (191.07 ps at
``g_lane[1].u_lane.trim[0]_reg/CLK``), so the clocks check failed. In the
workload the RLS engines' gate passes 740 edges and the lanes' gate 10,400
in all four quadrants, so release 1.1's two gates leave most of their 328
buffers still. With a gate at every leaf the trunk to 368 gate copies
switches every cycle: its 84 ``clkbuf_16`` took 2.52 mW and the copies
1.25 mW, where release 1.1's two gates took 0.01 mW. Insertion below
2.2 ns and 20% less clock power pull apart on this partition, so release
1.2 keeps release 1.1's partition tree, and both partition targets stay
missed.

The top's tree was tried on release 1.1's placement with release 1.1's
partition views (tree step only, placement estimates at ss; the partition's
insertion set as stated, release 1.1: 2.94 ns). Release 1.1 had 128 balance
buffers and a mean register arrival of 4.9 ns.

.. list-table::
   :header-rows: 1

   * - top tree
     - partition insertion (ns)
     - gate copies
     - balance buffers
     - mean register arrival / target (ns)
   * - partition pins on the trunk, gates split to 16 registers within
       120 um and driving them directly, branch delay first
     - 2.3
     - 1,104
     - 22
     - 3.545 / 3.676
   * - the same, 16 registers within 200 um
     - 2.3
     - 509
     - 17
     - 3.476 / 3.628
   * - the same, 24 registers within 240 um
     - 2.3
     - 329
     - 27
     - 3.601 / 3.756
   * - partition pins on the trunk, release 1.1's gates, branch delay
       first
     - 2.94
     - 
     - 86
     - 4.952 / 4.651
   * - the same, gates split to 64 registers within 400 um, each with a
       tree of its own
     - 2.94
     - 116
     - 57
     - 4.167 / 4.219

With the partition's tree unchanged (2.94 ns), only the last form was kept
for the integration builds, since gates at the leaves make the trunk switch
to every copy, as in the partition. Routed, it did not hold:

.. list-table::
   :header-rows: 1

   * - top integration build
     - balance buffers
     - result
   * - split gates (114 copies), branch chains whose buffer on the branch
       net was a ``clkbuf_4``
     - 71
     - ECO mended 1.14 ns of clock slew at up branch 0's tree roots;
       sign-off FAIL on clocks alone: port skew 0.635 ns at
       ``cfg_ref_delay[19]_reg/CLK`` (3.683 ns against a mean of 4.318 ns,
       at most 0.5 ns), 9 of 473 port registers over; setup +0.237 ns,
       hold +0.072 ns; clock power 9.113 mW against 8.282 mW
   * - the same with a ``clkbuf_16`` on the branch net
     - 83
     - setup -0.250 ns at ss before the ECO (stopped there)
   * - release 1.1's top tree
     - 133
     - setup +0.616 ns at ss before the ECO; ECO round 1 left one met3
       antenna violation after three antenna rounds (ECO setup margin 0.3
       and 0.2 ns alike)

The top's worst path in the candidate
------------------------------------

At release 1.1 the top's worst setup path at global route ran from
``ts_ready`` (6.0 ns input delay, counted from the mean register arrival of
4.919 ns) through ``output_free`` and ``fifo_write`` into the enable of
``u_stamp_merger.gen_entry[5].u_clock_gate.u_cell_pitch3``, 3.0 ns of it in
ten wire buffers across the merger band, and its gate saw the clock at
3.082 ns, 1.84 ns before the registers' mean (``reports/grt_setup.txt`` of
the release 1.1 build, +0.090 ns). On release 1.1's placement with the new
trunk and the gate split, the next path in line was ``ts_ready`` into the
readout sequencer's ``credit_count``, eight wire buffers up to the capture
band (+0.102 ns, tree step, placement estimate).

Both paths are cut in the RTL, with the function at the ports unchanged:

- ``beat_accepted``, which returns a credit to the sequencer, is registered
  beside the port, so ``ts_ready`` no longer crosses the die. A credit that
  comes back one cycle late can hold a read back for that cycle and never
  lets the FIFO overfill. The sequencer's own assertions
  (``credit_count <= CREDITS``, no credit returned at zero) hold in every
  bench run.
- Each FIFO entry's enable is written as
  ``(selected & ~fifo_empty) | (selected & fifo_empty & ts_valid & ~ts_ready) | reset``,
  which equals ``fifo_write & (write_pointer == entry) | reset``, so
  ``ts_ready`` enters at the last gate. The clock-gate check, which
  rebuilds every entry's window from the ports, passes every run.

The bench passes its 15 items with the code-strobe-to-timestamp latency at
11 cycles (sign-off bench, at most 12), and the top's mutant check catches
28 of 30 (release 1.1: 29 of 30).

Review items R19 to R24
-----------------------

Each item's runs are in its own record; none of them changes the layout
apart from R20's check derate, which the top's timing reads.

.. list-table::
   :header-rows: 1

   * - item
     - what was run
     - record
   * - R19, front end's early edge
     - early and late views at every corner; flat timing on release 1.1's
       layout with the new hand-off pieces, FLAT PASS in both modes at ss,
       tt and ff, code window hold at ss +0.570 ns (was +0.470 ns with the
       derate), launches at 1.000 and 4.500 ns; ``make
       flat-timing-early-bad`` refuses a session without the early view
     - Front-end timing
   * - R20, check arcs
     - ``-cell_check`` derate 1.10 each way on ``u_frontend``; with
       sign-off's parasitics of release 1.1, select setup at ss +7.330 ns
       (``pair[0]``) and hold at ff +0.163 ns (``freeze``); ``signoff run
       --only sdc`` passes
     - Front-end timing
   * - R21, views on sign-off's extraction
     - views from ``signoff run --only parasitics`` (66 s); no arc moved more
       than 3 ps on release 1.1; flat timing fails below 0.2 ns setup and
       0.05 ns hold, and fails release 1.1 (+0.151 ns)
     - Partition views on sign-off's extraction
   * - R22, congestion cap
     - cap at the top's global route, 70 cells; ``make
       congestion-cap-bad`` refuses release 1.1's 60 cells under a cap of 59
     - Top congestion at global route
   * - R23, repeatable hand-off
     - SPEF date from the newest commit that changes a build input; a
       records-only commit kept all 33 hand-off hashes; ``make
       handoff-sums-bad`` and ``make tool-versions-bad`` refuse their cases
     - Repeatable hand-off
   * - R24, front end's current
     - ``readout_frontend_power.csv`` in the hand-off (15 mA at 1.8 V), not
       read by sign-off, which still adds the 27 mW once
     - Front-end timing

Stage hashes
------------

``make stage-hashes`` of build a, identical in build b (SHA-256 of every
stage's result of both levels and of the hand-off folder):

::

    9bba21ebe38cc0c51d13f40bb62915df730959c99f07b6e62e503c4f6a5c3fd1  build/tdc_quadrant/4_1_global.odb
    ce3dd6eb8d28f122226e0db74777eb89a22557692f3557559125de1c4104cdfa  build/tdc_quadrant/1_synth.v
    86fcd15e3e9a5d678ddd6de688c75933c0a6d3d48591c6b9fc090c45edd8275e  build/tdc_quadrant/2_1_floorplan.odb
    dec5f9d8c9da5cd1c85bf62c493ad427a14c323474fcb43f0d937dbc689235ba  build/tdc_quadrant/2_floorplan.odb
    a3ab3cbecca8808c9df7daea8182e574b4cc90d8da6504d6179aee5f847c8cb9  build/tdc_quadrant/3_pdn.odb
    35d2f618fc8596315232dce8b2a49cd4cf8be79da07c2aa83d6ccbef2ee1afdb  build/tdc_quadrant/4_2_legal.odb
    f2c6c1b0ee811bfd733b5fb8b81eca5047edad93770f3942ce7b6e31f9cb508f  build/tdc_quadrant/4_place.odb
    5e234da3d92f5048635e0a0863b48c4398344bdc878cbcb1fd8098619111ebc6  build/tdc_quadrant/5_1_tree.odb
    a54b751fd678fdc840c180e18f84b1545931fee131895c2b572ea6c3436dca8f  build/tdc_quadrant/5_cts.odb
    5277af7efdb3781c0951c1694032c85b42fe021b1dffcabfb5a3475a04b7232f  build/tdc_quadrant/6_1_global_route.odb
    03ce0d505d3c765dec6257a149a6d6ae0ab949c9510d0fe25f0fe57a0b7318a7  build/tdc_quadrant/6_2_route.odb
    daa8dd54b974fc4f54ef1af9ec8a64934a677c359bd911747e8dab92576a55a8  build/tdc_quadrant/6_3_antenna.odb
    c54b2e45fb5460c975b55644cea0cc9e797593621bf9f3f83248d167202af352  build/tdc_quadrant/6_4_eco.odb
    c54b2e45fb5460c975b55644cea0cc9e797593621bf9f3f83248d167202af352  build/tdc_quadrant/6_final.odb
    5b36b07c9dcbdc659a85a0f06e84f4be010323747b5dd0954c61eaa90db1ef0a  build/tdc_quadrant/6_final.gds
    6d1104e3e103e7a52a825a4feb95b9611a56b2d5f218d04c0fbb51a84050871a  build/kaval_tdc/1_synth.v
    fedc1c99271fad8ce53792dbe5716929103caeffa7d393d157533bbffd67fb85  build/kaval_tdc/2_1_floorplan.odb
    d2e1cf5cd69b2d8944989baf24fdbaecbd8d268856a6fd64081a660cf9a4f0f7  build/kaval_tdc/2_floorplan.odb
    2a0bcad1474a696e6c780033b89d9a6ac2f799b5d40b4ee8f7f3c9270692d098  build/kaval_tdc/3_pdn.odb
    593b6af715dec4f799dc4f42cba1f7ec92a18c190d086981550d0f8c2cfee446  build/kaval_tdc/4_2_legal.odb
    c5623c750e54d5504cdf9d2a91b85abdc57ce84d8f06063855c2d311a74ad5a1  build/kaval_tdc/4_place.odb
    f7dc532821ff09c24b0d0adc9a2d6f82f777aa069ad497dd2f0be84a566254b5  build/kaval_tdc/5_1_tree.odb
    c84a8cef25342b4c781810b5ad6ae48a3a57a9b45c2971cd1f11c14133e63fc2  build/kaval_tdc/5_cts.odb
    4e9e0b578b74a56ddd80d6dc4c8a2b7740721ae215b268f1bfd3605fae7b6372  build/kaval_tdc/6_1_global_route.odb
    9575cea9438c57d6a18b4a0bcc12125359325ee72b2367533333a6100fe2bce2  build/kaval_tdc/6_2_route.odb
    ee4494a97dfc749c5b55e6482a4a816fedda64f3d968cebe75eb7acc2bbdc7af  build/kaval_tdc/6_3_antenna.odb
    6fb02a6c78ae88976e381f344d7ebad2d32b2bc6d2a152b8a8cf0d577e245f55  build/kaval_tdc/6_4_eco.odb
    ad317f53038f4e5c6b64095acd8e49a4b5df7129c931f0d300268805a4a47ac5  build/kaval_tdc/6_final.odb
    71a96165580a0a3f568a4d902eb6650bced39ca619739f78bdcb287db0e45e1f  build/kaval_tdc/6_final.gds
    ad317f53038f4e5c6b64095acd8e49a4b5df7129c931f0d300268805a4a47ac5  build/kaval_tdc/6_5_eco.odb
    a2a18562784cb4f118d4d9e78f94d1c73f73aea87478041a702852f4976cfab5  build/handoff/SHA256SUMS
    328362c37671637834c5d9df7f708ca281b07eb9762039530bf3df2d3bf37938  build/handoff/kaval_tdc.func.ff_n40C_1v95.sdc
    9b90fb433381a07af070cb91985e4c8ca6c71a9d11960124367d5d3c1b07fa8d  build/handoff/kaval_tdc.func.ss_100C_1v60.sdc
    49340dcc61f8d99b05ddb29eae7b1f3a9621a03ae518ada0f930a0fbebe3e29b  build/handoff/kaval_tdc.func.tt_025C_1v80.sdc
    71a96165580a0a3f568a4d902eb6650bced39ca619739f78bdcb287db0e45e1f  build/handoff/kaval_tdc.gds
    a78b3585b7deacb5adb14a4e0043786d8250810a399d4b8fa8b96e305fc9f9bb  build/handoff/kaval_tdc.lef
    d4ab7ba91fc15a756a5baf2a1db0e28f32d51f38c339fbfb3f8e6679c3100110  build/handoff/kaval_tdc.shift.ff_n40C_1v95.sdc
    2c9e2efc81da6c4607e75c5726ba83ee6ccb4b693a67b23008f15631207124fe  build/handoff/kaval_tdc.shift.ss_100C_1v60.sdc
    75190441895f114caabdfeea0481d4145cf6e08796957d16cfb81b024132e8a8  build/handoff/kaval_tdc.shift.tt_025C_1v80.sdc
    6ec2675b39c0eab023e5be855b2962da4972d8912850c11456a730484bec8799  build/handoff/kaval_tdc.v
    0969ffe89e6071d6cbf83836daab0de7bf54ed086ea5e5106ac298fd862827ca  build/handoff/kaval_tdc_ff_n40C_1v95.lib
    0a43f9622caf04ee0a92f498ab5a51807e43c1669c2f64cca0aec7bcab59c45b  build/handoff/kaval_tdc_ff_n40C_1v95.spef
    5f88d7a6ed06eff0a5943fd209ba7c9c3f034d242dfaa11fc43368fd3039ffc8  build/handoff/kaval_tdc_ss_100C_1v60.lib
    1bc63df753239339ff6442058c46b6a2058062a0d8327b96e5306ca9e34eba44  build/handoff/kaval_tdc_ss_100C_1v60.spef
    5b04b839fcd0147339692c7511849e3edfa5db225e03bbac542fcb3660267172  build/handoff/kaval_tdc_tt_025C_1v80.lib
    308cd540244f987baa02ce0cf5bef07a9ac5dcff3b0ac71807c5970235aaec57  build/handoff/kaval_tdc_tt_025C_1v80.spef
    2a20f1a2f116e20b88be6867c5037ae2db464fbc547c19f91e67de9bbfb20998  build/handoff/readout_frontend.lef
    75f0eb91ca9d14429383f2a73e2773eac3f15dd802254069d3bce5677c8877fa  build/handoff/readout_frontend_ff_n40C_1v95.lib
    eab006f0d0922d2be6070e52a1232d3f0fb171902f52e47db5936f1869f07954  build/handoff/readout_frontend_ff_n40C_1v95_early.lib
    b91d6464fac752c20a095010250a5bdde3d8e41d4d70748b455050efc0c7a493  build/handoff/readout_frontend_power.csv
    5ce484e278bff9032b4af299303382a7ecf53d87279c587a81b531780ea4a93d  build/handoff/readout_frontend_ss_100C_1v60.lib
    976b43630c5e46fdd1348192639e6f71821327754d5963ebb447a8e2b607a798  build/handoff/readout_frontend_ss_100C_1v60_early.lib
    d4503c3da615f14cda3d27b9af9d8c529cfd6ffc3b78305bf3c2a92b77b0118f  build/handoff/readout_frontend_tt_025C_1v80.lib
    5717bd65bf7b0df0f31f21363bf9d84a85606564e44a8c64476e04eb4218a54f  build/handoff/readout_frontend_tt_025C_1v80_early.lib
    55393e5be599f9790478d7dcdfcb317cb657213729c8bb688f0c71023c29edcf  build/handoff/tdc_quadrant.func.ff_n40C_1v95.sdc
    6ab753944fe486707e9f2a9edcf2181b560f9c1cf84743ecdc50cdcb12cc86a4  build/handoff/tdc_quadrant.func.ss_100C_1v60.sdc
    61713b4a6c5947780f5fcf7db6784bf7d099ba8c44faf00fe9b762b949b989af  build/handoff/tdc_quadrant.func.tt_025C_1v80.sdc
    ba232644e9d4fee3f5c569743697a4eca63097c412a7b0862de66d1d9061494d  build/handoff/tdc_quadrant.lef
    397640f4f32ab786dfca3d2ad4ffdec579297f83220e8abecf04bcbd637d3f2a  build/handoff/tdc_quadrant.shift.ff_n40C_1v95.sdc
    fd9c101cbfc88099a069ff1fba84b72d3f5ae4f0bbacc3403a4ca89352d3db58  build/handoff/tdc_quadrant.shift.ss_100C_1v60.sdc
    cffe0aa82b86ba7420efcf7eb56191a3e2dfb2fd4eb9e52c245adacd1a6fbcd2  build/handoff/tdc_quadrant.shift.tt_025C_1v80.sdc
    20e3471293a83a3f108b18d9aecc46385e3806adf2b66801a47cd887c9d175c3  build/handoff/tdc_quadrant_ff_n40C_1v95.lib
    7f9527bab57d398912a3a6951d5be98e46362090f4463d08167b334f7d5dbc90  build/handoff/tdc_quadrant_ff_n40C_1v95.spef
    f0fa787f7c079c1535097dd62a766cf4e8eaa639a483f30735e5ad49a33ea28d  build/handoff/tdc_quadrant_ss_100C_1v60.lib
    84fc81e4075a6399a2233c7f05c3931aff0bc400eaa67bd81489dcdad846598e  build/handoff/tdc_quadrant_ss_100C_1v60.spef
    64ab8ba43d3452f41d26c67e9209d346099acb441f566d06cee6c3c59e62cef4  build/handoff/tdc_quadrant_tt_025C_1v80.lib
    a55c10dfff6aae6c40a5159717a73a516599cb746fec795b0f208fece10f401e  build/handoff/tdc_quadrant_tt_025C_1v80.spef

Tool versions
-------------

Tool versions (``make tool-versions``): OpenROAD 26Q2, sta 3.1.0, Yosys
0.69+post, signoff 1.6d, KLayout 0.30.8 (Python module 0.30.12), Python
3.11.7, Verilator 5.046, Icarus Verilog 13.0, Magic 8.3.629, Netgen 1.5.321.
The same target lists the SHA-256 of the 17 files read from outside the
repository (the cell library's Liberty at three corners, LEFs, GDS and
Verilog, the RAM's views, the extraction rules, the KLayout technology and
``/opt/signoff/sdc.tcl``).

Open
----

- ``make views-agreement`` fails on the release layout: the worst paths
  into a partition differ by +28 ps (ss setup) and -41 ps (ff hold) between
  the views and flat timing, against 20 ps.
- The clock targets of R17, which no tree reached without more clock power;
  the top's mean register arrival rose to 5.28 ns at ss with the repeated
  trunk and the branch repeaters.
- The ECO's setup repair neither inserts nor removes buffers (GRT-0703).
- Whether repair on global-route parasitics could take the ECO's
  routed-slew cuts away was not measured.
- The partition's hold at ff is +0.049 ns with the new budgets.
