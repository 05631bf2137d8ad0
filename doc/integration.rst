Kaval-TDC integration notes
===========================

Kaval-TDC is delivered as one hard block, ``kaval_tdc``, on sky130_fd_sc_hd.
It contains four hardened ``tdc_quadrant`` partitions, four calibration RAMs
(``sky130_sram_2kbyte_1rw1r_32x512_8``) and the readout front end
``readout_frontend``, which is placed inside the block as a black box. The
chip places the block, joins its supply ring to the block's met5 supply pins
on the west and east edges, and connects the signal pins on the west and
south edges. The north edge has no pins.

Outline and placement
---------------------

The outline is 2,184.08 x 2,094.40 um (1.043:1, 4.57 mm2), with the origin
at the south-west corner and the core from (2.30, 2.72) to (2,181.78,
2,091.68) um. Pin sides and coordinates below are for the block placed in R0.
The block uses every routing layer from met1 to met5, and the chip routes
nothing over it.

The front end lies along the north side of the block at (291.64, 1,926.68)
to (1,891.64, 2,066.68) um. Its oscillator period moves with local supply
and substrate noise, so it needs 25 um clear of cells on every side and no
routing below met5 over it. Both are met inside the outline:

- A hard placement blockage from (266.64, 1,901.68) to (1,916.64,
  2,091.68) um keeps every cell of the block 25 um away from the strip on
  all four sides. The strip's north edge is 25.00 um below the core's top
  edge and 27.72 um below the die's, so a chip cell placed against the
  block's north edge stays outside the band.
- The front end's LEF obstructs met1 to met4 over the whole strip, and only
  the block's met5 supply straps cross it.

The chip therefore needs no keep-out of its own for the front end.

Pins
----

Signal pins are 1.0 um long from the die edge. West-edge pins are on met3,
0.60 um wide at a pitch of 2.72 um, and south-edge pins on met2, 0.28 um
wide. The coordinates are those of the floorplan in ``flow/top_floorplan.py``
and the exact shapes are in the top abstract.

.. list-table::
   :header-rows: 1

   * - side
     - layer
     - pins, north to south or west to east
     - position (um)
   * - west
     - met3
     - ``cmd_valid``, ``cmd_ready``, ``cmd_data[0]`` to ``[31]``,
       ``shot_start``
     - y 1,754.44 to 1,847.52, starting one pitch below the RAM row's top
       edge
   * - west
     - met3
     - ``scan_in[0]``, ``scan_out[0]``, ``scan_in[1]`` and so on to
       ``scan_out[39]``
     - y 1,179.16 to 1,394.64, beside the south end of the RAM row
   * - west
     - met3
     - ``scan_en``, ``clk``, ``rst_n``
     - y 1,123.40 to 1,129.44, in the middle of the clock trunk channel
   * - south
     - met2
     - ``ts_data[64q]`` to ``ts_data[64q + 63]`` under quadrant q (0 to 3)
     - 64 pins at 8.10 um across each partition's width, x 6.53 to 2,152.25
       in all
   * - south
     - met2
     - ``ts_valid``, ``ts_ready``, ``ts_last``
     - x 1,077.87 to 1,080.91, at a pitch of 1.38 um in the channel between
       quadrants 1 and 2
   * - west and east
     - met5
     - ``VPWR``, ``VGND``
     - one pin at each end of every horizontal met5 strap, y 28.68 to
       2,083.88 (power grid of the floorplan at commit 53267e6)
   * - north
     - 
     - none
     - 

Power
-----

The block has one supply, ``VPWR`` and ``VGND`` at 1.8 V. Its top grid runs
on met4 and met5, and its supply pins are 2.0 um long on the ends of the met5
straps. The regular straps are 1.6 um wide at a pitch of 27.2 um for each
net, so ``VPWR`` and ``VGND`` alternate every 13.6 um, and the four straps
over the RAMs' supply bars are 1.7 um wide. Each edge has 76 ``VPWR`` and 78
``VGND`` pins. The block's IR analysis takes every one of these pins as an
ideal source, so the chip ring must join all of them at both edges.

