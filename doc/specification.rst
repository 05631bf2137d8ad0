Kaval-TDC specification
=======================

Kaval-TDC converts the ring-oscillator snapshots of a 64 x 64 SPAD flash lidar
receiver into calibrated timestamps. It is built on sky130_fd_sc_hd and runs
from one clock, ``clk``, at 75 MHz (13.333 ns). The readout front end is read
eight pixels per cycle, so a frame of 4,096 pixels is read in 512 cycles. Each
pixel code is decoded, scaled by the tracked oscillator period of its column,
trimmed by its own offset and gain, and sent to the histogram engine as a
32-bit entry of a 256-bit beat.

The block has two levels. The top level, ``kaval_tdc``, holds the readout
sequencer, the front-end capture, four calibration RAMs, the command parser
with the configuration registers, and the stamp merger with its output FIFO.
Four instances of one hardened partition, ``tdc_quadrant``, each decode one
16-column quadrant. The front end, ``readout_frontend``, is a black box placed
across the north edge.

The ports, registers and command packets are given in the interface
description (Kaval-TDC interface). This document gives the function, the
number formats, the pipeline, the floorplan, the clocking and the sizes.

Frame readout
-------------

A frame starts when ``shot_start`` is taken while the sequencer is idle. The
sequencer then pulses the front end's ``shot`` pin, waits ``ACQ_WINDOW``
cycles, pulses ``freeze``, and reads the frame row by row, rows 0 to 63 and
column pairs 0 to 7 within a row. Every read returns eight pixels, one for
each pixel slot p = 2q + l, where q is the quadrant (0 to 3, west to east) and
l the lane. Lane 0 carries column 16q + 2k and lane 1 column 16q + 2k + 1,
where k is the column pair.

A read is launched only when the stamp merger has room for every beat in
flight (see `Flow control`_). With ``ts_ready`` held high, the reads of a frame
occupy 512 consecutive cycles, so the frame takes 512 cycles from its first
code strobe to its last, plus one.

Each beat carries one read. Beat i of a frame holds row i / 8 and pair i mod
8, and ``ts_last`` is high on beat 511.

Pixel decode
------------

Each lane performs the following steps on its 26-bit slot ``{count[9:0],
tap[15:0]}``. All arithmetic is on unsigned integers unless stated, and a
right shift of a signed value rounds toward minus infinity.

No-hit flag
  A pixel has no hit when its count is 1023. The flag is taken from the count
  as delivered, before any correction. A pixel without a hit gives the entry
  0 and is never a reference event, whatever its taps show.

Bubble correction
  The 16 taps form a twisted ring, so the neighbour below tap 0 is the
  inverse of tap 15 and the neighbour above tap 15 is the inverse of tap 0.
  Each corrected tap is the majority of itself and its two neighbours:
  ``m[i] = maj(t[i-1], t[i], t[i+1])`` with ``t[-1] = ~t[15]`` and ``t[16] =
  ~t[0]``. A tap that differs from both its neighbours is restored, so a
  bubble one tap away from the transition leaves the phase unchanged. A tap
  flipped right beside the transition gives a phase one step off.

Phase decode
  With w the number of ones in ``m``, the phase is ``w`` when ``m[15]`` is 0
  and ``(32 - w) mod 32`` when ``m[15]`` is 1. The phase counts 1/32 of a ring
  period from 0 to 31. Phases 0 to 15 show ``w`` ones filled from tap 0, and
  phases 16 to 31 show ``phase - 16`` zeros filled from tap 0 above a full
  ring.

Wrap correction
  The front end's cycle counter is clocked when the ring enters phase 16,
  half a period away from the ring's wrap, so the count is stable whenever
  the phase is near 0. A snapshot with phase 16 to 31 therefore holds a count
  that has already advanced for the current period. The corrected count is
  ``count - 1`` when the phase is 16 or more and the count is not 0, and
  ``count`` otherwise. For a pixel with a hit the corrected count lies in 0
  to 1022.

Raw code
  The 15-bit raw code is ``r = {corrected_count[9:0], phase[4:0]}``, in units
  of 1/32 of the ring period.

Period scaling
  ``t1 = r * theta[c]``, where ``theta[c]`` is the active period of column c
  (20 bits, below). ``t1`` is 35 bits in units of 2^-12 ps.

Offset
  The pixel's trim entry holds ``offset = trim[9:0]`` as a signed count of
  2 ps and ``gain = trim[15:10]`` as a signed count of 2^-10.
  ``t2 = t1 - offset * 2^13``, a signed 36-bit value in units of 2^-12 ps.

Gain
  ``t3 = t2 * (1024 + gain)``, a signed value in units of 2^-22 ps.

Rounding and saturation
  ``t4 = (t3 + 2^19) >> 20``, in units of 0.25 ps. The entry's time is
  ``t4`` limited to 0 to 2^30 - 1, and its clip bit is set when the limit
  acted. Only the lower limit can act, since every code, period and trim in
  range keeps ``t4`` below 2^26.

Output entry
  Bit 31 is set for a hit, bit 30 is the clip bit, and bits 29:0 are the
  time in units of 0.25 ps. A pixel without a hit gives 0.

Period tracking
---------------

Each quadrant tracks the ring period of its 16 columns with recursive least
squares (RLS) and a forgetting factor. The state of column c is ``theta[c]``
(20 bits, the period of one raw-code step in units of 2^-12 ps) and
``cov[c]`` (18 bits, the covariance P in units of 2^-40 per step squared).

A reference event is a pixel with a hit in the row given by ``REF_ROW``. Its
true time is the optical delay ``REF_DELAY`` (24 bits, units of 0.25 ps). With
raw code r, ``theta = theta[c]``, ``P = cov[c]``, ``d = REF_DELAY`` and
``lambda = 32768 + LAMBDA`` (a 16-bit fraction of 2^16), an engine computes:

