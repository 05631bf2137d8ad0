Release 1.2 candidate
=====================

The release 1.2 candidate is the main branch. Its layout was built in
integration builds (one build folder, each stage run again from the last one
whose inputs changed, commits a97894b to fa0492a). The partition signed off:
``signoff run signoff/tdc_quadrant.toml -j 4 --record`` on its final
database, SIGNOFF PASS, 28 passed (record written, not compared), with
release 1.1's port budgets. The top did not: three integration builds ran
to the ECO or to sign-off, and none passed (below).

The two fresh-clone builds that make a release (``make signoff``, ``make
handoff``, ``make stage-hashes`` and ``make figures`` in each, compared byte
for byte) were not run, nor were ``make handoff``, flat timing or the choice
of the partition's budgets on a candidate top. The candidate is therefore
not released, and no stage hash of it is recorded.

Faults found and fixed on the way, each in the commit named:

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
       area ratio 595 against 400) after three rounds
     - not fixed: with five rounds the fourth was clean of antennas, but its
       layout read -0.122 ns of hold at ss, 0.78 pF on
       ``u_frontend/code[19]`` and 0.40 pF on ``clk``, so three rounds were
       restored
     - bf1f3dc, fa0492a

Partition
---------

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

The top's worst path
--------------------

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

Tool versions (``make tool-versions``): OpenROAD 26Q2, sta 3.1.0, Yosys
0.69+post, signoff 1.6d, KLayout 0.30.8 (Python module 0.30.12), Python
3.11.7, Verilator 5.046, Icarus Verilog 13.0, Magic 8.3.629, Netgen 1.5.321.
The same target lists the SHA-256 of the 17 files read from outside the
repository (the cell library's Liberty at three corners, LEFs, GDS and
Verilog, the RAM's views, the extraction rules, the KLayout technology and
``/opt/signoff/sdc.tcl``).

Open
----

- The top: its ECO with release 1.1's tree cannot clear one met3 antenna
  violation on the candidate's layout. The ECO's routed-slew step also cut
  the clock trunk there (``clknet_trunk``, 4 loads, 3 new drivers), which it
  did not do at release 1.1. Neither cause was traced.
- The two fresh-clone release builds of the candidate, with their stage
  hashes compared.
- The partition's port budgets, to be chosen again on the candidate's top
  layout.
- The clock targets of R17, which no tree reached without more clock power.
- Flat timing of the candidate, which needs its top signed off.
