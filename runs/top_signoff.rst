Top sign-off
============

First run
---------

``signoff run signoff/kaval_tdc.toml -j 4 --out build/signoff/kaval_tdc_t1``
on the top routed before this pass's flow changes: antenna stage with pin
rounds (405 nets, then 19, 5 and 2, then none after one pin round at 8
threads, 35.5 minutes), and one ECO round (commit ac4e018; not recorded in
``runs/signoff.csv``):

::

    SIGNOFF FAIL kaval_tdc (not signed off): 25 passed; failed: ir, lvs, slack, clocks, electrical, record
    figures: synth_cells=11291 die_area_um2=4.5209e+06 ... power_mw=150.79 setup_slack_ns=-0.068922 hold_slack_ns=0.046116 timed_endpoints=24092

DRC (the KLayout deck, no marker), gatesim (24 of 24 runs), levels, bench,
coverage, mutants, equivalence, crossings, antenna, routing, grid,
placement, macros, power and the SDC checks passed. The misses, with the
tool's own lines, their causes and what the next run changed:

::

    fail drop/VPWR: 2.92 % (at most 2), 52.6 mV at u_frontend (1091.64, 1988.4)

The front end's 27 mW enter at one point of its lowest supply bar, which is
1.6 um wide and 1,600 um long, and the top may draw nothing but met5 over
the front end. The bridges that the top's grid draws over each bar are now
5.6 um wide (``flow/top_pdn.tcl``).

::

    fail macro/tdc_quadrant: 69 faults at the macro's edge: a wire touches its inner met2 at (6.67, 441.49) ...
    fail shorts: 7 shorts: net5053 [place7660/A (107.18, 1510.96)] with net9009 [u_quadrant_0/scan_in[1] (261.97, 618.80)] ...

The partition's abstract was written from its placed database, whose
obstructions began 4.3 um inside its west edge; the routed partition has
met2 there, and the top's router drew wires against it. The abstract is now
written from the routed partition (obstructions from 0.27 um), so the top is
laid out again from its floorplan.

::

    fail slew/func/tt_025C_1v80: 564.83 ps (at most 150), cal_data[20]_reg/CLK; 2938 of 5397 pins over
    fail port_skew/func/ss_100C_1v60/clk: 0.78653 ns (at most 0.5), cal_data[122]_reg/CLK at 6.02, mean 5.234

Leaf nets of the merger's FIFO entries held 20 sinks over up to 840 um,
since each entry's registers run along the whole merger band, and the
capture tree's upper nets carried registers and RAM clock pins directly.
The trunk's root drove the four stations from the west edge.

A fix was tried on the placed top and then withdrawn (commits b8df235 and
57dbd46): a trunk middle buffer, clusters of 8 within 50 um, a buffer every
100 um, balanced levels, and a split of sinks left on upper levels before
the balance step. With placement parasitics the estimate went from 1,994
clock pins over 150 ps at tt (worst 450 ps) to none (worst 128 ps); six
settings of the tree builder were tried on that database before this one.
But the deeper gated trees raised the balance target from 5.3 to 7.4 ns at
ss, the balance step strung up to 25 delay buffers in front of each RAM,
and at global route the RAM's clock stood 1.2 ns off its own registers:

::

    u_calibration_ram_3.select_n_reg -> u_calibration_ram_3.u_sram/csb0: -1.229 ns (hold, ff, global-route parasitics)
    worst setup -0.718 ns at cal_data[15]_reg/D (ss)

With too little time left in this pass for another layout of the top, the
tree went back to the routed version, and the clock-slew and port-skew
misses stay open. The next attempt keeps the trunk and sizes the gated
trees' leaves without deepening them: balancing the gated trees against the
free branches in the tree builder, rather than by delay chains afterwards.

::

    fail slew/func/ss_100C_1v60: 218 pins over; worst u_calibration_ram_0.u_sram/csb1 3.53 ns (at most 0.75)
    fail capacitance/func/ss_100C_1v60: 2 pins over; worst u_calibration_ram_0.u_sram/dout0[30] 30.32 fF (at most 27.56)

One tie cell drove 20 RAM inputs across the die and another 36; each pin
now gets a tie cell of its own in the ECO stage (``SPLIT_TIE_NETS``), which
took the slew misses from 218 to 92 on this database in a trial of round 1.
The two RAM outputs drive 120 um to their registers; the ECO's repair did
not mend them in that trial.

