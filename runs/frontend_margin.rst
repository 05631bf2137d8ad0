Front-end margins in the hand-off
=================================

The hand-off and flat timing at commit 2c76bc0, on the development build of
the release 1.2 candidate in ``build/``. Its top layout (final database
SHA-256 a0b692d3439b...) is not signed off, because its last ECO round is
broken, so the figures here show the method and are not the release's. The
partition in that build is routed and signed off.

Cause
-----

Sign-off times the front end on its late views alone, and the top
constraints derate ``u_frontend`` to get the code window's edges (0.20 early
and 1.10 late, 0.90 and 4.95 ns) and a check margin on the select pins (1.10
each way, 2.2 ns setup and 0.33 ns hold). The hand-off gives early and late
views and replaced all four derates with 1.0. A consumer then timed the
codes at 1.0 and 4.5 ns and the select pins at 2.0 and 0.3 ns, kinder than
sign-off on every front-end path, and the integration notes quoted those
kinder figures as the layout's.

Fix
---

``flow/handoff_sdc.tcl`` now carries sign-off's derate lines on
``u_frontend`` into the hand-off constraints. The early cell delay derate is
scaled by the ratio of the views' code edges (0.20 x 4.5 / 1.0 = 0.90), and
the late and check derates are copied as they stand. A top SDC without the
early derate is refused. Flat timing expects the codes to launch exactly at
0.90 and 4.95 ns, and writes every front-end endpoint's worst slack.
``make frontend-margin`` compares those slacks with the top's sign-off slack
report, endpoint by endpoint, and fails one that the hand-off times more
than 1 ps kinder.

Runs
----

What was run, in this order:

- ``signoff run signoff/kaval_tdc.toml --only slack --out build/signoff_fe``
  (47 s), since the sign-off folder in the build came from another checkout.
  It read the same final database and the same extraction as the build's
  sign-off run. Verdict ``SIGNOFF PARTIAL`` with slack passed, setup
  +0.237 ns at ss and hold +0.072 ns at ff.
- ``make handoff``, 36 files, every written top SDC within 0.5 ps of the
  committed constraints' port slacks (376 ports).
- ``make flat-timing``, six sessions of about 32 s each.
- ``make frontend-margin FRONTEND_MARGIN_SIGNOFF=build/signoff_fe``,
  ``24 passed, 0 failed``.
- ``make frontend-margin-bad``, ``make flat-timing-bad``,
  ``make flat-timing-early-bad`` and ``make handoff-bad``, each refusing its
  cases.

The layout stages of both levels are out of date against their signatures
in this build, and ``make handoff`` would have placed and routed both levels
again. The hand-off and flat timing were therefore run with the build's
existing layout files held as current (``make -o`` on each, under the
build's lock), so that only the hand-off's and flat timing's own rules ran.

Flat timing on the hand-off agrees with sign-off on every front-end
endpoint to the reports' six decimals (func mode, worst slack in ns):

.. list-table::
   :header-rows: 1

   * - check
     - ss sign-off
     - ss hand-off
     - tt sign-off
     - tt hand-off
     - ff sign-off
     - ff hand-off
   * - code window setup
     - +2.626
     - +2.626
     - +5.187
     - +5.187
     - +6.181
     - +6.181
   * - code window hold
     - +0.519
     - +0.519
     - +0.622
     - +0.622
     - +0.675
     - +0.675
   * - select setup
     - +7.244
     - +7.244
     - +8.917
     - +8.917
     - +9.565
     - +9.565
   * - select hold
     - +1.322
     - +1.322
     - +0.472
     - +0.472
     - +0.178
     - +0.178

The shift mode gives the same hold figures and agrees as well. The
comparison covered 246 or 247 code window endpoints for setup, 209 or 247
for hold, and the 12 select pins each way.

``make frontend-margin-bad`` puts the old unity derates back into the
hand-off's func constraints at ss and ff and refuses them::

   FAIL: func-ss_100C_1v60 code window hold: 247 endpoints kinder than sign-off by more than 0.001 ns, most +0.100 ns at code_data[8]_reg/D
   FAIL: func-ff_n40C_1v95 select hold: 12 endpoints kinder than sign-off by more than 0.001 ns, most +0.030 ns at u_frontend/row[5]
   0 passed, 8 failed

.. list-table::
   :header-rows: 1

   * - check, func mode
     - ss unity derates
     - ss sign-off's margins
     - ff unity derates
     - ff sign-off's margins
   * - code window setup
     - +3.076
     - +2.626
     - +6.631
     - +6.181
   * - code window hold
     - +0.619
     - +0.519
     - +0.775
     - +0.675
   * - select setup
     - +7.444
     - +7.244
     - +9.765
     - +9.565
   * - select hold
     - +1.352
     - +1.322
     - +0.208
     - +0.178

Open
----

``make flat-timing`` ends in ``FLAT FAIL`` on this build, because hold at
ff_n40C_1v95 reads +0.027 ns in both modes against the top's 0.05 ns margin,
where the top's sign-off reads +0.072 ns. That path is not on the front end
and was not followed up here. The comparison needs a sign-off slack report
on the same final database, so it is not part of ``make ci``. The hand-off's
scale factor takes the views' code edges (1.0 and 4.5 ns) as written in
``flow/handoff_sdc.tcl``, so a change of the views' edges without it would
be caught by flat timing's launch check and by ``make frontend-margin``, not
by the hand-off itself.