The static IR limit is 3% per rail, and 2% at the front end's supply pins
(Kaval-TDC specification, clocking and power). Both limits apply to the
block's own drop, measured from its met5 supply pins at the die edge. The
drops of the two levels add along the supply path, so the 3% is shared
between them:

.. list-table::
   :header-rows: 1

   * - level
     - share of the rail (static IR)
     - measured from
   * - top grid, every cell and macro pin of the top level
     - 2%
     - the block's met5 supply pins
   * - inside a partition
     - 1%
     - the partition's met4 supply pins
   * - front end's supply pins, on the top grid
     - 2%
     - the block's met5 supply pins

The chip's own drop from its supply pads to the block's pins is outside
these figures. Sign-off's power and IR analysis add the limits' figures to
the power that each view states on the workload. The front end's views state
none, so it draws the specification's 15 mA (27 mW) there. Each RAM draws its
7.2 mW on top of the 4.17 mW that the kit's RAM view states, 6.3 mA in all,
which errs on the safe side for the drop and overstates the RAMs' power.

A chip-level power or IR run reads the front end's current from
``readout_frontend_power.csv`` in the hand-off, because its Liberty views
state no power:

.. list-table::
   :header-rows: 1

   * - pin
     - voltage (V)
     - current (mA)
     - power (mW)
   * - ``VPWR``
     - 1.80
     - 15.0
     - 27.0
   * - ``VGND``
     - 0.00
     - 15.0
     - 0.0

The same 15 mA returns through ``VGND``. The table is not read by sign-off,
so the front end is counted once there.

Clock and reset
---------------

``clk`` is the only clock. It runs at 75 MHz (13.333 ns) in functional mode
and at 25 MHz (40.0 ns) in scan shift, and it enters on the west edge in the
clock trunk channel. The top's Liberty states the block's timing from its
``clk`` pin at each corner.

The reset and ``shot_start`` rules are those of the specification
(Kaval-TDC specification, reset and flow control). ``rst_n`` is active low
and synchronous to ``clk``, and it is timed as a data input. It must be
sampled low at 4 or more consecutive rising edges of ``clk``. While it is
sampled low, ``cmd_ready`` is low from the third such edge on and
``ts_valid`` from the fourth, so a command word can still be transferred at
the first two and a beat at the first three. Counting the first rising edge
at which ``rst_n`` is sampled high as edge 1, ``cmd_ready`` and ``ts_valid``
are low after edges 1 and 2 and can rise after edge 3, so the first command
word is transferred at edge 4 at the earliest.

``shot_start`` is a one-cycle pulse, and it is taken only while the
sequencer is idle. The first edge at which it can be taken after reset is
edge 3. A pulse at edge 1 or 2, during reset, or while a frame is being
acquired or read is ignored and gives no frame, with nothing at the ports to
show it. The sensor controller and the histogram engine count shots to align
frames, so the controller must not count such a pulse. A pulse sent after
the previous frame's ``ts_last`` beat has been transferred always finds the
sequencer idle.

Port timing
-----------

The port budgets of ``constraints/kaval_tdc.func.sdc`` and ``.shift.sdc``
are:

.. list-table::
   :header-rows: 1

   * - mode
     - ports
     - input delay, max / min (ns)
     - output delay, max / min (ns)
   * - func
     - ``cmd_valid``, ``cmd_data``
     - 6.0 / 0.0
     - 
   * - func
     - ``cmd_ready``
     - 
     - 6.0 / 0.0
   * - func
     - ``shot_start``
     - 4.7 / 0.0
     - 
   * - func
     - ``ts_ready``
     - 6.0 / 0.0
     - 
   * - func
     - ``ts_valid``, ``ts_data``, ``ts_last``
     - 
     - 6.7 / 0.0
   * - func
     - ``rst_n``, ``scan_en``, ``scan_in``
     - 6.0 / 0.0
     - 
   * - func
     - ``scan_out``
     - 
     - 6.7 / 0.0
   * - shift
     - every input
     - 12.0 / 0.0
     - 
   * - shift
     - every output
     - 
     - 12.0 / 0.0

