r29: the sixteen-bank derivative's first full pass and RTL freeze
=================================================================

On a clean clone of commit 380beb5, with ``build/`` a link to an empty folder,
``make d16_finish d16_views`` built the derivative from its sources to GDS and
its views in 650 s (16:58 to 17:09 UTC, at 8 threads, on a machine shared with
other runs), and ``make signoff_16b_run`` ran one whole ``signoff run`` of
level ``nerja_egs_16b`` at ``-j 8`` in 6,602 s (17:09 to 18:48). The routed
DEF has SHA-256 00f3ae5b..., the same as the one built from an empty folder in
the working checkout at commit f8e0884, on which the checks beside sign-off
below ran.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   PASS  size         2 of 2 items passed, 85 s
   PASS  structure    7 of 7 items passed, 102 s
   N/A   antenna      the kit has no antenna rules
   PASS  bench        16 of 16 items passed, 184 s
   PASS  placement    4 of 4 items passed, 240 s
   PASS  design       14 of 14 items passed, 279 s
   PASS  crossings    6 of 6 items passed, 404 s
   PASS  grid         7 of 7 items passed, 419 s
   PASS  equiv        6 of 6 items passed, 452 s
   PASS  coverage     3 of 3 items passed, 473 s
   PASS  lvs          7 of 7 items passed, 1219 s
   PASS  electrical   13 of 13 items passed, 2560 s
   PASS  parasitics   3 of 3 items passed, 2568 s
   PASS  slack        36 of 36 items passed, 2574 s
   PASS  corners      11 of 11 items passed, 2574 s
   PASS  rtl          7 of 7 items passed, 2892 s
   PASS  power        4 of 4 items passed, 3415 s
   PASS  macros       15 of 15 items passed, 3838 s
   PASS  exceptions   3 of 3 items passed, 4901 s
   PASS  clocks       16 of 16 items passed, 4902 s
   PASS  constrained  19 of 19 items passed, 4902 s
   PASS  sdc          21 of 21 items passed, 4902 s
   PASS  ir           2 of 2 items passed, 5814 s
   PASS  gatesim      24 of 24 items passed, 5834 s
   PASS  routing      5 of 5 items passed, 6005 s
   PASS  drc          3 of 3 items passed, 6460 s
   PASS  mutants      2 of 2 items passed, 6575 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS nerja_egs_16b: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

An earlier whole run of the same level, on the flow of commit 4cd739c with the
bench patch before its last text changes, also passed (28 checks) and wrote
the level's rows of ``runs/signoff.csv`` with ``--record``. This run's
``record`` check holds its figures to those rows, and it passes.

Figures
-------

