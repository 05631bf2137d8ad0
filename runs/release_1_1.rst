Release 1.1 builds
==================

Release 1.1 is commit a30bf75. Two fresh clones of it, each with an empty
build folder, ran side by side from 06:35 UTC::

    make signoff SIGNOFF_ARGS="-j 4"
    make handoff
    make stage-hashes
    make figures

.. list-table::
   :header-rows: 1

   * - step
     - build A
     - build B
   * - partition flow, clone to GDS
     - 06:35:26 to 07:07:27 UTC (32.0 min; its stages' logs sum to 2,022 s)
     - 06:35:26 to 07:07:27 UTC (32.0 min; 2,023 s)
   * - partition sign-off (``-j 4``)
     - 6.5 min, SIGNOFF PASS, 29 passed
     - 7.3 min, SIGNOFF PASS, 29 passed
   * - top flow, to GDS
     - to 08:04:49 UTC (50.7 min; 3,035 s)
     - to 08:05:22 UTC (50.5 min; 3,019 s)
   * - top sign-off (``-j 4``)
     - 10.8 min, SIGNOFF PASS, 31 passed
     - 10.7 min, SIGNOFF PASS, 31 passed
   * - own checks
     - every one passed
     - every one passed
   * - ``make signoff``
     - 6,452 s, rc 0, "make signoff: every step passed"
     - 6,479 s, rc 0, "make signoff: every step passed"
   * - ``make handoff``
     - 128 s, rc 0, 32 files
     - 128 s, rc 0, 32 files
   * - ``make stage-hashes``, ``make figures``
     - rc 0, rc 0 (72 s)
     - rc 0, rc 0 (71 s)

Figures of both builds (equal in both; sign-off's ``report.json`` and the
own checks' summaries):

.. list-table::
   :header-rows: 1

   * - figure
     - partition ``tdc_quadrant``
     - top ``kaval_tdc``
   * - setup at ss / hold at ff (ns)
     - +0.477 / +0.058
     - +0.247 / +0.071
   * - placed cells
     - 25,160
     - 19,114
   * - clock slew at tt (ps)
     - 97.5
     - 106.2
   * - static IR, worst (% of 1.8 V)
     - 0.014
     - 0.595
   * - power at tt (mW)
     - 9.391
     - 126.699
   * - mutants, all / control (%)
     - 100 (30 of 30) / 90 (18 of 20)
     - 96.7 (29 of 30) / 95 (19 of 20)
   * - flat timing (``make flat-timing``)
     - 
     - setup +0.151 ns (ss), hold +0.058 ns (ff), FLAT PASS
   * - IR summed over the levels (``make ir-levels``)
     - 
     - VPWR 0.609%, VGND 0.598%
   * - front end's supply pins (``make frontend-ir``)
     - 
     - VPWR 0.595%, VGND 0.584%

The two builds' ``build/stage_hashes.txt`` are byte-identical: every stage's
result of both levels, both GDS and every file of the hand-off folder have
the same SHA-256 in both.

The layout pictures ``runs/kaval_tdc_layout.png`` and
``runs/tdc_quadrant_route.png`` are drawn by ``flow/place_picture.py``
from build A's ``6_final.odb`` of each level (the partition's picture is
unchanged from the trial build's).

A first pair of release builds, of commit 0351caa, ran the same way from
04:35 UTC. Both signed the partition off (SIGNOFF PASS, 29 passed) and gave
the same SHA-256 at every stage of both levels, but the top's sign-off failed
its ``record`` check alone (``fail power_mw: 126.7, recorded as 153.79``),
since that commit had taken the front end's second count out of the power
(below) and the record still held the trial build's figure. Its own checks,
``make handoff``, ``make stage-hashes`` and ``make figures`` passed. The
record was renewed from the first of those builds (``signoff run
signoff/kaval_tdc.toml --only slack,placement,routing --record``, ``--only
power --record``, and ``signoff run signoff/tdc_quadrant.toml --only
slack,power,placement,routing --record``), which is commit a30bf75 together
with text in the specification and the integration notes; nothing that the
flow reads changed.

Rebuilds that repeat
--------------------

A clean rebuild of release 1.0 from its flow signed off with a top that was
not the released one (+0.038 ns of setup against +0.113 ns), and its
balance buffer ``clk_balance_1209520`` came out mirrored (R180). Release
1.0's record held no hash of the stage databases, so the stage where that
rebuild parted could not be found from the records. The tree step was the
known suspect: like the top's placement before it was split, it ended on
``optimize_mirroring``, which visits nets of equal size in the order of
their addresses in the session that built them.

Every step that ends on ``optimize_mirroring`` now mirrors in a session of
its own that reads the step's saved database: the partition's placement
(``4_2_legal.odb``) and tree (``5_1_tree.odb``), and the top's placement
(``4_2_legal.odb``) and tree (``5_1_tree.odb``). ``make stage-hashes`` lists
the SHA-256 of every stage's result of both levels and of every file of the
hand-off folder.

Two trial builds of the same flow (commits bb9bcdc to e9b76d6, pulled into
both clones at the same points) ran side by side, and each stage's result
was compared between them. Nothing differed:

.. list-table::
   :header-rows: 1

   * - level
     - stage results compared
     - differed
   * - partition
     - ``1_synth.v``, ``2_floorplan.odb``, ``3_pdn.odb``, ``4_1_global.odb``,
       ``4_2_legal.odb``, ``4_place.odb``, ``5_1_tree.odb``, ``5_cts.odb``,
       ``6_1_global_route.odb``, ``6_2_route.odb``, ``6_3_antenna.odb``,
       ``6_4_eco.odb``, ``6_final.odb``
     - none
   * - top
     - ``1_synth.v``, ``2_floorplan.odb``, ``3_pdn.odb``, ``4_2_legal.odb``,
       ``4_place.odb``, ``5_1_tree.odb``, ``5_cts.odb``,
       ``6_1_global_route.odb``, ``6_2_route.odb``, ``6_3_antenna.odb``,
       ``6_4_eco.odb``, ``6_5_eco.odb``, ``6_final.odb``
     - none

In the same builds some stages ran twice from one input: the partition's ECO
rounds ran again in one clone after a timestamp change, and its abstract and
timing views in the other, and each gave the same file as before. The
GDS and the hand-off folder were not compared between the trial builds,
since their hand-off parasitics carried the extraction's date. They now
carry the commit's date in its place.

The release builds give the trial builds' partition (the same SHA-256 of
``6_final.odb``, f518fa5f..., and of its GDS, 4ad838f3...) and the trial's
top placement (``4_place.odb``, df5021b4...); the hashes of the trial's other
stages were not kept. The top's ECO now repairs hold to a wider margin
(below), so its result differs from the trial's.

SHA-256 of each stage's result and of the hand-off folder, equal in both
release builds (``make stage-hashes``, ``build/stage_hashes.txt``)::

    6967cbac0755ca4aa2f64c0be5f49bee49b86b582a75aa0de8918a0ee426bae8  tdc_quadrant/4_1_global.odb
    c6d0d1c7caf25c99e1e5c6f0cc3bf61f1e9ef400dd6ed5d10f1b4f983bf9ee54  tdc_quadrant/1_synth.v
    9c94dd7a28ccd24ff4530126064d1a38cff9dd8d3a2ad0c8e1a247b19fb6e436  tdc_quadrant/2_1_floorplan.odb
    dcce54eecda3a13de889ce0e2c6f431fb4c8aa8d2b4fb2a08b1ce1e52887a09f  tdc_quadrant/2_floorplan.odb
    cad508b357aef7b00c67943d2dcda1f07d02818969442cd9140319d3bbc7d8d3  tdc_quadrant/3_pdn.odb
    0a06ebdfc3406318ea93879280a256e36b019c30b92d6bdf6fff7b65f1cfa33f  tdc_quadrant/4_2_legal.odb
    790e50e223ae1e14241319f30c5b24570c5403456b00a91deae4f7783bb95077  tdc_quadrant/4_place.odb
    02ac99b129a935d06ad8505a91aa954718a7ff3314c1f0f6dcee36bceba67d0c  tdc_quadrant/5_1_tree.odb
    f11700e90b878d972be254d6bf927e839ac1d4e2cba4327a0a21cf33ea96c037  tdc_quadrant/5_cts.odb
    333d8e4dc688979a08a9e63d9121947b86747d60a54ac741bcc45b00877419b4  tdc_quadrant/6_1_global_route.odb
    78bf1f56148472188a82a547dcaf9e218269231d1ffa1eeb769ffb7a947fc641  tdc_quadrant/6_2_route.odb
    4dd7e591c538d84f7d3195802e56781bc5727e3ea9608a36b37b3dd80a53d950  tdc_quadrant/6_3_antenna.odb
    f518fa5f7ea4a17bb154a4be13ae7a721765999885fc890c0e1b562e44c07551  tdc_quadrant/6_4_eco.odb
    f518fa5f7ea4a17bb154a4be13ae7a721765999885fc890c0e1b562e44c07551  tdc_quadrant/6_final.odb
    4ad838f35815738945e2f1c7e247f30b322227313ef9b2685b883e428d90a457  tdc_quadrant/6_final.gds
    8d7204e56ce7fbd129001804f8af9fc65e125d097907ef797576aab6f7a8c24b  kaval_tdc/1_synth.v
    fe7d76b4a55e09b59512a4ddd63e766ddc353e2d360dec4dcbd9976c40fe2204  kaval_tdc/2_1_floorplan.odb
    458aac973c1b040860ddcaf588d7f783a84252ace90e2c9fd9a32fcd3a7a0d9a  kaval_tdc/2_floorplan.odb
    ac26cbb435eca4c74938c2723d0c757c08cf3b6a24e49d446d9124c6516c597c  kaval_tdc/3_pdn.odb
    7193f4c211ca200f8f02f10a5928d9466f7491a49d29ce48a319eacdd94fd7e4  kaval_tdc/4_2_legal.odb
    df5021b44c555ded270eca16376bf8e4fc91d135d52b3db03403ff489f51ff4c  kaval_tdc/4_place.odb
    e4390e4cb19a1732598d10e279193d7b32f5106c42af84d2b5d24f608c4df154  kaval_tdc/5_1_tree.odb
    f8523e5de7501eb05f9b533db9874b183428fe52989bdc4e0ffbb77625ab111c  kaval_tdc/5_cts.odb
    9c041a5654ff390f5f234b3899dd5194b5f28f812e84517d2918feee9a23d2e5  kaval_tdc/6_1_global_route.odb
    772e7acafee514ca16efe08b3f44063ab9a11f093aa025ef9050abad7a146332  kaval_tdc/6_2_route.odb
    a5111739579e40f71162d0213cb157c210d8c721a9a57afd21c4d6acb757761a  kaval_tdc/6_3_antenna.odb
    b0745713f683068893ef8c21cf36380eb5a5c685aa4b00af937837a402b9eab0  kaval_tdc/6_4_eco.odb
    28b3f05cfae1b0fbdb542a3db5d0c519ce032ae1b2890928490d387d52c67fa8  kaval_tdc/6_final.odb
    a9db06270cf7717ed4ddc1bf5e58f602578c3e9e24f1b5e3289fd66ba0921d51  kaval_tdc/6_final.gds
    28b3f05cfae1b0fbdb542a3db5d0c519ce032ae1b2890928490d387d52c67fa8  kaval_tdc/6_5_eco.odb
    9a34a7a244e1b0d5e8dfe912dc9bd9d09bfddba6bad4e37dc5610f16cffd0999  handoff/SHA256SUMS
    62852697e15e705550e907859a5fd878389384b33a9e4867ecead05a9b4518aa  handoff/kaval_tdc.func.ff_n40C_1v95.sdc
    00759bbcc634bedd3245fd28bcce376f4172cb45d624dae2e5a9cfabf40b113b  handoff/kaval_tdc.func.ss_100C_1v60.sdc
    57e18e3e9098f68b5accb727c4ff889f406a9f32d774c4ec28b79fb487ee298f  handoff/kaval_tdc.func.tt_025C_1v80.sdc
    a9db06270cf7717ed4ddc1bf5e58f602578c3e9e24f1b5e3289fd66ba0921d51  handoff/kaval_tdc.gds
    a78b3585b7deacb5adb14a4e0043786d8250810a399d4b8fa8b96e305fc9f9bb  handoff/kaval_tdc.lef
    79b72d37ea885cda16777910f4f3d486e7804945e2fb456dcfeb56a0b22e6a7e  handoff/kaval_tdc.shift.ff_n40C_1v95.sdc
    3d5c741f017df63a520d9d2c4dc65b3927eba8e79559aa925b67384faa0e640d  handoff/kaval_tdc.shift.ss_100C_1v60.sdc
    05522a86241a4b9237a7827754ca441f1b224dde9d0e8f11bb65f48b28b898b5  handoff/kaval_tdc.shift.tt_025C_1v80.sdc
    17b98875a33b2c7a8b141e998a3ca0ddeaee3bd7c5efbfa8d8918b8b41ecc68c  handoff/kaval_tdc.v
    0eb2909c061909f61b831cb2ca3945cbe89926cf2cbd2c16fe29d050a1d4aba8  handoff/kaval_tdc_ff_n40C_1v95.lib
    a6ce99a7a68115f506bcdfd2896a77e867d9d1c63cbd908cb5b5bd044d7bfbe9  handoff/kaval_tdc_ff_n40C_1v95.spef
    9ccc0898f99ec6871ae2ba5836006e2a310c93974bf41994913c979a83786a6b  handoff/kaval_tdc_ss_100C_1v60.lib
    ed82b00b91cfefe2a84348051423a3351b7f42cfeb91869808ca576aa0d94b73  handoff/kaval_tdc_ss_100C_1v60.spef
    6218ef4bf3c5a657b0a70dd5f9eb9912f3c3a5adb01c64753a24fdfb7aab55e7  handoff/kaval_tdc_tt_025C_1v80.lib
    03f799123ec639ebe0be978d2c72dac1784035ef56208db38bed1e41db652e55  handoff/kaval_tdc_tt_025C_1v80.spef
    2a20f1a2f116e20b88be6867c5037ae2db464fbc547c19f91e67de9bbfb20998  handoff/readout_frontend.lef
    75f0eb91ca9d14429383f2a73e2773eac3f15dd802254069d3bce5677c8877fa  handoff/readout_frontend_ff_n40C_1v95.lib
    5ce484e278bff9032b4af299303382a7ecf53d87279c587a81b531780ea4a93d  handoff/readout_frontend_ss_100C_1v60.lib
    d4503c3da615f14cda3d27b9af9d8c529cfd6ffc3b78305bf3c2a92b77b0118f  handoff/readout_frontend_tt_025C_1v80.lib
    7947d07c0cc87fcfe23dcdbee2d666bbb1f0dda59353612cb5d8308e35f59cb2  handoff/tdc_quadrant.func.ff_n40C_1v95.sdc
    943a5ea63d27c46900ec4375d4badb7d307d9bd929d1b5ff30675b726b667cb5  handoff/tdc_quadrant.func.ss_100C_1v60.sdc
    ca2faba7c417bc1de9ef7b7ca6752c5bd7dfeee7452d47e61b4661721a047b55  handoff/tdc_quadrant.func.tt_025C_1v80.sdc
    4d369c01d6acfcbc4890dd38db837189e9604c7fd60d58fbc7bf275e14ac67d7  handoff/tdc_quadrant.lef
    9627d4cb3df880d145b95888f9391ba5d574e552fe590b3c0e33f8c5fde60476  handoff/tdc_quadrant.shift.ff_n40C_1v95.sdc
    4e94f27fa80bf7950cfd06445ceec577c0100d8c0e7159885b4926305d498b46  handoff/tdc_quadrant.shift.ss_100C_1v60.sdc
    f50bf7a069ceb0ad8e3442c35099653d1fcc6a6ea269d15933d90412c2758f68  handoff/tdc_quadrant.shift.tt_025C_1v80.sdc
    ca445b67f2f54ed5d6eb2da39ac78f8a39ff7aa62a454b2c2ebd1f7356e72349  handoff/tdc_quadrant_ff_n40C_1v95.lib
    669d9ff0902de08527a641f79a06aaee70a1d2437b84366ac77e8efbdbe4c725  handoff/tdc_quadrant_ff_n40C_1v95.spef
    cb1c28225df5defa4b36852e932436058172e2c1c0a5567db5492f6c4091e475  handoff/tdc_quadrant_ss_100C_1v60.lib
    83d34b42199004dce21ddfb78ad411db1510d15c3263fdfab3efe391c0214c81  handoff/tdc_quadrant_ss_100C_1v60.spef
    3d39fe37a01a0ea5e848080f65d49e592467abfb10c6a98ce052b4921c000e3c  handoff/tdc_quadrant_tt_025C_1v80.lib
    cad7b3a675b5eb78da5c475f1bb3eddba7eae999571a9eb18d331764d373a558  handoff/tdc_quadrant_tt_025C_1v80.spef

The ECO's last round
--------------------

The rebuild of release 1.0 at commit 08d1c43 failed sign-off on the RAM
input ``u_calibration_ram_0.u_sram/din0[5]`` at 0.875 ns of slew. Its ECO
reports list that pin at 0.87 to 0.89 ns in every round, so the ECO's own
extraction saw it. Both extractions use the kit's ``*.calibre`` rules (max
at ss, min at ff), and on that build's final layout the pin read
0.874801 ns on the flow's extraction and 0.874841 ns on sign-off's. The ECO
took the net for a clock net, because hold repair had driven it with a
``clkbuf_4``, and a clock net keeps its nearest group of loads with its
driver. The ECO now tells clock nets by their signal type, a copy of a
clock gate takes its enable as well as its clock, and a last round that
leaves any slew or capacitance violation on its own extraction fails the
step. Replayed on that build's ``6_5_eco.odb``, the round cut the net and
ended with no violation. With cutting switched off (``ROUTED_SLEW_NS=5``) it
failed with ``FAIL: last ECO round: 1 slew and 0 capacitance violations on
its own extraction``.