.. list-table::
   :header-rows: 1

   * - mode
     - clock period (ns)
     - uncertainty, setup / hold (ns)
     - ``scan_en``
   * - func
     - 13.333
     - 0.4 / 0.05
     - held at 0
   * - shift
     - 40.0
     - 0.4 / 0.05
     - held at 1

In both modes every input is driven by a ``sky130_fd_sc_hd__buf_2``, every
output drives 20 fF, the transition limit is 0.75 ns, and delays are derated
by 5% (10% on the RAMs' cells, and the front end's own derates, see below).
The delays are counted from the clock's arrival at the block's registers, taken at the register clock pin nearest
the mean arrival. The hand-off SDC gives them as numbers.

The budgets assume that the chip's registers on these paths are clocked at
that arrival. An input must then arrive within its maximum input delay of
the edge, and the chip's path from an output pin to its register, setup
included, may take the maximum output delay. A minimum of 0 ns leaves hold
to the chip. An input must not change before the edge, and the chip's
registers must hold against an output that can change at the edge.

Front end
---------

The front end's views are in ``views/``. They are generated by
``views/make_frontend_views.py`` from the specification's figures, not
from a layout of the front end.

.. list-table::
   :header-rows: 1

   * - view
     - contents
   * - ``readout_frontend.lef``
     - 1,600 x 140 um, signal pins on met2 along its south edge, ``VPWR``
       and ``VGND`` bars on met5 across its width (1.6 um, alternating every
       13.6 um), met1 to met4 obstructed over the whole strip except a notch
       around each met2 pin
   * - ``readout_frontend_<corner>.lib``
     - late view at each corner: codes at 4.5 ns after ``clk``, no power
   * - ``readout_frontend_<corner>_early.lib``
     - early view at each corner: codes at 1.0 ns after ``clk``, otherwise
       the same as the late view
   * - ``readout_frontend_power.csv``
     - supply current of the front end (see Power)

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - internal clock latency
     - 0.9 ns
   * - ``code`` and ``code_valid`` after its ``clk`` pin
     - change from 1.0 ns and are settled by 4.5 ns at every corner; the
       early views carry the 1.0 ns edge and the late views the 4.5 ns edge
   * - ``read``, ``row``, ``pair`` at its ``clk`` pin
     - 2.0 ns setup, 0.3 ns hold (the views give ``shot`` and ``freeze``
       the same)
   * - input capacitance
     - 5 fF
   * - supply
     - 1.8 V, 15 mA
   * - static IR at its supply pins
     - 2%

Sign-off and the layout flow read the late views alone. Both top constraint
files derate ``u_frontend`` so that sign-off keeps 10% each way on a view
that is alike at every corner. A consumer reads each corner's early view
with ``read_liberty -min`` and its late view with ``read_liberty -max``,
together with the hand-off constraints. Those carry the same margins, with
the early cell delay derate scaled from the late view's 4.5 ns edge to the
early view's 1.0 ns edge:

.. list-table::
   :header-rows: 1

   * - derate on ``u_frontend``
     - sign-off, late view
     - hand-off, early and late views
     - effect
   * - ``-early -cell_delay``
     - 0.20
     - 0.90
     - codes launch at 0.90 ns on hold paths
   * - ``-late -cell_delay``
     - 1.10
     - 1.10
     - codes launch at 4.95 ns on setup paths
   * - ``-late -cell_check``
     - 1.10
     - 1.10
     - select setup check of 2.2 ns
   * - ``-early -cell_check``
     - 1.10
     - 1.10
     - select hold check of 0.33 ns

The hand-off therefore times the front end's paths exactly as sign-off does.
A tool that reads the late view alone with the hand-off constraints times
hold against 4.05 ns, and one that keeps sign-off's 0.20 on top of the early
view times hold against 0.20 ns. Up to commit cad61c8 the hand-off set 1.0
in place of all four derates, which left out the window's 10% and the select
checks' margin.

