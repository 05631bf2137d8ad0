Release 1.0 build
=================

The release build ran ``make signoff SIGNOFF_ARGS="-j 8"`` and then ``make
handoff`` in a fresh clone at commit dcf1e80 with an empty build folder,
from 07:29 to 08:55 UTC. It did not make a release.

.. list-table::
   :header-rows: 1

   * - step
     - wall time
     - result
   * - partition, synthesis to GDS
     - 1,912 s of stages (detailed route 1,192 s beside other runs)
     - its final database, DEF, netlist and GDS byte-identical to the main build's
   * - partition sign-off
     - 
     - SIGNOFF PASS, 29 passed (the record check among them, within 2% of ``runs/signoff.csv``)
   * - top, synthesis to ECO round 1
     - 2,833 s of stages (placement 823 s, detailed route 570 s, antenna stage 544 s, ECO round 1 678 s)
     - global route as in the main build (-0.773 and -0.275 ns before repair, +0.025 and +0.080 ns after, 4 congested cells); after ECO round 1 +0.092 ns setup, +0.022 ns hold
   * - top, ECO round 2
     - 
     - stopped, see below; no GDS, so no top sign-off
   * - own checks
     - 
     - the partition's scan shift simulation, the four-state simulation and the gate check passed; the checks that read the top failed for want of it
   * - ``make handoff``
     - 1 s
     - failed, no top database