Setup repair in the ECO still sizes cells, swaps pins and clones gates, but
neither inserts nor removes buffers. The cause of GRT-0703 was found: a
session on a routed database holds no global route for any net that keeps
its wires, and when a buffer is removed OpenROAD 26Q2 joins its two nets'
routes and looks for a segment at the buffer's input pin. Where the input
and output pins lie in different gcells it finds none, stops with GRT-0703
and leaves the input undriven. ``remove_buffers place5535`` on release 1.0's
``6_4_eco.odb``, inside an incremental session, stopped so at once. Three
fixes were tried on scratch copies:

.. list-table::
   :header-rows: 1

   * - attempt
     - result
   * - load the routes from the database's guides first
     - no GRT-0703, but the joined route was refused at the end (GRT-0265)
   * - route the changed nets with a plain ``global_route`` after the edits
     - on release 1.0's top all three rounds ran with removal and insertion,
       +0.120 ns setup, +0.060 ns hold; on the 08d1c43 build's
       ``6_5_eco.odb`` setup repair crashed in
       ``GlobalRouter::addDirtyNet``, so the change was taken back
   * - start and end an incremental session before the edits
     - no crash, but rebuffering stopped with RSZ-0074

So the top meets its 0.2 ns margin before routing instead. Its worst path at
global route ran from ``ts_ready`` through ten wire buffers (3.0 ns) across
the merger band to the clock-gate copies of the FIFO entries at pitch 3,
whose clock arrives 1.8 ns before the mean register arrival that the port's
budget counts from. The top's tree and global-route steps now repair setup
to a 0.3 ns margin (the partition keeps 0.05 ns), which took the top from
+0.056 to +0.090 ns at global route and, with the ECO's sizing, to
+0.248 ns at sign-off in the trial build and +0.247 ns in the release
builds.