A cell delay derate leaves the check arcs alone, so without the check
derates the select pins would be held to the views' 2.0 and 0.3 ns with no
margin. The check derates cost little (0.03 ns of hold at the fast corner).
The view's 0.9 ns internal latency (``min_clock_tree_path`` and
``max_clock_tree_path``) enters no path with propagated clocks in OpenSTA
3.1.0, so the derates do not reach it in sign-off or flat timing. With ideal
clocks OpenSTA subtracts it unscaled at the front end's clock pin as a macro
clock tree delay.

The front end's clock pin is balanced as an ordinary sink at the mean
register arrival of the top. The top GDS holds ``readout_frontend`` as an
empty cell, which the chip fills with the front end's layout.

The front end has no reset pin. A reset of the block can leave it acquiring,
or frozen with a frame unread, and the sequencer's next ``shot`` pulse starts
a new acquisition from either state.

Estimates
---------

Figures that rest on the RAM's typical-only model or on the front end's own
views are estimates:

- timing of every path into and out of the calibration RAMs, whose slow and
  fast figures come from the typical view with a 10% derate
- the front end's interface timing (code window, select setup and hold,
  internal clock latency)
- IR drop and power, which rest on the front end's 15 mA and the RAMs' 4 mA

Measured figures of the delivered layout are those of its sign-off. The
front end's interface is given by the top's sign-off slack report and by
flat timing on the hand-off, which must agree (``make frontend-margin``).
The figures below come from the development build of the release 1.2
candidate at commit 2c76bc0, whose top layout is not signed off (its last
ECO round failed), so they show the method and are not the release's
(func mode, worst slack in ns, estimates, see the run record Front-end
margins in the hand-off):

.. list-table::
   :header-rows: 1

   * - corner
     - check
     - sign-off
     - hand-off
   * - ss_100C_1v60
     - code window setup / hold
     - +2.626 / +0.519
     - +2.626 / +0.519
   * - ss_100C_1v60
     - select setup / hold
     - +7.244 / +1.322
     - +7.244 / +1.322
   * - tt_025C_1v80
     - code window setup / hold
     - +5.187 / +0.622
     - +5.187 / +0.622
   * - tt_025C_1v80
     - select setup / hold
     - +8.917 / +0.472
     - +8.917 / +0.472
   * - ff_n40C_1v95
     - code window setup / hold
     - +6.181 / +0.675
     - +6.181 / +0.675
   * - ff_n40C_1v95
     - select setup / hold
     - +9.565 / +0.178
     - +9.565 / +0.178

Both are timed with the window from 0.90 to 4.95 ns and the select pins
against 2.2 ns setup and 0.33 ns hold. The hand-off up to commit cad61c8,
with unity derates on the front end, read 0.450 ns more code window setup, 0.100 ns
more code window hold, 0.200 ns more select setup and 0.030 ns more select
hold than sign-off. On release 1.1's layout it gave the code window hold at
ss_100C_1v60 as +0.570 ns, where sign-off's margins give +0.470 ns.

Hand-off views
--------------

