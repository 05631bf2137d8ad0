Quadrant sign-off
=================

``signoff run signoff/tdc_quadrant.toml -j 4`` on the routed partition
(``6_final.odb`` after antenna repair, GDS streamed by ``flow/gds.mk``), run
twice. The command's own figures are in ``runs/signoff.csv``.

First run
---------

::

    SIGNOFF FAIL tdc_quadrant (not signed off): 24 passed; failed: gatesim, clocks, electrical, record
    figures: ... setup_slack_ns=0.56647 hold_slack_ns=0.05372 ... power_mw=9.3403 ...

Timing (30 items), DRC (236 rules, no marker), LVS (60,496 instances), IR,
routing, antennas, equivalence, crossings, bench, coverage and mutants
passed. Four checks failed.

gatesim failed every run on the synthesized and the final netlist from the
random starts:

::

    [20000] %Error: stamp_merger.sv:149: Assertion failed in kaval_tdc_tb.dut.u_stamp_merger

The merger's check that the four stamp valids agree was armed by the top's
internal reset register, which is random at 20 ns, while the partition's
valid bits were random too. Every RTL assertion now waits for a first reset
through a flag that has no load in the netlist (commit 12be263). The same
commit holds ``ts_last`` low without a valid beat, which the four-state
simulation asked for.

electrical failed on one input net of the partition and on the diodes that
antenna repair put on it and on ``scan_in[6]``'s net:

::

    fail slew/func/ss_100C_1v60: 26 pins over; worst ANTENNA_503/DIODE 1.606 ns (at most 1.5)
    fail capacitance/func/ss_100C_1v60: 1 pins over; worst input2487/X 107.7 fF (at most 100.7)

Both nets run from the top edge to a register across the partition, the
first flop of chain 6 and the register of ``cfg_ref_delay[9]`` in the RLS
engine, and carry 11 diodes each. The flow's repair ran on estimated
parasitics and saw no violation.

clocks failed on one leaf net of the RLS engine's gated tree, whose 11 sinks
spread over 100 x 250 um:

::

    fail slew/func/tt_025C_1v80: 155.93 ps (at most 150), g_engine[0].u_engine.capture_raw_code[3]_reg/CLK; 3 of 4699 pins over

record failed because ``runs/signoff.csv`` had no row yet.

The electrical and clock-slew misses stand in ``signoff/pending``. Their fix
is an ECO round on the routed partition (driver sizing on the two nets and a
split of the leaf net). It was not made in this pass, because the partition's
timing views feed the top's tree, which was being built from them.

ECO round and second run
------------------------

The ECO stage (``flow/eco.tcl``) read the antenna stage's database with its
own extraction at both corners, resized the two input buffers, added one hold
buffer and one diode, and routed the six changed nets again (533 s):

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - setup, ss
     - +0.567 ns
     - +0.567 ns
   * - hold, ff
     - +0.049 ns
     - +0.053 ns
   * - slew violations
     - 26
     - 0
   * - capacitance violations
     - 1
     - 0

The run after it ended ``SIGNOFF OPEN tdc_quadrant (not signed off): 25
passed; open: gatesim, clocks``. The clock-slew item is unchanged, since the
ECO round sizes data nets only. gatesim still failed at 20 ns: the assertion
flag of commit 12be263 is armed by one high sample of the internal reset, and
a random start can give that sample for one cycle before the reset pipeline
delivers its true value. The runs from all ones pass. Arming after two
consecutive reset cycles closes it, but a trial synthesis with that change
gave a different top netlist (11,423 cells against 11,291), because the
assertions take part in elaboration, so the change waits for the next pass
of the top's layout. The scan shift simulation passed on the ECO netlist
(8 chains, 256 bits each, no mismatch, no unknown).

Third run: SIGNOFF PASS
-----------------------

Two changes, each asked for by the second run's misses (commits 4fd1e21 and
ac4e018):

