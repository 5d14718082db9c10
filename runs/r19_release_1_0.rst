r19: release 1.0, make release from a clean clone
==================================================

``make release`` runs ``make signoff`` with ``signoff run --release``: it
rebuilds synthesis, every layout stage, the hand-off views and package, runs
the whole command and then every check beside it. We ran it twice, each time
on a fresh clone of main beside the locked limits, with ``build/`` a link to an
empty folder, an empty home folder and the sign-off command at 12 jobs.

The first run, on commit e283df4, passed all 12 steps in 64 minutes, with
SIGNOFF PASS and 29 checks. Reading its clock insertion against the hand-off
views (about 260 ps at SS) and the clock report (174 ps) showed that the
clock report, the bus plan check and the IR budget's power map timed without
wire parasitics: OpenROAD's extraction reaches the timer only through a SPEF,
which the three scripts never wrote. With the SPEF read back, a bank
register's clock arrival went from 152.1 to 271.4 ps. Commit 296347e fixed
the three scripts and rewrote the bus plan tables, and the second run, on
commit 212f134, is the release.

.. list-table::
   :header-rows: 1

   * - Step
     - First run, e283df4 (s)
     - Release, 212f134 (s)
   * - ``finish`` (synthesis and layout to GDS)
     - 294
     - 290
   * - ``views``
     - 36
     - 40
   * - ``handoff``
     - 2
     - 2
   * - ``signoff_run``
     - 2295
     - 2075
   * - ``scan_check``
     - 73
     - 84
   * - ``xcheck``
     - 4
     - 5
   * - ``vt_check``
     - 12
     - 15
   * - ``bus_plan``
     - 232
     - 334
   * - ``clock_report``
     - 134
     - 221
   * - ``pin_order``
     - 3
     - 3
   * - ``ir_budget``
     - 748
     - 758
   * - ``layout_check``
     - 6
     - 7
   * - whole run
     - 3,840 (64.0 min)
     - 3,835 (63.9 min)

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  lvs          7 of 7 items passed, 537 s
   PASS  slack        36 of 36 items passed, 734 s
   PASS  ir           2 of 2 items passed, 1426 s
   PASS  gatesim      24 of 24 items passed, 1792 s
   PASS  clocks       16 of 16 items passed, 1862 s
   PASS  drc          3 of 3 items passed, 2031 s
   PASS  mutants      2 of 2 items passed, 2059 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS nerja_egs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   handoff: 23 files in build/nerja_egs/handoff, source commit 212f13449022 (clean)
   scan_check: PASS, 16 chains, 12419 flops, lengths 91 to 822, shift through build/nerja_egs/finish/nerja_egs.v (84 s)
   xcheck: PASS, no unknown control output in 109025 samples of latency core_reset apb_reset on rtl (4 s)
   vt_share: PASS, SLVT 3369 of 71314 cells = 4.7% (limit 28%) in build/nerja_egs/finish/nerja_egs.v
   bus plan: 7 passed, 0 failed
   clk    registers  12328     271.4     290.7     306.8      35.3      58.8  PASS
   clock report: skew within bounds
   pin order: PASS, doc/interface.rst matches build/nerja_egs/finish/nerja_egs.def
   abstract: PASS, build/nerja_egs/views/nerja_egs.lef matches build/nerja_egs/finish/nerja_egs.def in outline, obstructions, 189 signal pins, VDD and VSS
   margin          13.5       63.4    1.89    2.23  the workload with its cells at twice their power
   ir budget: PASS
   utilization    PASS  north_arm 55.8%, corner 59.4%, east_arm 55.4% (limit 60%)
   signoff: 12 passed, 0 failed

The rebuilt layout is the layout of commit c0456a1. A clean clone of
c0456a1 and one of the release commit, built side by side, gave the same DEF
at every stage, byte for byte, and a GDS of the same geometry. The GDS now carries no time
stamps, and the two release runs wrote the same bytes. The thread
counts are pinned (8 for layout, 4 for the checks), and the stages restart
only when the checksum of their inputs changes. The command's figures equal
those of r17 in ``runs/signoff.csv``, so the record check passed without a
new record.

.. list-table::
   :header-rows: 1

   * - Figure
     - r17
     - Release
   * - Verdict
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS with ``--release``, 29 checks (record compared)
   * - Worst setup, hold
     - +46.4 ps, +6.8 ps
     - +46.4 ps, +6.8 ps
   * - Static drop, VDD and VSS
     - 1.62%, 1.75%
     - 1.62%, 1.75%
   * - Power at TT
     - 70.2 mW
     - 70.2 mW
   * - Mutants, all and control
     - 26 of 30, 20 of 20
     - 26 of 30, 20 of 20
   * - Coverage, lines and branches
     - 99.4%, 98.4%
     - 99.4%, 98.4%
   * - Clock skew, all clk registers
     - 37.1 ps (no wire parasitics)
     - 35.3 ps
   * - Bus plan, worst stage slack
     - +230.0 ps (no wire parasitics)
     - +150.9 ps
   * - Abstract against the layout
     - not checked, notch obstructed
     - passes, notch free, 50 notch pins reachable

Not run: the full-die DRC (the command samples 106 of 529 windows), and a
second, heavier workload for power.