.. list-table::
   :header-rows: 1

   * - quantity
     - integer definition
     - meaning
   * - ``y``
     - ``r * theta``
     - predicted time, 2^-12 ps
   * - ``e``
     - ``d * 2^10 - y``, limited to -2^23 to 2^23 - 1
     - prediction error, at most 2 ns either way
   * - ``q``
     - ``r * r * P``
     - r^2 P, 2^-40
   * - ``den``
     - ``lambda + (q >> 24)``
     - lambda + r^2 P, 2^-16
   * - ``P'``
     - ``floor(P * 2^16 / den)``, limited to 2^18 - 1
     - new covariance
   * - ``g``
     - ``(P' * r) >> 12``
     - gain, 2^-28 per step
   * - ``delta``
     - ``(g * e + 2^27) >> 28`` (signed)
     - period correction
   * - ``theta'``
     - ``theta + delta``, limited to 0 to 2^20 - 1
     - new period

``theta'`` and ``P'`` replace the column's state. The limit on ``e`` keeps a
mistaken reference hit from moving the period by more than the error of a
2 ns event.

Column c (0 to 15 within the quadrant) is served by engine c mod
``RLS_ENGINES``. With two or three engines every reference event is taken.
With one engine, the two events of a read meet, and the engine takes lane 0
in even frames and lane 1 in odd frames, counting frames from 0 after reset.
Each column then updates every second frame.

Each frame is decoded with one set of periods. The frame start is the edge
that launches the frame's first read, and the quadrant loads its active period
table from the RLS state when that read reaches it. A pending RLS initialise
is applied first: every column's state is set to ``INIT_PERIOD`` and
``INIT_COVARIANCE``, and the active table takes those values. The sequencer
launches the first read of a frame no earlier than ``RLS_SETTLE`` = 48 cycles
after the last read of the previous frame. An engine writes its update at
most 40 cycles after the read of its event, so every update of a frame is
written before the next frame start, however long ``ts_ready`` has held the
readout back.

Configuration and commands
--------------------------

Configuration registers are written by packets on the command link. A write
changes the register's shadow value at the edge that accepts the packet's
last word. Every frame start copies all shadow values into the active
registers that the sequencer and the quadrants use, so a frame runs with one
configuration. A write accepted at a frame start or later is applied at the
next frame start. The ``ACQ_WINDOW`` in use for a shot is the active value at
the time the shot is taken.

An RLS initialise is likewise held pending and applied at the next frame
start, before the active period table is loaded.

A calibration write is held in a one-word buffer until the RAM's port is
free. The port is busy from the first read of a frame until its last read, so
a write that meets a readout waits for its end, with ``cmd_ready`` low while
the buffer is full. A calibration word accepted at least two edges before the
edge that launches a frame's first read is used by that frame. One accepted
later is used from the next frame.

A malformed packet (unknown opcode, or a length that the opcode does not
allow) is consumed with all the payload words that its header announces, and
changes nothing. A register write to an unused address is consumed and
changes nothing.

Flow control
------------

The stamp path never stalls. The sequencer counts the beats that it has
launched and that have not yet been accepted at the output, and launches a
read only while that count is below 17, the 16 entries of the output FIFO
plus the output register. With ``ts_ready`` low for any length of time, the
beats in flight therefore land in the FIFO and the readout pauses. No beat is
lost, and the order of beats is kept. An accepted beat returns its credit
one cycle later, from a register beside the ``ts_ready`` port, so that
``ts_ready`` does not cross the die to the sequencer. The count then stands
one high for that cycle, which can hold a read back and never overfills the
FIFO.

``shot_start`` is taken only while the sequencer is idle, that is before a
frame's shot is taken or after its last read. A pulse at any other time,
including during reset and in the first two cycles after reset, is ignored
and produces no frame.

Reset
-----

``rst_n`` is active low and synchronous to ``clk``. It is registered twice at
the west edge, and the second register resets the top level. The quadrants
register the top's reset once more. Every valid bit and every state register
has a direct synchronous reset, and every clock gate's enable includes its
level's reset, so one edge of internal reset clears the whole block.

The minimum reset is 4 cycles: ``rst_n`` is sampled low at 4 consecutive
rising edges. That is the pipeline depth of 3 plus one edge. A reset of any
length at or above the minimum returns the block to the state below from any
start state, in the middle of traffic or not.

.. list-table::
   :header-rows: 1

   * - after reset
     - state
   * - sequencer
     - idle, no frame in progress, front-end pins low; the front end can be
       left acquiring or frozen, and the next ``shot`` restarts it
   * - command parser
     - waiting for a header; a packet cut by the reset is lost, and so is a
       calibration word still in the one-word buffer when the reset acts
   * - registers
     - reset values (Kaval-TDC interface), nothing pending
   * - RLS state
     - every column at the reset values of ``INIT_PERIOD`` and ``INIT_COVARIANCE``
   * - stamp path
     - empty; beats in flight are discarded, ``ts_valid`` low

Counting from the first rising edge at which ``rst_n`` is sampled high as
edge 1, ``cmd_ready`` and ``ts_valid`` are low after edges 1 and 2 and can
rise after edge 3. The first command word is therefore transferred at edge 4
at the earliest, and ``shot_start`` is taken when it is sampled at edge 3 or
later. While ``rst_n`` is sampled low, ``cmd_ready`` is low from the third
such edge on, and ``ts_valid`` from the fourth. A beat transferred at the
first three belongs to the frame that the reset cuts.

Pipeline and latency
--------------------

Edge 0 is the rising edge at which the front end launches a code word with
``code_valid`` high (the code strobe). The timestamp beat of that code word
is at the output ports after edge 11 when the output is uncontended, within
the specification's bound of 12 cycles.

.. list-table::
   :header-rows: 1

   * - edge
     - level
     - stage
   * - -1
     - top
     - sequencer launches ``read``, ``row``, ``pair`` and the RAM address
   * - 0
     - front end
     - code strobe; the RAM latches its address
   * - 1
     - top
     - capture of the codes and of the calibration word
   * - 2
     - quadrant
     - input register
   * - 3
     - quadrant
     - bubble correction, phase decode, wrap correction, period select
   * - 4, 5
     - quadrant
     - period multiply
   * - 6
     - quadrant
     - offset subtract
   * - 7, 8
     - quadrant
     - gain multiply
   * - 9
     - quadrant
     - rounding, saturation, output register
   * - 10
     - top
     - merger register
   * - 11
     - top
     - output register at the south ports, from the merger or the FIFO

The RAM gives its data after the falling edge that follows edge 0, on a
typical-only model, and the word is captured at edge 1 in a register beside
the RAM. Timing figures on this path are estimates.

Clock gating
------------

Clock gates are ``sky130_fd_sc_hd__sdlclkp_4`` cells inside the wrapper
``clock_gate``, with the test enable on ``scan_en``. Each gate's enable is
the OR of the valid bits of the pipeline that it clocks, its input register
included, the valid bit arriving at that input register, and its level's
internal reset. A gated pipeline therefore drains before its clock stops,
and it sees every reset edge.

.. list-table::
   :header-rows: 1

   * - gate
     - level
     - registers
   * - lanes
     - quadrant
     - input register and both lane pipelines
   * - one for each RLS engine
     - quadrant
     - the engine's pipeline
   * - capture
     - top
     - code and calibration capture registers
   * - one for each FIFO entry
     - top
     - the entry's 257 data bits, enabled by its write

When a gate is closed
~~~~~~~~~~~~~~~~~~~~~

While ``scan_en`` is low, the test enable of every gate is low, and a gate
passes a rising edge of ``clk`` only in the windows below. At every other
edge its gated clock stays low. Edges are counted from the code strobe of a
read (edge 0, as in `Pipeline and latency`_) or from an edge at which
``rst_n`` is sampled low. An activity window runs from the edge that sets the
pipeline's first valid bit to the edge that clears its last one, so a single
read gives the lanes gate 9 edges and a frame of 512 back-to-back reads gives
it 520.

.. list-table::
   :header-rows: 1

   * - gate
     - edges passed for activity
     - edges passed for reset
   * - lanes
     - 2 to 10 after the code strobe of any read
     - 3 after an edge with ``rst_n`` sampled low
   * - RLS engine
     - 4 to 33 after the code strobe of a read whose reference event the
       engine takes (see `Period tracking`_)
     - 3 after an edge with ``rst_n`` sampled low
   * - capture
     - 1 and 2 after the code strobe of any read
     - 2 after an edge with ``rst_n`` sampled low
   * - FIFO entry
     - the edge that writes a beat into the entry, 11 edges after its code
       strobe
     - 2 after an edge with ``rst_n`` sampled low

The reset windows follow from the reset pipeline: the top's internal reset
acts two edges after ``rst_n`` is sampled low, and the quadrants' one edge
later. A read that a reset clears closes its windows early. An edge passed
outside these windows changes no output and costs only power, so these
rules can be checked only on the gated clocks, not at the ports.

Scan
----

Every flip-flop is a scan flip-flop. Each quadrant has 8 chains and the top
level 8, each of at most about 1,000 flip-flops, stitched by placement within
its level. Chain i of quadrant q uses the top ports ``scan_in[8 + 8q + i]``
and ``scan_out[8 + 8q + i]``, and the top's own chains use bits 0 to 7. Scan
shift runs at 25 MHz with ``scan_en`` high, which also opens every clock gate.

The flip-flops are swapped for their scan twins after the floorplan and
stitched after global placement. The flip-flops of a level are cut into 8
slices of equal count along the edge that holds its scan ports (the top edge
of a quadrant, the west edge of the top). Each chain runs away from that edge
through one half of its slice and back through the other, so that it starts
and ends near its ports, and the chains take their port indices in the order
of the ports along the edge. A quadrant's chains hold 587 or 588 flip-flops
(4,699 in all), and the top's 674 or 675 (5,397). Every chain runs on rising edges of one clock, with no
lock-up latch, so shift hold between clock-gate branches is met by hold
repair in the flow, where ``scan_en`` is left free.

Floorplan
---------

The die is 2,184.08 x 2,094.40 um (1.043:1, 4.57 mm2), derived by the
floorplan scripts from the macros' sizes and the quadrant's measured area.
The outline was fixed at RTL freeze and has since grown by 24.48 um in height
for the front end's north clearance (see below). The core runs from (2.30,
2.72) to (2,181.78, 2,091.68) um, and from north to south it holds these
bands.

