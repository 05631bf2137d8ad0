ECO 1 over three spare groups
=============================

The first layout of ECO 1 (run record ECO 1 on the routed partition) took
each spare nearest the cells that it joined, which spread the compare over
four groups with two four-input gates each, up to 320 um apart, and failed
the electrical and antenna checks. ``eco/eco1_layout.py`` now splits the
compare where the bits run, bounds every new net, and adds gate area where a
long net ends. The runs below were made with ``make eco1-layout`` on the
routed partition of a development build of commit 03487f4, whose
``6_final.odb`` is byte-identical to release 1.3's (SHA-256 0bcc83ac...).

Cause
-----

The spare gates have unit drive (``nor4_1`` is limited to 20.2 fF at ss,
``nand2_1`` to 93.4 fF, ``inv_2`` to 209.7 fF), and the eight groups of the
RLS region lie 170 to 620 um from each other. The 24 ``gain_error``
registers stand near group 3, and the valid register 500 um away, beside
group 5. Only group 3 is beside the registers, so most bits must travel, and
a compare that puts a four-input gate wherever a spare is free ends in long
nets on weak drivers and on small gates.

Fix
---

- The group nearest the registers tests five bits and joins the results
  under the mux. Two groups within 350 um of it test nine bits each and
  send "not all zero" and "all one" on an ``inv_2``. The pair of groups and
  the bits are chosen by the least added wire, and each bit is taken from
  the register's net or from a buffer behind it, whichever passes nearest.
- The flag net between the two flip-flops runs through an even number of
  ``inv_2`` in other groups, by the shortest path whose pieces are at most
  350 um.
- The "all one" nets end on an ``inv_2``, and a spare ``a21oi`` and
  ``o21ai`` join the two "not all zero" nets with every input.
- The valid register's scan load takes the valid through two ``inv_2`` of
  group 5.
- Global routing uses the flow's layers (met1 to met4) and adjustments.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - spares
     - antenna violations
     - outcome
   * - nine-bit slices in groups 2 and 6, the flag net through groups 6 and 4
     - 31
     - not counted
     - routed in 15 minutes, then stopped: the reports folder did not exist in a fresh build (``ODB-0269``); the script now makes it
   * - the same
     - 31
     - 1: ``eco1_first_one_n`` on met2 at ``spare_rls_3_nor4_1/A``, side-area ratio 446.40 against 400
     - the "all one" nets made to end on an ``inv_2``
   * - with those, and the flag net through groups 1 and 4
     - 35
     - 1: ``eco1_first_zero_n`` on met2 at ``spare_rls_3_nor4_0/A``, 422.36 against 400
     - gate area added to the "not all zero" nets
   * - with the ``a21oi`` and ``o21ai``
     - 37
     - 0
     - partition sign-off passed every check but record (29); hold +0.026 ns at ff on the valid's scan path, under the flat check's 0.05 ns
   * - with the valid's scan load through two ``inv_2``
     - 39
     - 0
     - partition sign-off SIGNOFF PASS (29 passed, recorded), hold +0.066 ns; in the release builds partition and top SIGNOFF PASS (record Release 1.3.1)
