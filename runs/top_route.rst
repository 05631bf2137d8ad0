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
