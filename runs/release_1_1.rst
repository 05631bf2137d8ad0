Release 1.1 builds
==================

Release 1.1 is commit e05f6cb. Two fresh clones of it, each with an empty
build folder, ran side by side from 03:19 UTC::

    make signoff SIGNOFF_ARGS="-j 4"
    make handoff
    make stage-hashes
    make figures

@RELEASE_TABLE@

Rebuilds that repeat
--------------------

A clean rebuild of release 1.0 from its flow signed off with a top that was
not the released one (+0.038 ns of setup against +0.113 ns), and its
balance buffer ``clk_balance_1209520`` came out mirrored (R180). Release
1.0's record held no hash of the stage databases, so the stage where that
rebuild parted could not be found from the records. The tree step was the
known suspect: like the top's placement before it was split, it ended on
``optimize_mirroring``, which visits nets of equal size in the order of
their addresses in the session that built them.

Every step that ends on ``optimize_mirroring`` now mirrors in a session of
its own that reads the step's saved database: the partition's placement
(``4_2_legal.odb``) and tree (``5_1_tree.odb``), and the top's placement
(``4_2_legal.odb``) and tree (``5_1_tree.odb``). ``make stage-hashes`` lists
the SHA-256 of every stage's result of both levels and of every file of the
hand-off folder.

Two trial builds of the same flow (commits bb9bcdc to e9b76d6, pulled into
both clones at the same points) ran side by side, and each stage's result
was compared between them. Nothing differed:

.. list-table::
   :header-rows: 1

   * - level
     - stage results compared
     - differed
   * - partition
     - ``1_synth.v``, ``2_floorplan.odb``, ``3_pdn.odb``, ``4_1_global.odb``,
       ``4_2_legal.odb``, ``4_place.odb``, ``5_1_tree.odb``, ``5_cts.odb``,
       ``6_1_global_route.odb``, ``6_2_route.odb``, ``6_3_antenna.odb``,
       ``6_4_eco.odb``, ``6_final.odb``
     - none
   * - top
     - ``1_synth.v``, ``2_floorplan.odb``, ``3_pdn.odb``, ``4_2_legal.odb``,
       ``4_place.odb``, ``5_1_tree.odb``, ``5_cts.odb``,
       ``6_1_global_route.odb``, ``6_2_route.odb``, ``6_3_antenna.odb``,
       ``6_4_eco.odb``, ``6_5_eco.odb``, ``6_final.odb``
     - none

In the same builds some stages ran twice from one input: the partition's ECO
rounds ran again in one clone after a timestamp change, and its abstract and
timing views in the other, and each gave the same file as before. The
GDS and the hand-off folder were not compared between the trial builds,
since their hand-off parasitics carried the extraction's date. They now
carry the commit's date in its place.

@RELEASE_HASHES@

The ECO's last round
--------------------

The rebuild of release 1.0 at commit 08d1c43 failed sign-off on the RAM
input ``u_calibration_ram_0.u_sram/din0[5]`` at 0.875 ns of slew. Its ECO
reports list that pin at 0.87 to 0.89 ns in every round, so the ECO's own
extraction saw it. Both extractions use the kit's ``*.calibre`` rules (max
at ss, min at ff), and on that build's final layout the pin read
0.874801 ns on the flow's extraction and 0.874841 ns on sign-off's. The ECO
took the net for a clock net, because hold repair had driven it with a
``clkbuf_4``, and a clock net keeps its nearest group of loads with its
driver. The ECO now tells clock nets by their signal type, a copy of a
clock gate takes its enable as well as its clock, and a last round that
leaves any slew or capacitance violation on its own extraction fails the
step. Replayed on that build's ``6_5_eco.odb``, the round cut the net and
ended with no violation. With cutting switched off (``ROUTED_SLEW_NS=5``) it
failed with ``FAIL: last ECO round: 1 slew and 0 capacitance violations on
its own extraction``.

Setup repair in the ECO still sizes cells, swaps pins and clones gates, but
neither inserts nor removes buffers. The cause of GRT-0703 was found: a
session on a routed database holds no global route for any net that keeps
its wires, and when a buffer is removed OpenROAD 26Q2 joins its two nets'
routes and looks for a segment at the buffer's input pin. Where the input
and output pins lie in different gcells it finds none, stops with GRT-0703
and leaves the input undriven. ``remove_buffers place5535`` on release 1.0's
``6_4_eco.odb``, inside an incremental session, stopped so at once. Three
fixes were tried on scratch copies:

