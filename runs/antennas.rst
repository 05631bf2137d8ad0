Antennas at the kit's diode and behind macro pins
=================================================

The kit's cell LEF states the 0.4347 um2 of ``sky130_fd_sc_hd__diode_2`` as
both a diffusion and a gate area. ``check_antennas`` and ``repair_antennas``
add every pin's gate area on a net to the net's gate area, so that a diode
there counts as a gate as well as a diffusion, and a net with diodes reads
far under its ratio. The flow reads ``build/kit/sky130_fd_sc_hd.lef``,
which ``flow/kit_views.py`` writes from the kit's LEF without the diode's
gate area (``make kit-views-bad``, in CI, refuses a kit LEF whose diode
states none).

Neither ``write_abstract_lef`` nor the kit's RAM LEF states antenna values,
so the routers' checks would see no gate behind a partition or RAM pin and
none of the metal inside. Each input pin of the partition's abstract (and of
the top's hand-off abstract) now states the gate area that
``flow/pin_antenna.py`` derives from the routed database, and each RAM
input pin the one that ``flow/kit_views.py`` derives from
``flow/macro_pin_antenna.py``'s measurement of the kit's GDS. The layouts
are measured on their flat GDS by ``flow/gds_antenna.py``.

The release's antenna stage, read again
---------------------------------------

