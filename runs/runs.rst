Runs
====

Each row is one run that decided something. Setup is at the slow corner
(ss_100C_1v60) and hold at the fast corner (ff_n40C_1v95). Before the clock
tree the clocks are ideal and the parasitics are placement estimates; after it
the clocks are propagated; at sign-off the parasitics are extracted. Overflow
is global routing's, in tracks. Area is the die.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - worst hold (ns)
     - overflow
     - DRC
     - area (um2)
     - record
   * - quadrant synthesis, RLS_ENGINES 1 to 3
     - 3431fb0
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 
     - Quadrant sizing
   * - quadrant, 490 um wide
     - 3431fb0
     - placement
     - 0 (+0.220)
     - 0
     - -0.001
     - not run
     - not run
     - 490.00 x 990.08
     - Quadrant placement
   * - quadrant, 518.42 um wide
     - 952df67
     - placement
     - 0 (+0.267)
     - 0
     - -0.001
     - not run
     - not run
     - 518.42 x 932.96
     - Quadrant placement
   * - top, quadrant views of 518.42 um
     - 045eb67
     - placement
     - 0 (+1.921)
     - 0
     - +0.051
     - not run
     - not run
     - 2,184.08 x 2,012.80
     - Top placement
   * - quadrant, 8 chains stitched, input window 80 um
     - bff1b6f
     - global route
     - +0.189 (placement)
     - 0
     - +0.025 (tree)
     - 1,962
     - not run
     - 518.42 x 932.96
     - Quadrant clock tree and routing
   * - quadrant, window 120 um, cells under it at 40%, adjustments 0.4/0.3/0.15/0.1
     - 77acd18
     - global route
     - -0.014
     - 
     - +0.029
     - 0
     - not run
     - 518.42 x 932.96
     - Quadrant clock tree and routing
   * - quadrant routed, antenna stage, first full sign-off
     - c5ceac1
     - sign-off
     - +0.566
     - 0
     - +0.054
     - 0
     - 0 (router and KLayout)
     - 518.42 x 932.96
     - Quadrant sign-off
   * - top, trunk channel 26.4 um, trunk, tree and balance
     - 5b7c47d
     - global route
     - +0.082 (tree)
     - 0
     - +0.073 (tree)
     - 6,500
     - not run
     - 2,184.08 x 2,012.80
     - Top clock trunk and balance; specification, RTL freeze
   * - quadrant ECO round, second full sign-off (SIGNOFF OPEN)
     - 4823a74
     - sign-off
     - +0.566
     - 0
     - +0.054
     - 0
     - 0 (router and KLayout)
     - 518.42 x 932.96
     - Quadrant sign-off
   * - top, trunk channel 81.6 um, antenna repair after detailed routing
     - 4823a74
     - global route
     - +0.065
     - 0
     - +0.080
     - 0
     - not run
     - 2,184.08 x 2,069.92
     - Top routing
   * - top, detailed route and antenna stage
     - 67e33db
     - antenna repair (2 nets left)
     - +0.114 (flat)
     - 0
     - -0.029 (flat)
     - 0
     - 0 (router)
     - 2,184.08 x 2,069.92
     - Top routing
   * - quadrant clock split in the ECO, third full sign-off (SIGNOFF PASS)
     - e2b86ad
     - sign-off
     - +0.566
     - 0
     - +0.054
     - 0
     - 0 (router and KLayout)
     - 518.42 x 932.96
     - Quadrant sign-off
   * - top, antenna pin rounds, one ECO round, first full sign-off (SIGNOFF FAIL: ir, lvs, slack, clocks, electrical, record)
     - ac4e018
     - sign-off
     - -0.069
     - -0.069
     - +0.046
     - 0
     - 0 (KLayout); LVS 7 shorts
     - 2,184.08 x 2,069.92
     - Top sign-off
   * - top, smaller clock clusters and balanced levels (withdrawn)
     - f68311e
     - global route
     - -0.718 (before repair)
     - 
     - -1.229 (before repair)
     - 14 cells allowed
     - not run
     - 2,184.08 x 2,069.92
     - Top sign-off
   * - top, routed partition abstract, front-end supply bridges, routed tree as before
     - 57dbd46
     - global route
     - +0.076
     - 0
     - +0.080
     - 1 cell allowed
     - not run
     - 2,184.08 x 2,069.92
     - Top sign-off
   * - top, leaf split and 600 um longest wire, placed top
     - e8799ff
     - global route
     - +0.051
     - 0
     - -0.052
     - 17 cells allowed
     - not run
     - 2,184.08 x 2,069.92
     - Top sign-off
   * - top, third layout, ECO with routed-slew step, sign-off
     - 9fd42fa
     - sign-off
     - -0.153
     - -0.153
     - +0.050
     - 17 cells allowed
     - 0
     - 2,184.08 x 2,069.92
     - Top sign-off
   * - top, gate copies, macro pins balanced, buf_4 output ports, tie per pin (chains not yet)
     - b9cfaac (without the chains)
     - global route
     - -0.126
     - 
     - +0.080
     - 22 cells allowed
     - not run
     - 2,184.08 x 2,069.92
     - Top sign-off
   * - top, fourth layout: the above with repeater chains on long output paths
     - b9cfaac
     - global route
     - +0.095
     - 0
     - +0.081
     - 2 cells allowed
     - 0 (detailed route)
     - 2,184.08 x 2,069.92
     - Top sign-off
   * - top, fourth layout, ECO, sign-off
     - b9cfaac
     - sign-off
     - -0.019
     - -0.019
     - +0.053
     - 2 cells allowed
     - 0
     - 2,184.08 x 2,069.92
     - Top sign-off
   * - top, fourth layout, trial of a third ECO round outside the flow (diodes off the slew nets, 0.2 ns setup margin)
     - b9cfaac (scratch copy of flow/eco.tcl)
     - ECO, own extraction
     - +0.121
     - 0
     - +0.054
     - 
     - 0
     - 2,184.08 x 2,069.92
     - Top sign-off
   * - quadrant, rebuilt from a clean build on a new machine, sign-off
     - 388e5ad
     - sign-off
     - +0.566
     - 0
     - +0.054
     - 
     - 0
     - 
     - Quadrant sign-off
   * - top, fifth layout (from a clean build; the same placement, tree and global route as the fourth), ECO with a 0.65 ns routed-slew threshold
     - 388e5ad
     - ECO round 1, stopped
     - -0.639 (estimate in repair)
     - 
     - 
     - 
     - 
     - 2,184.08 x 2,069.92
     - Top sign-off
   * - top, fifth layout, ECO round 1 with 0.70 ns, diodes removed
     - 1caa8ae
     - ECO round 1, stopped (segmentation fault in repair_antennas)
     - +0.212 (estimate in repair)
     - 0
     - +0.075
     - 
     - 
     - 2,184.08 x 2,069.92
     - Top sign-off
   * - top, fifth layout, ECO round 2 with rebuffering in setup repair
     - 1caa8ae and the diode renaming of 42992d9, uncommitted
     - ECO round 2, stopped (RSZ-0074)
     - +0.156
     - 0
     - +0.028
     - 
     - 
     - 2,184.08 x 2,069.92
     - Top sign-off
   * - top, fifth layout, three ECO rounds, sign-off
     - 42992d9
     - sign-off
     - +0.201
     - 0
     - +0.050
     - 2 cells allowed
     - 0
     - 2,184.08 x 2,069.92
     - Top sign-off
   * - quadrant, sign-off timing against the port budgets measured on the top's fifth layout
     - a0b2658
     - sign-off timing
     - +0.092
     - 0
     - +0.025
     - 
     - 
     - 
     - Quadrant sign-off
   * - top, fifth layout, flat timing on the hand-off folder (constraints resolved against the top's own registers)
     - 20bcb43
     - flat timing
     - +0.201
     - 0
     - +0.050
     - 
     - 
     - 2,184.08 x 2,069.92
     - Hand-off views
   * - testbench and mutants
     - b375da4
     - RTL simulation
     - 
     - 
     - 
     - 
     - 
     - 
     - Testbench, coverage and mutants
   * - testbench and mutants, near reference in ``nohit_wrap``
     - 8f04f3b
     - RTL simulation
     - 
     - 
     - 
     - 
     - 
     - 
     - Testbench, coverage and mutants
   * - quadrant, sign-off with the outline goal (die_area_um2) of the lock, layout unchanged
     - 20d75b1
     - sign-off
     - +0.566
     - 0
     - +0.054
     - 
     - 0
     - 518.42 x 932.96
     - Quadrant sign-off
   * - top, sixth layout, front-end clearance taken from the trunk channel and the capture band
     - 20d75b1
     - global route, stopped
     - -0.562 (before repair)
     - 
     - -0.463 (before repair)
     - 1,538 in 1,515 cells
     - 
     - 2,184.08 x 2,069.92
     - Top sign-off
   * - top, sixth layout, die grown by 24.48 um, ECO taking the clock trunk at 0.706 ns
     - 53267e6
     - ECO round 1, stopped (GRT-0703)
     - -0.914
     - 
     - 
     - 4 cells allowed
     - 
     - 2,184.08 x 2,094.40
     - Top sign-off
   * - top, sixth layout, ECO cutting clock nets only over 0.75 ns
     - 90fb618
     - ECO round 3
     - +0.064
     - 0
     - +0.053
     - 4 cells allowed
     - 3 slew pins at 0.78 ns
     - 2,184.08 x 2,094.40
     - Top sign-off
   * - quadrant, sign-off with the port budgets measured on the fifth layout
     - 41b61e6
     - sign-off
     - +0.092
     - 0
     - +0.025
     - 
     - 0
     - 518.42 x 932.96
     - Quadrant sign-off
   * - release build from a fresh clone: partition sign-off
     - dcf1e80
     - sign-off
     - +0.092
     - 0
     - +0.025
     - 
     - 0
     - 518.42 x 932.96
     - Release 1.0 build
   * - release build from a fresh clone: top, placed differently from the main build
     - dcf1e80
     - ECO round 2, stopped (GRT-0703)
     - +0.079 (round 2 estimate)
     - 0
     - +0.022 (after round 1)
     - 4 cells allowed
     - 
     - 2,184.08 x 2,094.40
     - Release 1.0 build
   * - top, sixth layout, ECO replayed without buffer removal
     - f28ea7b
     - sign-off
     - +0.057
     - 0
     - +0.051
     - 4 cells allowed
     - 0
     - 2,184.08 x 2,094.40
     - Top sign-off, ECO without buffer removal
   * - quadrant, sign-off with the port budgets of the sixth layout and the scan_in multicycle
     - f0f2e54
     - sign-off
     - +0.566
     - 0
     - +0.054
     - 
     - 0
     - 518.42 x 932.96
     - Quadrant sign-off, budgets of the sixth layout
   * - second release build: partition sign-off
     - b041f82
     - sign-off
     - +0.566
     - 0
     - +0.054
     - 
     - 0
     - 518.42 x 932.96
     - Release 1.0 build, second
   * - second release build: top, placed differently from the main build
     - b041f82
     - ECO round 1 (stopped by the pass's end in round 2)
     - -0.025 (after round 1)
     - -0.025
     - +0.001 (after round 1)
     - 4 cells allowed
     - 
     - 2,184.08 x 2,094.40
     - Release 1.0 build, second
   * - third release build: both levels, sign-off and own checks
     - 5797290
     - sign-off
     - +0.057 (top)
     - 0
     - +0.051 (top)
     - 4 cells allowed
     - 0
     - 2,184.08 x 2,094.40
     - Release 1.0 build, third and fourth
   * - top, seventh layout: placement in two sessions
     - e25515f
     - sign-off
     - +0.113
     - 0
     - +0.060
     - 4 cells allowed
     - 0
     - 2,184.08 x 2,094.40
     - Top sign-off, seventh run
   * - fourth release build: both levels, sign-off and own checks
     - e25515f
     - sign-off
     - +0.113 (top)
     - 0
     - +0.060 (top)
     - 4 cells allowed
     - 0
     - 2,184.08 x 2,094.40
     - Release 1.0 build, third and fourth
   * - quadrant, sign-off with the port budgets of the seventh layout
     - 08d1c43
     - sign-off
     - +0.554
     - 0
     - +0.054
     - 
     - 0
     - 518.42 x 932.96
     - Quadrant sign-off, budgets of the seventh layout
   * - fifth release build: top, tree mirrored differently
     - 08d1c43
     - sign-off (failed: one RAM input slew; budgets: ``cfg_`` min)
     - +0.115
     - 0
     - +0.057
     - 4 cells allowed
     - 0
     - 2,184.08 x 2,094.40
     - Release 1.0 build, fifth
   * - release 1.1 trial builds: partition, ordinary port buffers, two-session placement and tree
     - bb9bcdc
     - sign-off (two builds, every stage byte-identical)
     - +0.477
     - 0
     - +0.058
     - 0
     - 0
     - 518.42 x 932.96
     - Release 1.1 builds
   * - release 1.1 trial builds: top, chain 7 ending on a port's flop
     - 793b979
     - placement (stopped in scan stitching)
     - 
     - 
     - 
     - 
     - 
     - 2,184.08 x 2,094.40
     - Release 1.1 builds
   * - release 1.1 trial builds: top, 0.3 ns setup repair before routing
     - e9b76d6
     - sign-off (record check only failed, on the new cell area and wire length)
     - +0.248
     - 0
     - +0.059
     - 60 cells allowed
     - 0
     - 2,184.08 x 2,094.40
     - Release 1.1 builds
   * - release 1.1 first release builds (two fresh clones): top, front end counted once, hold repaired to 0.07 ns
     - 0351caa
     - sign-off (partition passed; top failed the record check alone, on the power that the change moved)
     - +0.247
     - 0
     - +0.071
     - 60 cells allowed
     - 0
     - 2,184.08 x 2,094.40
     - Release 1.1 builds
   * - release 1.1 release builds (two fresh clones): partition
     - a30bf75
     - sign-off (both builds, every stage byte-identical)
     - +0.477
     - 0
     - +0.058
     - 0
     - 0
     - 518.42 x 932.96
     - Release 1.1 builds
   * - release 1.1 release builds (two fresh clones): top
     - a30bf75
     - sign-off and hand-off in both builds, every stage and the hand-off folder byte-identical
     - +0.247
     - 0
     - +0.071
     - 60 cells allowed
     - 0
     - 2,184.08 x 2,094.40
     - Release 1.1 builds
   * - partition area: Han-Carlson carries, ABC script at 9 ns, 0.3 ns setup margin at placement
     - f428470
     - placement (53.60%, against 54.68%)
     - 0 (+0.354)
     - 0
     - +0.049
     - not run
     - not run
     - 518.42 x 932.96
     - Quadrant area at placement
   * - partition clock trial: region trunk, gates at the leaves (release 1.1 placement)
     - a71c4f8
     - sign-off ``--only slack,clocks,power,electrical``
     - +0.482
     - 0
     - +0.021
     - 
     - not run
     - 518.42 x 932.96
     - Release 1.2 (clock power 4.964 mW, clock slew 191 ps at tt: rejected)
   * - partition integration build of the release 1.2 candidate
     - e0f02f3
     - sign-off, SIGNOFF PASS (28 passed)
     - +0.358
     - 0
     - +0.058
     - 0
     - 0
     - 518.42 x 932.96
     - Release 1.2
   * - top integration build: split gates, branch-level balancing
     - c8f7e19
     - sign-off, FAIL on clocks (port skew 0.635 ns)
     - +0.237
     - 0
     - +0.072
     - 64 cells (cap 70)
     - 0
     - 2,184.08 x 2,094.40
     - Release 1.2
   * - top integration builds: release 1.1's tree, ECO setup margin 0.3 and 0.2 ns
     - 13b1d92, 3dcf48d
     - ECO round 1, stopped (one met3 antenna violation after three rounds; broken layout after a fourth)
     - +0.616 before the ECO
     - 0
     - +0.054 before the ECO
     - 53 cells (cap 70)
     - not run
     - 2,184.08 x 2,094.40
     - Release 1.2
   * - hand-off and flat timing with sign-off's front-end margins (development build, top not signed off)
     - 2c76bc0
     - ``make handoff``, ``make flat-timing`` (FLAT FAIL on hold at ff), ``make frontend-margin`` (24 passed)
     - +0.237
     - 0
     - +0.027
     - 
     - not run
     - 2,184.08 x 2,094.40
     - Front-end margins in the hand-off
   * - testbench and mutants after the late credit
     - cad61c8, 95fb784
     - RTL simulation, 28 of 30 and 19 of 20 mutants caught
     - 
     - 
     - 
     - 
     - 
     - 
     - Testbench, coverage and mutants
   * - stamp merger proofs: entry enables and credit bound
     - 95fb784
     - RTL proofs, both proved and both bad cases refused
     - 
     - 
     - 
     - 
     - 
     - 
     - Stamp merger proofs
   * - top ECO round 1 traced on the candidate's antenna-stage database (old loop, release 1.1's tree, database written after each antenna round)
     - 0f66be1
     - ECO round 1, failed after three antenna rounds (``net10136``, met3 side area ratio 594.7 against 400)
     - 
     - 
     - 
     - 
     - 
     - 2,184.08 x 2,094.40
     - Release 1.2, ECO antenna repair
   * - top ECO round 1, new antenna loop, on the same database (clock limit set to 1.0 ns for the trial)
     - 02db4d8
     - ECO round 1, antenna-clean after one detailed route
     - +0.616
     - 0
     - +0.069
     - 
     - 
     - 2,184.08 x 2,094.40
     - Release 1.2, ECO antenna repair
   * - integration build with the repeated trunk and the new ECO (release 1.1's floorplan and views)
     - f554875
     - sign-off of both levels: partition PASS (29 passed), top all passed but the record check (setup +0.696 against the recorded +0.247)
     - +0.696
     - 0
     - +0.068
     - 
     - clean
     - 2,184.08 x 2,094.40
     - Release 1.2, Clock trunk
   * - integration build with derated views, the last RAM off the edge and setup repaired to 0.05 ns before routing
     - c2dabcd
     - ECO round 1: -0.199 ns before, +0.052 ns after; stopped on the ECO's congestion count
     - +0.052
     - 0
     - +0.074
     - 
     - not run
     - 2,184.08 x 2,094.40
     - Release 1.2, Setup repair before routing
   * - integration build of the release flow with setup repaired to 0.3 ns before routing
     - 665ab7c
     - sign-off of both levels: partition PASS with the new budgets; top failed only the taps check (tie cell on a 2.3 um row)
     - +0.169
     - 0
     - +0.079
     - 
     - clean
     - 2,184.08 x 2,094.40
     - Release 1.2, Margins
   * - release 1.2 builds, two fresh clones side by side
     - 61ab752
     - both levels SIGNOFF PASS (29 and 31 passed); own checks failed on ``views-agreement`` alone (+28 / -41 ps against 20); every stage's result and the hand-off byte-identical
     - +0.213
     - 0
     - +0.078
     - 
     - clean
     - 2,184.08 x 2,094.40
     - Release 1.2
   * - spare groups in both levels, partition to sign-off, top to placement
     - 54c44f1
     - partition SIGNOFF FAIL (27 passed; electrical on one pin 0.59 fF over, record on power +3.4%); top placed
     - +0.269
     - 0
     - +0.050
     - 
     - clean
     - 518.42 x 932.96
     - Spare cells
   * - ECO 1 in metal on spares of release 1.3's routed partition
     - b12857d
     - partition SIGNOFF FAIL (27 passed; electrical on 36 spare pins, antenna on 2 nets, no record row); equiv and frozen pass
     - +0.346
     - 0
     - +0.029
     - 
     - clean
     - 518.42 x 932.96
     - ECO 1 on the routed partition
   * - release 1.3 first builds, two fresh clones side by side
     - ea09792
     - partition SIGNOFF PASS (29 passed) in both; both stopped at the top's global route on 3 tracks in a cell against the cap of 2
     - 
     - 
     - 
     - 
     - 
     - 2,184.08 x 2,094.40
     - Release 1.3
   * - release 1.3 builds, two fresh clones side by side
     - 39bd5f1
     - both levels SIGNOFF PASS (29 and 31 passed) in both; every own check passed; every stage's result and the hand-off byte-identical
     - +0.308
     - 0
     - +0.073
     - 
     - clean
     - 2,184.08 x 2,094.40
     - Release 1.3
   * - command link reset fix, bench on the RTL
     - 03487f4
     - bench: 12 of 12 runs pass; release 1.3's RTL fails reset_mid, reset_random and shot_rules on the locked bench's new monitor
     - 
     - 
     - 
     - 
     - 
     - 
     - Command link at the reset edge
   * - ECO 1 over three spare groups, development runs on the routed partition of 03487f4 (release 1.3's)
     - 72b75bf to 0440d36
     - partition ECO SIGNOFF PASS (29 passed, recorded) after four runs: a crash on a missing folder, one antenna violation twice, hold +0.026 ns against the flat check's 0.05 ns
     - +0.345
     - 0
     - +0.066
     - 
     - clean
     - 518.42 x 932.96
     - ECO 1 over three spare groups
   * - top of 03487f4, development build
     - 03487f4
     - stopped at the top's first ECO round: the congestion cap took the report for the last route's (4 tracks in route 1 within caps, none in route 2)
     - +0.238
     - 0
     - +0.071
     - 4 tracks, then 0
     - 
     - 2,184.08 x 2,094.40
     - Release 1.3.1
   * - release 1.3.1 builds, two fresh clones side by side
     - 908d8d3 (layouts), b0093c3 (sign-off)
     - both levels SIGNOFF PASS before ECO 1 (29, 31 passed) and with it (30, 32 passed) in both; every own check and every ECO step passed; every stage's result and both hand-offs byte-identical
     - +0.241
     - 0
     - +0.070
     - 
     - clean
     - 2,184.08 x 2,094.40
     - Release 1.3.1
   * - four-state, minimum reset and one-edge reset (``make fourstate fourstate-bad``; ``SHORT_RESET=4`` refused)
     - f08d22c
     - RTL simulation: FOURSTATE PASS after 4 edges; the one-edge reset refused with ``ts_valid`` unknown at 3,958 edges
     - 
     - 
     - 
     - 
     - 
     - 
     - Command link at the reset edge
   * - partition antenna-stage database of a development build of 50ebb4d, read with the cell LEF whose diode has no gate area
     - 50ebb4d
     - ``check_antennas``: 11 nets over the side-area limit on met4 (0 with the kit's LEF)
     - 
     - 
     - 
     - 
     - 
     - 
     - Antennas at the kit's diode and behind macro pins
   * - partition with the diode's diffusion alone, a development build and a fresh clone with a plain ``build/``
     - 20254f2
     - sign-off: SIGNOFF PASS, 29 passed (the same ``6_final.odb`` in both); ECO 1 on it SIGNOFF PASS, 30 passed
     - +0.348
     - 0
     - +0.060
     - 
     - clean
     - 518.42 x 932.96
     - Antennas at the kit's diode and behind macro pins
   * - top of 20254f2, development build
     - 20254f2
     - stopped at global route on the congestion cap (front end's west end 7 cells against 6)
     - 
     - 
     - 
     - 185, 170
     - 
     - 2,184.08 x 2,094.40
     - Antennas at the kit's diode and behind macro pins
   * - top with the spare groups out of the recorded spots, development build
     - 97f22f5, abd377e
     - antenna stage: 264 macro pins buffered, detailed route stalled at 23 violations, 48 after routing the five nets again; stopped
     - +0.302 (global route)
     - 
     - +0.080 (global route)
     - 192, 152
     - 23 (antenna stage)
     - 2,184.08 x 2,094.40
     - Antennas at the kit's diode and behind macro pins
   * - top with 572 macro pins buffered at the tree step, development build
     - ddd2f9c
     - antenna stage: 24 macro pins buffered, route clean; first diode round 1,213 diodes, whose guides the detailed router refused as congested (DRT-0352)
     - +0.345 (global route)
     - 
     - +0.081 (global route)
     - 133, 140
     - 0 (after the 24 buffers)
     - 2,184.08 x 2,094.40
     - Antennas at the kit's diode and behind macro pins
   * - top as above, the diode rounds' repair allowed its congestion, development build
     - 0939065
     - antenna stage: first diode round's route clean; second round (24 nets) stopped on ODB-0373, a diode for a dont_touch macro-buffer wire
     - +0.345 (global route)
     - 
     - +0.081 (global route)
     - 133, 140
     - 0 (first diode round)
     - 2,184.08 x 2,094.40
     - Antennas at the kit's diode and behind macro pins
   * - top's antenna stage by hand on the development build's ``6_2_route.odb`` (0939065), dont_touch lifted from the macro buffers' wires
     - 2212ebc
     - antenna stage ended clean: 358 nets after routing, diode rounds of 337, 24, 4 and 1 nets, one buffer, 0 at the end (30 min)
     - 
     - 
     - 
     - 
     - 0
     - 2,184.08 x 2,094.40
     - Antennas at the kit's diode and behind macro pins
   * - flat GDS antenna measurement (``flow/gds_antenna.py``) of the release flow's partition, the development partition, and the top of 2212ebc before and after its antenna stage
     - fc05c50
     - 11, 0, 316 and 0 violations
     - 
     - 
     - 
     - 
     - 
     - 
     - Antennas at the kit's diode and behind macro pins
   * - both levels from a fresh clone with a plain ``build/`` (r2), ``make signoff``
     - 44b7a12
     - failed ``record`` at the top and ECO 1's top (cell area over 2%) and ``check-budgets`` (``rst_n`` of the fourth partition 4.623 ns against 4.550 ns); every other step passed, GDS antennas 0 at both levels
     - +0.237
     - 0
     - +0.075
     - 133, 140
     - 0
     - 2,184.08 x 2,094.40
     - Antennas at the kit's diode and behind macro pins
   * - r2 at cf3047b, ``make layouts`` (the top's last ECO round sizes the reset chain's buffers), then ``make signoff`` at 06b9c57
     - 06b9c57
     - SIGNOFF PASS at both levels and with ECO 1 (29, 31, 30, 32 passed); ``make signoff: every step passed``; ``rst_n`` at 4.326 ns
     - +0.237
     - 0
     - +0.075
     - 133, 140
     - 0
     - 2,184.08 x 2,094.40
     - Antennas at the kit's diode and behind macro pins