``make handoff`` writes the hand-off into ``build/handoff/`` from both levels'
final databases and their sign-off runs. The corners are ss_100C_1v60,
tt_025C_1v80 and ff_n40C_1v95.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``kaval_tdc.gds``
     - the top's layout with the partitions' and the RAMs' layouts inside;
       ``readout_frontend`` is an empty cell, to be filled with the front
       end's own layout
   * - ``kaval_tdc.lef``
     - the top's abstract; each input pin states as ``ANTENNAGATEAREA`` the
       gate area (0.06 um2 at most) at which any wire outside that meets the
       antenna rule against it keeps the whole net, the top's own wire and
       gates behind the pin included, within the technology LEF's limit
   * - ``kaval_tdc_<corner>.lib``
     - the top's timing model, one corner a session, written without a
       driver on ``clk``
   * - ``kaval_tdc.v``
     - the gate-level netlist: module ``tdc_quadrant`` once, then
       ``kaval_tdc`` with its four partition instances; the RAMs and the
       front end are the only cells without a netlist
   * - ``kaval_tdc_<corner>.spef``, ``tdc_quadrant_<corner>.spef``
     - each level's parasitics from its sign-off extraction; the partition's
       file is read once for each instance
   * - ``kaval_tdc.<mode>.<corner>.sdc``, ``tdc_quadrant.<mode>.<corner>.sdc``
     - constraints of each level in the modes ``func`` and ``shift``, with
       the port delays as numbers
   * - ``tdc_quadrant.lef``, ``tdc_quadrant_<corner>.lib``
     - the partition's abstract and timing views, with which the top was
       signed off; the abstract's input pins state their gate areas as the
       top's do
   * - ``readout_frontend.lef``, ``readout_frontend_<corner>.lib``,
       ``readout_frontend_<corner>_early.lib``
     - the front end's abstract and its late and early views, generated by
       ``views/make_frontend_views.py``, to be read with ``read_liberty
       -max`` and ``-min``
   * - ``readout_frontend_power.csv``
     - the front end's supply current (see Power)
   * - ``SHA256SUMS``
     - checksums of the files above
   * - ``uncommitted.txt``
     - only in a development hand-off (``HANDOFF_DIRTY=1``): the commit and
       the uncommitted changes that it was built from

The netlist leaves out the fill, tap and decap cells, which have no
connections, as sign-off's own netlist export does. It is linked against the
standard-cell, RAM and front-end Liberty alone before it is written, and
every instance must find its view.

The parasitics are sign-off's rather than the flow's own extraction. Both
have the same nets and capacitances, and sign-off's carry the kit's via
resistances, which add a little resistance (compared in the run record
Hand-off views). They are taken only from a
sign-off run whose layout is byte-identical to the level's final database.
The partition's timing views are characterised on the same extraction, from
a run of sign-off's parasitics check alone. On the release 1.1 partition
they differ by at most 3 ps from views characterised on the flow's own
extraction (run record Partition views on sign-off's extraction).
Their setup and hold arcs carry the partition's derates, measured on its
derated paths, since ``write_timing_model`` times the block without them.
Each check arc is a table over the clock slew at ``clk`` and the data slew
at the pin, whose points cover the slews that the top gives the pins, so
the top's timer looks up the slews it computes itself. The clock-to-output
arcs are tables over clock slew and load. They are plain delays and take
the top's cell derate. The views are written without the partition
constraints' drivers and loads, which the top times itself. On the five
worst paths of each port group into and out of a partition they must agree
with flat timing within 20 ps at ss setup and ff hold (``make
views-agreement``, run record Partition views on sign-off's extraction,
section Agreement by port group).
Their ``*DATE`` is that of the newest commit that changes a file the build
reads (run records, documents and the README do not count), so that builds
of one release give byte-identical folders. A development hand-off adds
"uncommitted" to that date.

Every hand-off ends with a check that the folder holds exactly the files of
the list, each with the checksum that ``SHA256SUMS`` gives for it.

Port delays in the hand-off constraints
---------------------------------------

The committed constraints count every port budget from the mean register
arrival through the sign-off helper's ``at_mean_arrival``. Once the tree is
built, that gives ``-clock clk -reference_pin`` on the register whose clock
arrival lies nearest the mean, which is a different register at each
corner. The timer then moves a ``-max`` port delay by that pin's late
arrival and a ``-min`` delay by its early arrival, with no pessimism removal
against the other end of the path. The hand-off constraints hold those
delays as numbers, one file a corner.

.. list-table::
   :header-rows: 1

   * - port delay
     - written as
   * - input, ``-max``
     - budget + late arrival of the reference register
   * - input, ``-min``
     - budget + early arrival
   * - output, ``-max``
     - budget - late arrival
   * - output, ``-min``
     - budget - early arrival

The arrivals are taken in a session laid out as sign-off's (the level's
final database, its macros by their Liberty, sign-off's parasitics,
propagated clocks, on-chip variation). A second session times the written
file, and every port's worst setup and hold slack must be within 0.5 ps of
its slack under the committed constraints. The partition's functional file
resolves ``constraints/tdc_quadrant.func.sdc`` followed by its port budgets
in ``constraints/tdc_quadrant.budget.sdc``, and ``make handoff`` fails while
the budget file is missing. A driver on every input is split so that the
clock port's driver can be left out when ``::timing_view`` is set, as in the
partition's own constraints.

