Spare cells
===========

The spare groups of the specification (Kaval-TDC specification, Spare
cells) were added to both levels of the release 1.2 build, with the flow at
commit 54c44f1. The partition was run from placement through routing and
its ECO rounds, and then through sign-off. The top was run through its clock
tree to global routing, which stopped on the congestion cap. Its later
stages were not run for this record.

Partition
---------

Placement added 11 groups, and the floorplan check passed at 53.83%. Every
stage's database from placement to ``6_final.odb`` holds the same 165 spare
cells, unresized and on their ties, and after the tree the 11 spare
flip-flops are clocked by ``clkbuf_16`` leaves (``make check-spares-quadrant``).

::

    build/tdc_quadrant/6_final.odb: 165 spare cells, lane0 1 groups 97.6 um2,
      lane1 2 groups 195.2 um2, rls 8 groups 780.7 um2, 1073.5 um2 in all;
      flop clocks from {'clkbuf_16': 11}

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - with spares
   * - standard cells at placement, without taps
     - 22,485
     - 22,650
   * - utilization at placement / routed
     - 53.60% / 56.35%
     - 53.83% / 56.67%
   * - setup / hold at placement (ns)
     - +0.354 / not recorded
     - +0.391 / +0.049
   * - setup / hold after the tree, before routing repair (ns)
     - not recorded
     - +0.064 / -0.008
   * - setup / hold after global-route repair (ns)
     - not recorded
     - +0.054 / +0.046
   * - ECO rounds
     - 
     - nothing to mend on the flow's extraction
   * - sign-off setup at ss / hold at ff (ns)
     - +0.358 / +0.049
     - +0.269 / +0.050
   * - power at tt, total / clock (mW)
     - 9.336 / 2.826
     - 9.652 / 3.108
   * - wire length (um)
     - 866,291
     - 869,380
   * - sign-off
     - SIGNOFF PASS
     - SIGNOFF FAIL (electrical, record)

The routed utilization leaves out fill and decap (``make
area-final-quadrant``).

Sign-off passed equivalence, LVS, DRC, antennas, gate-level simulation,
slack and clocks with the spares and without any entry for them. Two checks
failed.

- electrical: ``_16927_/Y`` (an ``xnor2_1`` of the partition's own logic,
  not a spare) loads 40.88 fF at ss against its limit of 40.29 fF. The
  flow's extraction read the net under the limit, so the ECO rounds had
  nothing to mend. The ECO would need a capacitance margin, or a round on
  sign-off's parasitics, to catch it.
- record: power rose by 0.316 mW (3.4%) against ``runs/signoff.csv``,
  almost all of it in the clock (+0.282 mW). The spare flip-flops sit
  on the free-running branch of ``clk`` in regions whose own registers are
  behind clock gates, so the tree runs free branches to 11 new places.
  The record was not updated, since the build does not sign off.

Setup at sign-off fell by 0.089 ns to +0.269 ns, still above the 0.2 ns
that sign-off asks of the partition. The spares have no timing path, and the
loss comes from the changed placement.

``signoff run signoff/tdc_quadrant.toml --early build/tdc_quadrant/4_place.odb``
gave SIGNOFF PARTIAL with lock, placement (taps of all 22,650 cells), sdc,
constrained and exceptions passed.

Top
---

Placement added 11 groups at 77.76% of the core, with setup +1.912 ns and
hold +0.001 ns. The floorplan check passed, with the merger band at 54.1%
and 5,398 scan flip-flops in the 8 chains beside the 11 tied spare
flip-flops. ``make check-spares-top TOP_SPARE_STAGES=4_place`` passed, and
``check_spares.py`` found the same 165 cells in ``5_cts.odb``, with the 11
flip-flops on ``clkbuf_8`` leaves. After the tree the flow read setup
+0.391 ns and hold +0.028 ns.

Global routing repaired to setup +0.223 ns and hold +0.083 ns, and its
final route had no congested cell outside the recorded spots. Its first
route, before repair, had one at (531.3, 600.3) um, which the congestion
cap refuses as a new spot, so ``6_1_global_route.odb`` was not kept.

::

    FAIL: build/kaval_tdc/reports/congestion_first.rpt: 1 congested cells
      outside the recorded spots, a new spot: (531.3, 600.3)

The cell lies in the channel between the first two partitions, where no
spare group stands, so the moved placement and not the spares themselves
put it there. Whether the spot is recorded or the placement changed is
left open.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - target
     - result
   * - ``check-floorplan``
     - both levels pass
   * - ``check-floorplan-bad``
     - a spare-named flop on logic and a tied flop without the prefix are
       refused as plain flops, beside the existing cases
   * - ``check-spares-quadrant``
     - 7 stages pass
   * - ``check-spares-bad``
     - a resized spare, an untied input and a gate without ``dont_touch``
       are refused
   * - ``scan-spares-bad``
     - both plain flops reach the chain check and are refused
   * - ``check-scan-inputs``
     - passes on the partition's final netlist
   * - ``scan-sim-quadrant``
     - passes on the netlist without its 11 tied spare flops: 8 chains of 587
       and 588, no mismatch
   * - ``scan-sim-top``, the other own checks
     - not run, since the top was not routed

After this build
----------------

Both failures of the partition's sign-off were mended before release 1.3.
The spare flip-flops now take the clock of most registers in their region,
which in the partition is a clock gate's output (``engine_clk`` for the RLS
engine's eight), so they no longer toggle on the free branch of ``clk``;
the release builds read 9.337 mW at tt against the recorded 9.336 mW. The
ECO now judges capacitance 3% under each limit in the partition and puts a
buffer beside each driver over it. On this build's antenna-stage database
with those settings, the round flagged ``_16927_/Y`` with two others and
buffered them, and its own extraction then showed no capacitance violation
under the scaled limits (run record Release 1.3).