The partition's antenna-stage database of a development build of commit
50ebb4d (``build/tdc_quadrant/6_3_antenna.def``, the release's flow) was read
with the kit's technology LEF and each of the two cell LEFs, and checked with
``check_antennas``:

.. list-table::
   :header-rows: 1

   * - cell LEF
     - nets over the limit
   * - the kit's
     - 0
   * - the copy, diode without gate area
     - 11, all on met4, side area; among them ``net1607``
       (``g_lane[0].u_lane.scaled_offset[1]_reg/D``) at 5,235 against
       2,952 and ``net1608`` at 4,917 against 4,691

The limits are those of two and twelve diodes on the net (the side-area
ratio's limit rises by 400 for each um2 of diffusion), whose gate area the
kit's LEF had added to each net's.

The partition
-------------

The partition of commit 20254f2 (the copy of the cell LEF, the abstract's
gate areas and the antenna stage's buffer rounds), laid out in a
development build of the working tree that became that commit (d1), in a
fresh clone of it with ``build/`` a plain folder (r1), and again in r1 at
ddd2f9c, gave the same ``6_final.odb`` (SHA-256 2b2d7b3b...). Its antenna
stage:

.. code-block:: text

   antenna round 1: 91 nets
   antenna round 2: 1 nets
   antenna round 3: 0 nets

``repair_antennas`` put 615, 235, 114, 38 and 10 diodes in its five
iterations of round 1, where the kit's LEF had given 615 and then no
more. The final partition holds 1,021 diodes (618 in the first ECO round's
database of 50ebb4d's flow), no
buffer round was reached, and the ECO rounds found no antenna violation.
Sign-off of that partition (``signoff run signoff/tdc_quadrant.toml -j 3``,
in the development build of 97f22f5 that took d1's partition): SIGNOFF PASS,
29 passed; setup +0.348 ns at ss, hold +0.060 ns at ff, 9.348 mW at tt,
24,270 cells placed, 56.77% utilization.

ECO 1 on that partition (the same build, ``make eco1-src eco1-synth
eco1-layout eco1-layout-check eco1-gds eco1-views eco1-signoff-quadrant``):
39 spares, 73 nets touched, no antenna violation before or after, layout
check passed; SIGNOFF PASS tdc_quadrant-eco1, 30 passed, setup +0.346 ns,
hold +0.060 ns, 9.349 mW.

The partition's abstract gives each of its 190 input pins
``ANTENNAGATEAREA 0.06`` (``abstract: 190 input pins given ANTENNAGATEAREA
0.06``).

The top
-------

Development builds, each run stage by stage from the same partition and the
top's placement of a fresh clone's build (r1's ``4_place.odb`` and
``5_cts.odb`` at 97f22f5 equal those of the development build, byte for
byte):

.. list-table::
   :header-rows: 1

   * - build
     - change
     - result
   * - d1, 20254f2
     - the cell LEF's copy and the abstract's gate areas
     - global route stopped on its cap: the front end's west end 6 cells in
       the first route and 7 after repair, against 6; two spare groups
       (``spare_capture_0``, ``spare_sequencer_0``) stood in that spot
   * - d2, 97f22f5
     - the spare groups keep out of the recorded spots (both groups moved)
     - global route within its caps: RAM north edges 22 cells, front end 0,
       RAM 3 port 1 0, elsewhere 2, 1 track at most; setup +0.302 ns and
       hold +0.080 ns after repair. The antenna stage found 601 nets (657
       pins) over the limit and buffered 264 macro pins (244 partition, 20
       RAM) ahead of its diode rounds; their detailed route stalled at 23
       violations after 64 iterations (five long nets shorted to the
       supply straps on met5 over the partitions and to a partition's met4
       obstruction), and routing the five again from new guides left 23,
       then 48 (abd377e, stopped)
   * - d3, ddd2f9c (its ``flow/top_macro_buffers.tcl`` then differed from
       the commit's in its comment alone)
     - macro pins driven from more than 300 um buffered at the tree step
     - at 100 um, 835 pins buffered and the first global route overflowed
       in 16 cells outside the spots (cap 11); at 300 um, 572 pins, first
       route 4 cells, route after repair 14 cells, within every cap; setup
       +0.345 ns, hold +0.081 ns after repair; detailed route clean. The
       antenna stage found 358 nets (396 pins) over the limit, 24 of them
       at macro pins (16 partition pins, five of them ``scan_in`` of the
       first partition, and eight RAM pins); after their buffers the route ended clean. Its first diode
       round found 337 nets; ``repair_antennas`` put 1,173, 31 and 9
       diodes, and the detailed route then stopped:
       ``[ERROR DRT-0352] Input route guides are congested.``
   * - d3, 2804302
     - the layer adjustments lifted after the buffer round
     - the same 24 buffers and route; the first diode round put 1,173, 17
       and 9 diodes and stopped on DRT-0352 as before
   * - d3, 0939065 (its ``flow/antenna.tcl`` then lacked the commit's new
       comment alone)
     - the diode rounds' repair with ``-allow_congestion``
     - the same first round; its detailed route ended clean (4,089
       violations after the first iteration, 0 at the end). The second
       round found 24 nets and stopped:
       ``[ERROR ODB-0373] Attempt to connect iterm to dont_touch net
       macro_buffer_374``, a short wire of a tree-step macro buffer. The
       next commit lifts dont_touch from those wires at the antenna stage;
       it was not run.

A fresh clone of ddd2f9c with ``build/`` a plain folder (r1) gave the same
``5_cts.odb`` (65c3e8fd...) and ``6_2_route.odb`` (4f075264...) as d3, and
its partition the same ``6_3_antenna.odb`` and ``6_final.odb`` as at 20254f2;
it was stopped at the top's antenna stage.

No run of the top's antenna stage has ended clean at these commits, so
whether ``make signoff`` passes it is not known. The top's ECO rounds, GDS,
views and sign-off, ECO 1's top stage and the hand-off were not run.

What lies behind a macro pin
----------------------------

A pin's stated gate area must keep the whole net within the rule once the
wire and gates inside the macro are added. Take a layer whose limit is
L(d) for a diffusion d (the technology LEF's PWL), a macro net with gate
area G, diffusion D and side area S on that layer, and an outside wire that
the top's check passes against the stated area g, with its own gate G'
and diffusion d: its side area is then at most (G' + g) L(d), and the flat
net stays within (G' + G) L(d + D) whenever g is at most
(G L(d + D) - S) / L(d) for every d. That quotient is monotone between the
PWL's breakpoints, so its least value lies on one; the same holds for the
cut layers' area ratios. Each pin states the least value over its layers,
and never more than 0.06 um2. Where the net inside rises above the pin's
layer, its gates and diodes join the pin only from that higher layer, so
only that layer and those above are bounded, and the wire below is
reported as exposed and left to the GDS measurement.

On the routed partition of the development builds (``6_final.odb``,
MD5 dd5413b6...):

.. code-block:: text

   pin_antenna: 190 input pins, least bound 0.0302 um2 (cal_data[2]), 22 stated below 0.06, 21 with wire exposed below the net's top layer

``cal_data[2]`` has 38.3 um2 of met3 side area behind a 0.126 um2 gate with
no diode, a ratio of 304 against 400, so the top may add no more than
0.0302 x 400 = 12.1 um2 on that layer. Pins whose nets hold a diode inside
come out far higher (``code_pair[2]``, 118 um2 of met4 behind a 0.126 um2
gate and a diode: 0.089).

The RAM's 59 input pins, measured on the kit's GDS by
``flow/macro_pin_antenna.py`` (9 s): gates of 0.6 um2 (0.222 at the clock
pins), no diffusion, every net inside on its pin's layer and below, at most
114.4 um2 of met3 side area (``addr0[7]``). No pin comes out below 0.06:

.. code-block:: text

   kit_views: 59 input pins given gate areas in build/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef, 0 below 0.06 um2, least bound 0.0966 um2 (clk0)

so the RAM view is unchanged. Seen to fail: ``flow/pin_antenna.py`` on the
same partition with met3's limit without diffusion lowered from 400 to 100
in a copy of the technology LEF refused it (``pin_antenna: FAIL 29 pins
break the rule on their own wire``), and ``make kit-views-bad`` refuses a
RAM pin given 500 um2 of met3.

The GDS measurement
-------------------

``flow/gds_antenna.py`` reads a flat GDS with KLayout's netter (``klayout.db``
0.30), joins the layers one at a time from diffusion and poly up to met5,
and after each layer runs ``antenna_check`` with the technology LEF's rule
for it: side area (perimeter times thickness) for li1 and the metals, area
for the cuts, over the gate area (poly over diffusion) of the net as it
stands when that layer is made, with the diffusion (diffusion outside the
gates, drains and diodes alike) joined by then raising the limit. Each
layer takes three passes, since KLayout's limit is linear in the
diffusion: none, the PWL's last segment as a line, and its flat top. The
line is the PWL's only above 0.0225 um2; the smallest diffusion on a net
with a gate in every layout measured here is 0.14 um2.

.. list-table::
   :header-rows: 1

   * - GDS
     - result
     - time, memory
   * - ``make gds-antenna-bad`` cases: a gate at the end of a 200 um met1
       wire, and the same with a 0.25 um2 diode
     - refused (met1 2,227.6 against 400); passed
     - seconds
   * - partition of release 1.3.1's flow (development build of 50ebb4d,
       antenna-stage DEF streamed)
     - 11 violations, all met4, among them ``net1607`` at 5,234.8
       against 2,952.1 and ``net1608`` at 4,071.5 against 2,952.1
     - 2 min 38 s, 0.58 GB
   * - partition of the development builds (``6_final.gds`` of dd5413b6)
     - 0 violations; with every limit halved, the worst net is met4 at
       69.8% of its limit
     - 2 min 42 s, 0.56 GB
   * - top of d3 after detailed route (``6_2_route.odb`` streamed with the
       partition's and the RAM's GDS)
     - 316 violations: met1 44, met2 20, met3 212, met4 33, via4 1, met5 6
     - 9 min 55 s
   * - top of d3 after its antenna stage at 2212ebc (``6_3_antenna.odb``
       streamed likewise)
     - 0 violations
     - 10 min 18 s, 1.7 GB

The measurement of ``net1607`` agrees with the figure of 5,247 against
2,952 on release 1.3.1's partition GDS within 0.3%.

The top's antenna stage at 2212ebc
----------------------------------

The antenna stage of 2212ebc, run by hand in d3 on its ``6_2_route.odb`` of
0939065 (the partition's abstract then stated 0.06 at every pin), ended
clean in 30 minutes:

.. list-table::
   :header-rows: 1

   * - step
     - nets over the limit
     - repair
   * - check after routing
     - 358 (396 pins)
     - 24 macro pins buffered, route clean
   * - diode round 1
     - 337
     - 1,173, 17 and 9 diodes; route clean
   * - diode round 2
     - 24
     - 127 and 30 diodes; route clean
   * - diode round 3
     - 4
     - 19 diodes; route clean
   * - diode round 4
     - 1
     - buffer round, 1 buffer; route clean
   * - pin round
     - 0
     -

The reset budget after the macro buffers
----------------------------------------

A fresh clone of 44b7a12 with ``build/`` a plain folder (r2) laid out both
levels with ``make signoff``. Its partition's ``6_final.odb`` was the
development builds' (dd5413b6...), and its top's the same as a development
build of db82036 (d4) gave (0729d6fe...). Every step passed but three: the
top's and ECO 1's top sign-off failed ``record`` alone (cell area 293,474
um2 against the recorded 287,098 and 285,907 um2, outside its 2%), and
``make check-budgets`` failed:

.. code-block:: text

   FAIL func max: rst_n input measured 4.623 ns on u_quadrant_3/rst_n, beyond its budget of 4.550 ns

The top's reset chain runs east from ``quadrant_rst_n_reg`` through seven
buffers, and the tree step's macro buffer (``MACRO_BUFFER_565``, a buf_8
beside the fourth partition's edge) now ends it. The top's SDC times the pin
against the partition's view, which had 7.27 ns to spare, so no ECO round
saw the budget. The last ECO round now reads a budget table that
``scripts/port_budgets.tcl`` measures on the second round's database and
extraction at ss, and sizes up the buffers on the worst path to each pin
within 0.05 ns of its budget (cf3047b):

.. code-block:: text

   eco: budget: u_quadrant_3/rst_n measured 4.622 ns against 4.550 ns, 0.122 ns to gain
   eco: budget: u_quadrant_3/rst_n gained 0.294 ns of 0.122 ns, sized place7219 (sky130_fd_sc_hd__buf_6), place7220 (sky130_fd_sc_hd__buf_6), wire9639 (sky130_fd_sc_hd__buf_8), place7222 (sky130_fd_sc_hd__buf_12)

The flow's table read 4.622 ns where sign-off's extraction gave 4.623 ns.
On the round's own extraction the pin then reads 4.324 ns, and the round
ends with setup +0.240 ns at ss and hold +0.076 ns at ff; its antenna loop
put one diode. In r2, brought to cf3047b, ``make layouts`` ran the
partition's ECO rounds again (``flow/eco.tcl`` changed) to the same
``6_final.odb``, and the top's three ECO rounds to a ``6_final.odb``
(7910af84...) equal to the run by hand.

make signoff at 06b9c57
-----------------------

The records of the top and of ECO 1's top were written again by
``signoff run --record`` on the layout of cf3047b in r2 (the top's cell area
now 293,529 um2), and r2, brought to 06b9c57, which changes records and
documents alone (``runs/signoff.csv`` among them), ran ``make signoff`` in
38 minutes on the layouts that it had made:

.. code-block:: text

   SIGNOFF PASS tdc_quadrant: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF PASS tdc_quadrant-eco1: 30 passed; not applicable: macros, rebuilt, levels, faults
   SIGNOFF PASS kaval_tdc: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS kaval_tdc-eco1: 32 passed; not applicable: rebuilt, faults
   BUDGETS PASS
   eco1-signoff: every step passed
   make signoff: every step passed

.. list-table::
   :header-rows: 1

   * - GDS
     - antenna violations
     - time
   * - partition (``make gds-antenna``)
     - 0
     - 145 s
   * - top, with the partitions' and the RAMs' GDS
     - 0
     - 588 s
   * - ECO 1's partition (``make eco1-gds-antenna``)
     - 0
     - 159 s
   * - ECO 1's top
     - 0
     - 587 s

Every net of the flat top was measured, those into partition and RAM pins
with the metal and gates behind them included, and none is over its limit.
The top holds 572 macro-input buffers and 1,369 diodes; the four buffers
sized for the reset budget are ``place7219``, ``place7220``, ``wire9639``
and ``place7222``.