All from this run's report, at SS 0.63 V 100 C with 5% OCV unless a corner is
named.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells (synthesis; logic cells counted by size)
     - 79,050; 78,849 of the 160,000 allowed
   * - Registers
     - 16,280
   * - Die, core
     - 255.8 x 255.8 um bounding box, 65,433.6 um2; core 63,214 um2
   * - Placed cells, cell area, macro area
     - 94,101; 15,147.1 um2; 12,219.0 um2
   * - Wire
     - 938,602 um, M2 to M7, nothing on M1, M8 or M9; 0 router violations
   * - Setup slack (func)
     - +42.6 ps at SS (``u_bank_4.p4_select[0]`` into bank 4's SRAM write data), +341.9 ps at TT, +448.9 ps at FF
   * - Hold slack
     - +26.6 ps at SS, +15.4 ps at TT, +8.8 ps at FF (bank 1's ``acc_rdata`` scan shift)
   * - Clock
     - ``clk`` mean arrival 318.1 ps at SS, 232.3 at TT, 183.1 at FF; port register skew 14.8 ps at SS against 58.8 ps; clock slew 24.3 ps
   * - Timed endpoints, exceptions
     - 70,272; 10 exceptions over 3,566 endpoints
   * - Power (TT, workload)
     - 89.07 mW, 80.29 mW of it in the macros at the sheet's SRAM powers (estimate)
   * - Static drop (TT, workload)
     - 1.54% on ``VDD``, 1.73% on ``VSS``, both at the group state's register file
   * - DRC
     - 0 violations on 136 of 676 windows; 87,791 markers in 14 rules that stock blocks break too, not judged
   * - Bench
     - grant 10 cycles after its request, round trip 7, 2,000 cycles per 1,000 placements
   * - Coverage
     - 99.14% of lines (810 of 817), 98.69% of branches (376 of 381)
   * - Mutants
     - 90% (27 of 30), control logic 100% (20 of 20, 1 proved equivalent); survivors 5, 17 and 23, release 1.2's 5, 17 and 21

Checks beside sign-off
----------------------

On the layout of the working checkout's build (the same routed DEF), each at
4 threads:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make d16_scan_check``
     - PASS, 16 chains, 16,280 flops, lengths 91 to 1,080, shift through the routed netlist (94 s)
   * - ``make d16_xcheck``
     - PASS, no unknown control output in 122,625 samples of ``latency``, ``core_reset`` and ``apb_reset``
   * - ``make d16_vt_check``
     - PASS, SLVT 5,241 of 94,101 cells, 5.6% (limit 28%)
   * - ``make d16_bus_plan``
     - PASS, 32 stations in their regions, worst stage +126.7 ps, long runs at least 99.80% on M5 to M7
   * - ``make d16_clock_report``
     - PASS, ``clk`` over 16,189 registers 37.9 ps (bound 58.8), 20 macro clock pins 23.9 ps, ``pclk`` 8.6 ps
   * - ``make d16_clock_insertion``
     - measured, mean ``clk`` 292.1, 214.8 and 170.5 ps at SS, TT and FF (no reference: the derivative is a new tree)
   * - ``make d16_pin_order``
     - PASS, the interface specification's derivative table and the abstract match the routed DEF (189 signal pins)
   * - ``make d16_layout_check``
     - PASS, north arm 57.2%, corner 56.2%, east arm 57.6%; 19 macros face channels of 14 um or more
   * - ``make d16_equiv``
     - EQUIVALENT, the routed netlist against the derivative's sources
   * - ``make d16_ir_budget``
     - PASS: workload 1.50% / 1.68%, cells doubled 1.55% / 1.73%, slow corner 1.86% / 2.07% (``VDD`` / ``VSS``), within 1.96% and 2.23%
   * - ``make d16_views``
     - worst hold in the models' own sessions +19.1 ps (SS), +15.0 ps (TT), +7.9 ps (FF)

Placed timing
-------------

At placement the flow's own worst setup slack at SS, with scan flops, clock
gates, OCV and uncertainty in, was +41.1 ps in the working checkout's build,
as in run r28's trial 2 on the same floorplan, so placed timing is met. In
r28 the worst placed path lay inside bank 3, from ``record_valid`` through the
due-time adder into the SRAM's write data, as in release 1.2. After routing
the worst path is the same kind of path in bank 4. ``make d16_early`` on the
placed layout passes (lock, placement, exceptions, constrained, sdc).

Released levels
---------------

In the working checkout, built from an empty folder at commit f8e0884 (whose
flow files are those of 380beb5), the start checks and the DEF checks pass:

.. code-block:: text

   eco1_start: PASS, build/nerja_egs/finish/nerja_egs.def is the routed layout of release 1.0 (04e7d1ef...)
   eco2_start: PASS, build/nerja_egs/eco1_finish/nerja_egs.def is the routed layout of release 1.1 (4c353ed5...)
   released_def_1.2: PASS, build/nerja_egs/eco2_finish/nerja_egs.def is the routed layout of release 1.2 (382570d6...)
   released_def_2.0: PASS, build/nerja_egs_1ghz/finish/nerja_egs.def is the routed layout of release 2.0 (eee6cb11...)
   released_def_bad: PASS, the check failed on the changed layout

The full sums of releases 1.2 and 2.0 in ``derivative/released_defs.sha256``
were written from this rebuild, whose sums begin with those that runs r24 and
r27 recorded.

CI
--

``.ci/run`` with an empty ``HOME`` on a clean clone of commit f8e0884 passed
22 of 22 steps in 3,464 s (58 minutes), on a machine shared with the whole
run above and the drop check. The early sign-off runs took 455 s (release
1.0), 388 s (the grade) and 618 s (the derivative). CI is over its 20-minute
aim. A second run on a clean clone of commit af5f0fe (this record's commit,
which changes only documents and the derivative's run flags after f8e0884)
with nothing else running passed 22 of 22 steps in 3,158 s (53 minutes); its
early sign-off runs took 331, 393 and 474 s.

Not run
-------

- The five-level ``make signoff`` as one command: its parts were run apart as
  above. The whole runs of the four released levels were last made in r27.
- The formal check of bank mutants at 16 banks: the miter holds the read index
  to 0 to 11 and the verdicts name banks 0 to 11.