.. list-table::
   :header-rows: 1

   * - attempt
     - result
   * - load the routes from the database's guides first
     - no GRT-0703, but the joined route was refused at the end (GRT-0265)
   * - route the changed nets with a plain ``global_route`` after the edits
     - on release 1.0's top all three rounds ran with removal and insertion,
       +0.120 ns setup, +0.060 ns hold; on the 08d1c43 build's
       ``6_5_eco.odb`` setup repair crashed in
       ``GlobalRouter::addDirtyNet``, so the change was taken back
   * - start and end an incremental session before the edits
     - no crash, but rebuffering stopped with RSZ-0074

So the top meets its 0.2 ns margin before routing instead. Its worst path at
global route ran from ``ts_ready`` through ten wire buffers (3.0 ns) across
the merger band to the clock-gate copies of the FIFO entries at pitch 3,
whose clock arrives 1.8 ns before the mean register arrival that the port's
budget counts from. The top's tree and global-route steps now repair setup
to a 0.3 ns margin (the partition keeps 0.05 ns), which took the top from
+0.056 to +0.090 ns at global route and, with the ECO's sizing, to
+0.248 ns at sign-off.

Port buffers
------------

Delay cells (``clkdlybuf4s*``, ``dlygate4sd*``, ``dlymetal6s*``) are kept out
of every step but hold repair. Port buffers start at ``buf_1``, the top's
outputs at ``buf_4``, and repair resizes them. Delays at ss on the final
databases with the flow's extraction (``make figures``; release 1.0 from its
build at e25515f, release 1.1 from the trial build), longest path of each
group:

.. list-table::
   :header-rows: 1

   * - level
     - group
     - port buffers, 1.0
     - port buffers, 1.1
     - longest delay, 1.0 (ns)
     - longest delay, 1.1 (ns)
   * - partition
     - ``code_`` in
     - ``clkdlybuf4s15_1`` x 63
     - ``buf_1`` x 61, ``clkbuf_2`` x 2
     - 2.951
     - 1.821
   * - partition
     - ``cal_`` in
     - ``clkdlybuf4s15_1`` x 32
     - ``buf_1`` x 32
     - 1.916
     - 1.902
   * - partition
     - ``cfg_`` in
     - ``clkdlybuf4s15_1`` x 78, ``buf_2`` x 6
     - ``buf_1`` x 78, ``clkbuf_2`` x 6
     - 2.220
     - 1.801
   * - partition
     - ``rst_n`` in
     - ``clkdlybuf4s15_1``
     - ``buf_1``
     - 0.914
     - 0.591
   * - partition
     - ``scan_in`` in
     - ``clkdlybuf4s15_1`` x 6, ``buf_2`` x 2
     - ``buf_1`` x 5, ``clkbuf_2`` x 3
     - 1.366
     - 1.686
   * - partition
     - ``stamp_`` out
     - ``clkdlybuf4s15_1`` x 65
     - ``buf_1`` x 65
     - 2.311
     - 2.184
   * - partition
     - ``scan_out`` out
     - ``clkdlybuf4s15_1`` x 8
     - ``buf_1`` x 8
     - 2.233
     - 2.107
   * - top
     - ``cmd_valid``, ``cmd_data`` in
     - ``buf_2`` x 8, ``clkdlybuf4s15_1`` x 1
     - ``clkbuf_2`` x 9
     - 5.401
     - 5.574
   * - top
     - ``ts_ready`` in
     - none (``buf_6`` at the port)
     - none (``buf_8`` at the port)
     - 5.376
     - 5.742
   * - top
     - ``rst_n`` in
     - ``buf_4``
     - ``clkbuf_4``
     - 1.907
     - 2.012
   * - top
     - ``ts_valid``, ``ts_data``, ``ts_last`` out
     - ``buf_4`` x 258
     - ``buf_4`` x 258
     - 2.438
     - 2.573
   * - top
     - ``scan_out`` out
     - ``buf_4`` x 40
     - ``buf_4`` x 40
     - 8.540
     - 8.417

Hold repair at ff that followed on the partition's inputs, in delay cells on
the paths from the ports to their first registers, with the worst hold
slack at ff:

