Command link at the reset edge
==============================

The top takes its reset at the third rising edge at which ``rst_n`` is
sampled low, since ``rst_n`` passes two registers (``reset_pipeline``)
before it reaches the logic. ``command_parser`` cleared ``cmd_ready`` only on
the second register, so the clear showed from the fourth such edge, and a
word offered at the third was transferred at the very edge at which every
parser register took its reset value. The word was lost, and the sensor
controller saw a completed transfer.

The bench's monitor now fails when ``cmd_ready`` is high at the third edge
with ``rst_n`` sampled low. On the RTL of release 1.3 (commit 39bd5f1 with
that monitor, ``make -f tb/bench.mk bench``), three runs failed:

.. code-block:: text

   FAIL reset_mid: BENCH FAIL cmd_ready is high at the third edge with rst_n sampled low, where the command parser is reset (test reset_mid, edge 5655, script line 2074)
   FAIL reset_random: BENCH FAIL cmd_ready is high at the third edge with rst_n sampled low, where the command parser is reset (test reset_random, edge 6265, script line 2119)
   FAIL shot_rules: BENCH FAIL cmd_ready is high at the third edge with rst_n sampled low, where the command parser is reset (test shot_rules, edge 5332, script line 2072)

Fix
---

``reset_pipeline`` also gives ``reset_next``, the inverse of its first
register, which is high from the edge after the first low sample of
``rst_n``. ``command_parser`` clears ``cmd_ready`` on ``reset`` or
``reset_next``, so ``cmd_ready`` is low when sampled at the third edge and
stays low until the third edge with ``rst_n`` sampled high, as before. The
first word after reset is still taken at the fourth edge after release. The
parser is the only port of the top whose ready is decided from the reset;
``ts_valid`` is an output, and a beat taken at the first three low edges
belongs to the frame that the reset cuts (Kaval-TDC interface, Command
link; Kaval-TDC specification, Reset).

.. list-table::
   :header-rows: 1

   * - bench run
     - release 1.3 RTL
     - commit 03487f4
   * - ``reset_mid``, ``reset_random``, ``shot_rules``
     - fail at the third low edge
     - pass
   * - the other nine runs
     - pass
     - pass

Four-state refusal of a short reset
-----------------------------------

With ``cmd_ready`` cleared from the first register of ``rst_n``, a reset of
one edge leaves ``cmd_ready`` known, so a refusal case that asks for it to
be unknown after such a reset fails although the four-state bench still
refuses the reset. ``tb/sim.mk``'s ``fourstate-bad`` judges ``ts_valid``
instead: the minimum reset of 4 edges must leave it known, and a reset of
one edge must be refused with it unknown. ``make ci`` runs it beside
``make fourstate``. Runs of ``make fourstate fourstate-bad`` in a clean
clone of commit f08d22c (the RTL of release 1.3.1), the same as in a
development build of that tree before the commit:

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - ``fourstate`` (reset of 4 edges)
     - FOURSTATE PASS: control outputs known at 982 edges
   * - ``fourstate-bad``, minimum reset
     - FOURSTATE PASS, no report of ``ts_valid`` unknown
   * - ``fourstate-bad``, reset of 1 edge
     - FOURSTATE FAIL: 47,583 findings; ``ts_valid`` and ``ts_last`` unknown
       at 3,958 edges, ``cmd_ready`` never reported; the target prints
       "fourstate-bad: the reset of 1 edge was refused"
   * - ``fourstate-bad SHORT_RESET=4``
     - fails: "a reset of 4 edge was not refused for an unknown ts_valid"
