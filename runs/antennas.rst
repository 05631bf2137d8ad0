Antennas with the diode as diffusion alone
==========================================

The kit's cell LEF states the 0.4347 um2 of ``sky130_fd_sc_hd__diode_2`` as
both a diffusion and a gate area. ``check_antennas`` and ``repair_antennas``
add every pin's gate area on a net to the net's gate area, so that a diode
there counts as a gate as well as a diffusion, and a net with diodes reads
far under its ratio. The flow now reads ``build/kit/sky130_fd_sc_hd.lef``,
which ``flow/kit_views.py`` writes from the kit's LEF without the diode's
gate area (``make kit-views-bad``, in CI, refuses a kit LEF whose diode
states none). The partition's abstract, which ``write_abstract_lef`` writes
with no antenna values, gives each of its 190 input pins
``ANTENNAGATEAREA 0.06``, so that the top's check sees a gate behind every
partition pin.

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

Not run
-------

- No antenna measurement was made on the GDS here. The top's check sees a
  partition pin as a gate of 0.06 um2 with no metal behind it; the wire
  inside the partition from the pin to its input buffer is not counted at
  the top.
