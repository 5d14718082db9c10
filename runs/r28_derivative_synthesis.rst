r28: the sixteen-bank derivative's synthesis, outline and trial placement
=========================================================================

The derivative's sources are release 2.0's with ``derivative/num_banks.patch``
(``make d16_src``), and its first synthesis ran at 1,176.5 ps at SS
(``make d16_synth``, commit af74cfa).

.. code-block:: text

   Note: [FLOW-040] 79069 cells, 16280 of them registers, area 24380.4; the clock
   of 1176 ps is met with 1 ps to spare, by an estimate of the layout

Synthesis
---------

.. list-table::
   :header-rows: 1

   * - Figure
     - Plan estimate
     - Derivative (commit af74cfa)
     - 16 banks before release 1.1 (r12, r14)
   * - Standard cells
     - about 80,000
     - 79,050
     - 78,618
   * - Registers
     -
     - 16,280
     - 16,213
   * - Clock gates
     -
     - 1,180
     - 1,174
   * - Standard cell area (um2)
     -
     - 12,409.7 (LVT 11,775.3, SLVT 634.3)
     - 12,359
   * - Macros
     - 19
     - 19 (11,970.7 um2)
     - 19 (11,971 um2)
   * - Total area (um2)
     - about 24,600
     - 24,380.4
     - 24,331
   * - SLVT share of cells
     -
     - 8.1%
     - 8.1%

The size lies within 1.2% of the estimate in cells and 0.9% in area, so the
planned size stands as the specification gives it, and the command's size
check holds it to the locked ceiling of 160,000 cells.

Only registers and macros keep their unit's name after flat synthesis.
``scripts/unit_area.py`` gives every other cell to the unit of the registers
and macros that its output reaches first:

.. code-block:: text

   unit                    cells  registers  gates  macros   area um2
   u_bank                  71325      14064   1066      16    22216.6
   u_calendar                 67          7      0       2      695.1
   u_csr                    2087        454     23       0      318.6
   u_tournament             2184        354      0       0      294.7
   u_group_state             143          1      0       1      290.0
   u_cand_station           1504        720     48       0      256.1
   u_enq                     588        162      9       0       93.2
   u_grant_buf               402        196     18       0       82.7
   u_front                   248        108      2       0       45.3
   u_apb_bridge              219         89      7       0       38.3
   u_verdict_station         127        112      7       0       35.0
   total                   79050      16280   1180      19    24380.4

A bank is 1,388.5 um2 at synthesis, 702.2 of macro and 686.3 of cells. The
central logic (both calendar copies, the group state, the front end, the
tournament, the grant buffer, the stations, the register file and the
bridges) is 2,164 um2, 984 of it macros.

Outline
-------

At 52% of the core L the total area asks for 46,885 um2 of core. A square die
of 255.8 um with a notch of 127.9 um and a core margin of 2.16 um gives a core
L of 46,842 um2 after the core's edges are snapped to rows and sites, so the
synthesized utilization is 52.05%. The bounding box is 65,434 um2.

Trial placement
---------------

The floorplan (``flow/nerja_egs/macros_16.tcl``) puts six banks in the north
arm, four in the corner quadrant with the central logic at the notch corner,
and six in the east arm. The north arm holds two columns of three with their
pins east; the east arm, too low for three banks a column, holds three columns
of two. Two trials were placed, each at 8 threads, with the flow of commit
af74cfa:

.. list-table::
   :header-rows: 1

   * - Trial
     - East stations region (um)
     - North arm
     - Corner
     - East arm
     - Worst setup slack at placement (ps)
   * - 1
     - 128 to 148 x 92 to 107, east of the second calendar copy
     - 57.0%
     - 56.5%
     - 58.1%
     - +115.9
   * - 2
     - 118 to 138 x 62 to 77, under the second calendar copy
     - 57.3%
     - 56.2%
     - 57.7%
     - +41.1

Trial 1 also failed the floorplan check twice: the enqueue pins stood 25 um
from the middle of the west edge (the bound is 20 um), and bank 5's pins faced
the first calendar copy, whose top overlapped the bank's lowest row by 1 um.
Trial 2 moves the enqueue pins up to just under the north arm's lowest bank
and the calendar copies down under it, and the check passes:

.. code-block:: text

   utilization    PASS  north_arm 57.2%, corner 56.2%, east_arm 57.6% (limit 60%)
   keepouts       PASS  19 macros keep a 2.0 um halo, 18 narrow gaps hold no rows
   pin_sides      PASS  189 ports on their edges
   macro_orient   PASS  19 macros (12 MY, 7 R0), pins face channels of 14 um or more

The mean over the L is 57.0%, so no split can put every quadrant under 57%.
Trial 2 takes the east arm 0.4 points lower and the north arm 0.3 higher, so
the widest quadrant is 0.7 points over the mean instead of 1.1. Its worst placed path is inside bank 3 (``record_valid`` through
the due-time adder into the SRAM's write data), as in release 1.2, with no bus
or central path among the worst, and the difference in slack between the two
trials lies in that bank path. We kept trial 2 and froze the outline on it.

Not checked here: the placed area of each bank apart from the others, and the
bus stages, which r29 measures on the routed layout.