::

    fail output_setup/func/ss_100C_1v60: -0.068922 ns (at least 0), u_quadrant_3/scan_out[4] to scan_out[36]

A scan output of the east partition crosses the die to the west edge. The
ECO now runs a second round on the first round's own extraction.

``record`` failed because ``runs/signoff.csv`` had no row for the top.

Second run
----------

The top laid out again from its floorplan (flow 57dbd46, ECO round 2 at
9eab21b): routed partition abstract, 5.6 um supply bridges over the front
end, the first run's clock tree. Global route allowed one congested cell
(+0.076 ns setup, +0.080 ns hold after repair), detailed route 1,031 s with
no violation, antenna stage 452, 20, 3 and 1 nets, then none after one pin
round. ECO round 1 split 7 clock nets (16 flip-flops) and the two tie nets;
round 2 crashed once on diodes destroyed after the incremental route had
started, which commit 9eab21b mended, and then ended at -0.006 ns setup,
+0.052 ns hold, 98 slew and 2 capacitance violations.

``signoff run signoff/kaval_tdc.toml -j 8 --record``:

::

    SIGNOFF FAIL kaval_tdc (not signed off): 27 passed; failed: slack, clocks, electrical
    figures: ... power_mw=150.99 setup_slack_ns=-0.00537 hold_slack_ns=0.050866 timed_endpoints=24092
    ir drop/VPWR | 1.1923 % (at most 2), 21.5 mV at u_frontend (1091.64, 1988.4)
    lvs top/kaval_tdc | compared 111140 instances, 17136 nets and 379 ports; 0 shorts, 0 opens
    fail slew/func/tt_025C_1v80: 272.79 ps (at most 150), u_stamp_merger.fifo_entry[1169]_reg/CLK; 2984 of 5397 pins over
    fail slew/func/ss_100C_1v60: 102 pins over; worst ANTENNA_2077/DIODE 1.321 ns (at most 0.75)
    fail capacitance/func/ss_100C_1v60: 2 pins over; worst u_calibration_ram_0.u_sram/dout0[30] 30.58 fF (at most 27.56)
    fail output_setup/func/ss_100C_1v60: -0.00537 ns (at least 0), u_quadrant_3/scan_out[4] to scan_out[36]

The IR miss (2.92% to 1.19%) and the LVS shorts are closed. The four misses
left are listed in ``signoff/pending``. The scan shift simulation passed on
the final netlists of both levels (40 top chains, no mismatch, no unknown).
Flat timing was not rerun on this layout.

Third run
---------

