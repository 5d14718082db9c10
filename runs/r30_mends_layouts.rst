r30: three RTL mends, the grade and the derivative laid out again
=================================================================

Three faults were found in the RTL that releases 1.0 to 2.0 and the
derivative build from: a grant's verdict dropped when its flow is disabled
between examination and verdict, the floor of a due grant taken for a due
time 2^14 positions or more ahead, and ``enq_ready`` and ``map_grant_valid``
high for one edge into core reset. The mends are ``grade/verdict_reset.patch``
(commit 3cdfa35), which the grade applies last and the derivative takes with
it. The bench cases are in ``grade/bench.patch`` (commit b35cba0), and both
levels were laid out again from their sources and signed off.

Bench cases
-----------

Each case was run on the grade's and the derivative's copies with
``tb/run.sh``, which now holds 20 runs, and with the mend undone by the
patches of ``tests/cases/mends_bad``:

.. list-table::
   :header-rows: 1

   * - Case (host run in sign-off)
     - With the mend undone
     - Mended
   * - ``verdict_disable`` (``races``)
     - depth 377 after 75 grants of 450 frames, expected 375; 452 grants in all
     - depth N - G after the disable, exactly N grants
   * - ``floor_ahead`` (``credit``)
     - written due 18134.19 at now 63677 holds due 47294.188; 40 of 40 due grants in the attempts that hit the window (9 of 30)
     - at most 17 due grants in A's last 40 placements
   * - ``reset_ports`` (``core_reset``)
     - at edge 4 ``map_req_ready`` is low in reset while ``enq_ready`` and ``map_grant_valid`` are high
     - nothing transfers from the edge at which ``map_req_ready`` falls
   * - ``races``, disable in every bank
     - due time not moved on after the write
     - depth = frames - grants, due moved on by the verdicts

