Front-end timing
================

The front end's code window and select pins on the release 1.1 layout in the
build folder (its stage outputs match the build's recorded stage hashes),
with the early and late views of 0158e54 and the top constraints of 44ada63.

Hand-off and flat timing
------------------------

The hand-off's top constraints were written again with the front end's
unity derate, and flat timing ran on the hand-off with each corner's early
view read by ``read_liberty -min`` and its late view by ``-max``. Every
written file passed its port-slack check (376 ports within 0.5 ps), the
top's timing views came out byte-identical to the previous hand-off's, and
flat timing gave ``FLAT PASS`` in both modes at all three corners. The
constraints written from 44ada63 are byte-identical to those of 0158e54,
since the hand-off replaces all four derate lines on ``u_frontend``.

``make handoff`` itself was not run to the end. The build's stamps predate
the change of ``flow/common.tcl`` at a97894b, so ``make`` starts both levels'
flows again from synthesis, and make's ``-o`` is not passed to the wrapper's
inner ``make``. The hand-off pieces were therefore made by the rule's own
commands (six resolve and six check sessions of ``flow/handoff_sdc.tcl``,
three ``flow/abstract.tcl`` sessions, the copies and ``SHA256SUMS``), and
flat timing by its session targets and gathering step. The partition's
hand-off constraints were not written again, because the change touches no
line of its constraints. The interrupted ``make`` re-ran the partition's
stages up to detail route, and every stage output still matches the
recorded hashes.

Flat timing on the hand-off, func mode, worst slack in ns:

.. list-table::
   :header-rows: 1

   * - check
     - ss before
     - ss after
     - tt before
     - tt after
     - ff before
     - ff after
   * - code window setup
     - +2.695
     - +3.145
     - +5.158
     - +5.608
     - +6.143
     - +6.593
   * - code window hold
     - +0.470
     - +0.570
     - +0.619
     - +0.719
     - +0.689
     - +0.789
   * - row select setup
     - +7.530
     - +7.530
     - +9.172
     - +9.172
     - +9.798
     - +9.798
   * - row select hold
     - +1.320
     - +1.320
     - +0.487
     - +0.487
     - +0.193
     - +0.193

Before, the codes launched at 0.90 and 4.95 ns (late view and sign-off's
derate). After, they launch at 1.000 and 4.500 ns, the views' own edges.
The shift mode moves by the same 0.450 and 0.100 ns. ``make flat-timing-bad``
refused sign-off's derate added on top of the early view (code window hold
-0.230 ns, launch 0.200 ns), and ``make flat-timing-early-bad`` refused a
session with the late view in place of the early one::

   FAIL: the front end's codes launch at 4.500 ns early and 4.500 ns late, so its early view was not read with read_liberty -min

That target takes 6 s but needs the hand-off's netlist, so it stays out of
``ci``.

``make handoff-bad``, run with the final databases held as current by
``make -o``, refused top constraints with the front end's derate lines taken
out (``FAIL: no derate on u_frontend in ... to replace``) besides its
earlier cases.

Check derate at sign-off
------------------------