The top laid out again from its placement (the second run's 4_place.odb)
with the tree and repair of commit e8799ff and the ECO of commit 9fd42fa:

- Tree: every register and macro clock pin behind a leaf buffer of its own
  group (at most 10 pins within 120 um; 1,786 buffers on 429 nets,
  ``flow/clock_leaf_split.tcl``), then the branch balancing as before
  (target 5.51 ns at ss, 5.29 before). Repair with a longest wire of 600 um
  and margins of 30 and 25 (716 buffers in 685 nets). On the placed top,
  with placement parasitics at ss, no register clock pin was over 0.16 ns
  (0.147 ns worst); the same estimate gave 2,958 over on the second run's
  tree. Margins of 50 and 40 stopped repair_design with a segmentation
  fault in three trials.
- Global route: 17 congested cells allowed (1 before), setup -0.948 and
  hold -1.658 ns before repair, +0.051 and -0.052 ns after.
- Detailed route 1,745 s, no violation; antenna stage 2,480 s (548, 28 and
  6 nets, then none).
- Extracted at ss before the ECO, 28 nets had a load over 0.70 ns, among
  them two capture-tree nets at 1.845 ns (0.963 pF of wire on one
  clkbuf_16, drawn around the front end) and data nets whose placement
  estimate had been under the limit. The ECO's new routed-slew step gave
  the clock nets copies of their drivers and the data nets buffers halfway
  (43 cells, then 21 in round 2). Its first tries failed: repair_tie_fanout
  before the incremental route left 18 tie nets unrouted; after it, the
  antenna repair crashed on the tie cells it destroys; round 2 stopped on a
  cell name of round 1. Ties are now split by hand after the route starts.
- ECO round 1: -0.198 ns setup, -0.166 ns hold at ss after routing; round 2:
  -0.138 ns setup, +0.051 ns hold at ff, 79 slew pins, no capacitance pin.

``signoff run signoff/kaval_tdc.toml -j 8 --record``:

::

    SIGNOFF FAIL kaval_tdc (not signed off): 27 passed; failed: clocks; open: slack, electrical; not applicable: frozen, rebuilt, faults, record
    fail pending/slew/*: nothing fails under the pending row kaval_tdc:clocks:slew/*: remove the row
    fail slew/func/ss_100C_1v60 ... worst ANTENNA_130/DIODE 3.705 ns (at most 0.75)
    fail capacitance/func/ss_100C_1v60: 1 pins over; worst u_calibration_ram_3.u_sram/dout0[4] 28.31 fF (at most 27.56)
    fail output_setup/func/ss_100C_1v60: -0.15321 ns (at least 0), u_quadrant_1/scan_out[3] to scan_out[19]; 1 of 299 endpoints miss

The clock slew at tt is met (125.8 ps worst, 272.8 before; skew 0.80 ns,
port skew 0.264 ns, hold +0.050 ns, IR 1.194%, power 153.1 mW, 22,598
placed cells): the check's only miss was the stale pending
row, now removed. DRC, LVS, IR, gatesim and the other checks passed again.
The slew misses left (79 pins at ss) are 58 antenna diodes that stayed on
the two former tie nets, whose tie cells now drive only them over the old
long routes, and the capture tree one level up from where the ECO copied
its drivers (16 copy inputs and 3 tree buffers at 1.6 to 1.7 ns). The next
ECO should destroy the tie nets' diodes before the incremental route (as
in the second run) and cut the capture tree at its root net, or keep its
buffers clear of the front end's keep-out at the tree step.

Flat timing (``make flat-timing`` on this run's netlists and extraction):
FLAT FAIL, -0.111 ns setup at ss in func mode (the same scan output) and
-0.030 ns on the front end's code window hold at ss (launch 1.000 ns);
hold +0.042 ns at ff and every other item passed. RAM clock pins arrive
from 3.116 to 6.192 ns at ss against 5.435 to 6.276 ns at the top's
registers, which this run did not explain.

The scan shift simulation (``make -f tb/sim.mk scan-sim-top``) passed on
this layout's final netlists: SCAN PASS, 40 chains.

Fourth run
----------

The top laid out again from a new placement with the flow at commit
b9cfaac. What changed, and why, from the third run's misses:

- Placement: output ports get ``buf_4`` port buffers in place of
  buffer_ports' ``clkdlybuf4s15_1`` (0.626 ns on the third run's
  ``scan_out[19]``), and repair_tie_fanout gives each of the 56 constant RAM
  pins its own tie cell (the third run's 58 slew misses on antenna diodes sat
  on the two tie nets that crossed the die). Placement took 2,328 s.
- Tree step: the capture gate and the 16 FIFO entries' gates, whose registers
  span pitches, get a copy for each further pitch (51 copies); RAM and
  front-end clock pins are balanced at the pin after the subtree groups. In
  a trial on the third run's placement, before that change, the front end's
  pin came at 2.78 ns and the RAMs' at 2.78 to 3.73 ns against a target of
  4.59 ns (placement estimate, ss); with it, the macro pins ended between
  4.535 and 4.663 ns against a target of 4.624 ns (129 balance buffers).
- Global route with those changes: -0.126 ns setup after repair, on
  ``scan_out[38]`` (``u_quadrant_3/scan_out[6]`` to the west edge, 3.94 ns
  through 11 buffers, some side by side and some 600 um apart), 22 congested
  cells allowed. The route was stopped and the tree step given repeater
  chains (``flow/top_port_chains.tcl``): 24 scan outputs lost 191 buffers
  and got 72 ``buf_8``, one every 400 um along the channels. On the placed
  tree the worst scan output went from -0.014 to +0.900 ns after repair
  (placement estimate).
- Global route again: +0.095 ns setup and +0.081 ns hold after repair,
  2 congested cells allowed. Detailed route 1,747 s, no violation. Antenna
  stage 1,793 s: 431 nets, then 7 and 1, then one pin diode.
- ECO: before it, on the extraction, -0.057 ns setup (1 endpoint), +0.042 ns
  hold and 13 slew pins, no capacitance pin (the third run had -0.133 ns and
  105 slew pins). Round 1 put 16 cells on 17 nets over the routed-slew
  threshold; round 2 (589 s) put 3 on 7, and its repair estimated +0.073 ns
  on the last setup endpoint.

``signoff run signoff/kaval_tdc.toml -j 8 --record``:

::

    SIGNOFF FAIL kaval_tdc (not signed off): 28 passed; failed: slack, electrical; not applicable: frozen, rebuilt, faults, record
    fail setup/func/ss_100C_1v60: -0.019178 ns (at least 0), ts_ready to u_stamp_merger.gen_entry[15].u_clock_gate.u_cell_pitch3/GATE; 1 of 11798 endpoints miss, by 0.01918 ns in all
    fail slew/func/ss_100C_1v60: 3 pins over; worst ANTENNA_1605/DIODE 1.322 ns (at most 0.75), ANTENNA_2519/DIODE 1.086 ns (at most 0.75)
    fail slew/func/tt_025C_1v80: 1 pins over; worst ANTENNA_1605/DIODE 0.9019 ns (at most 0.75)
    fail pending/capacitance/*: nothing fails under the pending row kaval_tdc:electrical:capacitance/*: remove the row
    fail pending/output_setup/*: nothing fails under the pending row kaval_tdc:slack:output_setup/*: remove the row

The scan outputs and the RAM output's load are met, and their pending rows
are removed. Clocks passed: clock slew 102.5 ps at tt (125.8 before), port
skew 0.309 ns, latency 4.835 ns at ss (5.56 before), the check's skew figure
1.236 ns (0.80 before). Hold +0.053 ns, IR 1.194%, power 153.6 mW, 20,622
placed cells (22,598 before), wire 1.836 m (1.955 before). DRC, LVS (109,560
instances), gatesim (24 of 24), equivalence, crossings and the rest passed.

The two misses:

- Slew: the three pins are on one net, net9066, from ``wire9202`` in the
  west channel. Round 2 put its only load behind a buffer halfway
  (``eco_slew_6_final_2``), but its two antenna diodes, placed for its old
  route 1,000 um south, stayed on the driver's side, since the routed-slew
  step leaves diodes where they are. Next: move each diode to the new net of
  the group nearest it, before the incremental route starts.
- Setup: the enables of the FIFO gates' copies start in the merger's middle
  and cross to the east pitch through six wire buffers; the ECO's repair
  judged its buffer on placement parasitics of the rerouted net (+0.073 ns)
  and the extraction gave -0.019 ns. Next: a wider setup margin for rerouted
  nets in the ECO, or an enable register copy per pitch.

Flat timing (``make flat-timing`` on this run's netlists and extraction):
FLAT PASS. Setup +0.111 ns at ss in func mode, against sign-off's -0.019 ns
on the same mode and corner (the cause of the difference was not looked
into), hold +0.053 ns at ff, code window hold
+0.364 ns at ss (-0.030 before) and +0.700 ns at ff. At ss the RAM clock pins
arrive at 4.656 to 5.176 ns, the front end's at 4.772 ns, the top's
registers at 4.301 to 5.599 ns and the quadrants' at 4.575 to 5.249 ns.

The scan shift simulation (``make -f tb/sim.mk scan-sim-top``) passed on
this layout's final netlists: SCAN PASS, 40 chains.

A trial of a third ECO round, outside the flow (a scratch copy of
``flow/eco.tcl`` run once on this run's final database and the flow's own
extraction of it; nothing of it is committed or in the GDS): the diodes on
the nets over the routed-slew threshold were removed before the incremental
route (16 diodes on 6 nets), and the setup margin of the repair was 0.2 ns
in place of 0.05. Its repair resized 4 gates and swapped 2 pins on the 7
endpoints under 0.2 ns. On its own extraction it read +0.121 ns setup at
ss, +0.054 ns hold at ff, and 2 slew pins at 0.77 ns on another net
(``_10644_``); it was not signed off. It is the next change to the ECO,
with a third round, and the slew threshold of its routed-slew step is to
come down so that nets just under the limit are caught.

Fifth run
---------

The whole design rebuilt from a clean build folder on a new machine: the
partition with the flow of commit 388e5ad, the top with that of commit
42992d9. The partition was laid out again and signed off again (``signoff run signoff/tdc_quadrant.toml -j 6 --record``: SIGNOFF
PASS, 27 passed, setup +0.566 ns, hold +0.054 ns; its recorded figures came
out equal to those of commit e2b86ad). The top's floorplan, placement
(949 s), tree (73 s: 51 gate copies, 129 balance buffers, target 4.624 ns)
and global route (152 s: +0.095 ns setup and +0.081 ns hold after repair,
2 congested cells allowed) gave the same figures as the fourth run.
Detailed route 594 s, no violation; antenna stage 636 s.

Before the ECO, on the flow's extraction: +0.049 ns setup at ss, +0.014 ns
hold at ff, 15 slew pins, no capacitance pin. The ECO took four tries:

- Routed-slew threshold 0.65 ns (commit 388e5ad): the step took 54 nets,
  the clock trunk among them (``clknet_trunk``, 3 copies of its driver), and
  removed 134 diodes. The setup repair then started at -0.639 ns on the
  gate copies' enables and stopped::

      [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

  Cause: the trunk's driver copies delayed the branches behind them. Fix:
  the threshold back at 0.70 ns (commit 1caa8ae), which takes 21 nets (2
  trunk branches with a diode at 0.86 and 0.70 ns, no trunk root). A
  scratch copy of round 1, stopped after its repairs, read +0.212 ns setup
  and 1 slew pin on its estimate, against 10 slew pins without the diode
  removal.
- 0.70 ns with the diodes removed: the antenna repair after the route
  stopped with a segmentation fault in ``grt::RepairAntennas::setDiodeLoc``.
  Two scratch copies isolated it: without buffer removal in the setup
  repair it still crashed; without the diode removal it did not. Cause:
  repair_antennas names a new diode after the first free ``ANTENNA_<n>``
  and does not skip names that are taken further on, so the 42 gaps left by
  the removed diodes made it create a cell whose name existed. Fix
  (commit 42992d9): the highest-numbered diodes take the removed ones'
  names.
- Round 1 then passed (651 s; on its own extraction, +0.215 ns setup,
  +0.028 ns hold, 2 slew pins at 0.78 ns on ``_10643_``). Round 2 stopped
  in the setup repair::

      [ERROR RSZ-0074] Failed to build tree from global routes for pin '_11487_/Y' and net 'u_stamp_merger.gen_entry\[15\].entry_enable' at grid (783150, 93150): found route to 1 pins, expected 4

  Cause: rebuffering builds its trees from global routes, which the
  incremental routing holds only for the nets it routes again. Fix (commit
  42992d9): setup repair without buffer insertion (sizing, pin swaps,
  buffer removal and cloning stay). Round 1 was run again with it and gave
  the same figures.
- With commit 42992d9: round 1 651 s, round 2 272 s (read +0.156 ns setup
  in a fresh session, against the +0.215 ns that round 1 read in its own;
  2 gates sized up, 1 pin swap, 2 hold buffers; after it +0.202 ns setup,
  +0.051 ns hold, no slew or capacitance pin), round 3 199 s (nothing to
  mend, the same figures).

The partition's ECO stamp was written by hand for this run after the ECO
changes, so that the partition's ECO was not run again before the top's.
Its options set none of the new steps (no routed-slew threshold), and its
setup repair had nothing to repair (+0.566 ns). After the top's sign-off,
the stamp was removed and the partition's two ECO rounds, views and GDS
were run again with the flow at 9e2344d: its final database, DEF, netlist,
abstract, three timing views and GDS came out byte-identical to those that
were signed off (``cmp``), so the top's inputs are unchanged.

``signoff run signoff/kaval_tdc.toml -j 8 --record`` (after the two
pending rows were removed):

::

    SIGNOFF PASS kaval_tdc: 30 passed; not applicable: frozen, rebuilt, faults, record
    setup/func/ss_100C_1v60: 0.20097 ns (at least 0), ts_ready to u_stamp_merger.gen_entry[15].u_clock_gate.u_cell_pitch3/GATE
    hold/func/ff_n40C_1v95: 0.049944 ns (at least 0), u_stamp_merger.merger_beat[53]_reg/Q to u_stamp_merger.fifo_entry[3651]_reg/D
    slew/func/ss_100C_1v60: 0 pins over; worst u_calibration_ram_0.u_sram/addr0[7] 0.5711 ns (at most 0.75)
    capacitance/func/ss_100C_1v60: 0 pins over; worst u_calibration_ram_3.u_sram/dout0[4] 23.2 fF (at most 27.56)

Clock slew 101.8 ps at tt, latency 4.836 ns at ss, port skew 0.337 ns at ss
(at most 0.5), the check's skew figure 1.230 ns. IR 1.194% (VPWR) at the
front end, power 153.6 mW, 20,615 placed cells, wire 1.833 m, LVS 109,558
instances, DRC (524 s), gatesim 24 of 24, equivalence, levels and goals
passed. An earlier run of the same command on the same database, stopped
before its LVS and DRC had ended, failed slack and electrical only on the
then stale pending rows ("nothing fails under the pending row").

Flat timing (``make flat-timing``): FLAT PASS. Setup +0.344 ns at ss in func
mode (sign-off +0.201 ns; flat timing reads the partitions' netlists and
parasitics where sign-off reads their views, and the difference was not
looked into further; the run record Hand-off views traces it to the
register that the port budgets count from), hold +0.050 ns at ff, code window hold +0.361 ns at ss
and +0.702 ns at ff, select hold +0.217 ns at ff. At ss the RAM clock pins
arrive at 4.678 to 5.185 ns, the front end's at 4.779 ns, the top's
registers at 4.306 to 5.598 ns and the quadrants' at 4.561 to 5.230 ns.

The scan shift simulation (``make -f tb/sim.mk scan-sim-top``) on this
layout's final netlists: SCAN PASS, 40 chains.

With the release bars (``signoff run signoff/kaval_tdc.toml -j 6 --release
--out build/signoff/kaval_tdc_release``, the same database):

::

    SIGNOFF PASS kaval_tdc: 31 passed; not applicable: frozen, rebuilt, faults

A round of the ECO with nothing to mend copied its database with the
source's date cut to the second, so that ``make`` took the copy as older
than its source and ran that round again at every call. The copies are now
dated when they are made (commit b6a51ee, in ``flow/eco.tcl``).
With it, the ECO rounds, views and GDS of both levels were run again: the
final databases, DEFs, netlists, GDS files and the partition's abstract came
out byte-identical (``cmp``) to those signed off above, and a second
``make route-top gds-top gds-quadrant`` ran nothing.

Sixth run
---------

The requirements ask for 25 um clear of cells on every side of the front
end. On the fifth layout the strip sat against the core's north edge, 2.72 um
from the die's, so the clearance north of it lay outside the block. The
sixth layout puts the clearance inside the outline, as one hard placement
blockage around the strip, with the ECO's snapshot fix (diodes removed and
renamed before the snapshots) and the make lock (``build/.make.lock``) in
the flow. The partition's layout did not change: its ECO rounds, views and
GDS, rerun with each change of ``flow/eco.tcl``, came out byte-identical
(``cmp``) to the signed-off ones.

Clearance from the bands (commit 20d75b1)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The 25 um was first taken inside the frozen outline, 20.70 um from the
trunk channel (81.62 to 60.92 um) and 4.30 um from the capture band (52.20
to 47.90 um). On the fifth layout's routed DEF the horizontal wires took
30.8% of the trunk channel's met3 tracks and 36.6% of the capture band's.
Placement (1,010 s) was clean: setup +1.574 ns, hold +0.051 ns, 78.70% of
the core, cells in 32.8% of the capture band's rows and 6.6% of the trunk
channel's. Global routing then reported::

    [WARNING GRT-0115] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
    global route: 1515 congested cells allowed, see build/kaval_tdc/reports/congestion.rpt

1,538 tracks of overflow in 1,515 cells, against 2 on the fifth layout: 718
horizontal over the first RAM (x 130 to 550 um), where only met5 is free and
its straps leave no capacity, 453 vertical across the front end, where about
20 nets crossed the strip to use the free band north of it as a horizontal
channel, and 65 in the trunk channel. Worst slack at that global routing
before repair: -0.562 ns setup, -0.463 ns hold. The run was stopped in its
hold repair. Neither band can give the height, so the die grows instead
(commit 53267e6): 2,184.08 x 2,094.40 um, 24.48 um taller, within the outline
goal of 4,575,500 um2. Every band keeps its fifth-layout height except the
capture band, 51.68 um, since the core's top edge stays on the row grid.

Grown die (commit 53267e6, ECO at 41b61e6)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - stage
     - time (s)
     - setup (ns)
     - hold (ns)
     - notes
   * - placement
     - 1,230
     - +1.541
     - +0.051
     - 77.83% of the core; the CI rehearsal ran beside it
   * - tree
     - 90
     - 
     - 
     - 
   * - global route
     - 189
     - +0.025
     - +0.080
     - -0.773 and -0.274 before repair; 4 congested cells allowed (fifth
       layout: +0.095 and +0.081, 2 cells)
   * - detailed route
     - 730
     - 
     - 
     - no violation
   * - antenna stage
     - 717
     - -0.202
     - +0.022
     - on the flow's extraction; 38 slew pins
   * - ECO round 1
     - 930
     - -0.070
     - -0.043
     - 22 routed-slew nets, 45 diodes removed and renamed; 67 cells and 135
       nets counted as changed (the fifth run's round 1 counted 80 and 96
       with renamed diodes among them)
   * - ECO round 2
     - 297
     - +0.059
     - +0.051
     - no slew or capacitance pin
   * - ECO round 3
     - 26
     - +0.059
     - +0.051
     - nothing to mend

Setup is worse before the ECO than on the fifth layout (+0.049 ns there), on
the same paths from ``ts_ready`` to the FIFO entries' clock-gate copies, and
the ECO's setup repair, which inserts no buffers, reached +0.059 ns rather
than its 0.2 ns margin.

The ECO failed twice before that:

- With the flow of 53267e6, round 1 took the clock trunk ``clknet_trunk``
  (0.706 ns at ``clk_station_3/A``, under the 0.75 ns limit) among 23 nets
  over the 0.70 ns threshold and gave it three new drivers. Setup repair
  then started at -0.914 ns on the gate copies' enables and stopped::

      [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

  Cause: new drivers on a clock net move the latency of every sink behind
  them. Fix (commit 90fb618): clock nets are cut only over the 0.75 ns
  limit (``ROUTED_SLEW_CLOCK_NS``). Round 1 then took 22 nets (two clock
  nets at 0.758 and 0.837 ns among them).
- The three rounds then ended at +0.064 ns setup and +0.053 ns hold, with 3
  slew pins at 0.78 ns on ``u_stamp_merger.gen_entry[5].entry_enable``,
  driven by an ``o31ai_4`` whose two loads lie within 100 um of it, so the
  routed-slew step cut nothing, and ``repair_design`` times such a net on
  estimates and saw no violation. Fix (commit 41b61e6): such a net gets a
  buffer beside its driver, as a driver over its capacitance limit does.
  Rounds 1 and 2 placed one each (``_04870_``, then ``entry_enable[5]``).

ECO without buffer removal (flow at commit f28ea7b)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The GRT-0703 stop of the release build's ECO round 2 (``runs/release_1_0.rst``)
was replayed on that round's input in a scratch copy of ``flow/eco.tcl``
that ended after the setup repair, with ``-verbose``. As committed, the
repair stopped with GRT-0703 after its fourth pass (+0.158 ns). With
``-skip_buffer_removal`` it ended at +0.190 ns without an error. The repair
stops where it removes a buffer: that joins two routed nets, and the
incremental global routing finds no segment at the merged net's pin. The
ECO's setup repair no longer removes buffers (commit f28ea7b).

The main build's sixth layout was taken through the ECO again with it
(``make eco-top``; the partition's ECO came out byte-identical):

- round 1, 809 s: 22 routed-slew nets (two clock nets among them), 45
  diodes removed; setup repair resized 7 cells and swapped 2 pins (+0.054 ns
  on its estimate), hold repair placed 33 buffers; on its own extraction
  -0.069 ns setup and -0.044 ns hold;
- round 2, 296 s: 3 routed-slew nets, one buffer beside the driver of
  ``u_stamp_merger.gen_entry[5].entry_enable``; setup repair resized 11
  cells (+0.222 ns on its estimate); on its own extraction +0.058 ns setup
  and +0.050 ns hold, no slew or capacitance pin;
- round 3, 19 s: nothing to mend.

``signoff run signoff/kaval_tdc.toml -j 4`` on it (``make signoff-top``, no
``--record``)::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS kaval_tdc: 31 passed; not applicable: frozen, rebuilt, faults

Setup +0.057 ns (ss), hold +0.051 ns (ff), clock slew 102.7 ps, latency
4.867 ns, port skew 0.258 ns, IR 1.144%, power 153.8 mW, 20,779 placed
cells, DRC clean. ``make check-budgets`` on it, with the budgets of commit
f0f2e54: BUDGETS PASS, the smallest margins 0.501 ns (max, ``cal_*``) and
0.069 ns (min, ``code_*``).

Two top placements were also run side by side in scratch folders from the
main build's grid database and views, at 4 threads each and with address
randomization off (``setarch -R``): one came out as the main build's
``4_place.odb`` and the other as the release build's, which differ only in
the mirroring of the two repeaters ``wire8910`` and ``wire8911``. The
placement's spread is therefore not from address randomization. The second
release build's placement (commit b041f82) kept that pair as the main build
has it and differed instead in another stacked pair, ``wire8825`` and
``wire8826`` (R180 and MX swapped). The tie between two repeaters in one
column is broken at random; where in the placement step is open.

Seventh run
-----------

The top laid out again from its grid database with the placement in two
sessions (flow at commit e25515f, ``runs/top_place.rst``), in a copy of the
main build whose partition stages were kept (``make -t``, since their
commands did not change), by ``make signoff-top SIGNOFF_ARGS="-j 4"``. The
placement is the one that five scratch runs and the second release build
(commit b041f82) gave, which differs from the sixth run's in the mirroring of ``wire8825``
and ``wire8826``; the floorplan, grid, flow and constraints are the sixth
run's.

.. list-table::
   :header-rows: 1

   * - stage
     - time (s)
     - setup (ns)
     - hold (ns)
     - notes
   * - placement
     - 893 + 5
     - +1.541
     - +0.051
     - 77.83% of the core; legalizing session, then mirroring
   * - tree
     - 69
     - 
     - 
     - 
   * - global route
     - 164
     - +0.025
     - +0.080
     - -0.773 and -0.275 before repair
   * - detailed route
     - 755
     - 
     - 
     - 
   * - antenna stage
     - 618
     - 
     - 
     - 
   * - ECO round 1
     - 515
     - -0.177 to -0.072
     - +0.031 to +0.021
     - the ECO's tables before and after; 22 routed-slew nets, 27 cells
   * - ECO round 2
     - 243
     - -0.086 to +0.113
     - +0.021 to +0.056
     - one routed-slew net, setup and hold repair
   * - ECO round 3
     - 18
     - +0.113
     - +0.056
     - nothing to mend, database written unchanged

``signoff run signoff/kaval_tdc.toml -j 4`` (``make signoff-top``, no
``--record``)::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS kaval_tdc: 31 passed; not applicable: frozen, rebuilt, faults

Setup +0.113 ns at ss (``ts_ready`` to a FIFO entry's clock-gate copy, as on
the sixth run, which had +0.057 ns), hold +0.060 ns at ff
(``code_data[4]_reg`` to ``cfg_ref_delay[12]_reg``), clock slew 102.5 ps,
latency 4.814 ns, port skew 0.464 ns, IR 1.144%, power 153.8 mW, 20,763
placed cells, DRC clean. ``make own-checks`` on it passed: FLAT PASS (setup
+0.113 ns, hold +0.054 ns), the front end's code window at ss +2.767 /
+0.311 ns and at ff +6.478 / +0.677 ns, its row select at ss +7.579 /
+1.525 ns and at ff +9.811 / +0.262 ns, IR at the front end 1.144% /
1.123%, summed over the levels 1.159% / 1.138%, and BUDGETS PASS with the
sixth layout's budgets, though ``stamp_*`` kept only 0.006 ns of them; the
budgets were then chosen again on this layout (commit 08d1c43) and taken
back (commit 0ce9f9c, ``runs/quadrant_signoff.rst``).

The fourth release build (commit e25515f) gave this run's databases byte
for byte (``6_2_route.odb``, ``6_3_antenna.odb``, ``6_final.odb`` and
``6_final.gds``, ``cmp``), and the third release build (commit 5797290) the sixth
run's, from its placement to its GDS. The fifth release build (commit 08d1c43)
placed as this run did, but its tree step mirrored one balance buffer the
other way (``runs/top_place.rst``), so its layout differs from this run's
from the tree on (``runs/release_1_0.rst``).