Hold at the top
---------------

With a hold margin of 0.05 ns in the ECO the trial build's top read
+0.059 ns of hold at ff, on a path between two FIFO entries, 1 ps under
release 1.0's +0.060 ns. The top's ECO now repairs hold to 0.07 ns
(``ECO_HOLD_MARGIN``), 10 ps over release 1.0's figure for the spread between
a changed net's estimate and its extraction; the partition keeps 0.05 ns,
where it reads +0.058 ns (release 1.0: +0.054 ns). In the release builds the
first round put in 6 hold buffers and the later rounds none, and sign-off
reads +0.071 ns of hold at ff and +0.247 ns of setup at ss; the ECO's own
extraction read +0.071 and +0.247 ns as well.

Port buffers
------------

Delay cells (``clkdlybuf4s*``, ``dlygate4sd*``, ``dlymetal6s*``) are kept out
of every step but hold repair. Port buffers start at ``buf_1``, the top's
outputs at ``buf_4``, and repair resizes them. Delays at ss on the final
databases with the flow's extraction (``make figures``; release 1.0 from its
build at e25515f, release 1.1 from the release builds), longest path of each
group:

.. list-table::
   :header-rows: 1

   * - level
     - group
     - port buffers, 1.0
     - port buffers, 1.1
     - longest delay, 1.0 (ns)
     - longest delay, 1.1 (ns)
   * - partition
     - ``code_`` in
     - ``clkdlybuf4s15_1`` x 63
     - ``buf_1`` x 61, ``clkbuf_2`` x 2
     - 2.951
     - 1.821
   * - partition
     - ``cal_`` in
     - ``clkdlybuf4s15_1`` x 32
     - ``buf_1`` x 32
     - 1.916
     - 1.902
   * - partition
     - ``cfg_`` in
     - ``clkdlybuf4s15_1`` x 78, ``buf_2`` x 6
     - ``buf_1`` x 78, ``clkbuf_2`` x 6
     - 2.220
     - 1.801
   * - partition
     - ``rst_n`` in
     - ``clkdlybuf4s15_1``
     - ``buf_1``
     - 0.914
     - 0.591
   * - partition
     - ``scan_in`` in
     - ``clkdlybuf4s15_1`` x 6, ``buf_2`` x 2
     - ``buf_1`` x 5, ``clkbuf_2`` x 3
     - 1.366
     - 1.686
   * - partition
     - ``stamp_`` out
     - ``clkdlybuf4s15_1`` x 65
     - ``buf_1`` x 65
     - 2.311
     - 2.184
   * - partition
     - ``scan_out`` out
     - ``clkdlybuf4s15_1`` x 8
     - ``buf_1`` x 8
     - 2.233
     - 2.107
   * - top
     - ``cmd_valid``, ``cmd_data`` in
     - ``buf_2`` x 8, ``clkdlybuf4s15_1`` x 1
     - ``clkbuf_2`` x 9
     - 5.401
     - 5.582
   * - top
     - ``ts_ready`` in
     - none (``buf_6`` at the port)
     - none (``buf_8`` at the port)
     - 5.376
     - 5.744
   * - top
     - ``rst_n`` in
     - ``buf_4``
     - ``clkbuf_4``
     - 1.907
     - 2.012
   * - top
     - ``ts_valid``, ``ts_data``, ``ts_last`` out
     - ``buf_4`` x 258
     - ``buf_4`` x 258
     - 2.438
     - 2.573
   * - top
     - ``scan_out`` out
     - ``buf_4`` x 40
     - ``buf_4`` x 40
     - 8.540
     - 8.414

