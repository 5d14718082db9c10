r02: the trial outline of 226 um
================================

The plan's first outline (226 x 226 um with a 113 um notch) was sized for
7,800 um2 of cells. The real netlist (r01) needs about twice that. The flow
still took it to GDS:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Notes
   * - place
     - +80.6
     - -6.4 (no tree yet)
     - L 75.5%, quadrants 76.0 / 74.9 / 75.6%
   * - cts
     - +5.0
     - +10.0
     - latency 295 to 309 ps, skew 14.4 ps
   * - route
     - +1.2
     - +8.4
     - 0 router violations, 0 antenna violations
   * - finish
     - +1.2
     - +8.4
     - GDS merged

The floorplan check failed on utilization (north arm 79% against a bound of
60%). The outline was therefore resized from the measured area: 52% of the L
by synthesized cells and macros gives a 254 um square with a 127 um notch
(r03). A 254 um trial placement read 59.5% of the L with scan flops and
repair buffers.

Pins touching the inner notch edges gave 100 router violations, because the
router treats the notch as an obstruction. The notch pins now sit 0.096 um
inside the edge.