.. list-table::
   :header-rows: 1

   * - band
     - height (um)
     - y (um)
     - contents
   * - front-end clearance, north
     - 25.00
     - 2,066.68 to 2,091.68
     - no cells
   * - front end
     - 140.00
     - 1,926.68 to 2,066.68
     - ``u_frontend``, 1,600 um wide from x 291.64 um, met1 to met4
       obstructed
   * - front-end clearance, south
     - 25.00
     - 1,901.68 to 1,926.68
     - no cells
   * - capture
     - 51.68
     - 1,850.00 to 1,901.68
     - code and calibration capture, sequencer, RAM address registers
   * - RAM row
     - 683.10
     - 1,166.90 to 1,850.00
     - four RAMs turned to E, each with a channel of 128.38 um to its west
   * - clock trunk channel
     - 81.62
     - 1,085.28 to 1,166.90
     - the ``clk`` trunk, and the horizontal buses (configuration and scan
       to the quadrants)
   * - partitions
     - 932.96
     - 152.32 to 1,085.28
     - ``u_quadrant_0`` to ``_3``, 518.42 um wide at a 544.92 um pitch
   * - merger
     - 149.60
     - 2.72 to 152.32
     - merger, FIFO, output registers, stream ports on the south edge

The front end's oscillator period moves with local supply and substrate
noise, so no cell may lie within 25 um of it on any side. One hard placement
blockage from (266.64, 1,901.68) to (1,916.64, 2,091.68) um covers the strip
and that band on all four sides, inside the core. The strip's north edge is
25.00 um below the core's top edge and 27.72 um below the die's, so chip
integration can place logic against the block's north edge without
reaching the band. The floorplan check refuses a front end whose 25 um band
leaves the core or is not covered by a hard blockage.

The clearance was first taken inside the frozen outline, 20.70 um from the
trunk channel (81.62 to 60.92 um) and 4.30 um from the capture band (52.20 to
47.90 um). That floorplan, the sixth layout (build at commit 20d75b1),
placed without trouble, with cells in 32.8% of the capture band's rows and
6.6% of the trunk channel's. Its first global routing, however, left 1,515
congested cells with 1,538 tracks of overflow, where the fifth layout had 1
to 2. Of these, 718 were horizontal over the first RAM (x 130 to 550 um),
where only met5 is free and its straps leave no capacity, and 453 were
vertical across the front end, because nets ran over it to use the free
band north of it as a horizontal channel. Another 65 lay in the trunk
channel itself. The worst slack at that global routing, before repair, was
-0.562 ns for setup and -0.463 ns for hold. Neither band could give up the
height, so the die grew instead.

