Design review
=============

The plan was reviewed against the requirements before design work began, by
working concrete cases through it and recomputing its budgets. A second
reading of the plan added the cases R9 to R11, and R12 was added after the
fifth top layout. Each row gives the failing case, its severity, the fix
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
