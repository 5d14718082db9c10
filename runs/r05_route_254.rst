r05: clock tree, routing and GDS on the 254 um outline
======================================================

The first full pass of the flow (commit 25c039e) took the placed design of
r03 through the clock tree, routing and the GDS merge in under five minutes
of wall time at seven threads.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Notes
   * - cts
     - +12.3
     - +10.0
     - clk latency 341 to 367 ps, skew 26.6 ps; pclk 114 to 115 ps
   * - route
     - +8.6
     - +9.5
     - empty router DRC and antenna reports
   * - finish
     - +8.6
     - +9.5
     - 171 cell layouts merged into the GDS

The routed L reads 60.2% (north arm 60.5%, corner 60.6%, east arm 59.6%),
two points above placement: the clock tree and hold repair. The floorplan
check holds the placed design to 52% plus an 8 point margin; on the routed
DEF it stops at the north arm (60.4% by its own count), so it is run on the
placed DEF, as CI does.

After the RTL and constraint fixes of r06 the same flow (commit c722fd5)
gave:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold WNS (ps)
   * - place
     - +89.3
     - -5.6 (no tree yet)
   * - cts
     - +52.4
     - +10.0
   * - route
     - +29.6
     - +4.0

with clock leaves of 24 sinks: clk latency 306 to 334 ps, skew 28.8 ps, and
the largest slew at a register 33.7 ps at the slow corner.