In the final floorplan the north clearance is added to the die's height,
and every band of the fifth layout keeps its height except the capture band.
The RAM row's top edge stays on the global routing grid, 0.8 um above a cell
boundary (1,850.00 = 268 x 6.9 + 0.8 um, with cells of 15 met2 pitches),
which sets the trunk channel at 81.62 um. The core's top edge stays on the
row grid, and the die-area goal allows at most 25 um of growth, so the
capture band takes what is left below the clearance. It is 51.68 um, 0.52 um
less than on the fifth layout. On this floorplan (sixth layout, flow at
commit 53267e6) placement filled 77.83% of the core with +1.541 ns of setup,
and global routing left 4 congested cells of one track each, 3 at the RAMs'
north pins and 1 in the capture band, against 2 on the fifth layout; detailed
routing ended with no violation.

The RAM row and the partition row share the pitch of 544.92 um (the quadrant
width plus a 26.5 um channel), so each RAM channel lies above the west part
of its quadrant's top edge, where the quadrant's inputs enter (4.30 to
122.66 um from its west edge). The channels run the 683.10 um of the RAM row
from the trunk channel up to the capture band, and the captured codes and
calibration words go down them to the quadrants. The stamp outputs leave
each quadrant on its bottom edge. The command parser sits at the top of the
west channel next to the west-edge ports. The RAMs keep the front end, which
is sensitive to supply noise, apart from the quadrants' multipliers. Turned
to E, 70 of a RAM's port-0 pins face its channel and the other 10 (upper
address bits, clock and selects) face the capture band.

The quadrant's core was sized so that its cells with their scan twins and its
taps filled 54% of it in release 1.1; the margin of 10 sites and 2 rows lies
outside that share. Its width sets the pitch and was chosen so that the die
comes out near 1.1:1. Its height (932.96 um, 339 rows) followed from the area
of release 1.1 and is held since then. The merger band's height comes from
the FIFO's area.

Clocking and power
------------------

``clk`` enters on the west edge and drives one trunk along the boundary
between the RAM row and the partition row, with branches up the RAM channels
to the capture band and the front end, into each quadrant's clock pin, and
down the partition channels to the merger band. The quadrants' clock pins are
balanced for the insertion delay that their timing views state. The front
end's clock pin is a plain sink at the mean register arrival, so its minimum
code delay of 1.0 ns needs no hold repair on the 209 code nets. The select
pins (``read``, ``row``, ``pair``) are left to hold repair at the fast
corner.

Each quadrant's tree starts at a ``clkbuf_16`` beside its clock pin, so that
the pin's driver sees one input and the wire to the middle of the partition
is driven from inside it. The tree builder then balances the free registers
against the two clock-gate branches (lanes and RLS engine). The top's trunk
is drawn by ``flow/top_clock_trunk.tcl``. A root buffer beside the west pin
drives two ``clkbuf_16`` at the middle of the trunk channel, and each of
them drives a ``clkbuf_16`` midway between the two station buffers of its
half, one station at the centre of each RAM channel. No trunk net is then
longer than about 0.9 mm, and the stations sit at equal distances from the
root. The trunk's slew must stay under 0.45 ns at ss on the ECO's own
extraction, which uses sign-off's rules; a single buffer on the whole
1.7 mm trunk read 0.60 ns at release 1.1's sign-off and 0.79 ns on the
release 1.2 candidate, too close to the 0.75 ns limit for a net that the
router may lengthen. Each station drives three branch buffers.
The up branch feeds the RAM, the capture band and, in the channel under it,
the front end's clock pin. The partition branch drives the quadrant's clock
pin alone. The down branch stands above the partition channel west of its
quadrant and feeds the merger band's slice of that pitch. The tree builder
buffers only the branch nets and the nets behind clock gates, so the trunk
stays as drawn. A load of a branch net more than 400 um from its branch
buffer (a tree root up the RAM channel or down to the merger band, or a
macro pin) gets a ``clkbuf_16`` halfway before the balance, since such a
net of 1.6 mm routed at 0.83 ns on the candidate. The ECO never cuts a
clock net: one over its limit fails the round.

A clock gate whose registers lie in more than one pitch gets a copy for each
further pitch, on the same enable and test enable, which takes that pitch's
registers; it is placed at the register nearest to the middle of them, and
the trunk hands it to its pitch's branch like any other sink. On the third
layout the capture gate, one cell in the second pitch, drove a tree from
edge to edge over the capture band and the RAM channels, whose upper nets
were drawn around the front end and broke the slew limit at the slow corner
(1.6 to 1.7 ns), and each of the 16 FIFO entries' gates drove the whole
merger band. With the copies, 51 in all (three for each of these 17 gates),
no gated tree leaves its pitch. The equivalence check of sign-off takes
cloned gates as the same enable.

The tree builder's leaf nets behind the merger's FIFO entries held up to 30
registers over 840 um, since each entry's registers run along the whole
merger band, and their clock pins reached 272.8 ps at tt after routing. So
every register and macro clock pin of the top, partitions aside, then goes
behind a leaf buffer of its own group (``flow/clock_leaf_split.tcl``): the
pins of each leaf net are halved at the median of the longer side until a
group holds at most 10 pins within 120 um (width plus height), with a
``clkbuf_8`` (``clkbuf_4`` for one or two pins) at its centre. Every pin
gets the same one level, so the depth stays even. The limit comes from the
second layout, where the routed slew at tt was at most 0.94 times (0.73 in
the median) the placement estimate at ss, so groups are kept under 0.16 ns
of that estimate. On the third layout the clock pins' worst slew at tt was
125.8 ps, and on the fourth 102.5 ps (sign-off).

