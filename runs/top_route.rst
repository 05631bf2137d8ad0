Top routing
===========

``make route-top``: the placed top, its trunk, tree and balance
(``runs/top_clock.rst``), then global routing at 8 threads with the layer
adjustments 0.4, 0.3, 0.15, 0.1 and 0.1 on met1 to met5.

Trunk channel of 26.4 um
------------------------

After the tree and repair at both corners the top had a worst setup slack of
+0.082 ns and a worst hold slack of +0.073 ns. Global routing then failed:

::

    [ERROR GRT-0116] Global routing finished with congestion.

The congestion report held 6,362 cells with 6,500 tracks of overflow, 4,886
of them horizontal. By band: 4,222 cells in the RAM row, 1,532 over the
partitions, 485 in the capture band and 123 in the trunk channel. Over the
RAMs and the partitions only met5 is free, and its capacity there is 0 to 3
tracks a cell next to the grid's straps. Apart from repair buffers' nets,
the nets named most often in the overflowed cells were these:

.. list-table::
   :header-rows: 1

   * - nets
     - cells
   * - ``cal_data``
     - 155
   * - ``cfg_init_covariance``, ``cfg_init_period``, ``cfg_ref_delay``, ``cfg_lambda``
     - 177
   * - ``ram_write_data``, ``ram_address``
     - 100
   * - ``frontend_code``, ``code_data``
     - 119
   * - the clock trunk and the up branches of pitches 0 and 1
     - 250

These are the buses that run east to west: the static configuration from the
register file to all four partitions, the parser's write data to all four
RAMs, and the partition scan chains from the west edge. The trunk channel
under the RAMs, 26.4 um tall, was the only place where they could run below
met5. It was widened to 81.6 um, which gives about three times the horizontal
tracks there, and the die grew from 2,012.80 to 2,069.92 um in height.

Trunk channel of 81.6 um
------------------------

After the top was placed again on the widened floorplan (setup +1.476 ns,
hold +0.051 ns, 78.72% of the core with the macros), the trunk and the
balance step (127 buffers, groups between 5.10 and 5.27 ns at ss) left a
worst setup slack of +0.040 ns and a worst hold slack of +0.068 ns. Global
routing then finished with no overflow. On its parasitics the worst slacks
were -0.134 ns (setup) and -0.280 ns (hold) before repair, and +0.065 ns
and +0.080 ns after repair with 236 hold buffers.

The first attempt repaired antennas at that stage as the partition does. It
found 703 nets, inserted 1,176 diodes and 547 jumpers, and the incremental
route then stopped:

::

    [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

At the top, antennas are now left to the stage after detailed routing, which
sees the real wires. Detailed routing took 1,143 s at 8 threads and ended
with no violation, and left 405 antenna nets (466 pins). The antenna stage's
first round inserted 2,839 diodes, and its incremental route came down from
9,810 violations to none. The second round left 5 nets and the third 2, each
round's route ending with no violation, and the stage then failed as it
must:

::

    antenna round 1: 405 nets
    antenna round 2: 19 nets
    antenna round 3: 5 nets
    FAIL: 2 nets still break the antenna rules, see build/kaval_tdc/reports/antenna.rpt

The two nets left are clock leaf nets of two FIFO entries
(``clknet_leaf_10_u_stamp_merger.gen_entry[11].entry_clk`` and
``clknet_leaf_8_u_stamp_merger.gen_entry[9].entry_clk``), long leaf wires in
the merger band. Each round takes the fillers out and puts them back, so its incremental
route works over the whole die (2,797 violations at the start of the second
round) and took 10 to 15 minutes. The top therefore has no final database,
GDS or sign-off run in this pass. The next pass repairs the top's antennas
at global routing with diodes only (no jumpers), which kept the incremental
route clear of the overflow that the jumpers caused, and gives the stage
after detailed routing more rounds.

Flat timing on the routed top
-----------------------------

``make flat-timing`` (``scripts/flat_timing.tcl``, one corner a session) was
run on the top's detailed-route database (before the antenna stage), with its
own extraction, and on the final partition at its four instance paths. The
top's SDC was read with the tree built, so the port budgets count from the
mean arrival over every register of both levels.

.. list-table::
   :header-rows: 1

   * - item
     - ss_100C_1v60
     - ff_n40C_1v95
   * - setup, func (ns)
     - +0.114
     - +4.100
   * - hold, func (ns)
     - +0.017
     - -0.029 (one endpoint)
   * - front-end codes, setup (ns)
     - +3.491
     - 
   * - front-end codes, hold (ns)
     - +3.376
     - +0.544
   * - front-end select pins, setup (ns)
     - +7.026
     - 
   * - front-end select pins, hold (ns)
     - +1.716
     - +0.336
   * - mean clock arrival, top registers (ns)
     - 5.434
     - 1.978
   * - mean clock arrival, partition registers (ns)
     - 5.299
     - 1.951
   * - front end's clock pin (ns)
     - 5.112
     - 1.842

The front-end interface is met at both corners in both modes, with its codes
taken at 1.0 and 4.5 ns at each corner as well. The one hold miss runs from
the input port ``cmd_data[25]`` to ``calibration_data[25]_reg``. Its input
delay counts from the mean arrival over both levels' registers, which differs
from the top's own mean that sign-off of the top alone uses. The run ends
``FLAT FAIL`` on it. The top's sign-off run was not made in this pass.
