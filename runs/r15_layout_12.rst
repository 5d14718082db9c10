r15: first layouts at 12 banks
==============================

The new floorplan (commit 4ab0eb9) puts four banks in each quadrant of the
224.2 um L, the calendar pair and group state at the notch corner, and binds
each group's stations to a region of the bus plan, with the bus nets on M5 to
M7.

Station regions
---------------

The first placement took the regions for fences that the stations never
reached: the scan swap makes every flop anew, so the stations' new flops were
in no region, and the empty regions kept every other cell out. The regions
are now filled after the swap. The first regions, 50 x 21 um halfway to the
tournament, then held the stations but pushed the tournament and the grant
buffer up the north arm (centres at y = 141 and 179 um). The regions are now
20 x 10 um, about two thirds of the way to the notch corner, and the
tournament sits at (106, 98) um, beside the notch corner.

Group state pins
----------------

The first route ended with 417 violations, all on M4 along the group state's
pin edge:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 417.
   Violations left: 224 Metal Spacing on M4, 91 Lef58SpacingEndOfLine on M4,
   45 Corner Spacing on M4, 45 Lef58EolKeepOut on M4, ...
   [WARNING DRT-9910] 417 violations are left after 7 rounds; this layout does not close.

The register file's pins stand three M4 tracks apart, and each ends 24 nm
from one of its own M4 supply bars. The router dropped vias onto the pins,
and their M4 enclosure reached the bars. M5 is now blocked along that pin
edge and cells keep 4 um clear in front of it, so the pins are taken on M4
from the channel. The next route had no violation (commit 0d27bcf).

Scan port buffers
-----------------

A sign-off run of the timing checks alone on this layout passed slack in all
36 items (setup +40.3 ps, hold +9.1 ps) and failed one electrical item:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed
           fail port_buffers: 2 ports meet logic with no buffer or pad between: scan_in[0], scan_in[15]

The scan inputs drive nothing when the ports are buffered, and only repair
had put buffers on the others. The chain stitch now gives each scan input a
port buffer of its own.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Notes
   * - place
     - +71.6
     - -14.4 (no tree yet)
     - quadrants 53% to 60% of their area
   * - cts
     - +19.5
     - +10.0
     - clk latency 296 to 328 ps, skew 32.3 ps, largest register slew 33.2 ps
   * - route
     - +38.2
     - +8.5
     - 0 violations, global-route congestion in 10 gcells at macro pin edges
   * - finish
     - +38.2
     - +8.5
     - routed L 58.6%, design area 20,940 um2 (commit 0d27bcf)

Hold is now repaired with ideal input edges. The hand-off timing models of
this layout read a worst hold of +2.7 ps (slow) and +4.7 ps (fast) in their
own sessions, against -0.8 ps at the fast corner on the 16-bank layout of
r13.

The flow's own static drop estimate, at the slow corner with the grid fed
from all its top straps and no simulated activity, reads 3.71% on VDD and
3.87% on VSS. It is worst at the enqueue dispatch by the middle of the west
edge. Sign-off judges the drop at the typical corner with the workload's
activity, fed from the M9 supply pins.