Because each of those nets is built as a tree of its own, the groups below
the branch nets are balanced afterwards (``flow/top_clock_balance.tcl``).
Each load of a branch net (a subtree or a clock gate) is a group, and
``clkbuf_4`` cells go in front of its load pin until its mean arrival at the
slow corner is within 0.1 ns of the latest group. A quadrant's pin counts
with its registers' own mean insertion (2.951 ns at the slow corner, from
the quadrant's clock report), so that its registers and the top's meet.
Each RAM clock pin and the front end's pin are then groups of their own,
balanced at the pin to the same target, since the tree builder gives macro
pins a shallower path than the registers beside them: on the third layout
the flat run had the RAM clock pins at 3.1 to 6.2 ns at the slow corner
against 5.4 to 6.3 ns at the top's registers, and in a trial of the gate
copies on the placed top the front end's pin came at 2.78 ns and the RAMs'
at 2.78 to 3.73 ns, against a target of 4.62 ns (placement estimate). The
front end's pin thus sits at the mean register arrival, as planned. On the
fourth layout the step placed 129 buffers, 63 below the branch nets and 66
at the macro pins, and the groups ended between 4.535 and 4.719 ns at the
slow corner (placement estimate, tree step's log); on the routed floorplan
it had placed 127, with groups between 5.10 and 5.27 ns.

The top grid uses met4 and met5, with supply pins on met5 at the west and
east edges, which are the sources for IR analysis. The quadrants use met1
rails and met4 straps with their supply pins on met4, reached by the top's
met5 straps. Each RAM's supply bars, turned to run east to west, each get a
met5 strap of a macro grid. Straps cross the front end on met5 only and reach
its supply pins; over each of its 1.6 um supply bars the strap is 5.6 um
wide, since the front end's current runs along its bars for up to 800 um
(sign-off read 2.9% of drop at its pin with 1.6 um straps).

The specification's 3% static IR limit per rail is shared as 2% at the top
and 1% inside a quadrant. The front end's supply pins are held to 2%. The
front end draws 15 mA (27 mW) and each RAM 4 mA (7.2 mW); figures resting on
these are estimates. Sign-off adds these figures (the limits' ``macro_mw``)
to the power that each view states on the workload. The front end's views
state none, so it counts 27 mW; the kit's RAM view states its own, so each
RAM counts 7.2 mW on top of it.

RTL freeze
----------

The RTL is frozen at commit 12be263. Its last changes came from the first
full pass: ``ts_last`` is held low while no beat is valid (the four-state
simulation found it unknown for 420 cycles after reset), and every RTL
assertion waits for a first reset (gate-level simulation from random starts
failed on the merger's check of the stamp valids before the reset had reached
it). From here on an RTL change needs a report line, a review finding or a
failing test that asks for it.

The flag that arms those assertions is set by one high sample of the
internal reset, and a random start can give that sample before the reset
pipeline carries the true value, so gate-level runs from random starts still
failed. The RTL was left at its freeze: the bench holds the design's
assertions off until ``rst_n`` has been low at three rising edges in a row
(commit 4fd1e21). A change of the arming inside the RTL, under a switch that
synthesis does not read, was refused by sign-off's design check, which
allows no code that one tool reads and another does not.

The outline was fixed with it at 2,184.08 x 2,069.92 um (1.055:1). Its
width is four partition pitches of 518.42 + 26.5 um, cut to the site grid at
2,179.48 um, and two core margins of 2.3 um, which gives 2,184.08 um. The
partition's width was chosen for the ratio. After the fifth layout the
height grew by 24.48 um for the front end's 25 um north clearance (see
`Floorplan`_), and the die is now 2,184.08 x 2,094.40 um (1.043:1, wider
than tall, 4,574,337 um2). That is within sign-off's die-area goal of
4,575,500 um2, the frozen outline with 25 um more height. The height is the
sum of the bands: the merger band of 149.60 um (its cells fill 54.1% of it
at placement), the partition of 932.96 um (its cells with scan twins and
taps fill 54% of its core before port buffers, 55.1% after them), the trunk
channel of 81.62 um, the RAMs turned to E (683.10 um), the capture band of
51.68 um, the front end of 140.00 um with 25.00 um of clearance south and
north of it, and two core margins of 2.72 um, which gives 2,094.40 um. The
north clearance adds 25 um to the frozen height, and the row grid takes
0.52 um of it back from the capture band (52.20 to 51.68 um), so the height
grew by 24.48 um.

The trunk channel was 26.4 um until the first global routing of the top.
That routing overflowed by 6,500 tracks, four fifths of them horizontal and
two thirds in the RAM row, where the RAMs leave only met5, and most of the
rest over the partitions. The nets in the overflowed cells were the static
configuration buses to all four quadrants, the RAM write data, the
calibration words and the scan chains, all running east to west. The channel
was widened to 81.62 um to carry them below the RAMs, for 57 um of die
height.

Partition port budgets
----------------------

Every quadrant input and output is registered at the partition edge, so a
port path crosses one level with a register at each end, and the cycle is
shared between the two levels. Each level counts its share from its own mean
register arrival, as the top's SDC does at its own ports.

The quadrant was laid out against one budget for every data port, given in
``constraints/tdc_quadrant.func.sdc`` and ``.shift.sdc``:

.. list-table::
   :header-rows: 1

   * - mode
     - period (ns)
     - input delay, max / min (ns)
     - output delay, max / min (ns)
     - left inside the quadrant (ns)
   * - func
     - 13.333
     - 6.0 / 0.0
     - 6.0 / 0.0
     - 6.933
   * - shift
     - 40.0
     - 12.0 / 0.0
     - 12.0 / 0.0
     - 27.6

The share inside the quadrant is the period less the budget and the 0.4 ns
setup uncertainty. On an input it holds a port buffer and the wire to the
input register, and on an output the register's clock-to-output and the
port buffer, so a small part of it is used. The outside share carries the
long part: the captured codes and the calibration word from the capture band
down the RAM channel (about 700 um), and the stamps into the merger band.
A minimum delay of 0 means that the quadrant meets hold by itself, with the
outside path adding nothing.

The quadrant is signed off against budgets measured on the top's routed
timing instead. They are given in ``constraints/tdc_quadrant.budget.sdc``,
which the quadrant's sign-off reads after the mode's own SDC, and as the
port limits of its sign-off configuration. The layout flow reads only the
functional SDC up to routing, so the layout is built against the uniform
budget. The routed ECO rounds (Routed ECO, below) read the budget SDC after
it, as sign-off's functional mode does.
Both files are written from the budget table (Budgets, below).

Outside delay
~~~~~~~~~~~~~

A port's outside delay is the value that its ``set_input_delay`` or
``set_output_delay`` would need to model the top exactly. It is read on the
signed-off top, which sees each quadrant through its timing views, at ss for
the maximum and at ff for the minimum, in each mode, one mode and corner a
session (``scripts/port_budgets.tcl``). Every time counts from the same edge
at the top's ``clk`` port. The reference M is the quadrant's mean register
arrival as the top sees it: the midpoint of the early and late clock arrival
at the quadrant's ``clk`` pin, plus the quadrant's own mean register
insertion at that corner from its clock report, which the top's tree step
also reads (``QUADRANT_INSERTION_NS``).

An input delay places the data at the pin that long after the reference
clock, with ``-max`` for the latest and ``-min`` for the earliest data. The
maximum outside delay of an input is therefore its latest arrival at the pin
less M, and the minimum its earliest arrival less M.

An output delay D requires the data at the pin by T - D after the reference
clock for setup (``-max``), and held until -D after it for hold (``-min``),
where T is the mode's period. With R the top's required time at the pin, the
maximum outside delay of an output is T + M - R for setup, and the minimum
M - R for hold.

The quadrant's SDC applies its own uncertainty (0.4 ns setup, 0.05 ns hold)
to every port path, so the top's uncertainty is taken out of R, to avoid
counting it twice. A group's figure is the largest maximum and the smallest
minimum over its ports on all four quadrants.

The quadrant's sign-off counts from the register nearest its mean, at the
early or late arrival that each check takes, not at the midpoint. On an
input the midpoint lies on the safe side of that, by half the early-to-late
spread of the quadrant's clock pin and of that register (about 0.25 ns at ss
on ``u_quadrant_1``). On an output the two halves work against each other.

