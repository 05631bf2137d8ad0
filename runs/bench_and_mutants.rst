Testbench, coverage and mutants
===============================

The testbench was run by ``signoff run signoff/kaval_tdc.toml --only
lock,design,bench`` and ``--only mutants,coverage``.

First runs
----------

Every run first failed at frame 0 with entries that carried no calibration
trim. A monitor on the command parser showed the design taking the script's
next word at the edge of the current one::

    mon 20 rst=0 v=1 r=1 d=02ff0000 inp=0 rem=0 ha=1
    mon 21 rst=0 v=1 r=1 d=1c07724e inp=1 rem=7 ha=0

The header ``02ff0000`` was accepted, yet the parser loaded the length of the
following payload word (7). The bench changed its inputs with non-blocking
assignments right after ``@(posedge clk)`` inside tasks, and Verilator's
scheduling let the design's registers see those values at the same edge. The
bench now changes every input 1 ps after the edge. With that, all runs but
three passed. Two expected the first command word after reset one edge
earlier than the registered ``cmd_ready`` allows; the specification now
states edge 4, and the bench checks it. The third, ``reset_random``, failed
under sign-off's seed only, because the bench ended its random phase before
the reset took hold and then checked a beat of a random frame; it now ends
the random phase at the release of the reset.

Mutants
-------

.. list-table::
   :header-rows: 1

   * - bench
     - caught of 30
     - caught of 20 in control
     - lines
     - branches
   * - eleven runs, commit 3431fb0
     - 25
     - 17
     - passed
     - passed
   * - twelve runs, commit b375da4
     - 28
     - 19
     - 98.3%
     - 97.2%
   * - twelve runs, near reference in ``nohit_wrap``, commit 8f04f3b
     - 29
     - 19
     - 98.4%
     - 97.4%

The survivors of the first draw were bits of the RLS engine's multipliers and
covariance read, ``LAMBDA`` taking effect in mid-frame, the engine's valid
reset, and two clock-gate enables. The new run ``rls_extremes`` drives the
engine with a large covariance, period steps of up to 6% and the error limit
in both directions, and places the reference codes where one step in den,
P' or g changes the period. Its settings were chosen by trying candidates
against a copy of those mutants, so it is tuned on them.
``config_writes`` now writes ``LAMBDA``, ``REF_DELAY`` and ``REF_ROW`` before
the frame's reference row, and ``reset_mid`` resets while reference events are
inside the engine.

Three survivors remain. Two leave a clock gate open (test enable inverted,
lane enable stuck at 1), which changes power and no output. The third is a
bit worth 2^17 of r^2 P, of which only bits 47:24 are used, and shows in
about one update in 128.

Not run: gate-level simulation, and the bench on any netlist.

The last three survivors
------------------------

The run at commit 8f04f3b was ``signoff run signoff/kaval_tdc.toml --only
bench,mutants`` (bench PASS, 15 of 15 items, 14 s; mutants PASS, 29 of 30
and 19 of 20 caught), with lines and branches from ``--only
lock,design,coverage`` on the same commit. The same command at commit
20d75b1, before the change, gave 28 of 30 and 19 of 20 on the same draw::

    PASS  bench        15 of 15 items passed, 14 s
    PASS  mutants      2 of 2 items passed, 208 s
    mutants all | 96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent, 1 set aside)
    mutants control | 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)
    SIGNOFF PARTIAL kaval_tdc (not signed off): 2 passed

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - before
     - after
   * - 31 (all)
     - ``u_quadrant_0`` engine, bit 17 of Booth row 3 of r^2 P stuck at 0
     - survived
     - caught by ``nohit_wrap``
   * - 15 (all)
     - test enable inverted at the SCE pin of ``u_quadrant_1.u_lanes_gate``
     - survived
     - survived, equivalent at the ports
   * - 104 (control)
     - valid terms of ``lanes_enable`` in ``u_quadrant_3`` stuck at 1
     - survived
     - survived, equivalent at the ports