Hold repair at ff that followed on the partition's inputs, in delay cells on
the paths from the ports to their first registers, with the worst hold
slack at ff:

.. list-table::
   :header-rows: 1

   * - group
     - release 1.0 (port delay cells and hold repair's)
     - release 1.1 (hold repair's)
     - worst hold at ff, 1.0 / 1.1 (ns)
   * - ``code_``
     - 63 and 41
     - 60 ``dlygate4sd3_1``
     - 0.118 / 0.189
   * - ``cal_``
     - 32 and 6
     - 28
     - 0.075 / 0.129
   * - ``cfg_``
     - 78 and 44
     - 63
     - 0.114 / 0.096
   * - ``scan_in``
     - 6 and 0
     - 2
     - 0.146 / 0.183

These slacks are timed with the uniform budget of the flow's constraints in
one session a corner; the partition's worst hold at ff stays +0.058 ns
inside the partition.

At the top the input groups took 28 ``dlygate4sd3_1`` (command link), one
each on ``shot_start``, ``rst_n`` and ``scan_in``, as before. One partition
input port buffer (``input2547``, ``buf_1`` on a ``cfg_`` net with 12
antenna diodes) read 1.85 ns of slew on the routed database and was cut by
the ECO's first round, so the sizing on placement estimates did not hold
for every port.

The partition fills 54.68% of its core at placement with its port buffers
(release 1.0: 55.09%), against the requirements' 54%. The floorplan check
now holds it to the specification's 54 to 55%.

Budgets
-------

The partition's budgets were chosen again by the specification's rule on
the trial build's top layout (``make check-budgets`` with the top's
sign-off parasitics). On the release layout, whose top differs from the
trial's by the ECO's 6 hold buffers, ``make check-budgets`` measured (release
builds):

.. list-table::
   :header-rows: 1

   * - group
     - budget, max / min (ns)
     - measured, max at ss / min at ff (ns)
     - margin, max / min (ns)
   * - ``code_``
     - 4.90 / 0.05
     - 4.391 / 0.104
     - 0.509 / 0.054
   * - ``cal_``
     - 3.25 / -0.05
     - 2.747 / 0.039
     - 0.503 / 0.089
   * - ``cfg_``
     - 5.50 / 0.20
     - 4.959 / 0.270
     - 0.541 / 0.070
   * - ``rst_n``
     - 4.35 / 0.45
     - 3.807 / 0.548
     - 0.543 / 0.098
   * - ``stamp_`` (out)
     - 4.75 / -0.15
     - 4.223 / -0.064
     - 0.527 / 0.086
   * - ``scan_in``, func (two setup cycles)
     - 11.05 / 0.00
     - 10.526 / 0.088
     - 0.524 / 0.088
   * - ``scan_in``, shift
     - 17.05 / 0.00
     - 16.526 / 0.088
     - 0.524 / 0.088
   * - ``scan_out``, func
     - 10.05 / 0.40
     - 9.544 / 0.477
     - 0.506 / 0.077
   * - ``scan_out``, shift
     - 15.35 / 0.40
     - 14.844 / 0.477
     - 0.506 / 0.077

Every group keeps the rule's margins (0.5 ns max, 0.05 ns min): at least
0.503 ns (``cal_``) and 0.054 ns (``code_``).

Hand-off constraints
--------------------

The hand-off reads each level's modes and SDC lists from its sign-off
configuration. The partition's shift files now include the budget file, so
that ``tdc_quadrant.shift.ss_100C_1v60.sdc`` on release 1.0's layout gives
``scan_in`` 19.90 ns (was 15.10 ns), ``scan_out`` 12.25 / -2.61 ns (was
8.90 / -2.81 ns) and ``stamp_*`` 1.15 / -2.96 ns (was 8.90 / -2.81 ns).
``make handoff`` compares the list that each written SDC names with the
configuration's and fails on a difference. On release 1.0's own hand-off
folder it fails at all three corners::

    FAIL: .../tdc_quadrant.shift.ss_100C_1v60.sdc was resolved from [constraints/tdc_quadrant.shift.sdc], but sign-off reads [constraints/tdc_quadrant.shift.sdc constraints/tdc_quadrant.budget.sdc] in tdc_quadrant's shift mode (signoff/tdc_quadrant.toml)

``make handoff-lists-bad``, in CI, shows a short list, an absent listed file
and a mode limited to some corners refused, without a layout.

Front end at three corners
--------------------------

Every front-end view gives the code arc at the late edge, and both top
constraint files derate ``u_frontend`` to 0.20 early and 1.10 late. With a
5% derate sign-off refused the constraints (``fail derate/func: u_frontend:
derated 5%, with a typical view only (at least 10% each way)``), because
views that are alike at every corner count as typical-only, so the window
is timed from 0.90 to 4.95 ns. ``make flat-timing`` on the release builds'
hand-off folder, func mode (estimates):

.. list-table::
   :header-rows: 1

   * - corner
     - code window setup (ns)
     - code window hold (ns)
     - row select setup (ns)
     - row select hold (ns)
   * - ss_100C_1v60
     - +2.695
     - +0.470
     - +7.530
     - +1.320
   * - tt_025C_1v80
     - +5.158
     - +0.619
     - +9.172
     - +0.487
   * - ff_n40C_1v95
     - +6.143
     - +0.689
     - +9.798
     - +0.193

``make flat-timing-bad`` refuses constraints without the derate
(``frontend_code_window_hold ... launch_ns 4.275 edge_ns 1.000 fail``).

Tests
-----

The partition's mutant draw had two survivors: 8 (``divisor_copy[6]`` of
divider step 17 stuck at 0) and 13 (bit 12 of the gain multiplier's doubled
operand inverted). The main vectors never reach either: their reference
delays give codes near 3,200, where the Booth digit that doubles the
operand's bit 12 does not occur, and no divider remainder comes within 2^6
of its divisor in the last two steps. The run ``rls_corners``
(``tests/make_rls_corner_vectors.py``, vectors in
``tests/cases/rls_corners``) takes a 250 ns reference for two frames, whose
codes near 8,000 take that Booth digit, and then a reference whose divisor
has bit 6 set with the remainder at a rounding edge of theta. Its generator
models the divider and the Booth row bit for bit and stops if the run no
longer reaches either case. Mutant 8 fails it at frame 3 and mutant 13 at
frame 1. The partition's bench now counts 12 runs, and its mutants are 30 of
30 (was 28 of 30) and 18 of 20 in control logic, whose survivors 96 and 103
are the lanes gate's enable terms, as before.