Budgets
~~~~~~~

Each budget is the group's figure with a margin, rounded outward to
0.05 ns: 0.5 ns above the maximum and 0.05 ns below the minimum. The setup
margin leaves room for one more repeater on a long route of the top when it
is laid out again, since the repeater stages on the measured paths take 0.2
to 0.8 ns at ss. The hold margin is the hold uncertainty of both levels. A
hold margin of 0.1 ns was tried first and left the quadrant's hold at
-0.025 ns on ``cal_data[17]``, whose port's delay cell drives a trim
register directly.

The budgets were chosen by this rule on the top layout of release 1.2
(``make check-budgets`` on the integration build at commit 665ab7c, with
the top's sign-off parasitics and the quadrant views and clock reports that
its sign-off read; ``scripts/choose_budgets.py`` applies the rule to the
table). The new clock trunk and the derated partition views moved
``rst_n`` and ``scan_in`` earlier at ff than release 1.1's minimum budgets
(0.312 against 0.45 ns, and -0.007 against 0.00 ns), so every group was
chosen again. The groups other than scan read the same in both modes,
because their paths are the same.

The chosen budgets and the figures that they were chosen from stand in one
table, ``constraints/tdc_quadrant.budgets.csv``. ``make budget-files``
(``scripts/budget_files.py``) writes from it the budget lines of
``constraints/tdc_quadrant.budget.sdc``, the port limits in
``signoff/tdc_quadrant.budgets.toml`` and the table below, and
``make check-budget-files``, in CI, fails where any of them differs from the
table or where a budget is not the rule's value for its figures. When the
budgets are chosen again, ``scripts/choose_budgets.py --write`` rewrites the
table from the new ``make check-budgets`` table.

.. table generated by scripts/budget_files.py from constraints/tdc_quadrant.budgets.csv

.. list-table::
   :header-rows: 1

   * - group
     - direction
     - mode
     - budget, max / min (ns)
     - measured, max at ss / min at ff (ns)
     - margin, max / min (ns)
   * - ``code_*``
     - input
     - both
     - 4.65 / 0.05
     - 4.105 / 0.104
     - 0.545 / 0.054
   * - ``cal_*``
     - input
     - both
     - 3.45 / 0.00
     - 2.904 / 0.082
     - 0.546 / 0.082
   * - ``cfg_*``
     - input
     - both
     - 5.20 / 0.20
     - 4.657 / 0.259
     - 0.543 / 0.059
   * - ``rst_n``
     - input
     - both
     - 4.55 / 0.25
     - 4.025 / 0.312
     - 0.525 / 0.062
   * - ``stamp_*``
     - output
     - both
     - 4.90 / -0.10
     - 4.394 / -0.017
     - 0.506 / 0.083
   * - ``scan_in[*]``
     - input
     - func
     - 10.25 / -0.10
     - 9.733 / -0.007
     - 0.517 / 0.093
   * - ``scan_in[*]``
     - input
     - shift
     - 16.25 / -0.10
     - 15.733 / -0.007
     - 0.517 / 0.093
   * - ``scan_out[*]``
     - output
     - func
     - 10.20 / 0.40
     - 9.700 / 0.486
     - 0.500 / 0.086
   * - ``scan_out[*]``
     - output
     - shift
     - 15.50 / 0.40
     - 15.000 / 0.486
     - 0.500 / 0.086

.. end of generated table

The release builds measure the released layout again with ``make
check-budgets`` (Release 1.2, Budgets).

The functional ``scan_in`` paths end on the scan flip-flops' ``SCD`` pins.
At their full budget they would miss by about 0.5 ns in the quadrant (they
had +0.092 ns at 10.20 ns on the sixth layout), yet they carry nothing in
func mode: ``scan_en`` is
held at 0 there, so each of those flip-flops takes its ``D`` input. The
budget file therefore gives the paths from ``scan_in`` two cycles for setup
in func mode, with hold kept on the launch edge. ``make check-scan-inputs``
is the proof (``scripts/check_scan_inputs.py``). It traces every
``scan_in`` port of the quadrant's final netlist through buffers and
inverters to the pins that it reaches. Each of them must be a flip-flop
data pin whose next state, from the kit's Liberty and with the constants
that ``scan_en`` at 0 gives its other pins, does not depend on it. On the
sixth layout's quadrant the 8 ports reach 8 ``SCD`` pins, through 8 input
buffers, with 40 antenna diodes as the only other loads: SCAN-INPUTS PASS.
``make check-scan-inputs-bad``, in CI, shows it refusing a ``scan_in`` that
also reaches a ``D`` pin, and a flip-flop whose ``SCE`` is not ``scan_en``.
In shift mode the paths stay single-cycle, at their 16.25 ns budget.

