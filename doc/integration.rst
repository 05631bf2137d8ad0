Kaval-TDC integration notes
===========================

Kaval-TDC is delivered as a hard block with its front end placed inside it.
The chip integrates the top level ``kaval_tdc``, which holds four hardened
``tdc_quadrant`` partitions, four calibration RAMs and the front end
``readout_frontend`` as a black box.

Hand-off views
--------------

.. list-table::
   :header-rows: 1

   * - view
     - state
   * - front-end LEF and Liberty (slow, typical, fast)
     - generated into ``views/`` by ``views/make_frontend_views.py``
   * - quadrant LEF abstract
     - ``make views-quadrant``, written from the routed quadrant, so that
       its obstructions on met1 to met4 reach 0.27 um from its west edge,
       where its own wires run; the placed quadrant's abstract left a 4.3 um
       strip open, and the top's wires there shorted to the quadrant's met2
   * - quadrant Liberty, one file per corner
     - ``make views-quadrant``, from the routed quadrant and its extraction,
       one corner a session
   * - quadrant port budgets
     - the layout's uniform budgets in ``constraints/tdc_quadrant.func.sdc``
       and ``.shift.sdc``, and the sign-off's budgets, measured on the top,
       in ``constraints/tdc_quadrant.budget.sdc``, derived in the
       specification
   * - quadrant GDS and netlist
     - ``make gds-quadrant``, ``build/tdc_quadrant/6_final.gds`` and
       ``6_final.v``
   * - top SDC by mode
     - ``constraints/kaval_tdc.func.sdc`` and ``.shift.sdc``
   * - top GDS, flat netlist and SPEF
     - not delivered yet; they follow the top's routing

Figures that rest on the typical-only RAM model or on the front end's own
views are estimates.

Clock and reset
---------------

``clk`` is the only functional clock, 75 MHz in functional mode and 25 MHz in
scan shift, and it enters on the west edge. ``rst_n`` is synchronous to
``clk`` and must stay low for at least 4 rising edges.

The sensor controller must not count a shot until the block can take it.
``shot_start`` is taken from the third rising edge at which ``rst_n`` is
sampled high. A pulse at the first or second such edge is ignored and gives
no frame, and so is a pulse while a frame is being acquired or read. A
controller that counts shots to align frames must keep to these rules.

Front end
---------

The front end's strip spans the north edge. It needs 25 um clear of cells on
its west, east and south sides and no routing below met5 over it, because its
oscillator period moves with local supply and substrate noise. Its supply
pins are on met5 and are joined by the top grid, whose drop at those pins is
held to 2%.

Its clock pin is balanced as an ordinary sink at the mean register arrival.
Its codes are valid 1.0 to 4.5 ns after that pin, and its select inputs need
2.0 ns of setup and 0.3 ns of hold there.

Power
-----

The top grid is fed at met5 pins on the west and east edges. The static drop
budget is 2% at the top and 1% inside each quadrant. The front end draws
15 mA and each RAM 4 mA in the IR analysis.