``make flat-timing`` times the hand-off's netlist, parasitics and top-level
constraints, which must not read the sign-off helper. It reads the front
end's early and late views as a consumer would, refuses a session whose code
arcs are alike early and late (the early view left out), and fails a code
launch off 0.90 or 4.95 ns. ``make frontend-margin`` then compares every
endpoint that the top's sign-off slack report lists on a front-end path
with flat timing's worst front-end path to it, and fails one that the
hand-off times more than 1 ps kinder. The sign-off run must be on the same
final database (``FRONTEND_MARGIN_SIGNOFF`` names its folder). ``FLAT_SOURCE=signoff``
and ``FLAT_SOURCE=flow`` time the sign-off runs' or the flow's netlists and
parasitics with the committed constraints instead. In a session without the
layout database the helper also counts the partitions' registers, the RAMs
and the front end into the mean, so those runs count the top's port budgets
from another register than sign-off does.

Spare cells
-----------

Both levels carry spare cells for a change in the contact (mcon) and metal
layers alone (Kaval-TDC specification, Spare cells). They stand in groups of 15 cells around a
``conb_1`` of their own. Every input is on the group's tie and every output
is open, and each flip-flop is on the clock of most registers in its region
(``engine_clk`` for the RLS engine's), so it is clocked by the tree.

.. list-table::
   :header-rows: 1

   * - level
     - region
     - groups
     - ``inv_2``, ``nand2_1``, ``nor2_1``, ``nand4_1``, ``nor4_1`` (each)
     - ``a21oi_1``, ``o21ai_1``, ``mux2_1``, ``dfrtp_1`` (each)
   * - ``tdc_quadrant`` (each of four)
     - ``lane0``, decode lane 0
     - 1
     - 2
     - 1
   * - ``tdc_quadrant`` (each of four)
     - ``lane1``, decode lane 1
     - 2
     - 4
     - 2
   * - ``tdc_quadrant`` (each of four)
     - ``rls``, RLS engine
     - 8
     - 16
     - 8
   * - ``kaval_tdc``
     - ``sequencer``, readout sequencer and command parser
     - 1
     - 2
     - 1
   * - ``kaval_tdc``
     - ``capture``, capture band
     - 2
     - 4
     - 2
   * - ``kaval_tdc``
     - ``merger``, stamp merger band
     - 8
     - 16
     - 8

A metal-only change uses them as follows.

1. Find the spares nearest the change by region and prefix, for example
   ``spare_rls_*`` in a partition, and pick cells of one group where
   possible.
2. Clear ``dont_touch`` on the chosen cells and on the group's tie nets
   (``spare_<region>_<n>_hi`` and ``_lo``). The database refuses to connect
   or disconnect a pin of either while it is set (ODB-0369, ODB-0370,
   ODB-0373).
3. Disconnect the inputs to be used from the tie, and connect them and the
   outputs to the change's nets. A spare flip-flop's reset moves from HI to
   the reset it needs. The base layers stay as they are: no cell is moved,
   resized or added.
4. Route the touched nets again by metal and vias only, and extract and
   time the level as for a release.

A used spare flip-flop is a plain flip-flop outside the scan chains, so the
floorplan check and the scan shift run refuse it until the change records
it. A flip-flop used in its own region needs no new clock wiring. One used
on another clock is moved to that clock's nearest leaf net.