The scan ports carry the top's own port budgets at its west edge, which are
larger in shift mode. ``scan_en`` is held by case analysis in both modes and
keeps the budget of the mode's SDC. ``stamp_valid`` of quadrants 1 to 3 has
no load at the top, because the merger takes the valid of quadrant 0, so it
is not measured. The minimum on ``stamp_*`` is below 0 because the merger's
registers are clocked after the quadrants' mean at ff, and the quadrant must
hold its stamps that much longer than the uniform budget asked.

Sign-off holds each group's SDC to the group's own budget in each mode. The
first port limit that matches a port binds it, so the included group limits
come ahead of the entry for all ports, which gives only the driver and load.
A data port in no group therefore has no budget at sign-off and fails.

The quadrant signs off with these budgets at +0.358 ns of setup and
+0.049 ns of hold, both inside the quadrant (integration build at commit
558a29a; release figures in ``runs/release_1_2.rst``).

``make check-budgets``, one of the checks of ``make signoff``, measures the
top again and compares each group with its budget. It fails where a measured
figure lies beyond its budget, and where a session, group or port cannot be
read. When it fails on a new top layout, the budgets are chosen again by the
rule above and the quadrant is signed off again.

Every port of both levels gets a port buffer at placement. They start at
``buf_1``, and repair resizes those whose load or path asks for more. The
top's output ports, whose paths cross the die to the west and south edges,
start at ``buf_4``. Delay cells (``clkdlybuf4s*``, ``dlygate4sd*``,
``dlymetal6s*``) are kept out of every step but hold repair. Release 1.0
buffered every partition port and every top input with the delay cell
``clkdlybuf4s15_1`` (0.626 ns at the slow corner), which ``buffer_ports``
takes as the kit's smallest buffer.

The quadrants' scan outputs cross the die from each quadrant's top edge to
the west edge, up to 1,900 um, within the 3.8 ns that the top's output
budget leaves after the quadrant's own clock-to-output (5.43 ns from its
clock pin on ``scan_out[38]``). Repair strung up to 13 buffers of mixed
sizes on such a path, and the fourth layout's first global route missed
by 0.126 ns on ``scan_out[38]``. So at the tree step every output port whose
driver lies over 500 um away loses the one-load buffers between them, its
port buffer aside, and gets a ``buf_8`` every 400 um along the trunk channel
and the west channel (``flow/top_port_chains.tcl``). The
top's constant pins (the RAMs' unused second port and write-mask pins), on
one tie cell for each value, get a tie cell of their own beside each pin at
placement, so that no tie net crosses the die.

Routed ECO
----------

Each level's routed database goes through timing and electrical ECO rounds
(``flow/eco.tcl``), each timed on the previous round's extraction at ss and
ff: two rounds in the partition and three at the top. A round edits only
where a check fails on that extraction or a slack lies under its margin,
and the last round fails when its own extraction still shows a slew or
capacitance violation or a slack under a margin, so the flow never hands a
database to sign-off that the ECO knows to be short.

.. list-table::
   :header-rows: 1

   * - setting
     - ``tdc_quadrant``
     - ``kaval_tdc``
   * - setup margin at ss (ns)
     - 0.05
     - 0.20
   * - hold margin at ff (ns)
     - 0.06
     - 0.07
   * - capacitance judged under its limit by
     - 3%
     - 0%
   * - data net cut above routed slew at ss (ns)
     - none
     - 0.70
   * - clock net refused above routed slew at ss (ns)
     - none
     - 0.75
   * - clock trunk slew at ss (ns)
     - none
     - 0.45
   * - constraints
     - functional and budget SDC
     - functional SDC

Each hold margin is the level's hold target plus the largest spread seen
between the ECO's last round and sign-off. The partition's target is
0.05 ns, and its ECO read 9 ps more than sign-off in release 1.2, all of it
on a ``scan_in`` path whose -0.10 ns minimum input delay only the budget SDC
gives. With the budget SDC read in the ECO, the two agreed within 1 ps on
that layout. The top's ECO and sign-off agreed within 2 ps, and its
0.07 ns keeps 20 ps above the 0.05 ns target for the nets that a round
changes, which are timed on estimates until the next round extracts them.
The capacitance margin is twice the 1.5% by which sign-off's extraction
exceeded the ECO's own on one partition pin of the spare-cell development
layout. A driver over its limit, with the margin, gets a buffer beside it,
because repair on a routed net resizes but does not buffer.

Sizes
-----

The plan estimated about 16,000 cells per quadrant and 13,000 at the top.
``RLS_ENGINES`` is set to the value in 1 to 3 that comes nearest 16,000 cells
per quadrant at the first synthesis, which is 1.

.. list-table::
   :header-rows: 1

   * - level
     - RLS_ENGINES
     - cells
     - cells without buffers and ties
     - flip-flops
   * - quadrant
     - 1
     - 23,666
     - 22,404
     - 4,699
   * - quadrant
     - 2
     - 37,079
     - 35,349
     - 7,498
   * - quadrant
     - 3
     - 50,938
     - 48,661
     - 10,360
   * - top
     - 
     - 11,254
     - 10,537
     - 5,397

One RLS engine costs about 13,000 cells, mostly its 19-step divider and five
multipliers, so the quadrant is 40% above its estimate even with one engine.
The synthesized design holds about 106,000 cells against the plan's 77,000, and
the partition row is 933 um tall instead of 750 um.

The quadrant's core (469,542 um2) was sized so that the synthesized cells of
release 1.1 with their scan twins and its taps filled 54% of it, and it filled
54.68% at placement. The partition is since synthesized with a Han-Carlson
carry lookahead in place of Kogge-Stone and an ABC script of more area
recovery, and its setup repair at placement keeps 0.3 ns. Its placement then
fills 53.60% (251,658 um2) with +0.354 ns setup at the slow corner. The
requirements accept at most 54%, so the floorplan check holds the placed
quadrant to 53 to 54%, where the lower edge catches a netlist that lost a
block of logic. The outline, die and pins are unchanged.