Clock and power, starting figures
---------------------------------

The clock tree keeps release 1.0's structure. Insertion by group at ss and
ff (``make figures``, release builds), late arrival at the pins, with the
spread from the earliest to the latest arrival:

.. list-table::
   :header-rows: 1

   * - level
     - group
     - pins
     - ss, mean / spread (ns)
     - ff, mean / spread (ns)
     - balance buffers on the way
   * - top
     - trunk root to its quadrant taps
     - 17 cells
     - 0.66 to 1.82 (late)
     - 
     - 
   * - top
     - gated registers
     - 4,459
     - 4.933 / 1.348
     - 1.788 / 0.439
     - 0 to 3
   * - top
     - free registers
     - 938
     - 4.946 / 0.825
     - 1.798 / 0.296
     - 5 to 8
   * - top
     - clock-gate clock pins
     - 68
     - 3.514 / 1.280
     - 1.288 / 0.446
     - 0 to 3
   * - top
     - RAM clock pins
     - 8
     - 4.925 / 0.895
     - 1.782 / 0.331
     - 8 to 9
   * - top
     - front end's clock pin
     - 1
     - 4.804
     - 1.743
     - 9
   * - top
     - partition clock pins
     - 4
     - 1.747 / 0.289
     - 0.633 / 0.122
     - 1
   * - partition
     - gated registers
     - 3,769
     - 3.076 / 0.548
     - 1.151 / 0.221
     - 
   * - partition
     - free registers
     - 930
     - 3.135 / 0.435
     - 1.208 / 0.173
     - 

