r18: the flow's drop estimate against sign-off's
=================================================

The flow's finish stage reports a static drop of 4.62% on VDD and 3.92% on
VSS for the layout of commit c0456a1, above the specification's 3%, while
sign-off (r17) reads 1.62% and 1.75% on the same layout. We ran both
assumptions through one grid solver to find where the difference comes from.
All runs below are on that layout, fed over the M9 supply pins, whose shapes
are the M9 straps.

.. list-table::
   :header-rows: 1

   * - Assumption
     - Flow, finish stage
     - Sign-off, ``ir``
   * - Solver
     - the layout tool's
     - OpenROAD's
   * - Cell power
     - slow corner library, default activity (no simulation)
     - typical corner, the workload run on the final netlist
   * - Macro power
     - library power plus the assumed power (see below)
     - library power plus the assumed power
   * - Feed
     - all M9 straps
     - the M9 pins, which are the same shapes
   * - M8 and M9 resistance
     - 0.336 and 0.356 ohm a square, from the flow's RC settings
     - 0.401 ohm a square
   * - Power reported
     - 74.2 mW
     - 70.2 mW, 63.4 mW of it in the macros

What we found:

- The grid solver adds a power set by hand to the power that it takes from
  the library. With the slow corner's library loaded, giving every cell its
  own library power by hand took the drop from 3.36% to 6.58%, and half of it
  to 4.97%. The flow sets only the macros by hand, so each macro draws its
  library power (about 2.6 mW at the slow corner, 38.7 mW for the 15) and its assumed power (24.8 mW
  in all), while the report's total counts only the assumed one. The flow's
  report therefore understates the current that it solves for. The flow's
  comment now says so.
- The feed is not the difference. In OpenROAD, the flow's power without the
  wires' capacitance, fed over all straps and over the pins, gave the same
  3.36% and 3.04%.
- The two solvers differ by about 9%. On the same script and power, without
  extracted parasitics, the layout tool read 3.66% and 3.14% and OpenROAD
  3.36% and 3.04%.
- The cells are the difference. ``make ir_budget`` gives every instance an
  explicit power in a session without libraries, so the solver takes that
  power alone, and solves both rails in OpenROAD:

.. code-block:: text

   case        cells_mw  macros_mw VDD_pct VSS_pct  assumptions
   estimate        48.6       63.5    3.52    3.23  flow estimate: cells at SS and the default activity, macros at SS library power plus assumed power
   workload         6.8       63.4    1.59    1.69  workload: sign-off's power table at TT, macros with the assumed power added
   margin          13.5       63.4    1.89    2.23  the workload with its cells at twice their power
   ir budget: PASS

With the macros equal, seven times the cells' power doubles the drop, because
the cells' current runs through the M1 and M2 rails and their vias, while the
macros draw from M4 pins under the M5 and M7 straps. The workload case comes
within 2% and 4% of sign-off's figures, which take M8 and M9 at 0.401 ohm a
square. The estimate's cells, 48.6 mW with the extracted wires, match the
finish stage's 49.4 mW (74.2 mW less the 24.8 mW of assumed macro power). The
solvers' 9% takes OpenROAD's 3.52% to about 3.8% for the layout tool, and
the rest, up to the 4.62% it reports, we did not trace.

A first version of the power map was read without the wires' capacitance
(40.7 mW of cells, 3.36% and 3.04%), because OpenROAD's extraction reaches
the timer only through a SPEF. The clock report and the bus plan check had
the same fault, and all three now write and read the SPEF.

The default activity is not a workload. It gives the combinational cells
24.8 mW even before the wires are counted, where the workload gives them
0.76 mW. The workload run already places
one position every two cycles, the block's full rate, with an enqueue
in every cycle that ``enq_ready`` allows, so a legal workload can raise only
the data-dependent part of the cells' power: switching and combinational
internal power, 3.4 mW of the 6.8 mW. The clock network (3.6 mW) and the
registers' clock pins do not change with traffic. The margin case doubles the
cells, which lets that part grow threefold, for traffic patterns and glitches
that the run does not reach, and it stays at 1.89% and 2.23%. ``make
ir_budget`` fails if either the workload or the margin case goes over 3%
(``tests/cases/ir_budget_bad``), and ``make signoff`` runs it.

Not done: the cells' power under a second, heavier workload was not simulated,
so the margin rests on the argument above. The SRAM powers are the
specification's assumed values, so every figure here is an estimate.