.. list-table::
   :header-rows: 1

   * - group
     - release 1.0 (port delay cells and hold repair's)
     - release 1.1 (hold repair's)
     - worst hold at ff, 1.0 / 1.1 (ns)
   * - ``code_``
     - 63 and 41
     - 60 ``dlygate4sd3_1``
     - 0.118 / 0.189
   * - ``cal_``
     - 32 and 6
     - 28
     - 0.075 / 0.129
   * - ``cfg_``
     - 78 and 44
     - 63
     - 0.114 / 0.096
   * - ``scan_in``
     - 6 and 0
     - 2
     - 0.146 / 0.183

These slacks are timed with the uniform budget of the flow's constraints in
one session a corner; the partition's worst hold at ff stays +0.058 ns
inside the partition.

At the top the input groups took 28 ``dlygate4sd3_1`` (command link), one
each on ``shot_start``, ``rst_n`` and ``scan_in``, as before. One partition
input port buffer (``input2547``, ``buf_1`` on a ``cfg_`` net with 12
antenna diodes) read 1.85 ns of slew on the routed database and was cut by
the ECO's first round, so the sizing on placement estimates did not hold
for every port.

The partition fills 54.68% of its core at placement with its port buffers
(release 1.0: 55.09%), against the requirements' 54%. The floorplan check
now holds it to the specification's 54 to 55%.

Budgets
-------

The partition's budgets were chosen again by the specification's rule on
the trial build's top layout (``make check-budgets`` with the top's
sign-off parasitics), which the release builds repeat byte for byte:

.. list-table::
   :header-rows: 1

   * - group
     - budget, max / min (ns)
     - measured, max at ss / min at ff (ns)
     - margin, max / min (ns)
   * - ``code_``
     - 4.90 / 0.05
     - 4.392 / 0.104
     - 0.508 / 0.054
   * - ``cal_``
     - 3.25 / -0.05
     - 2.724 / 0.040
     - 0.526 / 0.090
   * - ``cfg_``
     - 5.50 / 0.20
     - 4.971 / 0.267
     - 0.529 / 0.067
   * - ``rst_n``
     - 4.35 / 0.45
     - 3.806 / 0.547
     - 0.544 / 0.097
   * - ``stamp_`` (out)
     - 4.75 / -0.15
     - 4.223 / -0.064
     - 0.527 / 0.086
   * - ``scan_in``, func (two setup cycles)
     - 11.05 / 0.00
     - 10.526 / 0.088
     - 0.524 / 0.088
   * - ``scan_in``, shift
     - 17.05 / 0.00
     - 16.526 / 0.088
     - 0.524 / 0.088
   * - ``scan_out``, func
     - 10.05 / 0.40
     - 9.545 / 0.477
     - 0.505 / 0.077
   * - ``scan_out``, shift
     - 15.35 / 0.40
     - 14.845 / 0.477
     - 0.505 / 0.077

Hand-off constraints
--------------------

The hand-off reads each level's modes and SDC lists from its sign-off
configuration. The partition's shift files now include the budget file, so
that ``tdc_quadrant.shift.ss_100C_1v60.sdc`` on release 1.0's layout gives
``scan_in`` 19.90 ns (was 15.10 ns), ``scan_out`` 12.25 / -2.61 ns (was
8.90 / -2.81 ns) and ``stamp_*`` 1.15 / -2.96 ns (was 8.90 / -2.81 ns).
``make handoff`` compares the list that each written SDC names with the
configuration's and fails on a difference. On release 1.0's own hand-off
folder it fails at all three corners::

    FAIL: .../tdc_quadrant.shift.ss_100C_1v60.sdc was resolved from [constraints/tdc_quadrant.shift.sdc], but sign-off reads [constraints/tdc_quadrant.shift.sdc constraints/tdc_quadrant.budget.sdc] in tdc_quadrant's shift mode (signoff/tdc_quadrant.toml)

``make handoff-lists-bad``, in CI, shows a short list, an absent listed file
and a mode limited to some corners refused, without a layout.

Front end at three corners
--------------------------

Every front-end view gives the code arc at the late edge, and both top
constraint files derate ``u_frontend`` to 0.20 early and 1.10 late. With a
5% derate sign-off refused the constraints (``fail derate/func: u_frontend:
derated 5%, with a typical view only (at least 10% each way)``), because
views that are alike at every corner count as typical-only, so the window
is timed from 0.90 to 4.95 ns. ``make flat-timing`` on the trial build's
hand-off folder, func mode (estimates):

.. list-table::
   :header-rows: 1

   * - corner
     - code window setup (ns)
     - code window hold (ns)
     - row select setup (ns)
     - row select hold (ns)
   * - ss_100C_1v60
     - +2.695
     - +0.470
     - +7.544
     - +1.307
   * - tt_025C_1v80
     - +5.158
     - +0.619
     - +9.177
     - +0.482
   * - ff_n40C_1v95
     - +6.143
     - +0.690
     - +9.801
     - +0.190

``make flat-timing-bad`` refuses constraints without the derate
(``frontend_code_window_hold ... launch_ns 4.275 edge_ns 1.000 fail``).

Tests
-----

The partition's mutant draw had two survivors: 8 (``divisor_copy[6]`` of
divider step 17 stuck at 0) and 13 (bit 12 of the gain multiplier's doubled
operand inverted). The main vectors never reach either: their reference
delays give codes near 3,200, where the Booth digit that doubles the
operand's bit 12 does not occur, and no divider remainder comes within 2^6
of its divisor in the last two steps. The run ``rls_corners``
(``tests/make_rls_corner_vectors.py``, vectors in
``tests/cases/rls_corners``) takes a 250 ns reference for two frames, whose
codes near 8,000 take that Booth digit, and then a reference whose divisor
has bit 6 set with the remainder at a rounding edge of theta. Its generator
models the divider and the Booth row bit for bit and stops if the run no
longer reaches either case. Mutant 8 fails it at frame 3 and mutant 13 at
frame 1. The partition's bench now counts 12 runs, and its mutants are 30 of
30 (was 28 of 30) and 18 of 20 in control logic, whose survivors 96 and 103
are the lanes gate's enable terms, as before.

