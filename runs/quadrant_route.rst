Quadrant clock tree and routing
===============================

``make route-quadrant`` at 4 threads, from the placed quadrant with its 8
stitched chains and port buffers. Timing is at ss_100C_1v60 for setup and
ff_n40C_1v95 for hold, both loaded in one session, with 5% derates and the
0.4/0.05 ns uncertainties of the SDC.

Clock root
----------

The first tree hung every sink on the tree builder's root buffer, which it
puts at the centre of the sinks, 670 um from the clock pin. The pin's driver
(``buf_2``, the partition's port driver) then charged 0.151 pF:

::

     2    0.151    1.140    0.855    0.855 ^ clk (in)
     2    0.023    0.092    0.625    1.480 ^ clkbuf_0_clk/X (sky130_fd_sc_hd__clkbuf_16)

A ``clkbuf_16`` placed beside the pin before the tree (``flow/clock_root.tcl``)
took the port's share to 0.077 ns. The register insertion, from the flow's
own clock report (``flow/clock_report.tcl``, placement parasitics):

.. list-table::
   :header-rows: 1

   * - tree
     - mean insertion at ss (ns)
     - late spread at ss (ns)
     - mean insertion at ff (ns)
   * - stock root
     - 3.638
     - 0.551
     - not measured
   * - root beside the pin
     - 3.088
     - 0.658
     - 1.205

The rest of the insertion is the clock gates and their trees. The engine
gate clocks 2,829 registers and the lane gate 940, and the tree builder
delays the lane branch and the free registers to match the engine branch.

Global routing at the input corner
----------------------------------

The 190 inputs enter on the top edge under the RAM channel of the top, and
their port buffers and input registers sit in the north-west corner. Global
routing failed there four times before it passed. Each run ended with
``[ERROR GRT-0116] Global routing finished with congestion``.

.. list-table::
   :header-rows: 1

   * - input window
     - cells below the window
     - layer adjustments met1 to met4
     - overflow (tracks)
   * - 80 um
     - free
     - 0.6, 0.45, 0.2, 0.15
     - 1,962 in the corner, x under 150 um, y over 800 um
   * - 120 um, met4 pins west of the first strap pair
     - at most 50% over 80 um
     - 0.6, 0.45, 0.2, 0.15
     - 157
   * - same, with lower adjustments in a region over the corner
     - at most 50% over 80 um
     - 0.6, 0.45, 0.2, 0.15 (0.3, 0.1, 0.1, 0.05 in the region)
     - worse, 216 congested cells; the region's edges got a capacity of 2
   * - 120 um
     - at most 40% over 120 um
     - 0.45, 0.35, 0.15, 0.1
     - 3
   * - 120 um
     - at most 40% over 120 um
     - 0.4, 0.3, 0.15, 0.1
     - 0

The region adjustment was dropped. The density limit is a partial blockage
that only global placement reads, since the legalizer took it as hard and
refused the taps under it (``DPL-0004 Placed in rows check failed (170)``),
so it is removed after global placement.

After global routing, repair on its parasitics and antenna repair (13 diodes,
one jumper):

::

    worst slack max -0.014
    worst slack min 0.029

The first detailed route stopped at once on a deprecated option
(``DRT-0509 -bottom_routing_layer is deprecated``). Routing was then split
into a global stage, saved as ``6_1_global_route.odb`` with its guides, and a
detailed stage that starts from it.