Every patch failed exactly its case's run and the host run on both copies;
the other 18 runs passed. All 20 runs pass on both mended copies, and on the
grade's at 1.000 ns too. The grant at 10 cycles, the round trip of 7 and 2,000
cycles per 1,000 placements are unchanged (sign-off's bench figures below).

The grade's clock insertion
---------------------------

The grade's new placement gave a tree of path depth 7 to 9 with the
builder's own trunk, and ``make grade_clock_insertion`` put it +25.6, +21.9
and +19.6 ps against release 1.2 at SS, TT and FF, over the 10 ps of H4. Runs
from the same placement in a separate worktree, each measured on the routed
layout by the same check:

.. list-table::
   :header-rows: 1

   * - Trunk buffer
     - Root buffer
     - Ahead of the root
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - the builder's
     - BUFx24
     - none
     - +25.6
     - +21.9
     - +19.6
   * - BUFx24
     - BUFx24
     - none
     - -16.4
     - -3.6
     - +3.9
   * - BUFx16f
     - BUFx24
     - none
     - -15.1
     - -5.8
     - +0.3
   * - BUFx12f
     - BUFx24
     - none
     - -10.9
     - -4.5
     - -0.2
   * - BUFx8
     - BUFx24
     - none
     - +18.8
     - +15.6
     - +13.5
   * - BUFx12f
     - BUFx12
     - none
     - -15.0
     - -9.1
     - -5.1
   * - BUFx12f
     - BUFx24
     - BUFx12f
     - +5.1
     - +7.3
     - +9.2
   * - BUFx12f
     - BUFx24
     - BUFx4f
     - +7.9
     - +8.5
     - +9.5

A strong trunk removes levels, but the tree then carries less wire delay than
release 1.2's and comes out early at SS while TT and FF sit near release
1.2's. One buffer between the port and the root delays every sink by one
stage. We kept the BUFx12f trunk with a BUFx12f ahead of the root (commit
31eeaf3), which passes at every corner with the better setup slack of the two
that did (+33.8 ps at SS by the flow, against +22.8). The grade built in the
working checkout from that commit has the same routed DEF as the worktree's
run (SHA-256 75e7d6c5...).

The grade's whole run
---------------------

``make signoff_1ghz_run SIGNOFF_FLAGS=--record`` on the working checkout at
commit 31eeaf3, at ``-j 8``, in 3,755 s (08:11 to 09:16 UTC), beside the
derivative's drop check and a rebuild of releases 1.0 to 1.2 on a clean clone.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  size         2 of 2 items passed, 86 s
   PASS  placement    4 of 4 items passed, 105 s
   PASS  structure    7 of 7 items passed, 111 s
   PASS  bench        16 of 16 items passed, 194 s
   PASS  crossings    6 of 6 items passed, 298 s
   PASS  design       14 of 14 items passed, 317 s
   PASS  equiv        6 of 6 items passed, 397 s
   PASS  coverage     3 of 3 items passed, 408 s
   PASS  grid         7 of 7 items passed, 464 s
   PASS  frozen       4 of 4 items passed, 482 s
   PASS  lvs          7 of 7 items passed, 709 s
   PASS  rtl          6 of 6 items passed, 980 s
   PASS  electrical   13 of 13 items passed, 1000 s
   PASS  parasitics   3 of 3 items passed, 1002 s
   PASS  slack        36 of 36 items passed, 1006 s
   PASS  corners      11 of 11 items passed, 1007 s
   PASS  macros       15 of 15 items passed, 1462 s
   PASS  power        4 of 4 items passed, 2259 s
   PASS  ir           2 of 2 items passed, 2627 s
   PASS  exceptions   3 of 3 items passed, 2729 s
   PASS  constrained  19 of 19 items passed, 2730 s
   PASS  clocks       16 of 16 items passed, 2730 s
   PASS  sdc          21 of 21 items passed, 2731 s
   PASS  gatesim      24 of 24 items passed, 3266 s
   PASS  routing      5 of 5 items passed, 3321 s
   PASS  drc          3 of 3 items passed, 3538 s
   PASS  mutants      2 of 2 items passed, 3755 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS nerja_egs_1ghz: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The ``frozen`` check holds the outline, ports, pins and pin order to release
1.2's routed DEF, as for release 2.0. The run recorded the level's rows of
``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.1, this run
     - Release 2.0, run r27
   * - Cells (synthesis; logic cells counted by size)
     - 61,939; 61,736
     - 61,180
   * - Placed cells, cell area
     - 74,120; 11,954.1 um2
     - 73,453; 11,805.4 um2
   * - Wire
     - 702,273 um, 0 router violations
     - 719,988 um
   * - Setup slack (func)
     - +40.0 ps at SS (bank 7's ``record_valid`` into its SRAM's write data), +236.3 ps at TT, +270.7 ps at FF
     - +41.9 ps at SS
   * - Hold slack
     - +23.2 ps at SS, +13.0 ps at TT, +8.3 ps at FF (a scan shift into ``u_bank_0.cand_data``)
     - +7.5 ps at FF
   * - Port register skew (SS), clock slew (TT)
     - ``clk`` 10.0 ps against 50 ps; 22.1 ps against 60 ps
     - 7.2 ps
   * - Power (TT, workload)
     - 82.55 mW (estimate)
     - 82.73 mW
   * - Static drop (TT, workload)
     - 1.42% on ``VDD`` (at a clock leaf buffer), 1.46% on ``VSS`` (at bank 5's SRAM)
     - 1.27%, 1.47%
   * - DRC
     - 0 violations on 106 of 529 windows
     - the same sample
   * - Bench
     - grant 10 cycles after its request, round trip 7, 2,000 cycles per 1,000 placements, 500 placements per us
     - the same
   * - Coverage
     - 99.02% of lines (809 of 817), 98.43% of branches (376 of 382)
     - 99.0%, 98.4%
   * - Mutants
     - 86.7% (26 of 30), control logic 95% (19 of 20); survivors 5, 16, 19, 21 and 95
     - 86.7%, 95%; survivors 5, 17, 20, 22 and 95

The survivors are those of release 2.0 under the new draw's numbers: 5, 16
and 21 are release 1.2's 5, 17 and 21, 19 is the ``skid_queued`` inversion
that ``make formal_enq`` catches, and ``make formal_group_state`` catches 95.

The run was made without ``--release``, since a run that records the
figures cannot also hold them to the release bars. A whole run with
``--release`` on the same layout, which compares the recorded figures, has
not been completed.

The derivative's whole run
--------------------------

``make signoff_16b_run D16_SIGNOFF_FLAGS=--record`` on the working checkout
at commit 2e720da (the derivative's sources and flow as at 3cdfa35), at
``-j 8``, in 6,566 s (06:20 to 08:10 UTC), beside the grade's runs. The
routed DEF has SHA-256 c85755ae.... Its placement is the same as the one that
CI built on a clean clone of commit 31eeaf3 (SHA-256 58ed68be...).

.. code-block:: text

   PASS  lock         3 of 3 items passed, 1 s
   PASS  size         2 of 2 items passed, 75 s
   PASS  structure    7 of 7 items passed, 116 s
   PASS  design       14 of 14 items passed, 172 s
   PASS  bench        16 of 16 items passed, 172 s
   PASS  placement    4 of 4 items passed, 207 s
   PASS  crossings    6 of 6 items passed, 361 s
   PASS  equiv        6 of 6 items passed, 423 s
   PASS  coverage     3 of 3 items passed, 492 s
   PASS  lvs          7 of 7 items passed, 931 s
   PASS  grid         7 of 7 items passed, 1682 s
   PASS  rtl          7 of 7 items passed, 1892 s
   PASS  electrical   13 of 13 items passed, 1936 s
   PASS  parasitics   3 of 3 items passed, 1945 s
   PASS  slack        36 of 36 items passed, 1950 s
   PASS  corners      11 of 11 items passed, 1951 s
   PASS  exceptions   3 of 3 items passed, 3482 s
   PASS  power        4 of 4 items passed, 3624 s
   PASS  ir           2 of 2 items passed, 4253 s
   PASS  macros       15 of 15 items passed, 4509 s
   PASS  gatesim      24 of 24 items passed, 5653 s
   PASS  routing      5 of 5 items passed, 5868 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS nerja_egs_16b: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The run recorded the level's rows of ``runs/signoff.csv``, so its ``record``
check compared nothing. The ``clocks``, ``constrained``, ``sdc``, ``drc``,
``mutants`` and ``goals`` lines passed as well and are left out above.

.. list-table::
   :header-rows: 1

   * - Figure
     - Derivative, this run
     - Run r29
   * - Cells (synthesis; logic cells counted by size)
     - 79,464; 79,258
     - 79,050; 78,849
   * - Placed cells, cell area
     - 95,063; 15,327.2 um2
     - 94,101; 15,147.1 um2
   * - Wire
     - 927,251 um, 0 router violations
     - 938,602 um
   * - Setup slack (func)
     - +55.6 ps at SS (bank 3's ``p4_select`` into ``cand_data``), +360.0 ps at TT, +455.2 ps at FF
     - +42.6 ps at SS
   * - Hold slack
     - +22.7 ps at SS, +16.1 ps at TT, +8.6 ps at FF (``apb_pwdata[3]`` into the bridge)
     - +8.8 ps at FF
   * - Port register skew (SS)
     - ``clk`` 14.7 ps against 58.8 ps
     - 14.8 ps
   * - Power (TT, workload)
     - 89.18 mW (estimate)
     - 89.07 mW
   * - Static drop (TT, workload)
     - 1.54% on ``VDD``, 1.73% on ``VSS``
     - 1.54%, 1.73%
   * - DRC
     - 0 violations on 136 of 676 windows
     - the same sample
   * - Coverage
     - 99.14% of lines, 98.69% of branches
     - the same
   * - Mutants
     - 86.7% (26 of 30), control logic 100% (20 of 20); survivors 5, 16, 22 and 29
     - 90% (27 of 30); survivors 5, 17, 23

The draw is made from the RTL, so the mends moved its numbers. Survivors 5,
16 and 22 are release 1.2's 5, 17 and 21 as before. Survivor 29 holds
``verdict_flush`` of bank 10 high also when the verdict is for the bank's own
flow, which now changes nothing, since ``verdict_win`` takes the SRAM row and
data first, ``write_back`` is low and the dirty bit comes from the
write-through (the testbench document's derivative section gives the
argument). Before the mends a verdict for a disabled flow told the two apart.

Checks beside sign-off
----------------------

On the same layouts in the working checkout, each at 4 threads:

.. list-table::
   :header-rows: 1

   * - Check
     - Release 2.1
     - Derivative
   * - scan
     - PASS, 16 chains, 12,486 flops, lengths 91 to 827
     - PASS, 16 chains, 16,280 flops, lengths 91 to 1,080
   * - four-state
     - PASS, no unknown control output in 157,436 samples at 1.000 ns
     - PASS, none in 163,290 samples
   * - SLVT share
     - PASS, 5,289 of 74,120 cells, 7.1%
     - PASS, 7,292 of 95,063, 7.7%
   * - bus plan
     - PASS, 24 stations in their regions, long runs 100% on M5 to M7, worst stage +70.5 ps (bank 2's candidate stage into the tournament)
     - PASS, 32 stations, at least 99.47% on M5 to M7, worst stage +134.3 ps (bank 8)
   * - clock report
     - PASS, ``clk`` 29.0 ps over 12,395 registers (bound 50), SRAMs 24.1 ps, ``pclk`` 5.7 ps
     - PASS, 42.3 ps over 16,189 registers (bound 58.8), SRAMs 20.5 ps, ``pclk`` 17.4 ps
   * - clock insertion
     - PASS, +5.1, +7.3 and +9.2 ps against release 1.2 at SS, TT and FF
     - measured, 302.8, 221.8 and 175.6 ps (no reference)
   * - pin order and abstract
     - PASS, 189 signal pins
     - PASS, 189 signal pins
   * - floorplan
     - PASS, north 55.9%, corner 59.3%, east 57.7%
     - PASS, north 57.7%, corner 55.4%, east 57.7%
   * - equivalence of the routed netlist
     - EQUIVALENT
     - EQUIVALENT
   * - own drop cases
     - FAIL, workload 1.39% / 1.41%, cells doubled **2.17% / 2.17%**, slow corner 1.58% / 1.74% (``VDD`` / ``VSS``), against 1.96% and 2.23%; the worst point is ``clkbuf_leaf_3_clk`` at (65.9, 51.0) um, at the end of a short row beside a macro
     - PASS, workload 1.51% / 1.68%, cells doubled 1.81% / 1.88%, slow corner 1.86% / 2.07% (``VDD`` / ``VSS``), within 1.96% and 2.23%
   * - views
     - insertion +6.7, +9.1 and +11.0 ps against release 1.2's views; worst hold in the models' own sessions +19.7, +9.9 and +5.9 ps
     - worst hold +8.0, +3.8 and -1.0 ps; the FF miss is ``apb_pwdata[3]`` into the bridge with an ideal input transition, +8.6 ps by the command with the sheet's driver

The grade's own drop case with its cells at twice their power misses the
``VDD`` share of H2 by 0.21 points (release 2.0's layout gave 1.80% in the
same case). Its worst point, a clock leaf buffer at a row end beside a macro,
gives the top level 0.83% on ``VDD`` in that case against release 1.2's
1.04%. A repair needs a new layout and a new whole run and was not made; the
item stays open. The command's drop check (limit 3%) passes.

The bus plan tables of both levels were written again from these layouts
(``make grade_bus_plan_doc``, ``d16_bus_plan_doc``). Before that, the checks
failed only on the recorded rows of the earlier layouts; the plan's own items
(stations in their regions, layers, positive stage slack) passed. The grade's
checks were run on the layout of commit 31eeaf3, the derivative's on the
layout of 3cdfa35, which a clean clone of 31eeaf3 rebuilds byte for byte
(``make d16_finish``, SHA-256 c85755ae...).

CI
--

``.ci/run`` with an empty ``HOME`` on a clean clone of commit 31eeaf3 passed
25 of 25 steps in 1,714 s (29 minutes), on a machine shared with the
derivative's whole run and the grade's checks. The lanes end with the grade's
and the derivative's sources (``test_1ghz`` 795 s, ``test_16b`` 895 s, both
now with coverage and mutants), their placements and early sign-off (391 and
486 s). Release 1.0's lane took ``eco1_bench`` 380 s, ``formal_mutants``
512 s and ``early`` 319 s. CI is still over its 20-minute aim.

Released levels
---------------

In the working checkout, releases 1.0 to 1.2 were rebuilt from their locked
sources: ``eco1_start``, ``eco2_start``, ``released_def_1.2`` and
``released_def_bad`` pass, so the grade's settings leave their layouts byte
for byte. The same checks passed on a clean clone of commit 31eeaf3 (the
flow with the grade's clock settings), so releases 1.0 to 1.2 and the
derivative rebuild byte for byte under it.

Not run
-------

- The five-level ``make signoff`` and ``make release`` as one command. The
  released levels' whole runs were last made in r27, and release 2.0's routed
  DEF check (``released_def_2.0``) holds only at commit 43d7213 and before.
- The formal check of bank mutants on the mended bank: its miter runs on the
  release bank of ``rtl/``.