- gatesim: the bench holds the design's assertions off (``$assertoff``)
  until ``rst_n`` has been low at three rising edges in a row, which is past
  the reset pipeline's two random stages. The RTL stays at its freeze; a
  trial with the arming changed inside the RTL was refused by the design
  check (``rtl/tool_switches``: one tool would read other code than another)
  and was dropped. ``signoff run signoff/tdc_quadrant.toml --only
  design,bench,gatesim`` then passed 22 of 22 gate-level runs.
- clocks: the ECO stage moves flip-flops that hang on a branch net of the
  tree, beside the next level's buffers, behind a leaf-size buffer
  (``SPLIT_CLOCK_NETS``). It found three such nets and moved five flip-flops;
  the slew limit was broken on the first of them. The antenna stage was run
  again first, since its script changed, and gave a byte-identical database.

The ECO stage's own figures (``reports/eco_after.txt`` of that run): setup
+0.567 ns at ss, hold +0.053 ns at ff, no slew or capacitance violation.

``signoff run signoff/tdc_quadrant.toml -j 3 --record`` (flow at ac4e018,
recorded in commit e2b86ad):

::

    SIGNOFF PASS tdc_quadrant: 27 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults, record
    figures: ... setup_slack_ns=0.56647 hold_slack_ns=0.053693 ... power_mw=9.3527 ...

    clocks slew/func/tt_025C_1v80 | 94.939 ps (at most 150), u_period_table.active[200]_reg/CLK; 0 of 4699 pins over
    clocks port_skew/func/ss_100C_1v60/clk | 0.10914 ns (at most 0.3), mean 2.953; 0 of 251 port registers over
    ir drop/VPWR | 0.015167 % (at most 1), 0.273 mV
    lvs top/tdc_quadrant | compared 60497 instances, 24498 nets and 265 ports
    mutants all | 93.333 % (at least 85), 28 of 30 caught
    coverage lines | 97.546 % (at least 90), 159 of 163 covered

The run before it, on the same database with the clock-slew row still in
``signoff/pending``, ended FAIL on that row alone ("nothing fails under the
pending row"), which was then removed.

Rebuilt from a clean build folder
---------------------------------

The partition was laid out again from RTL on a new machine, with the flow of
commit 388e5ad, and its ECO rounds, views and GDS again with that of commit
9e2344d; the second pass gave a byte-identical database, abstract, timing
views and GDS. ``signoff run signoff/tdc_quadrant.toml -j 6 --record``:
SIGNOFF PASS, 27 passed, with setup +0.566 ns and hold +0.054 ns; the
recorded figures in ``runs/signoff.csv`` came out unchanged. With the release
bars (``signoff run signoff/tdc_quadrant.toml -j 8 --release --out
build/signoff/tdc_quadrant_release``)::

    SIGNOFF PASS tdc_quadrant: 28 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults

``make -f tb/sim.mk scan-sim-quadrant``: SCAN PASS, 8 chains.

Measured port budgets
---------------------

The quadrant's sign-off reads the port budgets measured on the top (Kaval-TDC
specification, Partition port budgets) from commit a0b2658. They were
measured with ``make check-budgets`` on copies of the top's fifth layout as
signed off, with its sign-off parasitics and the quadrant views that its
sign-off read, and the quadrant's timing was then signed off on its own
signed-off database (the same ``6_final.odb``, by its hash, as the run
above) with ``signoff run signoff/tdc_quadrant.toml --only timing -j 4`` into
a folder of its own.

The first budgets had a hold margin of 0.1 ns and were rounded outward to
0.1 ns. Two hold endpoints missed, in both modes:

::

    FAIL  slack        28 of 30 items passed, 53 s
            fail hold/func/ff_n40C_1v95: -0.024638 ns (at least 0), cal_data[17] to g_lane[1].u_lane.trim[1]_reg/D; 2 of 9387 endpoints miss, by 0.0298 ns in all

The port's delay cell (``clkdlybuf4s15_1``, 0.124 ns at ff) drives the trim
register directly, so this input had +0.075 ns of hold at a budget of 0 ns,
and the group's -0.1 ns took it below. The second miss was ``cal_data[29]``
(-0.005 ns). The hold margin is now 0.05 ns, with rounding to 0.05 ns, which
gives ``cal_*`` a budget of -0.05 ns:

