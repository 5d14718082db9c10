r11: one ECO round on a copy of the routed layout
=================================================

The signed-off layout needed no ECO, so the ECO stage was run once on its
own copy to see that it works end to end (commit 2df0461's flow in
``build/ecotest``, with ``make eco ECO_EDITS=tests/cases/eco_repair/edits.tcl``).
The edit script is a single setup repair with a 70 ps margin, wider than the
20 ps that the route stage keeps.

.. code-block:: text

   [INFO RSZ-0094] Found 267 endpoints with setup violations.
   [INFO RSZ-0040] Inserted 360 buffers.
   [INFO RSZ-0051] Resized 11741 instances: 3593 up, 0 up match, 1082 down, 7066 VT
   eco: 95506 nets to route again
   [INFO DRT-0199]   Number of violations = 0.
   wns_setup_ps 86.0
   wns_hold_ps 3.3

.. list-table::
   :header-rows: 1

   * - Figure
     - route stage
     - after the ECO round
   * - Setup WNS, flow (ps)
     - +50.7
     - +86.0
   * - Hold WNS, flow (ps)
     - +3.3
     - +3.3
   * - Router violations
     - 0
     - 0
   * - Design area (um2)
     - 27,556
     - 27,587

The stage locked the unchanged cells around legalization, took every signal
wire off and routed again from the kept guides, and left no router
violation. Most of the resizing was Vt swaps, so such a round raises the SLVT
share. The result was not taken through the finish stage or sign-off, and
the signed-off layout does not include it.
