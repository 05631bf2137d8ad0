Stamp merger proofs
===================

Since the late credit, an accepted beat returns its credit one cycle after it
leaves, and each FIFO entry's gate enable is written so that ``ts_ready``
enters at its last gate. Both were shown by the bench alone. The two proofs
below and their refused cases were run with ``make ci-proofs`` at commit
95fb784, with an empty ``HOME`` as in CI, and took 13 s together (times in
the table). All four are part of ``make ci``, which passed at commit 956c01f
in 208 s on a build folder whose partition flow was already built. There the
proofs took 11 s and 5 s, since they ran beside the other checks.

.. list-table::
   :header-rows: 1

   * - check
     - tool
     - result
     - time
   * - ``proof-entry-enable``: the merger against the one before the late credit
     - yosys ``sat`` on a miter
     - proved, 260,937 variables and 694,717 clauses
     - 5 s
   * - ``proof-entry-enable-bad``: the enable without ``~ts_ready``
     - yosys ``sat`` on a miter
     - refused, entry 4 apart
     - 2 s
   * - ``proof-credit-bound``: no write to a full FIFO, at most 16 entries
     - sby, smtbmc with yices
     - proved by k-induction (unbounded), a full FIFO covered
     - 2 s
   * - ``proof-credit-bound-bad``: 18 credits
     - sby, smtbmc with yices
     - refused, the merger's full-FIFO assertion fails at step 28
     - 2 s

Entry enables
-------------

The gold merger is ``rtl/stamp_merger.sv`` at commit 433aee6, the last one
in which each entry's enable is ``fifo_write`` for that entry, read from the
history at run time. The gate merger is the RTL as it stands. Both are
flattened, and every register is turned into an input and an output of the
same name in both, so the miter compares every next state, every output and
each of the 16 entry enables for every state and every input. The gate cells
have no SAT model. They are removed, and their gated clocks become shared
inputs, so each enable is compared at its cell's pin. The proof does not
depend on the reachable states, and holds for every value of ``reset``,
``merger_valid``, ``write_pointer``, ``fifo_count``, ``ts_valid`` and
``ts_ready``::

    Solving problem with 260937 variables and 694717 clauses..
    SAT proof finished - no model found: SUCCESS!

With ``~ts_ready`` dropped from the second term, an entry is written while
the output register takes the beat from the bypass. The SAT solver finds
such a state, with the enable of entry 4 high in the gate merger and low in
the gold one.

Credit bound
------------

The proof runs on the top ``kaval_tdc``, with the credit return register,
the sequencer and the merger as they are in the RTL. The quadrants, the
front end, the calibration RAMs and the gate cells are cut, as are the
registers behind the capture and entry gates and the acquisition window, so
each of them is free in every cycle. The quadrants' ``stamp_valid`` is held
to three rules, which the bench shows and the proof assumes:

- the four quadrants are in step,
- a stamp follows a read launch by one cycle or more, with no more stamps
  than launches,
- no stamp outlives a reset.

The properties are the merger's own assertion that the FIFO is never written
while full, ``fifo_count`` at most 16, and the sequencer's own assertions
(at most 17 credits, no credit returned with none held). Three lemmas make
them inductive. The credit count equals the stamps still owed plus
``merger_valid``, ``fifo_count``, ``ts_valid`` and the credit return
register, a non-empty FIFO has ``ts_valid`` high, and both check flags agree.
The induction passed within 3 steps of the 40 allowed. The covers reached a
full FIFO at step 28, and 17 credits with a credit in the return register at
step 26, so the rules leave the bound reachable.

With 17 credits, a full FIFO with ``ts_valid`` high holds every credit, so
``merger_valid`` is low and nothing is written. The late credit keeps one
credit in the return register for one cycle, which lowers the beats in
flight and can only hold a read back. With ``CREDITS`` raised to 18 in a copy
of the sequencer, the base case fails::

    failed assertion kaval_tdc._witness_.check_663 at rtl/stamp_merger.sv:167.7-167.57 step 28

Not checked
-----------

The three rules on ``stamp_valid`` are not proved, since the quadrants are
cut. Neither proof was run on a netlist. A shallow clone lacks commit 433aee6,
and ``proof-entry-enable`` then fails.