Mutant 31 is observable. The stuck bit lowers the product by 2^17 whenever
the row holds a one there, and den takes bits 47:24, so den moves only when
bits 23:17 of the true product are all zero, about one product in 128. den
then falls by one, which moves P' by about P / den and seldom moves the
period. When the whole product is below 2^17, the borrow runs through bits
47:24, den becomes lambda + 2^24 - 1 and P' falls to 0. ``nohit_wrap`` now
ends with four frames for this case: ``REF_DELAY`` 1,600 (raw codes near
13), ``LAMBDA`` 0 and ``INIT_COVARIANCE`` 240 with an RLS initialise for
two frames, then ``REF_DELAY`` 400,000 for two. A covariance of 240 has
bits 7:5 set, so Booth digit 3 of P selects a negated zero and the row
holds a one in bit 17 for every r. Each near event then leaves P' at 0
instead of 480, and at the first far update the mutant leaves the period
unchanged where the design moves it::

    error: frame 6 beat 0 (row 0 pair 0) quadrant 0 lane 1 column 1: expected 8005f719, got 8005f72b
    BENCH FAIL frame 6 beat 0 mismatch (test nohit_wrap, edge 7808, script line 2091)

The frames were derived from the RTL for this mutant, and a scratch copy
of the reference model with the mutated product was run to confirm that
they show it before sign-off was run. The run is therefore not held out.