The cell delay derate on ``u_frontend`` leaves the select pins' setup and
hold checks at the views' 2.0 and 0.3 ns. The committed constraints of
44ada63 add a check derate of 1.10 each way. Flat timing with sign-off's
netlists and parasitics (``build/signoff/*/parasitics/``) and the committed
constraints, func mode, in ns:

.. list-table::
   :header-rows: 1

   * - check
     - without check derate
     - with check derate
   * - select setup, ss_100C_1v60
     - +7.530 (``pair[0]``)
     - +7.330
   * - select hold, ss_100C_1v60
     - +1.320 (``freeze``)
     - +1.290
   * - select setup, ff_n40C_1v95
     - +9.798 (``pair[0]``)
     - +9.598
   * - select hold, ff_n40C_1v95
     - +0.193 (``freeze``)
     - +0.163

The top's flow reads these constraints from placement on and was not run
with them, and sign-off was not run. The layout's select pins keep at
least +0.163 ns of hold at the fast corner with the margin.

The 0.9 ns internal latency of the views enters none of these paths. With
propagated clocks OpenSTA 3.1.0 times the select checks at the front end's
``clk`` pin and launches the codes from it. The derate therefore does not
scale that latency to 0.18 and 0.99 ns. With ideal clocks OpenSTA subtracts
0.9 ns, unscaled by the derate, as a macro clock tree delay.

Select paths
------------

Made by::

   make FLAT_SOURCE=signoff FLAT=build/flat_signoff \
     build/flat_signoff/session-func-ss_100C_1v60 build/flat_signoff/session-func-ff_n40C_1v95

from ``build/flat_signoff/<session>/frontend.txt``. The row select's worst
setup path at ss_100C_1v60:

.. code-block:: text

   Startpoint: frontend_pair[0]_reg
               (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_frontend (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: max

   Fanout      Cap     Slew    Delay     Time   Description
   ---------------------------------------------------------------------------------
                               0.000    0.000   clock clk (rise edge)
                               0.000    0.000   clock source latency
        1    0.009    0.091    0.067    0.067 ^ clk (in)
                      0.091    0.000    0.067 ^ clk_trunk_root/A (sky130_fd_sc_hd__clkbuf_16)
        6    0.392    0.600    0.594    0.661 ^ clk_trunk_root/X (sky130_fd_sc_hd__clkbuf_16)
                      0.613    0.075    0.736 ^ clk_station_1/A (sky130_fd_sc_hd__clkbuf_16)
        3    0.043    0.105    0.508    1.244 ^ clk_station_1/X (sky130_fd_sc_hd__clkbuf_16)
                      0.105    0.001    1.246 ^ clk_up_1/A (sky130_fd_sc_hd__clkbuf_16)
        3    0.316    0.488    0.517    1.763 ^ clk_up_1/X (sky130_fd_sc_hd__clkbuf_16)
                      0.501    0.067    1.829 ^ clk_balance_128753/A (sky130_fd_sc_hd__clkbuf_4)
        1    0.004    0.059    0.423    2.253 ^ clk_balance_128753/X (sky130_fd_sc_hd__clkbuf_4)
                      0.059    0.000    2.253 ^ clk_balance_138754/A (sky130_fd_sc_hd__clkbuf_4)
        1    0.005    0.059    0.227    2.480 ^ clk_balance_138754/X (sky130_fd_sc_hd__clkbuf_4)
                      0.059    0.000    2.480 ^ clk_balance_148755/A (sky130_fd_sc_hd__clkbuf_4)
        1    0.003    0.052    0.216    2.696 ^ clk_balance_148755/X (sky130_fd_sc_hd__clkbuf_4)
                      0.052    0.000    2.696 ^ clk_balance_158756/A (sky130_fd_sc_hd__clkbuf_4)
        1    0.004    0.054    0.215    2.911 ^ clk_balance_158756/X (sky130_fd_sc_hd__clkbuf_4)
                      0.054    0.000    2.911 ^ clk_balance_478788/A (sky130_fd_sc_hd__clkbuf_4)
        1    0.004    0.055    0.218    3.130 ^ clk_balance_478788/X (sky130_fd_sc_hd__clkbuf_4)
                      0.055    0.000    3.130 ^ clk_balance_488789/A (sky130_fd_sc_hd__clkbuf_4)
        1    0.004    0.053    0.216    3.346 ^ clk_balance_488789/X (sky130_fd_sc_hd__clkbuf_4)
                      0.053    0.000    3.346 ^ clk_balance_498790/A (sky130_fd_sc_hd__clkbuf_4)
        1    0.010    0.079    0.245    3.591 ^ clk_balance_498790/X (sky130_fd_sc_hd__clkbuf_4)
                      0.079    0.000    3.591 ^ clkbuf_regs_2_/A (sky130_fd_sc_hd__clkbuf_16)
        1    0.009    0.054    0.221    3.812 ^ clkbuf_regs_2_/X (sky130_fd_sc_hd__clkbuf_16)
                      0.054    0.000    3.813 ^ clkbuf_0_clknet_up_1_regs/A (sky130_fd_sc_hd__clkbuf_16)
        8    0.156    0.260    0.373    4.186 ^ clkbuf_0_clknet_up_1_regs/X (sky130_fd_sc_hd__clkbuf_16)
                      0.263    0.026    4.212 ^ clkbuf_3_6_0_clknet_up_1_regs/A (sky130_fd_sc_hd__clkbuf_16)
        2    0.034    0.087    0.344    4.556 ^ clkbuf_3_6_0_clknet_up_1_regs/X (sky130_fd_sc_hd__clkbuf_16)
                      0.087    0.002    4.558 ^ clk_leaf_894/A (sky130_fd_sc_hd__clkbuf_8)
        6    0.035    0.118    0.290    4.848 ^ clk_leaf_894/X (sky130_fd_sc_hd__clkbuf_8)
                      0.118    0.001    4.849 ^ frontend_pair[0]_reg/CLK (sky130_fd_sc_hd__sdfxtp_4)
        4    0.061    0.288    0.948    5.797 ^ frontend_pair[0]_reg/Q (sky130_fd_sc_hd__sdfxtp_4)
                      0.288    0.007    5.804 ^ hold9913/A (sky130_fd_sc_hd__dlygate4sd3_1)
        2    0.034    0.522    1.537    7.340 ^ hold9913/X (sky130_fd_sc_hd__dlygate4sd3_1)
                      0.522    0.008    7.348 ^ place6647/A (sky130_fd_sc_hd__buf_4)
        1    0.024    0.129    0.461    7.809 ^ place6647/X (sky130_fd_sc_hd__buf_4)
                      0.129    0.004    7.814 ^ u_frontend/pair[0] (readout_frontend)
                                        7.814   data arrival time

                              13.333   13.333   clock clk (rise edge)
                               0.000   13.333   clock source latency
        1    0.009    0.091    0.060   13.393 ^ clk (in)
                      0.091    0.000   13.393 ^ clk_trunk_root/A (sky130_fd_sc_hd__clkbuf_16)
        6    0.392    0.600    0.538   13.931 ^ clk_trunk_root/X (sky130_fd_sc_hd__clkbuf_16)
                      0.635    0.107   14.038 ^ clk_station_2/A (sky130_fd_sc_hd__clkbuf_16)
        3    0.042    0.103    0.466   14.503 ^ clk_station_2/X (sky130_fd_sc_hd__clkbuf_16)
                      0.103    0.001   14.505 ^ clk_up_2/A (sky130_fd_sc_hd__clkbuf_16)
        2    0.199    0.317    0.399   14.904 ^ clk_up_2/X (sky130_fd_sc_hd__clkbuf_16)
                      0.320    0.023   14.927 ^ clkbuf_0_clknet_up_2/A (sky130_fd_sc_hd__clkbuf_16)
        2    0.097    0.173    0.399   15.325 ^ clkbuf_0_clknet_up_2/X (sky130_fd_sc_hd__clkbuf_16)
                      0.173    0.006   15.331 ^ clkbuf_1_1__f_clknet_up_2/A (sky130_fd_sc_hd__clkbuf_16)
        3    0.057    0.117    0.296   15.628 ^ clkbuf_1_1__f_clknet_up_2/X (sky130_fd_sc_hd__clkbuf_16)
                      0.118    0.010   15.638 ^ clk_leaf_7/A (sky130_fd_sc_hd__clkbuf_4)
        1    0.006    0.064    0.237   15.874 ^ clk_leaf_7/X (sky130_fd_sc_hd__clkbuf_4)
                      0.064    0.000   15.875 ^ clk_balance_918832/A (sky130_fd_sc_hd__clkbuf_4)
        1    0.003    0.052    0.199   16.073 ^ clk_balance_918832/X (sky130_fd_sc_hd__clkbuf_4)
                      0.052    0.000   16.074 ^ clk_balance_928833/A (sky130_fd_sc_hd__clkbuf_4)
        1    0.004    0.054    0.195   16.269 ^ clk_balance_928833/X (sky130_fd_sc_hd__clkbuf_4)
                      0.054    0.000   16.269 ^ clk_balance_938834/A (sky130_fd_sc_hd__clkbuf_4)
        1    0.006    0.062    0.206   16.475 ^ clk_balance_938834/X (sky130_fd_sc_hd__clkbuf_4)
                      0.062    0.000   16.475 ^ clk_balance_948835/A (sky130_fd_sc_hd__clkbuf_4)
        1    0.004    0.054    0.199   16.674 ^ clk_balance_948835/X (sky130_fd_sc_hd__clkbuf_4)
                      0.054    0.000   16.675 ^ clk_balance_1248865/A (sky130_fd_sc_hd__clkbuf_4)
        1    0.005    0.059    0.202   16.877 ^ clk_balance_1248865/X (sky130_fd_sc_hd__clkbuf_4)
                      0.059    0.000   16.877 ^ clk_balance_1258866/A (sky130_fd_sc_hd__clkbuf_4)
        1    0.003    0.052    0.195   17.072 ^ clk_balance_1258866/X (sky130_fd_sc_hd__clkbuf_4)
                      0.052    0.000   17.072 ^ clk_balance_1268867/A (sky130_fd_sc_hd__clkbuf_4)
        1    0.003    0.049    0.189   17.262 ^ clk_balance_1268867/X (sky130_fd_sc_hd__clkbuf_4)
                      0.049    0.000   17.262 ^ clk_balance_1278868/A (sky130_fd_sc_hd__clkbuf_4)
        1    0.004    0.056    0.197   17.458 ^ clk_balance_1278868/X (sky130_fd_sc_hd__clkbuf_4)
                      0.056    0.000   17.459 ^ clk_balance_1288869/A (sky130_fd_sc_hd__clkbuf_4)
        1    0.010    0.078    0.222   17.681 ^ clk_balance_1288869/X (sky130_fd_sc_hd__clkbuf_4)
                      0.078    0.001   17.681 ^ u_frontend/clk (readout_frontend)
                              -0.400   17.281   clock uncertainty
                               0.063   17.344   clock reconvergence pessimism
                              -2.200   15.144   library setup time
                                       15.144   data required time
   ---------------------------------------------------------------------------------
                                       15.144   data required time
                                       -7.814   data arrival time
   ---------------------------------------------------------------------------------
                                        7.330   slack (MET)

The row select's worst hold path at ff_n40C_1v95 (``row[3]``, +0.172 ns).
The worst hold among all select pins is on ``freeze`` at +0.163 ns:

.. code-block:: text

   Startpoint: frontend_row[3]_reg (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_frontend (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: min

   Fanout      Cap     Slew    Delay     Time   Description
   ---------------------------------------------------------------------------------
                               0.000    0.000   clock clk (rise edge)
                               0.000    0.000   clock source latency
        1    0.009    0.040    0.025    0.025 ^ clk (in)
                      0.040    0.000    0.025 ^ clk_trunk_root/A (sky130_fd_sc_hd__clkbuf_16)
        6    0.339    0.268    0.210    0.235 ^ clk_trunk_root/X (sky130_fd_sc_hd__clkbuf_16)
                      0.278    0.039    0.274 ^ clk_station_1/A (sky130_fd_sc_hd__clkbuf_16)
        3    0.038    0.049    0.135    0.409 ^ clk_station_1/X (sky130_fd_sc_hd__clkbuf_16)
                      0.049    0.001    0.410 ^ clk_up_1/A (sky130_fd_sc_hd__clkbuf_16)
        3    0.274    0.218    0.184    0.594 ^ clk_up_1/X (sky130_fd_sc_hd__clkbuf_16)
                      0.226    0.031    0.625 ^ clk_balance_128753/A (sky130_fd_sc_hd__clkbuf_4)
        1    0.003    0.027    0.110    0.735 ^ clk_balance_128753/X (sky130_fd_sc_hd__clkbuf_4)
                      0.027    0.000    0.735 ^ clk_balance_138754/A (sky130_fd_sc_hd__clkbuf_4)
        1    0.005    0.024    0.072    0.807 ^ clk_balance_138754/X (sky130_fd_sc_hd__clkbuf_4)
                      0.024    0.000    0.808 ^ clk_balance_148755/A (sky130_fd_sc_hd__clkbuf_4)
        1    0.003    0.021    0.068    0.876 ^ clk_balance_148755/X (sky130_fd_sc_hd__clkbuf_4)
                      0.021    0.000    0.876 ^ clk_balance_158756/A (sky130_fd_sc_hd__clkbuf_4)
        1    0.003    0.021    0.068    0.944 ^ clk_balance_158756/X (sky130_fd_sc_hd__clkbuf_4)
                      0.021    0.000    0.944 ^ clk_balance_478788/A (sky130_fd_sc_hd__clkbuf_4)
        1    0.004    0.022    0.069    1.013 ^ clk_balance_478788/X (sky130_fd_sc_hd__clkbuf_4)
                      0.022    0.000    1.013 ^ clk_balance_488789/A (sky130_fd_sc_hd__clkbuf_4)
        1    0.003    0.021    0.068    1.081 ^ clk_balance_488789/X (sky130_fd_sc_hd__clkbuf_4)
                      0.021    0.000    1.081 ^ clk_balance_498790/A (sky130_fd_sc_hd__clkbuf_4)
        1    0.010    0.033    0.079    1.160 ^ clk_balance_498790/X (sky130_fd_sc_hd__clkbuf_4)
                      0.033    0.000    1.160 ^ clkbuf_regs_2_/A (sky130_fd_sc_hd__clkbuf_16)
        1    0.009    0.024    0.074    1.234 ^ clkbuf_regs_2_/X (sky130_fd_sc_hd__clkbuf_16)
                      0.024    0.000    1.234 ^ clkbuf_0_clknet_up_1_regs/A (sky130_fd_sc_hd__clkbuf_16)
        8    0.141    0.119    0.135    1.369 ^ clkbuf_0_clknet_up_1_regs/X (sky130_fd_sc_hd__clkbuf_16)
                      0.123    0.016    1.385 ^ clkbuf_3_0_0_clknet_up_1_regs/A (sky130_fd_sc_hd__clkbuf_16)
        2    0.016    0.030    0.101    1.486 ^ clkbuf_3_0_0_clknet_up_1_regs/X (sky130_fd_sc_hd__clkbuf_16)
                      0.030    0.001    1.487 ^ clk_leaf_131/A (sky130_fd_sc_hd__clkbuf_8)
        6    0.020    0.037    0.083    1.570 ^ clk_leaf_131/X (sky130_fd_sc_hd__clkbuf_8)
                      0.037    0.000    1.570 ^ frontend_row[3]_reg/CLK (sky130_fd_sc_hd__sdfxtp_4)
        4    0.014    0.032    0.218    1.788 v frontend_row[3]_reg/Q (sky130_fd_sc_hd__sdfxtp_4)
                      0.032    0.000    1.789 v hold9903/A (sky130_fd_sc_hd__dlygate4sd3_1)
        1    0.004    0.042    0.347    2.135 v hold9903/X (sky130_fd_sc_hd__dlygate4sd3_1)
                      0.042    0.000    2.135 v place6640/A (sky130_fd_sc_hd__buf_4)
        1    0.064    0.072    0.118    2.253 v place6640/X (sky130_fd_sc_hd__buf_4)
                      0.080    0.018    2.271 v u_frontend/row[3] (readout_frontend)
                                        2.271   data arrival time

                               0.000    0.000   clock clk (rise edge)
                               0.000    0.000   clock source latency
        1    0.009    0.040    0.027    0.027 ^ clk (in)
                      0.040    0.000    0.027 ^ clk_trunk_root/A (sky130_fd_sc_hd__clkbuf_16)
        6    0.339    0.268    0.232    0.259 ^ clk_trunk_root/X (sky130_fd_sc_hd__clkbuf_16)
                      0.295    0.069    0.328 ^ clk_station_2/A (sky130_fd_sc_hd__clkbuf_16)
        3    0.038    0.049    0.150    0.478 ^ clk_station_2/X (sky130_fd_sc_hd__clkbuf_16)
                      0.049    0.001    0.479 ^ clk_up_2/A (sky130_fd_sc_hd__clkbuf_16)
        2    0.178    0.148    0.176    0.654 ^ clk_up_2/X (sky130_fd_sc_hd__clkbuf_16)
                      0.150    0.014    0.669 ^ clkbuf_0_clknet_up_2/A (sky130_fd_sc_hd__clkbuf_16)
        2    0.087    0.080    0.157    0.826 ^ clkbuf_0_clknet_up_2/X (sky130_fd_sc_hd__clkbuf_16)
                      0.080    0.005    0.830 ^ clkbuf_1_1__f_clknet_up_2/A (sky130_fd_sc_hd__clkbuf_16)
        3    0.049    0.052    0.119    0.949 ^ clkbuf_1_1__f_clknet_up_2/X (sky130_fd_sc_hd__clkbuf_16)
                      0.053    0.006    0.956 ^ clk_leaf_7/A (sky130_fd_sc_hd__clkbuf_4)
        1    0.006    0.025    0.090    1.045 ^ clk_leaf_7/X (sky130_fd_sc_hd__clkbuf_4)
                      0.025    0.000    1.046 ^ clk_balance_918832/A (sky130_fd_sc_hd__clkbuf_4)
        1    0.003    0.021    0.076    1.122 ^ clk_balance_918832/X (sky130_fd_sc_hd__clkbuf_4)
                      0.021    0.000    1.122 ^ clk_balance_928833/A (sky130_fd_sc_hd__clkbuf_4)
        1    0.004    0.022    0.075    1.197 ^ clk_balance_928833/X (sky130_fd_sc_hd__clkbuf_4)
                      0.022    0.000    1.197 ^ clk_balance_938834/A (sky130_fd_sc_hd__clkbuf_4)
        1    0.005    0.025    0.080    1.277 ^ clk_balance_938834/X (sky130_fd_sc_hd__clkbuf_4)
                      0.025    0.000    1.277 ^ clk_balance_948835/A (sky130_fd_sc_hd__clkbuf_4)
        1    0.004    0.022    0.077    1.354 ^ clk_balance_948835/X (sky130_fd_sc_hd__clkbuf_4)
                      0.022    0.000    1.354 ^ clk_balance_1248865/A (sky130_fd_sc_hd__clkbuf_4)
        1    0.005    0.023    0.078    1.432 ^ clk_balance_1248865/X (sky130_fd_sc_hd__clkbuf_4)
                      0.023    0.000    1.432 ^ clk_balance_1258866/A (sky130_fd_sc_hd__clkbuf_4)
        1    0.003    0.021    0.075    1.507 ^ clk_balance_1258866/X (sky130_fd_sc_hd__clkbuf_4)
                      0.021    0.000    1.507 ^ clk_balance_1268867/A (sky130_fd_sc_hd__clkbuf_4)
        1    0.003    0.020    0.073    1.580 ^ clk_balance_1268867/X (sky130_fd_sc_hd__clkbuf_4)
                      0.020    0.000    1.580 ^ clk_balance_1278868/A (sky130_fd_sc_hd__clkbuf_4)
        1    0.004    0.022    0.076    1.656 ^ clk_balance_1278868/X (sky130_fd_sc_hd__clkbuf_4)
                      0.022    0.000    1.656 ^ clk_balance_1288869/A (sky130_fd_sc_hd__clkbuf_4)
        1    0.009    0.032    0.087    1.743 ^ clk_balance_1288869/X (sky130_fd_sc_hd__clkbuf_4)
                      0.032    0.000    1.743 ^ u_frontend/clk (readout_frontend)
                               0.050    1.793   clock uncertainty
                              -0.025    1.769   clock reconvergence pessimism
                               0.330    2.099   library hold time
                                        2.099   data required time
   ---------------------------------------------------------------------------------
                                        2.099   data required time
                                       -2.271   data arrival time
   ---------------------------------------------------------------------------------
                                        0.172   slack (MET)