Spare cells
-----------

Both levels carry spare cells in their base layers, so that a later change
can be made in the contact layer (mcon) and the metals alone. A spare's open
output has no contact, so its first connection adds one. The spares come in groups of one fixed mix,
chosen for the gates that such changes most often need. The four-input
gates let a wide compare be built from few spares.

.. list-table::
   :header-rows: 1

   * - cell
     - count
     - inputs tied to
     - area (um2)
   * - ``inv_2``
     - 2
     - HI
     - 7.51
   * - ``nand2_1``
     - 2
     - HI
     - 7.51
   * - ``nor2_1``
     - 2
     - LO
     - 7.51
   * - ``nand4_1``
     - 2
     - HI
     - 12.51
   * - ``nor4_1``
     - 2
     - LO
     - 12.51
   * - ``a21oi_1``
     - 1
     - LO
     - 5.01
   * - ``o21ai_1``
     - 1
     - LO
     - 5.01
   * - ``mux2_1``
     - 1
     - LO
     - 11.26
   * - ``dfrtp_1``
     - 1
     - D to LO, RESET_B to HI, CLK on the region's clock
     - 25.02
   * - ``conb_1``
     - 1
     - the group's tie
     - 3.75
   * - group
     - 15
     -
     - 97.59

Each group has its own ``conb_1``, whose HI net takes 15 inputs and whose
LO net 22, below the flow's fanout bound of 24. A NAND4 tied to HI and a
NOR4 tied to LO each already hold their unused inputs at the value that a
partial compare needs. Every output is left open. The cells are named
``spare_<region>_<n>_<cell>_<k>``, the tie ``spare_<region>_<n>_tie`` and
its nets ``spare_<region>_<n>_hi`` and ``_lo``.

The groups are added after global placement and scan stitching, so no
chain takes a spare flip-flop, and are legalized with the rest. The gates,
the ties and the tie nets are ``dont_touch``, so that repair neither removes
nor resizes them. The flip-flops are not, because the tree builder stops at
a ``dont_touch`` sink (ODB-0370). Each takes the clock net of most
registers in its region, which in a gated region is the clock gate's output,
and is clocked by the tree like every other register. A spare flip-flop on
the free branch of ``clk`` would toggle at every edge, and the partition's
11 added 0.28 mW of clock power there (+3.4%). In the partition every
region's registers are mostly on a gated clock, and the RLS engine's spares
are on ``engine_clk``, where a change in the engine needs its flags. A tied spare flip-flop (named ``spare_*``,
every input but the clock on a tie cell, outputs open) is the only plain
flip-flop that the floorplan check and the scan shift run accept.

Count and regions
~~~~~~~~~~~~~~~~~

Each region gets one group for every 1,250 of its placed cells, rounded, and
at least one. Flat synthesis leaves the gates unnamed, so the cells are
counted by place. The core is cut into bins of 30 um, each bin belongs to
the hierarchy whose registers are most common in it, and every cell counts
to its bin's owner. A region that is a band of rows takes the cells in its
rows that no named region owns. A region's groups are set at the medians
of its cells, which are halved along the longer side until there is one
part for each group.

.. list-table::
   :header-rows: 1

   * - level
     - region
     - defined by
     - placed cells
     - groups
     - spare cells
     - area (um2)
   * - ``tdc_quadrant``
     - ``lane0``
     - registers ``g_lane[0].*``
     - 1,661
     - 1
     - 15
     - 97.6
   * - ``tdc_quadrant``
     - ``lane1``
     - registers ``g_lane[1].*``
     - 2,226
     - 2
     - 30
     - 195.2
   * - ``tdc_quadrant``
     - ``rls``
     - registers ``g_engine[0].*``
     - 9,951
     - 8
     - 120
     - 780.7
   * - ``kaval_tdc``
     - ``sequencer``
     - registers ``u_readout_sequencer.*`` and ``u_command_parser.*``
     - 224
     - 1
     - 15
     - 97.6
   * - ``kaval_tdc``
     - ``capture``
     - capture band, y 1,850.00 to 1,901.68 um
     - 1,907
     - 2
     - 30
     - 195.2
   * - ``kaval_tdc``
     - ``merger``
     - merger band, y 2.72 to 152.32 um
     - 9,748
     - 8
     - 120
     - 780.7

The counts are those of release 1.3 (commit 39bd5f1).
The partition holds 11 groups (165 cells, 1,073.5 um2), and so does the
top, where they bring placement to 77.76% of the core and leave the merger
band at 54.1%. The partition's placement must stay within the floorplan
check's window of 53 to 54%.
Without spares it filled 53.60% (see `Sizes`_), which leaves 0.40% of the
469,541.6 um2 core, or 1,878 um2, room for 19 groups at most. The 11 groups
of the rule bring it to 53.83% (252,737 um2), which leaves 0.17% for the
spread of repair between runs.

The RLS engine's 8 groups hold 16 each of ``inv_2``, ``nand2_1``,
``nor2_1``, ``nand4_1`` and ``nor4_1``, and 8 each of ``a21oi_1``,
``o21ai_1``, ``mux2_1`` and ``dfrtp_1``. A change there that compares a
24-bit register to two constants, keeps two flags and gates a valid can be
built from them. A compare puts the bits that must be 1 on NAND4s and those
that must be 0 on NOR4s, joins the NAND4 outputs in NOR4s and the NOR4
outputs in NAND4s, and ends in an inverter and a NOR2. With 12 ones and 12
zeros that is 4 NAND4, 4 NOR4, an inverter and a NOR2, 10 gates. A constant
of all ones takes 6 NAND4, 2 NOR4, a NAND2 and an inverter, also 10. The
two compares, two ``dfrtp_1`` for the flags (their resets moved from the tie
to the engine's reset) and one NAND2 or NOR2 on the valid come to 21 gates
and 2 flip-flops. Constants of all ones take 12 of the 16 NAND4s, and
constants of all zeros 12 of the 16 NOR4s.