Mutants 15 and 104 both keep the lanes gate of one quadrant open at every
edge, and no input sequence makes that visible at a port. The valid bits
behind that gate (``input_valid``, ``decode_valid``, ``lane_valid``) are
terms of its enable, so the design already passes the edge that clears each
of them, and extra edges load zeros again. The data registers (input
register, decode stage, lane pipelines, the engine's lane select) take new
values at the extra edges, but each reader takes them only with a valid
bit. The merger loads ``stamp_data`` at every edge but forwards it only
with ``merger_valid``, the period table acts only on ``input_valid`` with
the frame start, and the engine samples the raw code, the scaled product,
the lane select, ``REF_DELAY`` and ``LAMBDA`` between edges 4 and 9 after
its read's code strobe, inside the gate's own window of edges 2 to 10. The
configuration inputs change only at a frame start, which comes at least 48
cycles after the previous frame's last read. With each fault put into all
four quadrants of a copy of the RTL (below), every one of the twelve runs
still passed at the ports. Sign-off replaces a proved power-saving enable,
but it lists both of these as survivors.

Sign-off's bench cannot catch them either. It may not reach inside the
design, and its mutant build is one flattened module in which names such as
``dut.u_quadrant_3.lanes_enable`` do not exist (a two-module Verilator case
failed to elaborate on such a reference). The closing windows are therefore
given in the specification (Kaval-TDC specification, Clock gating) and
checked by ``make -f tb/bench.mk gate-check``, which wraps the testbench
and reads every gate cell's gated clock and test enable. All twelve runs
passed it at commit 8f04f3b (the workload run checked 10,400 lanes edges,
740 engine edges and 2,565 capture edges outside reset, and
``backpressure`` 2,045 FIFO entry edges). ``make -f tb/bench.mk
gate-check-fault`` builds the two faulted copies, and both pass the
workload at the ports and fail the gate check::

    fault test_enable: passes at the ports; gate check: BENCH FAIL lanes gate of quadrant 0 has its test enable at 1 in functional mode (test workload, edge 5)
    fault lanes_enable: passes at the ports; gate check: BENCH FAIL lanes gate of quadrant 0 passed an edge outside its window (test workload, edge 13)

Enables held at 1 on the engine and capture gates, and one FIFO entry's
gate opened while the FIFO was empty, were each refused once in a scratch
build. These cases are not part of the make target.

The partition's own draw (``signoff run signoff/tdc_quadrant.toml --only
lock,design,bench,mutants`` at commit 8f04f3b) still catches 28 of 30 and
18 of 20, as at its sign-off. Its survivors 96 and 103 hold further valid
terms of ``lanes_enable`` at 1, of the same kind as 104. Its survivors 8 (a
divisor copy bit of divider step 17) and 13 (a bit of the gain
multiplier's doubled operand) were not looked into.

The bench's vectors now lie in ``tests/cases/vectors``. Only those of
``nohit_wrap`` changed when they were generated again.

Not run: gate-level simulation, the bench on any netlist, and the gate
check with two or three RLS engines (it reads engine 0 of each quadrant).

Survivors after the late credit
-------------------------------

At commit cad61c8, after the late credit, ``signoff run
signoff/kaval_tdc.toml --only lock,design,bench,mutants`` catches 28 of 30
and 19 of 20 (bench PASS, 15 of 15 items, 8 s; mutants PASS, 243 s). The
same run at commit 95fb784, which adds the survivor's target and the stamp
merger's proofs and changes no RTL or bench, gave the same figures and
survivors (mutants 153 s)::

    note: survivor 13 (all): rtl/kaval_tdc.sv:213: u_reset_pipeline.reset inverted in 'frontend_code_valid | code_valid | reset', in the logic of capture_enable
    note: survivor 15 (all): rtl/clock_gate.sv:8: u_quadrant_0.g_engine[0].u_engine.u_engine_gate.test_enable inverted at pin SCE of u_quadrant_1.u_lanes_gate.u_cell
    note: survivor 106 (control): rtl/tdc_quadrant.sv:43: 'code_valid | input_valid | decode_valid | (|lane_valid)' stuck at 1 in 'code_valid | input_valid | decode_valid | (|lane_valid) | reset', in the logic of u_quadrant_3.lanes_enable

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - at the ports
     - gate check
   * - 13 (all)
     - reset term of the capture gate's enable inverted
     - all twelve runs pass
     - fails, ``make survivor-capture-reset``
   * - 15 (all)
     - test enable inverted at the SCE pin of ``u_quadrant_1.u_lanes_gate``
     - all twelve runs pass
     - fails, ``make -f tb/bench.mk gate-check-fault`` (fault ``test_enable``, quadrant 0)
   * - 106 (control)
     - valid terms of ``lanes_enable`` in ``u_quadrant_3`` stuck at 1
     - all twelve runs pass
     - fails, same fault (``lanes_enable``, quadrant 0)

No test reaches mutants 13 and 15, because neither changes a port in any
cycle. Mutants 15 and 106 are of the same kinds as mutants 15 and 104 of the
earlier draw, and the reasons given there hold for them. Mutant 13
opens the capture gate at every edge outside reset, and in reset only with a
code strobe or ``code_valid``. ``code_valid`` still takes the same value in
every cycle. With the gate closed the design holds it at 0 and its input is 0,
and in reset the mutant opens the gate whenever ``code_valid`` is high, so
the reset clears it as in the design. The other capture registers
(``code_frame_start``, ``code_data``, ``code_row``, ``code_pair`` and each
RAM's ``read_data``) take new values at the extra edges, and in reset they
keep theirs. Each quadrant takes them into its input register with
``code_valid`` and uses them only under ``input_valid`` and the valid bits
after it. The front end raises its code strobe at the edge after every read,
so a frame start never reaches the capture register without a strobe.
Sign-off's proof cuts the quadrants, whose input pins then count as outputs,
and so it cannot replace the mutant.

``make survivor-capture-reset`` builds mutant 13 into a copy of the top and
runs the workload with the gate check of ``make -f tb/bench.mk gate-check``::

    survivor 13: passes at the ports; gate check: BENCH FAIL capture gate passed an edge outside its window (test workload, edge 12)

``make survivor-capture-reset-bad`` gives the same target the design's own
enable with its terms reordered. That build passes the gate check (2,565
capture edges checked in the workload), and the target then fails as it
must. Both targets take 10 s together with a warm compiler cache, and
neither is part of ``make ci``.