The top's placement was not the main build's: with the same synthesized
netlist and the same grid database (``cmp``), its ``4_place.odb`` differed,
and global routing read the same slacks to 1 ps. From there the ECO took
another course. Round 2 found 5 endpoints under the 0.2 ns setup margin, the
worst at +0.079 ns, and its setup repair stopped::

    [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.
    Error: eco.tcl, 603 GRT-0703

Cause: setup repair reads global routes that the incremental routing holds
only for the nets that it routes again, the same kind of stop as RSZ-0074 on
the fifth layout.

A first fix (commit ad050b7) let the round go on when setup repair stopped
with setup met. The release clone was moved to that commit and its top's ECO
and GDS were run again in its build folder (``make gds-top``), as a check of
the fix and not as the release: round 2's repair stopped again with
GRT-0703, at +0.158 ns, the round went on, and the three rounds ended at
+0.107 ns setup and +0.056 ns hold on the flow's extraction, with no slew or
capacitance pin. Sign-off on that database (``signoff run
signoff/kaval_tdc.toml -j 8``, stopped after it) then refused it::

    FAIL  structure    5 of 6 items passed, 24 s
            fail undriven: 1 undriven nets and pins not listed under [[allow]] what = "undriven": wire9623.A

The stopped repair had left a buffer's input unconnected. The fix was
reverted (commit 8eb48f0), so that the round stops again, and the cause of
GRT-0703 in setup repair is open.

Second release build (commit b041f82)
-------------------------------------

After the ECO's fix (commit f28ea7b) and the new budgets (commit f0f2e54),
the release build was run again in a fresh clone at commit b041f82 with an
empty build folder (``make signoff SIGNOFF_ARGS="-j 8"``, then ``make
handoff``), started at 14:27 UTC beside the main build's runs. It had not
finished when this pass ended at about 16:30 UTC, and the pass's end stops
it, so it is not a release. What it reached:

.. list-table::
   :header-rows: 1

   * - step
     - stage times
     - result
   * - partition, synthesis to GDS
     - placement 212 s, detailed route 1,150 s, antenna stage 179 s, ECO 261 + 20 s
     - final database and GDS byte-identical to the main build's (``cmp``)
   * - partition sign-off
     - 
     - SIGNOFF PASS, 29 passed (the record check among them)
   * - top, placement to detailed route
     - placement 1,079 s, tree 75 s, global route 164 s, detailed route 999 s
     - placement differs from the main build's in the mirroring of ``wire8825`` and ``wire8826``; global route read the main build's slacks (-0.773 / -0.274 ns before repair, +0.025 / +0.080 ns after, 4 congested cells)
   * - top, antenna stage and ECO round 1
     - 877 s and 749 s
     - before the ECO -0.232 ns setup, +0.033 ns hold; setup repair resized 9 cells and swapped 3 pins without a stop (+0.204 ns on its estimate); after round 1, on its own extraction, -0.025 ns setup and +0.001 ns hold
   * - top, ECO round 2 onwards, GDS, sign-off, own checks, hand-off
     - 
     - not reached when the pass ended

Round 1 ran its setup repair to the end, where the first release build had
stopped with GRT-0703 in round 2. Whether rounds 2 and 3 close this
placement was not seen.

Third and fourth release builds (commits 5797290 and e25515f)
-------------------------------------------------------------

Both ran ``make signoff SIGNOFF_ARGS="-j 8"``, then ``make handoff`` and
``make own-checks`` (already part of ``make signoff``, so run twice), each
in a fresh clone with an empty build folder, side by side from 16:36 and
17:20 UTC. Every step of both passed (``make signoff: every step passed``).

.. list-table::
   :header-rows: 1

   * - 
     - third build, commit 5797290
     - fourth build, commit e25515f
   * - ``make signoff``
     - 7,234 s, rc 0
     - 6,494 s, rc 0
   * - ``make handoff``, ``make own-checks``
     - 158 s, 206 s, rc 0
     - 223 s, 279 s, rc 0
   * - partition stages (sum of the logs' times)
     - 2,083 s (detailed route 1,205 s)
     - 2,011 s (detailed route 1,046 s)
   * - partition
     - SIGNOFF PASS, 29 passed; layout byte-identical to the main build's
     - the same
   * - top stages (sum of the logs' times)
     - 3,771 s (placement 912, detailed route 768, antenna stage 798, ECO
       727 + 243 s)
     - 3,160 s (placement 878 + 5, detailed route 653, antenna stage 529,
       ECO 520 + 248 s)
   * - top layout
     - the main build's sixth layout, byte for byte from ``4_place.odb`` to
       ``6_final.gds``
     - the seventh layout (``runs/top_signoff.rst``, Seventh run), byte for
       byte
   * - top sign-off
     - SIGNOFF PASS, 31 passed; setup +0.057 ns, hold +0.051 ns
     - SIGNOFF PASS, 31 passed; setup +0.113 ns, hold +0.060 ns
   * - flat timing, budgets
     - FLAT PASS, BUDGETS PASS
     - FLAT PASS, BUDGETS PASS (``stamp_*`` margin 0.006 ns)

The third build's placement happened to tie as the main build's did. The
fourth build is release 1.0 (commit e25515f): its flow is the one that makes
the top's placement repeat, and every step of ``make signoff`` and ``make
handoff`` passed. Its figures: partition setup +0.566 ns, hold +0.054 ns;
top setup +0.113 ns, hold +0.060 ns, clock slew 102.5 ps, IR 1.144%, power
153.8 mW, 20,763 placed cells; FLAT PASS +0.113 / +0.054 ns; BUDGETS PASS
with the sixth layout's budgets (smallest margins 0.006 ns max on
``stamp_*``, 0.061 ns min); every other own check passed.

Fifth release build (commit 08d1c43)
------------------------------------

With the budgets chosen again on the seventh layout, a fresh clone with an
empty build folder ran ``make signoff SIGNOFF_ARGS="-j 8"`` (8,727 s, rc 2)
and ``make handoff`` (230 s, rc 0) from 19:10 UTC. The partition was
byte-identical to the main build's and signed off (SIGNOFF PASS, 29
passed); the top's ``4_place.odb`` was byte-identical to the seventh run's,
but its tree step mirrored the balance buffer ``clk_balance_1209520`` the
other way (``runs/top_place.rst``), and from there the layout differs. Its
ECO ended at +0.069 ns setup and +0.051 ns hold on the flow's extraction.
Sign-off::

    FAIL  electrical   17 of 19 items passed, 52 s
    SIGNOFF FAIL kaval_tdc (not signed off): 30 passed; failed: electrical; not applicable: frozen, rebuilt, faults

one pin over the slew limit at ss, ``u_calibration_ram_0.u_sram/din0[5]``
at 0.875 ns against 0.75 ns. The ECO's own extraction listed it in every
round (0.87 to 0.89 ns, within 0.1 ps of sign-off's), but the ECO took its
net for a clock net, because hold repair had driven it with a ``clkbuf_4``,
and left it with its driver; release 1.1 tells clock nets by signal type and
fails a last round that keeps any violation. Its setup was +0.115 ns and hold +0.057 ns. Among
the own checks ``make check-budgets`` failed on the re-chosen budgets::

    FAIL func min: cfg_ input measured 0.136 ns on u_quadrant_1/cfg_lambda[9], beyond its budget of 0.150 ns

So this build is not a release, and the re-chosen budgets were taken back
(commit 0ce9f9c): with their 0.05 ns hold margin, one mirrored tree buffer
moved a minimum by more than that.

