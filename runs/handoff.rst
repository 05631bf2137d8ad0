Hand-off views
==============

``make handoff`` and ``make flat-timing`` on the top's fifth layout (the
databases signed off with the flow at 42992d9) and both levels' sign-off
runs of it, with the hand-off flow of commit 20bcb43. The build folder held
copies of those databases, and its stamps were written and dated so that
``make`` took the final stages as current; no flow stage ran. The partition's
budget file does not exist yet, so its functional constraints were resolved
with a stand-in budget file kept out of the repository; everything else is
as committed.

Mean arrival and the port delays
--------------------------------

After the tree, ``at_mean_arrival clk`` gives ``-clock clk -reference_pin``
on one register's clock pin, chosen at each corner. In a session on the
level's database (macros by their Liberty, as sign-off times it) the
hand-off names the same registers as sign-off's own timing did at every
corner:

.. list-table::
   :header-rows: 1

   * - level
     - corner
     - reference register
     - early (ns)
     - late (ns)
   * - kaval_tdc
     - ss_100C_1v60
     - ``u_stamp_merger.fifo_entry[4072]_reg``
     - 4.5936
     - 5.0772
   * - kaval_tdc
     - tt_025C_1v80
     - ``u_stamp_merger.fifo_entry[1742]_reg``
     - 2.5372
     - 2.8042
   * - kaval_tdc
     - ff_n40C_1v95
     - ``u_stamp_merger.fifo_entry[279]_reg``
     - 1.6601
     - 1.8348
   * - tdc_quadrant
     - ss_100C_1v60
     - ``g_engine[0].u_engine.denominator_covariance[16]_reg``
     - 2.8055
     - 3.1009
   * - tdc_quadrant
     - tt_025C_1v80
     - ``g_engine[0].u_engine.u_divider.g_step[2].g_carry.divisor_copy[12]_reg``
     - 1.5728
     - 1.7384
   * - tdc_quadrant
     - ff_n40C_1v95
     - ``g_engine[0].u_engine.u_divider.g_step[3].g_carry.remainder[16]_reg``
     - 1.0569
     - 1.1682

The modes share the registers and arrivals. A path report on the top at ss
shows how the timer applies the pin: ``cmd_data[3]`` launches its ``-max``
delay of 6.0 ns at 5.0772 ns and its ``-min`` delay at 4.5936 ns, the
required time at ``ts_data[5]`` counts from 5.0772 ns for setup and from
4.5936 ns for hold, and no reconvergence pessimism is credited. So the
hand-off writes, for example, ``set_input_delay -clock clk -max 11.0772`` and
``set_output_delay -clock clk -min -4.5936`` at ss.

Each of the twelve files was timed in a second session against the port
slacks under the committed constraints: all 376 ports of the top and all
262 of the partition agreed within 0.5 ps. ``make handoff-bad`` showed the
check refusing the top's ss file timed at ff (752 port slacks differ), the
GDS check refusing a GDS whose RAM cell was emptied, and the rule refusing
a partition without its budget file.

Parasitics
----------

The flow's own extraction and sign-off's were compared net by net. Both
hold the same nets with equal total capacitance, and sign-off's has more
resistance on every net, from its via resistances:

.. list-table::
   :header-rows: 1

   * - file
     - nets
     - capacitance (pF)
     - resistance, flow (ohm)
     - resistance, sign-off (ohm)
   * - top, ss_100C_1v60
     - 18,798
     - 354.045
     - 3,349,732
     - 3,371,054
   * - partition, ff_n40C_1v95
     - 24,495
     - 121.319
     - 1,962,936
     - 1,975,868

The largest differences are on clock nets (``clknet_2_3_0_clknet_up_0_regs``
at the top, 438.8 ohm in the flow's file and 506.3 ohm in sign-off's). On
flat slack the two moved no figure by more than 7 ps (table below), with
sign-off's the more pessimistic. The hand-off takes sign-off's, since
sign-off's figures rest on it, it carries the kit's via resistances and it
covers every corner at both levels (the flow extracts the top at ss and ff
only).

