Top clock trunk and balance
===========================

Trial runs of the top's clock stage (``flow/cts.tcl`` with
``flow/top_clock_trunk.tcl``) on a placed top, at 4 threads. Arrivals are the
late arrivals at ss_100C_1v60 with placement parasitics, from the flow's own
clock report (``flow/clock_report.tcl``) and the balance step's groups. A
partition counts with its registers' own mean insertion, 2.951 ns at ss from
the routed partition's report.

Partition views of the placed partition
---------------------------------------

The first trial used the partition's timing views written from its placed
database, before its tree. The partition branch buffer then took 3.243 ns:

::

    0.564    1.268 ^ clk_station_3/X (sky130_fd_sc_hd__clkbuf_16)
    3.243    4.511 ^ clk_quadrant_3/X (sky130_fd_sc_hd__clkbuf_8)

A view written without a tree puts the whole clock net behind the clock pin.
The trunk is therefore built only with the views of the routed partition,
whose clock pin is the input of its root buffer.

Stock tree builder below the drawn trunk
----------------------------------------

With the trunk drawn and no net list given, the tree builder buffered the
trunk and station nets again and balanced the partitions by the latency that
their views carry. The top's registers came out between 2.95 and 6.93 ns,
with a mean of 5.81 ns. This variant was dropped.

Listed branch nets
------------------

With only the branch nets and the gated nets listed, the trunk stayed as
drawn. Each listed net is a tree of its own, and none is balanced against
another:

.. list-table::
   :header-rows: 1

   * - group
     - sinks
     - mean arrival before balance (ns)
     - after balance (ns)
   * - capture gate (up branch of pitch 1)
     - 349
     - 5.064
     - 5.065
   * - FIFO entry gates (down branch of pitch 1)
     - 4,112
     - 4.743
     - 4.975
   * - free registers, up branch of pitch 0 (parser, sequencer)
     - 289
     - 3.519
     - 4.992
   * - free registers, down branches of pitches 0, 2, 3
     - 128 to 137
     - 2.886 to 2.944
     - 4.995 to 5.053
   * - RAM and front-end pins (up branches of pitches 0, 2, 3)
     - 2 or 3
     - 2.484 to 2.731
     - 4.995 to 5.037
   * - partitions, pin and own insertion
     - 1 each
     - 4.400 to 4.461
     - 5.039 to 5.097

The balance step (``flow/top_clock_balance.tcl``) puts ``clkbuf_4`` cells in
front of each group's load pin by rounds. The first round, on an estimate of
0.25 ns a buffer, stops at 60% of the deficit. The measured 0.215 ns a buffer
sets the second round. Two rounds placed 116 buffers. A first version that
placed the buffers at a macro's centre put 460 um of wire after each buffer in
front of a partition's pin and overshot by 0.7 ns; the buffers now stand
beside the load pin. A version with ``clkbuf_2`` overshot the partitions too.

After the balance and timing repair at both corners the trial top had a worst
setup slack of +0.065 ns and a worst hold slack of +0.065 ns, with 382 hold
buffers.