::

    PASS  slack        30 of 30 items passed, 78 s
    PASS  sdc          20 of 20 items passed, 126 s
    figures: period_ns=13.333 setup_slack_ns=0.091671 hold_slack_ns=0.025362 timed_endpoints=18920 exceptions=2 excepted_endpoints=0
    SIGNOFF PARTIAL tdc_quadrant (not signed off): 8 passed; not run: lock, design, ...

.. list-table::
   :header-rows: 1

   * - item
     - uniform budgets (run above)
     - measured budgets
   * - setup, func, ss
     - +0.566 ns, inside the RLS divider
     - +0.092 ns, ``scan_in[5]`` to a divider register's scan input
   * - output setup, func, ss
     - +4.654 ns, ``scan_out[6]``
     - +0.554 ns, ``scan_out[6]``
   * - hold, ff
     - +0.054 ns, RLS engine to the period table
     - +0.025 ns, ``cal_data[17]`` to ``g_lane[1].u_lane.trim[1]_reg``
   * - output hold, ff
     - +0.286 ns, ``stamp_data[32]``
     - +0.186 ns, ``stamp_data[32]``
   * - setup, shift, ss
     - +22.250 ns, ``code_valid`` to the lanes' clock gate
     - +20.759 ns, ``scan_in[5]``

``scan_in[5]`` is the worst setup path because its port's delay cell drives
12 loads with a 1.32 ns slew (1.310 ns of delay at ss), within a budget of
10.20 ns. ``make check-budgets`` on the same copies passed with every margin
at or above 0.057 ns (``scan_out[*]``, minimum at ff), and ``make
check-budgets-bad`` refused its two cases:

::

    FAIL func max: code_ input measured 4.156 ns on u_quadrant_3/code_row[1], beyond its budget of 0.000 ns
    FAIL shift max: code_ input measured 4.156 ns on u_quadrant_3/code_row[1], beyond its budget of 0.000 ns
    FAIL build/budgets/bad/cut.txt is cut short
    FAIL func max: no measurement
    check-budgets-bad: the tight code budget and the cut table were refused

Not run: the quadrant's other sign-off checks with the new configuration, and
the top's sign-off, whose quadrant views the flow writes from the functional
SDC alone and which are therefore unchanged.

Outline goal and measured budgets
---------------------------------

The partition's layout did not change for the sixth top layout. Its ECO
rounds, views and GDS were run again with each change of ``flow/eco.tcl``
(commits 20d75b1, 90fb618 and 41b61e6, whose new steps the partition's
options do not set) and came out byte-identical to the signed-off ones.

With the lock's outline goal (``die_area_um2`` at most 483,700 um2) and the
uniform budgets, at commit 20d75b1 (``signoff run signoff/tdc_quadrant.toml
-j 6 --record``)::

    SIGNOFF PASS tdc_quadrant: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record

Setup +0.566 ns, hold +0.054 ns, die 483,665 um2.

With the port budgets of ``constraints/tdc_quadrant.budget.sdc`` as well, at
commit 41b61e6 (the same command)::

    SIGNOFF PASS tdc_quadrant: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record

Setup +0.092 ns (``scan_in[5]``), hold +0.025 ns (``cal_data[17]``), the
figures that the budget run above read with ``--only timing``.

Budgets of the sixth layout
---------------------------

On the sixth top layout two groups exceeded the fifth layout's budgets
(``scan_in`` max 10.269 ns against 10.20 ns, ``cfg_*`` min 0.070 ns against
0.10 ns). Every group was chosen again by the specification's rule from the
sixth layout's ``make check-budgets`` tables, and the functional ``scan_in``
paths got two setup cycles, proved by ``make check-scan-inputs`` (commit
f0f2e54). The partition's ECO, run again for the ECO change of commit
f28ea7b, gave a ``6_final.odb`` byte-identical to the signed-off one.
``signoff run signoff/tdc_quadrant.toml -j 3 --record`` on the main build::

    PASS  exceptions   3 of 3 items passed, 422 s
            note: not proved here, and so in need of the project's proof or assertion: the multicycle paths, or false paths inside one clock, at constraints/tdc_quadrant.budget.sdc:46, constraints/tdc_quadrant.budget.sdc:47
    SIGNOFF PASS tdc_quadrant: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record