The top's tree has 2,197 buffers: 17 of the trunk, 128 balance buffers
(``clk_balance_*``, release 1.0: 130), 1,286 of the leaf split and 766 of the
tree builder and repair, with 68 clock gates. The partition's has 328
``clkbuf_16`` and 2 clock gates.

Power at tt from sign-off's workload activity (run ``test=workload``, func
mode, every pin annotated; release 1.1 from the release builds, ``make
figures``):

.. list-table::
   :header-rows: 1

   * - group (mW)
     - partition, 1.0
     - partition, 1.1
     - top, 1.0
     - top, 1.1
   * - clock network
     - 2.764
     - 2.803
     - 8.170
     - 8.282
   * - registers
     - 4.640
     - 4.663
     - 4.150
     - 4.170
   * - combinational
     - 1.949
     - 1.925
     - 4.500
     - 4.096
   * - macros
     - 0
     - 0
     - 136.986
     - 110.150
   * - total
     - 9.353
     - 9.391
     - 153.806
     - 126.699

The top's macro group holds the four partitions (37.564 mW, their own
sign-off run's figure four times), the RAMs' Liberty power on the workload
(16.692 mW for four), the front end's view (0.095 mW, its pins) and
55.800 mW that sign-off adds from the limits' ``macro_mw`` (27.0 mW for the
front end and 7.2 mW for each RAM), which sign-off's help gives as "added
to each instance of this macro".

Release 1.0's views stated the front end's 27 mW as leakage as well, so its
top, and the trial build's, counted the front end twice (the trial's macro
group read 27.1 mW for the front end and the same 55.8 mW on top); its IR
drop was figured at that power too. The front-end views now state no power.
The top's power fell from 153.7 mW (trial build) to 126.7 mW and its worst
static drop, at the front end's supply pins, from 1.144% to 0.595% (VPWR).
Each RAM still counts its Liberty power (4.17 mW) and the limits' 7.2 mW,
11.4 mW or 6.3 mA in all, where the requirements say to use 4 mA a RAM for
IR: the limit, as sign-off adds it, counts the RAMs high.

Open
----

- The partition's utilization, 54.68% against 54%.
- Setup repair in the ECO without buffer insertion and removal (GRT-0703,
  above).
- Each RAM counts 11.4 mW (6.3 mA) in power and IR, the limits' 7.2 mW on
  top of its Liberty power, against the requirements' 4 mA.
- Flat setup +0.151 ns at ss, under the ECO's 0.2 ns margin.
