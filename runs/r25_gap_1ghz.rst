r25: the gap at 1 GHz, before any change
========================================

Release 1.2's routed netlist with its parasitics (the hand-off views' SPEF
of each corner) was timed under the grade's constraints
(``constraints/nerja_egs_1ghz_func.sdc``: ``clk`` at 1,000 ps, the sheet's
420 ps, 590 ps and 4.5 ns port budgets) with ``scripts/gap_table.tcl``, one
corner a session, and sorted by ``scripts/gap_table.py``. Only SS fails. TT
and FF have no failing setup or hold endpoint, and hold is met at all three
corners, since hold does not depend on the period.

A path's cause is the first that applies of: port budget (it starts or ends
at a port), SRAM (it starts at an SRAM output or ends at an SRAM input), wire
(interconnect is 20% or more of its data delay) and cell delay. Interconnect
here is the wire's own RC delay; the load that a wire adds to its driver is
in the cell delay.

.. code-block:: text

   SS, setup: 4067 failing endpoints, worst -134.1 ps
   TT, setup: 0 failing endpoints
   FF, setup: 0 failing endpoints
   SS, TT, FF, hold: 0 failing endpoints

.. list-table::
   :header-rows: 1

   * - Path group
     - Failing endpoints
     - Worst slack (ps)
     - Total slack (ps)
   * - in2reg
     - 12
     - -134.1
     - -1594.4
   * - reg2reg
     - 4055
     - -134.0
     - -156308.8

.. list-table::
   :header-rows: 1

   * - Unit
     - Failing endpoints
     - Worst slack (ps)
     - Total slack (ps)
   * - top
     - 102
     - -78.9
     - -3071.1
   * - u_bank_0
     - 273
     - -119.5
     - -12580.5
   * - u_bank_1
     - 341
     - -102.6
     - -11375.1
   * - u_bank_2
     - 271
     - -107.7
     - -10594.6
   * - u_bank_3
     - 230
     - -111.1
     - -9492.6
   * - u_bank_4
     - 399
     - -111.7
     - -15250.1
   * - u_bank_5
     - 379
     - -102.0
     - -14760.4
   * - u_bank_6
     - 373
     - -113.9
     - -15142.6
   * - u_bank_7
     - 306
     - -106.8
     - -9171.1
   * - u_bank_8
     - 310
     - -117.5
     - -11526.5
   * - u_bank_9
     - 306
     - -134.0
     - -13405.5
   * - u_bank_10
     - 366
     - -112.8
     - -15978.0
   * - u_bank_11
     - 351
     - -110.5
     - -13085.0
   * - u_csr
     - 1
     - -0.4
     - -0.4
   * - u_enq
     - 12
     - -134.1
     - -1594.4
   * - u_tournament
     - 47
     - -50.6
     - -875.3

.. list-table::
   :header-rows: 1

   * - Cause
     - Failing endpoints
     - Worst slack (ps)
     - Total slack (ps)
   * - port budget
     - 12
     - -134.1
     - -1594.4
   * - SRAM
     - 342
     - -134.0
     - -21548.2
   * - cell delay
     - 3713
     - -117.1
     - -134760.6

The unit ``top`` holds the clock gates at the top of the netlist. Their
enables come from ``u_csr.flow_id`` (worst -78.9 ps).

What the table decided:

- Every bank fails by 100 to 134 ps, on its own logic and its SRAM write data,
  as the plan's arithmetic said (every path loses 176.5 ps). These are cell
  delay paths of a netlist synthesized for 1,176.5 ps, so the grade is
  synthesized again at 1,000 ps before anything else.
- The twelve enqueue input paths fail by 132 to 134 ps, with 438 ps of cells
  behind a 590 ps budget: more than the 385 ps that the budget leaves inside
  the block. They stay under watch through synthesis and placement (below).
- No failing path is a wire path. The candidate stations reach the tournament
  with -45 ps at worst (bank 5), so the bus plan is measured again on the
  grade's own layout.

Synthesis at 1,000 ps on release 1.2's floorplan
------------------------------------------------

Synthesis of the release 1.2 sources at 1,000 ps gave 61,314 cells (59,790 at
1,176.5 ps), 11.1% SLVT and 9,561 um2 of cells (9,392), and met the clock by
its own layout estimate with 0 ps to spare, the enqueue path being its latest.
Placed on release 1.2's floorplan (run of commit d602c01's flow with the
grade's netlist), placement ended at -58.5 ps, with only the twelve enqueue
endpoints failing after repair (-59.7 ps, 41% of the period besides the port
budget, after 15,354 resizes, 10,176 of them threshold swaps). The quadrants
(H1):

.. code-block:: text

   quadrant    area_um2 cells_um2 macros_um2  rows_um2   cells    util density
   north_arm      12071      4048      2809      8578   26008   56.8%   47.2%
   corner         11606      3571      3441      7257   23219   60.4%   49.2%
   east_arm       12077      3478      3160      8138   22902   55.0%   42.7%

The corner is over the floorplan check's 60%. A trial with threshold swaps
alone ahead of the setup repair (``repair_timing -sequence vt_swap``, 3,317
swaps, then the usual repair) left it at 60.5%: setup repair adds only 0.2%
of area, so the excess is in the netlist itself and no swap takes it back.
The group state therefore moves under the second calendar copy in the east
arm, mirrored, so that its pins face the same front end channel (floorplan
of commit a1005e7). The outline, the pins and every other macro stay where
release 1.2 has them:

.. code-block:: text

   quadrant    area_um2 cells_um2 macros_um2  rows_um2   cells    util density
   north_arm      12071      3923      2809      8578   25205   55.8%   45.7%
   corner         11606      3677      3160      7671   23891   58.9%   47.9%
   east_arm       12077      3513      3441      7724   23424   57.6%   45.5%

   utilization    PASS  north_arm 55.7%, corner 58.9%, east_arm 57.5% (limit 60%)

On that floorplan placement ends at -35.8 ps, again only on the enqueue
endpoints. Routed, the same netlist ends at -81.7 ps on them, with eight more
endpoints between -29 and -10 ps in banks 6 and 8 and at two candidate
stations' way into the tournament. Layout cannot close the enqueue input
path, which is the case the plan leaves to a stage behind the port.

Not done in this run: the bus plan's own measurement at 1 GHz on
release 1.2's layout; the slack figures above are the flow's.
