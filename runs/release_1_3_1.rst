Release 1.3.1
=============

Release 1.3.1 is commit b0093c3. It holds release 1.3's design with two
changes in one layout: the command link's reset fix, for which the top was
laid out again from its RTL, and ECO 1, made in contacts and metal on spare
cells of the partition, whose sources and layout are release 1.3's. It was
built in two fresh clones side by side on one machine. Each clone was made
at commit 908d8d3 with an empty build folder and ran ``make layouts``; it
was then checked out at b0093c3, whose changes since 908d8d3 touch no file
that the layout stages read (``eco/``, ``signoff/eco1/``, ``runs/``, the
recipes of ``flow/eco.mk`` and the ``Makefile``'s sign-off, hash and CI
targets), and ran ``make signoff SIGNOFF_ARGS="-j 4"``, ``make handoff``,
``make stage-hashes`` and ``make figures``. No layout stage ran again at
b0093c3.

Release builds
--------------

.. list-table::
   :header-rows: 1

   * - step
     - build a
     - build b
   * - ``make layouts`` at 908d8d3
     - 7,228 s
     - 7,224 s
   * - ``make signoff`` at b0093c3
     - 3,805 s; every step passed
     - 3,796 s; the same
   * - ``make handoff``
     - 422 s, 36 files matching ``SHA256SUMS``
     - 410 s, the same
   * - ``make stage-hashes``
     - 5 s, 108 lines
     - 5 s, identical to build a
   * - ``make figures``
     - 107 s
     - 113 s

``diff`` of the two builds' ``stage_hashes.txt``, both ``SHA256SUMS`` and
``tool_versions.txt`` found no difference. The partition's ``6_final.odb``
is 0bcc83ac... (release 1.3's), the top's 08c77688..., the ECO's partition
d1f12468... and the ECO's top GDS 0ae7a668... in both.

The top's first ECO round at 908d8d3 left a file named ``\004`` (704 bytes,
the round's congestion markers) in each clone's root, as it had in a
development build. The release script removed it in both clones before
``make signoff``, since the hand-off refuses a tree with an untracked file.
From b0093c3 the ECO rounds remove what they leave in the root.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - run
     - verdict (both builds)
   * - ``signoff/tdc_quadrant.toml``
     - SIGNOFF PASS, 29 passed; record within 2% of release 1.3's
   * - ``signoff/kaval_tdc.toml``
     - SIGNOFF PASS, 31 passed; record within 2%
   * - ``signoff/eco1/tdc_quadrant.toml``
     - SIGNOFF PASS, 30 passed (record against the development row)
   * - ``signoff/eco1/kaval_tdc.toml``
     - SIGNOFF PASS, 32 passed
   * - own checks of the design before ECO 1
     - scan shift (8 and 40 chains), four-state, flat timing, front-end margins (24), views' agreement, front-end and summed IR, floorplan, spares, clock report, budgets, scan inputs, gate checks: all passed
   * - ``eco1-signoff``
     - ``eco1`` (model 27 passed, engine bench 28 written and 28 dropped, chip bench, 10 of 10 mutants caught), ``eco1-bad``, layout check, both ECO sign-offs, ``eco1-top``, ``eco1-handoff`` (36 files), and flat timing, front-end margins, IR and views' agreement on the ECO's hand-off: every step passed

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - before ECO 1
     - with ECO 1
   * - setup at ss / hold at ff, partition
     - +0.346 / +0.067 ns
     - +0.345 / +0.066 ns
   * - setup at ss / hold at ff, top
     - +0.241 / +0.070 ns
     - +0.241 / +0.070 ns
   * - flat on the hand-off, setup at ss / hold at ff
     - +0.241 / +0.067 ns
     - +0.241 / +0.066 ns
   * - views minus flat, ss setup / ff hold
     - -12 to +5 / -1 to +2 ps
     - -12 to +5 ps at ss
   * - power at tt, partition / top
     - 9.337 / 126.336 mW
     - 9.338 / 126.340 mW
   * - IR summed over the levels, VPWR / VGND; at the front end
     - 0.609% / 0.598%; 0.595% / 0.583%
     - the same
   * - mutants caught, partition / top
     - 30 / 27 of 30
     - 29 / 26 of 30
   * - top cells placed, synthesized
     - 19,165, 11,199 (release 1.3: 19,104, 11,077)
     - the same layout
   * - port budgets, least margins
     - 0.056 ns (max, ``cfg_init_period[11]``), 0.092 ns (min, ``code_data[13]``)
     - not run

The top's setup at ss fell from +0.308 ns (release 1.3) to +0.241 ns with
its new placement, above the flat check's 0.2 ns. The top's first ECO round
started at +0.236 ns and ended at +0.238 ns.

Development builds
------------------

A development build of 03487f4 (the reset fix alone) signed off the
partition, byte-identical to release 1.3's (``6_final.odb`` 0bcc83ac...),
and stopped at the top's first ECO round on the congestion cap. That round
routed twice: the repair's route with 4 tracks of overflow in four cells of
the "elsewhere" spot (cap 11, worst cell 1 track, cap 5), then the route
after antenna repair with none. The check took the one report for the last
route's and failed both ways:

.. code-block:: text

   FAIL: build/kaval_tdc/logs/6_4_eco.log: route 1 has 4 tracks of overflow, and a later route overwrote its report
   FAIL: build/kaval_tdc/reports/eco_6_4_eco_congestion.rpt holds 4 congested cells, but its route logged no overflow: the cells are an earlier route's

The router writes its report only for a route with overflow, so the last
report is the last congested route's (908d8d3, with the cases
``eco_cleared`` and ``eco_overwritten``). The same build, updated to
908d8d3, routed the top again (the cap's script is part of the global
route's signature) and signed it off (SIGNOFF PASS, 31 passed; setup
+0.241 ns, hold +0.070 ns, record within 2% of release 1.3's). Its hand-off
then stopped on the stray file above, which is how it was found.

ECO 1 was developed on that build's routed partition and top (record ECO 1
over three spare groups). Its partition sign-off and the top's were run
there with ``--record`` to write their rows of ``runs/signoff.csv``, which
the release builds compared against. The top's run failed ``frozen`` on its
first configuration, whose start was the copied database itself; the start
is now the routed top's netlist.

A clean clone of b0093c3 passed ``.ci/run`` (empty ``HOME``, ``CI=true``) in
445 s.
