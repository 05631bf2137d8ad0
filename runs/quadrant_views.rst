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
