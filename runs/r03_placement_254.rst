r03: placement on the 254 um outline
====================================

Synthesis with inferred clock gates (79,968 cells, 1,176 ICG cells), scan
swap (16,215 flops), 16 chains stitched by location, timing-driven placement,
repair and detailed placement, on the L of 254 um with a 127 um notch.

.. code-block:: text

   scan: swapped 16215 flops
   scan: 1176 clock gates take scan_en
   check: constraints, 0 findings
   check: 19 macros, 0 faults
   check: supplies, 0 faults
   wns_setup_ps 68.7
   tns_setup_ps 0.0
   wns_hold_ps -14.7

.. list-table::
   :header-rows: 1

   * - Quadrant
     - Area (um2)
     - Cells (um2)
     - Macros (um2)
     - Utilization
   * - north arm
     - 15,562
     - 4,886
     - 4,213
     - 58.5%
   * - corner
     - 15,032
     - 5,297
     - 3,441
     - 58.1%
   * - east arm
     - 15,569
     - 4,371
     - 4,565
     - 57.4%
   * - L
     - 46,163
     - 14,554
     - 12,219
     - 58.0%

Setup is met at placement with 69 ps to spare (6% of the period), so the
RTL needed no change for timing. The worst path by the flow's report is the
bounded reset input through the front end to ``map_req_ready`` (585 ps against
757 ps). Hold is repaired after the clock tree. The flow's own static IR
estimate reads 11.6 mV on VDD (1.7% of 0.7 V), with the sheet's SRAM powers.

Three findings of the first placements went into the flow: the scan flops'
SE pins were unconstrained once the flow freed ``scan_en``, so ``scan_en``
got a budget in the constraints; the first stages of the reset
synchronizers are bounded only by a ``set_max_delay`` and are now counted as
constrained; and the 220 PDN-0110 warnings (no via between M4 and M5) all
lie on one VSS pin column of one bank macro, whose other pin columns reach
the grid (the grid check passes).

Not judged here: the calendar pair and the group-state macro stand in the
corner quadrant's south channel rather than at the notch corner as the plan
first drew them; their paths to the front end met timing at placement.

The flow's gate checks were each seen to stop a stage: the first placements
stopped on 16,522 and then 2 unconstrained endpoints (above), and the case in
tests/cases/sdc_bad (a budget on a port the block lacks) stops the floorplan
stage with "a constraint names nothing":

.. code-block:: text

   make floorplan LAYOUT_DIR=build/badsdc LAYOUT_SDC=tests/cases/sdc_bad/nerja_egs_func.sdc
   [WARNING STA-0366] port 'map_req_urgent' not found. ...
   floorplan: a constraint names nothing

The macro and supply checks have not yet met a bad layout; they passed on
every placement so far.
