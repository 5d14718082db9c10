r10: fourth full sign-off run, SIGNOFF PASS
============================================

The whole ``signoff run`` (``-j 10 --record``) on commit 2df0461 and the
layout it builds, after the two fixes that r09 called for: each SRAM on a
leaf buffer of its own, and signals routed on M2 to M7. It took 47 minutes.

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  electrical   13 of 13 items passed
   PASS  power        4 of 4 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  ir           2 of 2 items passed
   PASS  clocks       16 of 16 items passed
   PASS  sdc          21 of 21 items passed
   PASS  drc          3 of 3 items passed
           note: the deck ran on 136 of the die's 676 windows; --seed draws others
           note: 80454 markers lie in 15 rules that stock blocks break too, and are not judged
   PASS  routing      5 of 5 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        3 of 3 items passed
   figures: synth_cells=79653 die_area_um2=65536 core_area_um2=63323 cell_area_um2=15129
            wire_length_um=9.1005e+05 power_mw=88.695 setup_slack_ns=0.058605 hold_slack_ns=0.004277
   SIGNOFF PASS nerja_egs: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The other passing checks are lock, design, size, structure, bench,
placement, grid, crossings, coverage, equiv, lvs, rtl, parasitics, corners,
macros, exceptions and constrained. The record check wrote the run's figures
into ``runs/signoff.csv`` for later runs to be compared with.

.. list-table::
   :header-rows: 1

   * - Figure
     - r09 (e724d14)
     - r10 (2df0461)
   * - Setup slack, sign-off (ps)
     - +43.6
     - +58.6
   * - Hold slack, sign-off (ps)
     - +8.7
     - +4.3
   * - Clock slew at TT, worst register pin (ps, limit 60)
     - 123.3 (105 pins over)
     - 23.2 (none over)
   * - DRC rules beyond stock blocks'
     - V0.M1.AUX.3 (2)
     - none
   * - Power on the workload at TT (mW)
     - 88.9
     - 88.7, of which 80.3 in the macros
   * - Static drop, VDD / VSS
     - 1.50% / 2.23%
     - 1.50% / 2.23%
   * - Cell area after layout (um2)
     - 15,331
     - 15,129
   * - clk spread at the registers, own clock report (ps, bound 58.8)
     - 77.3
     - 49.6

The checks beside the command pass on the same layout: the scan shift
through all 16 chains, the four-state check, the SLVT share (2.9%), the bus
plan (worst stage slack +291.9 ps), the clock report (clk 49.6 ps over the
registers, the SRAMs 7.5 ps after the register mean), the pin order and the
floorplan check.

What the run leaves unjudged: the deck saw a fifth of the die's windows, the
SRAM timing and power rest on typical-only views and the specification's
assumed SRAM powers, so those paths, the power and the drop are estimates,
and the activity comes from a run without cell delays.