Setup +0.566 ns and hold +0.054 ns, both inside the quadrant. The worst port
paths of each group, read in one session a corner on the same database and
sign-off parasitics, are in the specification (Partition port budgets,
Budgets); the tightest are ``scan_out`` setup +0.604 ns and ``cal_*`` hold
+0.075 ns. ``check_budgets.py`` on the sixth layout's tables with these
budgets: BUDGETS PASS, the smallest margins 0.500 ns (max, ``cal_*``) and
0.070 ns (min, ``code_*`` and ``cfg_*``).

``make check-scan-inputs`` on ``build/tdc_quadrant/6_final.v``::

    8 ports scan_in[*], 8 buffer or inverter stages, 40 loads without output, 8 flip-flop data pins whose next state does not depend on them
    SCAN-INPUTS PASS

``make check-scan-inputs-bad`` on the hand-written cases in
``tests/cases/scan_inputs``::

    FAIL scan_in[0] reaches r2/D (sky130_fd_sc_hd__sdfxtp_1), and its next state '(D&!SCE) | (SCD&SCE)' depends on it with SCE=0
    FAIL scan_in[0] reaches r1/SCD (sky130_fd_sc_hd__sdfxtp_1), and its next state '(D&!SCE) | (SCD&SCE)' depends on it with nothing held
    FAIL scan_in[0] reaches no flip-flop
    check-scan-inputs-bad: the D-pin load and the free enable were refused

Its first run on the real netlist failed all eight ports: the Liberty reader
took the next state of the scan cell's ``test_cell`` group (plain ``D``),
which does not name ``SCD``. It now reads only the groups directly in a cell.

Budgets of the seventh layout
-----------------------------

On the seventh top layout (two-session placement, ``runs/top_signoff.rst``,
Seventh run) the sixth layout's budgets held (BUDGETS PASS), but
``stamp_*`` kept only 0.006 ns of its margin (4.244 ns against 4.25 ns) and
five other maximum margins lay between 0.333 and 0.454 ns, under the
specification's 0.5 ns. Every group was chosen again by the rule from that
layout's ``make check-budgets`` tables (commit 08d1c43): ``code_`` 5.05 /
0.10, ``cal_`` 3.45 / 0.05, ``cfg_`` 6.95 / 0.15, ``rst_n`` 5.95 / 0.40,
``stamp_`` 4.75 / -0.15, ``scan_in`` 10.75 (func) and 16.75 (shift) / 0.00,
``scan_out`` 10.10 (func) and 15.40 (shift) / 0.25 ns. The partition's layout
does not read them and did not change. ``signoff run
signoff/tdc_quadrant.toml -j 4 --out`` a scratch folder, on the signed-off
partition with these budgets::

    SIGNOFF PASS tdc_quadrant: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults

Setup +0.554 ns (on ``scan_out``, +0.604 ns with the sixth layout's 10.05 ns
budget), hold +0.054 ns inside the quadrant. The worst port path of each
group is in the specification (Partition port budgets, Budgets); the
tightest hold on a port is ``cal_*`` at +0.125 ns. ``make check-budgets`` on
the seventh layout with these budgets: BUDGETS PASS, the smallest margins
0.504 ns (max, ``scan_out``) and 0.061 ns (min, ``stamp_*``).

These budgets were taken back (commit 0ce9f9c): on the fifth release
build's top, whose tree mirrored one buffer the other way, ``cfg_*``
measured a minimum of 0.136 ns against 0.15 ns (``runs/release_1_0.rst``).
The sixth layout's budgets stand, with the margins on the released layout
given above.