Flat timing
-----------

Worst slack in func mode, in ns. The first column is the run on the old
inputs (sign-off runs' netlists and parasitics, committed constraints).

.. list-table::
   :header-rows: 1

   * - figure
     - old inputs
     - hand-off netlist, old constraints
     - flow's parasitics, hand-off constraints
     - hand-off folder
     - sign-off
   * - setup, ss
     - +0.344
     - +0.344
     - +0.200
     - +0.201
     - +0.201
   * - hold, ss
     - +0.299
     - +0.299
     - +0.306
     - +0.305
     - +0.305
   * - setup, ff
     - +4.473
     - +4.473
     - +4.491
     - +4.489
     - +4.396
   * - hold, ff
     - +0.050
     - +0.050
     - +0.051
     - +0.050
     - +0.050
   * - code window hold, ss
     - +0.361
     - +0.361
     - +0.368
     - +0.361
     - 
   * - select hold, ff
     - +0.217
     - +0.217
     - +0.218
     - +0.217
     - 

All runs ended FLAT PASS; shift mode kept +16.382 ns of setup at ss and
+0.050 ns of hold at ff. The hand-off netlist times exactly as the sign-off
runs' netlists do, and the change comes from the constraints alone. On the
old inputs the helper runs in a session without the layout database, so it
cannot tell the macros apart and ranks every register of the flat design,
the 18,796 partition registers among them. It chose
``u_quadrant_3/g_lane[0].u_lane.u_gain_multiplier.sum_row[16]_reg`` at ss,
reached 4.934 ns late, against 5.077 ns for the top's own reference
register, so the top's inputs launched 0.143 ns early:

::

    old:      4.934 ^ u_quadrant_3/g_lane[0].u_lane.u_gain_multiplier.sum_row[16]_reg/CLK
              6.000   10.934 v input external delay
    hand-off: 11.077  11.077 v input external delay

That is the whole gap between +0.344 ns and sign-off's +0.201 ns on the same
endpoint (``ts_ready`` to the clock gate of ``u_stamp_merger.gen_entry[15]``).
At ff the old reference was ``u_quadrant_3/u_period_table.theta[252]_reg``
at 1.818 ns against 1.835 ns, which is the 0.016 ns on ``scan_out[38]``.
That endpoint is also sign-off's worst at ff, +4.396 ns, but its path starts
in ``u_quadrant_3``, which flat timing follows through the partition's
netlist and sign-off through its timing view; the remaining 0.093 ns lies
there and was not looked into. The budgets count from the top's own
registers (Partition port budgets in the specification), so the hand-off
figures are the right ones.

Times
-----

On a clean hand-off folder, one session at a time at 4 threads:

.. list-table::
   :header-rows: 1

   * - step
     - time
   * - GDS check and copy
     - 2 s
   * - netlist and its link
     - 4 s
   * - top abstract
     - 4 s
   * - SPEF copies (six files, with the database comparison)
     - under 1 s each
   * - constraints, each level, mode and corner: resolution, then check
     - 13 to 19 s, then 7 to 10 s
   * - top timing view, each corner
     - 7 to 8 s
   * - whole ``make handoff``
     - 306 s
   * - ``make flat-timing`` (four sessions side by side)
     - 39 s
   * - ``make flat-timing-bad``
     - 53 s
   * - ``make handoff-bad``
     - 17 s

Not checked
-----------

The partition's functional constraints were checked only with the stand-in
budget file. The hand-off GDS is a copy of the signed-off one and was not
run through DRC or LVS again, and neither the top's timing models nor the
tt constraints were timed against the flat design (flat timing runs at ss
and ff). The partition's views were characterized on the flow's own
extraction, as signed off, where the top's views use sign-off's.