Clock and power, starting figures
---------------------------------

The clock tree keeps release 1.0's structure. Insertion by group at ss and
ff (``make figures``, trial build), late arrival at the pins, with the
spread from the earliest to the latest arrival:

.. list-table::
   :header-rows: 1

   * - level
     - group
     - pins
     - ss, mean / spread (ns)
     - ff, mean / spread (ns)
     - balance buffers on the way
   * - top
     - trunk root to its quadrant taps
     - 17 cells
     - 0.66 to 1.82 (late)
     - 
     - 
   * - top
     - gated registers
     - 4,459
     - 4.932 / 1.349
     - 1.788 / 0.439
     - 0 to 3
   * - top
     - free registers
     - 938
     - 4.944 / 0.822
     - 1.797 / 0.295
     - 5 to 8
   * - top
     - clock-gate clock pins
     - 68
     - 3.514 / 1.281
     - 1.288 / 0.446
     - 0 to 3
   * - top
     - RAM clock pins
     - 8
     - 4.918 / 0.895
     - 1.780 / 0.331
     - 8 to 9
   * - top
     - front end's clock pin
     - 1
     - 4.804
     - 1.743
     - 9
   * - top
     - partition clock pins
     - 4
     - 1.747 / 0.289
     - 0.633 / 0.122
     - 1
   * - partition
     - gated registers
     - 3,769
     - 3.076 / 0.548
     - 1.151 / 0.221
     - 
   * - partition
     - free registers
     - 930
     - 3.135 / 0.435
     - 1.208 / 0.173
     - 

The top's tree has 2,197 buffers: 17 of the trunk, 128 balance buffers
(``clk_balance_*``, release 1.0: 130), 1,286 of the leaf split and 766 of the
tree builder and repair, with 68 clock gates. The partition's has 328
``clkbuf_16`` and 2 clock gates.

Power at tt from sign-off's workload activity (run ``test=workload``, func
mode, every pin annotated):

.. list-table::
   :header-rows: 1

   * - group (mW)
     - partition, 1.0
     - partition, 1.1
     - top, 1.0
     - top, 1.1
   * - clock network
     - 2.764
     - 2.803
     - 8.170
     - 8.280
   * - registers
     - 4.640
     - 4.663
     - 4.150
     - 4.170
   * - combinational
     - 1.949
     - 1.925
     - 4.500
     - 4.098
   * - macros
     - 0
     - 0
     - 136.986
     - 137.150
   * - total
     - 9.353
     - 9.391
     - 153.806
     - 153.698

The top's macro group holds the front end (27.1 mW), the four RAMs
(16.7 mW), the four partitions (37.6 mW, four times the partition's run) and
55.8 mW more, which equals the front end's and the RAMs' figures from the
sign-off configuration added once again. That reading comes from the sums
and was not confirmed in sign-off's documentation.

Open
----

- The partition's utilization, 54.68% against 54%.
- Setup repair in the ECO without buffer insertion and removal (GRT-0703,
  above).
- Top hold at ff +0.059 ns, 1 ps under release 1.0's +0.060 ns, on a path
  between two FIFO entries.
- Flat setup +0.151 ns at ss, under the ECO's 0.2 ns margin.
