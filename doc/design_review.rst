Design review
=============

The plan was reviewed against the requirements before design work began, by
working concrete cases through it and recomputing its budgets. A second
reading of the plan added the cases R9 to R11, and R12 was added after the
fifth top layout. R13 to R18 come from a reading of release 1.0 as a
hand-off (its constraints, flow, views and run records), R19 to R24 from
a reading of release 1.1, R25 to R30 from a reading of the release 1.2
candidate, and R31 to R35 from a reading of release 1.2 as a hand-off. Each row gives the failing case, its severity, the fix
taken into the specification, and the test or run that covers it. A run
named here that has not yet been made is marked as open in the README's
status table.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A 110 um merger band holds the 16-beat FIFO, the merger and the output
       registers (about 145,000 to 160,000 um2) at 67 to 74% before the clock
       tree and repair, above the roughly 68% that routes on sky130hd.
     - high
     - Band height derived from the FIFO's area (about 150 um); outline
       re-derived to about 2,070 x 1,850 um.
     - top placement, band utilization from the floorplan check
   * - R2
     - Clock gates closed before their pipelines drained. An RLS gate that
       followed the 8 reference-row reads stopped updates about 20 stages
       deep, and a lane gate that followed the read window held the last 10
       beats of a frame until the next frame.
     - high
     - Each gate's enable is the OR of its pipeline's valid bits, the valid
       bit arriving at its input register and its level's reset.
     - bench runs ``rls_row0`` and ``rls_row63`` (every beat exact, so every
       column's period after each frame), ``workload`` (latency of the last
       beat)
   * - R3
     - A synchronous reset reaches no register behind a closed gate. From a
       random start, valid bits behind closed gates survived a short reset
       and added beats to the first frame.
     - high
     - Every gate's enable includes its level's registered reset.
     - bench run ``reset_random`` (exact beat count of the first frame);
       gate-level simulation from random starts
   * - R4
     - An 8-cycle minimum reset was shorter than the reset pipeline plus the
       lane and RLS depths, so stages kept random contents.
     - high
     - Every valid bit and state register is reset directly; the minimum
       reset is the reset pipeline depth plus one edge, 4 cycles.
     - bench runs ``reset_mid`` and ``reset_random`` at 4 cycles
   * - R5
     - Four turned RAMs with 80 um channels needed 1,986 um of a 1,970 um
       die, and with narrower channels the RAM and partition pitches
       differed, so the channel over quadrant 3 covered 53.6 um of its top
       edge against at least 97 input pins.
     - medium
     - One pitch of 516.5 um for both rows, RAM channels of about 100 um,
       partition channels of 26.5 um, die about 2,070 um wide.
     - floorplan check (input pins under their channel at all four
       positions), top placement
   * - R6
     - The partition was sized to exactly 54% with no room for taps or core
       margin, which took it to 55.4% and 57.3%.
     - medium
     - The partition core is derived with taps and margin inside the 54%.
     - floorplan check on the placed partition
   * - R7
     - Turned to E, each RAM's met4 supply bars run east to west, parallel to
       the met5 straps, in pairs 3.4 um apart, so a regular grid leaves them
       open.
     - medium
     - A macro grid puts a met5 strap over each of the four bars and keeps
       the regular straps clear of them.
     - top power-grid stage with check_power_grid; sign-off grid check
   * - R8
     - With the front end's clock pin at the mean register arrival, a
       launching flop gives its select pins 0.16 to 0.20 ns of hold at the
       fast corner against the 0.35 ns needed.
     - low
     - The select nets are left to hold repair.
     - flat timing at the fast corner
   * - R9
     - A pixel without a hit (count 1023) whose phase is 16 or more was
       wrap-corrected to 1022 before the no-hit test and became a hit. In
       the reference row such a code (about 32,700) moved the period of a
       settled column by about a quarter in one update.
     - high
     - No-hit is decided from the count as delivered, before the wrap
       correction, in the lanes and for reference events. The corrected
       count of a hit lies in 0 to 1022.
     - bench run ``nohit_wrap``; model unit tests of the correction
       boundaries
   * - R10
     - Back-pressure removes the idle cycles between frames that the RLS
       updates relied on. A frame held back by ``ts_ready`` could end a few
       cycles before the next frame's first read, which then loaded old
       periods, and a pending initialise was overwritten by updates in
       flight.
     - high
     - The first read of a frame waits until 48 cycles after the previous
       frame's last read, and an engine writes within 40 cycles of its read;
       a pending initialise is applied at the frame start, after every
       update.
     - bench run ``long_stall``
   * - R11
     - A ``shot_start`` pulse sent right after ``rst_n`` rose met a
       sequencer still in reset and was lost without any sign, so the
       controller and the histogram engine counted a shot without a frame.
     - medium
     - The specification fixes the first edge at which ``shot_start`` is
       taken (the third with ``rst_n`` sampled high) and that an earlier
       pulse is ignored. The integration notes repeat it.
     - bench run ``shot_rules``
   * - R12
     - The front end sat against the north edge of the core, 2.72 um from
       the die edge, with no clearance north of it inside the outline. Chip
       integration could then place switching logic against its 1,600 um
       long side, and neither the floorplan check nor sign-off saw it, since
       the block's cells kept their distance and the outline ended at the
       strip.
     - medium
     - The clearance lies inside the outline on all four sides, as one hard
       placement blockage, and the die was grown by 24.48 um in height for
       it. The floorplan check refuses a front end whose 25 um band leaves
       the core or has no hard blockage, which ``make check-floorplan-bad``
       shows on a front end moved back to the edge.
     - make check-floorplan and check-floorplan-bad on the sixth top layout
   * - R13
     - The release did not rebuild reliably. The top's tree step mirrored in
       the session that built the tree, where ties follow net addresses, and
       a later build from a byte-identical placement mirrored one balance
       buffer the other way, then failed top sign-off on a RAM input's slew
       (0.875 ns against 0.75 ns) that the ECO's extraction listed but left,
       since it took the clkbuf-driven data net for a clock net.
       A clean-checkout build of the release's flow gave a top of +0.038 ns
       setup against the released +0.113 ns.
     - high
     - Every step that ends on ``optimize_mirroring`` mirrors in a session of
       its own from the saved database, at both levels (the partition's
       placement and tree, the top's placement and tree). ``make
       stage-hashes`` lists the SHA-256 of every stage's result, and the
       release record keeps them. The ECO tells clock nets by signal type,
       and its last round, on an extraction with sign-off's rules, fails on
       any slew or capacitance violation.
     - two builds of the release 1.1 commit from fresh clones, compared
       stage by stage, both signed off
   * - R14
     - The partition's hand-off constraints for shift mode left out the
       budget file that its sign-off reads, so they were 4.8 ns kinder on
       ``scan_in``, 3.35 ns kinder on ``scan_out`` and dropped the
       ``stamp_*`` hold requirement.
     - high
     - The hand-off reads each level's and mode's constraint list from the
       sign-off configuration, and ``make handoff`` refuses a written file
       whose list differs from it.
     - ``make handoff`` in the release builds, and ``make
       handoff-lists-bad`` in CI (a short list, an absent listed file and a
       mode limited to some corners are refused)
   * - R15
     - The front end's views carried one code arc a corner (4.5 ns at ss,
       2.5 ns at tt, 1.0 ns at ff), so sign-off, hold repair and the views
       handed over timed hold at ss and tt against the late edge. Only flat
       timing judged the window, by shifting its 20 worst paths, at ss and
       ff only.
     - medium
     - Every view carries the late edge (4.5 ns) and both top constraint
       files derate ``u_frontend``'s early delays to the early edge, so
       every timing run and every hand-off file times both edges at every
       corner. Sign-off asks 10% each way of a view that is alike at every
       corner, so the window is timed from 0.90 to 4.95 ns.
     - sign-off timing of the release 1.1 top at ss, tt and ff, ``make
       flat-timing`` at three corners, and ``make flat-timing-bad`` (the
       constraints without the early edge are refused)
   * - R16
     - Every top input and every partition port was buffered with the delay
       cell ``clkdlybuf4s15_1`` (0.626 ns at ss), which ``buffer_ports``
       takes as the kit's smallest buffer although synthesis excludes it.
       The top's worst setup path started at ``ts_ready``.
     - medium
     - Delay cells are kept out of every step but hold repair. Port buffers
       start at ``buf_1`` (the top's outputs at ``buf_4``) and repair
       resizes those whose load or path asks for more.
     - sign-off of both levels in the release 1.1 builds, with each port
       group's delay before and after (``runs/release_1_1.rst``)
   * - R17
     - The top's clock is balanced by delay chains to its deepest gated
       tree (4.9 ns of insertion at ss, 128 balance buffers, a trunk from
       the west edge), which costs clock-gate enables from ports and setup
       between pitches. The partition's insertion is 3.1 ns.
     - medium
     - Not taken in release 1.2 either. At the partition, only trees with a
       clock gate at every leaf met 2.2 ns (2.160 ns routed), and then the
       trunk to every gate copy switched each cycle (clock power 4.96 mW
       against 2.80 mW, clock slew 191 ps at tt). At the top, split gates
       and branch-level balancing gave 71 to 83 balance buffers and 4.32 ns
       of mean arrival, but more clock power (9.11 against 8.28 mW) and a
       port skew over sign-off's 0.5 ns. Both trees stay as in release 1.1;
       the top's worst path is cut in the RTL instead.
     - clock trials in run record Release 1.2
   * - R18
     - The partition's cells filled 55.1% of its core at placement with the
       port buffers and 57.6% routed, against the 54% of the requirements,
       while the README called it met.
     - low
     - Utilization is stated against 54% with the port buffers in. The
       partition is synthesized with Han-Carlson carries and an ABC script
       of more area recovery at a 9 ns target, and fills 53.60% at
       placement and 56.35% routed. The floorplan check's window is 53 to
       54%.
     - ``make check-floorplan``, ``make area-quadrant``; run record Quadrant
       area at placement; partition sign-off in the release 1.2 integration
       build
   * - R19
     - The front end's early code edge lived only in the top SDC, as a
       derate on ``u_frontend``, and the views handed over carried the
       4.5 ns edge alone. A chip-level run with its own constraints would
       time code hold against 4.5 ns, 3.5 ns kinder than the 1.0 ns edge.
     - high
     - Every corner has an early view (codes at 1.0 ns) and a late view
       (4.5 ns), read with ``read_liberty -min`` and ``-max``. Flat timing on
       the hand-off reads the views as a consumer would and refuses a
       session without the early view (the hand-off's derates on
       ``u_frontend``: R28).
     - ``make flat-timing`` on the release 1.2 hand-off;
       ``make flat-timing-early-bad``; run record Front-end timing
   * - R20
     - A ``-cell_delay`` derate leaves check arcs alone, so the row select's
       2.0 ns setup and 0.3 ns hold carried no margin, although the SDC
       comment said so.
     - low
     - Both top SDCs add a ``-cell_check`` derate of 1.10 each way on
       ``u_frontend`` (2.2 ns setup, 0.33 ns hold), and every derate's
       comment says what it changes. With propagated clocks the view's
       0.9 ns internal latency enters no path, so no derate scales it.
     - run record Front-end timing (select setup at ss, hold at ff);
       sign-off of the top in the release 1.2 builds
   * - R21
     - The partition's views were characterised on the flow's extraction,
       while sign-off's timing and the hand-off's SPEF read sign-off's own,
       which carries the kit's via resistances. Flat timing read +0.151 ns
       of setup at ss where the top's sign-off read +0.247 ns.
     - medium
     - The views are characterised on a run of sign-off's parasitics check
       alone. They move by at most 3 ps, and the top reads +0.247 ns with
       either set, so the gap lies on a path whose view arc is 0.16 ns
       optimistic. Flat timing now holds the top's margins (0.2 ns setup at
       ss, 0.05 ns hold at ff) and fails on release 1.1's layout.
     - run record Partition views on sign-off's extraction; ``make flat-timing``, whose miss stays
       open; ``make flat-margin-bad``
   * - R22
     - The top's global route allowed congested cells without a limit, and
       their count grew from 4 at release 1.0 to 60 at release 1.1 without
       a record.
     - low
     - The hot spots are recorded with their causes and capped one by one
       (R29).
     - run record Top congestion at global route; ``make congestion-cap-bad``
   * - R23
     - The hand-off's SPEF carried the checked-out commit's date, so a
       records-only commit changed six files of the hand-off, and a folder
       with files removed by hand passed ``make handoff``.
     - medium
     - The SPEF takes the date of the newest commit that changes a file the
       build reads (run records, documents and the README do not count). An
       uncommitted tree is refused unless ``HANDOFF_DIRTY=1`` marks the
       folder. The hand-off ends with a check of its file list and
       checksums, and ``make tool-versions`` lists the tools and the hashes
       of the files read from outside the repository.
     - run record Repeatable hand-off; ``make handoff-sums-bad``;
       ``make tool-versions-bad``; the release 1.2 builds' hand-off folders
   * - R24
     - The front-end views state no power, since sign-off adds the 27 mW
       from its configuration, so a chip power or IR run on the hand-off
       would count 0 mW for a 15 mA macro.
     - low
     - The hand-off carries the front end's supply current in
       ``readout_frontend_power.csv``, which sign-off does not read, and the
       integration notes give it. The README states that sign-off's 6.3 mA
       a RAM errs on the safe side for drop and overstates the RAMs' power.
     - the hand-off's file list; integration notes, Power
   * - R25
     - The ECO's antenna loop judged diodes on one route and then ripped it
       up. A net that gained a diode lost all its wires and was drawn again
       from guides that no global route had updated, every cell but the
       diodes was locked, a net that already held diodes was skipped
       (GRT-0243), and the routed-slew step deleted the diodes of the nets
       it cut. On the candidate ``net10136``, which the ECO never edited, was
       moved as a neighbour in round 2 (met3 from 132 to 173 um, side area
       ratio 705 against 400), got a diode 12 um from the failing pin in
       round 3, and was drawn again from its old guides with 355 um of met3
       (594.7 against 400).
     - high
     - The touched nets' antennas are repaired on their global routes with
       jumpers allowed, routed nets that gain a diode keep their wires and
       the router joins the diode, a pin that still fails gets a diode beside
       its cell with guides from an incremental global route, the diodes of
       a cut net are placed again at its new buffers, and every round writes
       its edits.
     - run record Release 1.2, ECO antenna repair (the candidate's
       antenna-stage database through the old and the new loop); release
       1.2 builds
   * - R26
     - The clock trunk was one ``clkbuf_16`` on 1.7 mm of wire (0.60 ns of
       slew at ss at sign-off of release 1.1, 0.79 ns on the candidate's own
       extraction), and the ECO cut it into copies when routing pushed it
       over 0.75 ns, which put 0.39 pF on ``clk`` and left the stations'
       arrivals unequal.
     - high
     - The root drives two buffers at the middle, each of which drives a
       buffer between its half's two stations; the ECO fails on a clock net
       over its limit instead of cutting it, and the last round fails on
       trunk slew over 0.45 ns. Loads of branch nets over 400 um from their
       driver get a repeater before the balance.
     - ``make eco-clock-slew-bad``; the flow's clock report; run record
       Release 1.2, Clock trunk (trunk slew 0.360 ns, stations within 9 ps)
   * - R27
     - The partition's views left out the 5% variation derates inside the
       partition (``write_timing_model`` sets derates aside), counted the
       partition's input driver and output load in every arc, and so read
       0.16 ns more setup credit into ``u_quadrant_3`` than flat timing.
     - medium
     - The views' check arcs are the worst derated margins of the paths from
       each pin, written without the partition's drivers and loads, and
       the top's own derate applies once to the clock-to-output arcs. The
       worst flat path into and out of a partition agrees with the views
       within 20 ps at ss setup and ff hold.
     - ``make views-agreement``, ``make views-agreement-bad``; run record
       Partition views on sign-off's extraction
   * - R28
     - The hand-off replaced the four front-end derates with 1.0, so flat
       timing on the hand-off read the code window 0.45 ns (setup) and
       0.10 ns (hold) kinder than sign-off, and the integration notes quoted
       those figures as the layout's.
     - medium
     - The hand-off constraints carry sign-off's front-end derates (the
       early one scaled to the early view), and a check compares every
       front-end endpoint's slack on the hand-off with sign-off's.
     - ``make frontend-margin``, ``make frontend-margin-bad``; run record
       Front-end margins in the hand-off
   * - R29
     - The congestion cap counted all cells together and only at the first
       global route, so growth at a new spot passed under the total, and it
       was raised from 60 to 70 to fit the candidate.
     - medium
     - Each recorded hot spot has a box and a cap of cells, a congested cell
       outside every spot fails the step as a new spot, the worst cell is
       capped at 2 tracks, and the first route, the incremental route after
       repair and the ECO's incremental routes are capped alike. The 33
       cells at the last RAM's port-1 pins came from tie and clock nets
       drawn over the RAM for want of room at the die edge; the RAM stands
       4.6 um off the east core edge, and the spot left none.
     - ``make congestion-cap-bad``; run record Top congestion at global route
   * - R30
     - The FIFO entry enable and the late credit after the freeze were shown
       by simulation alone, and the top's mutant check fell to 28 of 30.
     - low
     - ``make ci`` proves every entry's enable, next state and output of
       the merger equal to those of the merger before the change (SAT miter
       on the RTL, the earlier merger read from the repository's history),
       and the credit bound by k-induction on the top's RTL with the
       quadrants free, under three stated assumptions on ``stamp_valid``.
       Survivors 13 and 15 change no port in any cycle, so no bench can
       catch them; mutant 13 fails the gate check
       (``make survivor-capture-reset``).
     - ``make ci`` (``proof-entry-enable``, ``proof-credit-bound`` and their
       bad cases); run records Stamp merger proofs and Testbench, coverage
       and mutants
   * - R31
     - The partition's views were kinder than flat timing at ss: +28 ps on
       ``scan_in[32]`` into ``u_quadrant_3`` at setup, and the check arcs
       were single values at fixed pin slews (0.08 ns on data, 0.09, 0.06
       and 0.04 ns on ``clk``), so they could not follow the slews that the
       top gives (0.036 to 0.678 ns on data at ss). The agreement check also
       counted the launch reference twice in hold slack, which made an
       18 ps session difference read as -41 ps.
     - high
     - Setup and hold arcs are tables over the clock pin's and the data
       pin's slew, each entry the derated margin at that pair, and the
       clock-to-output arcs are tables over clock slew and load. The check
       takes the five worst paths of every port group into and out of a
       partition at ss setup and ff hold, each within 20 ps.
     - ``make views-agreement``, ``make views-agreement-bad``; run records
       Partition views and Release 1.3
   * - R32
     - The port budgets stood in three hand-written places that disagreed
       (shift-mode scan budgets 0.00 / 17.05 ns in the sign-off
       configuration against -0.10 / 16.25 ns in the SDC), and the
       configuration's ``"*"`` entry came first, so sign-off held every
       group's SDC to the loosest envelope.
     - medium
     - One table (``constraints/tdc_quadrant.budgets.csv``) from which
       ``scripts/budget_files.py`` writes the SDC's budget lines, the
       sign-off port entries (ahead of ``"*"``, which now gives only the
       driver and load) and the specification's table. The sign-off records
       are written from the release build.
     - ``make check-budget-files``, ``make check-budget-files-bad``,
       ``make port-limits-bad`` (in ``make ci``); the release builds'
       sign-off
   * - R33
     - The ECO's last round passed at any setup or hold slack, and the
       partition repaired hold to 0.05 ns with no allowance for its spread
       to sign-off (+0.058 against +0.049 ns in release 1.2).
     - medium
     - A round repairs slack under its margins, and the last round fails
       below them on its own extraction. The partition's rounds read the
       budget SDC as sign-off does, where the 9 ps spread lay, and repair
       hold to 0.06 ns and capacitance to 3% under each limit (Routed ECO
       in the specification).
     - ``make eco-margin-bad``; both levels' ECO logs and sign-off in the
       release builds
   * - R34
     - The congestion caps had been raised after builds exceeded them, by a
       rule written over layouts no longer built, and with
       ``--incremental`` a missing report read as no congestion.
     - medium
     - Each cap is the reference layout's count plus the range over five
       placements of the same top (release 1.2, its integration build and
       three placement densities), at least 2 cells, with a spot for cells
       outside the named ones. Routes log their congestion table, a missing
       report passes only on its own route's zero overflow, and the ECO
       clears the global route's markers so that its report is its own.
     - ``make congestion-cap-bad``, ``make congestion-caps``; run record
       Top congestion at global route
   * - R35
     - Neither level held spare cells, so a die sold in volume had nothing
       for a metal-only fix to connect.
     - medium
     - Groups of 15 tied spare cells (inverters, NAND2 and NAND4, NOR2 and
       NOR4, AND-OR, OR-AND, a multiplexer, a flip-flop and a tie), one for
       every 1,250 placed cells of each region, placed after global
       placement, gates ``dont_touch``, flip-flops on their region's clock
       and outside the scan chains (Spare cells in the specification and
       the integration notes).
     - ``make check-spares``, ``make check-spares-bad``,
       ``make check-floorplan``; the release builds' sign-off
