r24: release 1.2, make release from a clean clone
=================================================

``make release SIGNOFF_JOBS=12`` on a clean clone of commit 96a6f3f, with
``build/`` a link to an empty folder, rebuilt releases 1.0 and 1.1, checked
both starts, ran the metal-only ECO and signed off the three levels with
``signoff run --release`` and every check beside them. It took 89 minutes and
all 48 steps passed.

.. code-block:: text

   [signoff_run] SIGNOFF PASS nerja_egs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   [signoff_eco1_run] SIGNOFF PASS nerja_egs_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   [signoff_eco2_run] SIGNOFF PASS nerja_egs_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
   signoff: 48 passed, 0 failed

An earlier start on commit e1948dd was stopped after 20 minutes, because
``eco2_start_bad`` had failed: its edit looked for an M3 wire whose x
coordinate ends in 0, release 1.1 has none, so the copy was the start itself
and the start check rightly passed it. Commit 96a6f3f moves the first M3 wire
by one database unit and fails the step if the copy equals the start.

Starts and ECO
--------------

.. code-block:: text

   eco1_start: PASS, build/nerja_egs/finish/nerja_egs.def is the routed layout of release 1.0 (04e7d1ef...)
   eco2_start: PASS, build/nerja_egs/eco1_finish/nerja_egs.def is the routed layout of release 1.1 (4c353ed5...)
   eco2_start_bad: PASS, the check failed on the changed start
   clock_spacing: 0 shapes of 0 nets closer than the rule's spacing (0.00 um)          (release 1.0)
   clock_spacing: 113 shapes of 49 nets closer than the rule's spacing (83.83 um)      (release 1.1)
   eco2: 49 found nets and 65 released nets routed, 2 spots listed
   clock_spacing: 0 shapes of 0 nets closer than the rule's spacing (0.00 um), 0 inside listed spots   (release 1.2)
   def_wires: 114 rewired, 0 added, 0 removed, 0 supply nets changed
   def_wires: 0 rewired nets outside the 114 listed

The routed DEF of release 1.2 has SHA-256 382570d6..., the same as the
trial of run r22. The frozen check of ``nerja_egs_eco2`` against release 1.1
passed for ports, netlist, base layers, pins, pin order, outline, clock tree
and the wiring of V7 to M9, with cells_added, cells_removed, cells_resized and
cells_moved at 0 and nets_rerouted at 114 (bound 120). ``make handoff``
wrote ``handoff_1.2`` with a manifest naming release 1.2 and commit
96a6f3f, and ``handoff_1.0`` and ``handoff_1.1`` were built beside it.

Step times
----------

Steps on one line ran one after the other. The lanes of a group ran side by
side.

=====  ===========================================================================================================  =========
Group  Steps (s)                                                                                                     Wall (s)
=====  ===========================================================================================================  =========
1      finish 167                                                                                                    167
2      views 22, handoff_1.0 2, eco1_bench 100, eco1_start 1, eco1_start_bad 2, clock_spacing_1.0 15;                216
       formal_mutants 216
3      signoff_run 1369; eco1_finish 419, eco1_except_check 1, eco1_wires_check 4, eco1_views 40, handoff_1.1 3,    1369
       eco2_start 1, eco2_start_bad 2, clock_spacing_1.1 15, eco2_finish 187, eco2_wires_check 4,
       eco2_clock_spacing 15, eco2_views 44, handoff 4
4      signoff_eco1_run 1432; scan_check 45, xcheck 3, vt_check 9, bus_plan 215, clock_report 182, pin_order 2,      1432
       ir_budget 900, layout_check 4
5      signoff_eco2_run 1340; eco1_pin_order 4; eco1_xcheck 5; eco1_vt_check 11; eco1_layout_check 28;                1340
       eco1_scan_check 53; eco1_clock_report 182; eco1_bus_plan 222; eco1_ir_budget 863
6      eco2_pin_order 3; eco2_vt_check 10; eco2_layout_check 25; eco2_scan_check 46;                                  818
       eco2_clock_report 162, eco2_clock_compare 1; eco2_bus_plan 188; eco2_ir_budget 818
=====  ===========================================================================================================  =========

Against r21
-----------

Release 1.0 and 1.1 gave the figures of r21 again. The clock figures are the
clock report's at SS over every register, and ``scripts/clock_compare.py`` of
commit 425ba43 compared this run's arrivals and SPEFs register by register.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1 (r21 and r24)
     - Release 1.2
   * - Earliest, latest register (ps)
     - 271.4, 306.8
     - 273.0, 313.3
     - 272.3, 311.4
   * - Skew over all registers; SRAMs (ps)
     - 35.3; 15.7
     - 40.3; 20.3
     - 39.2; 18.1
   * - Registers off the loaded leaves within 1 ps of release 1.0
     -
     - 0 of 12,283 (+1.45 to +9.33, mean +2.32)
     - 3,434 of 12,283 (+0.56 to +6.91, mean +1.20)
   * - Mean change by stage: port, clock set, other trunks, leaf (ps)
     -
     - +0.62, +1.51, +0.14, +0.05
     - +0.72, +0.33, +0.10, +0.06
   * - Trunks clk, clknet_0_clk, leaf_0, leaf_5, leaf_6, leaf_7 (fF)
     - 7.10, 33.45, 7.41, 17.54, 17.71, 16.60
     - 7.33, 34.51, 8.22, 19.80, 18.34, 16.98
     - 7.36, 33.48, 7.54, 17.91, 17.59, 16.60
   * - Sign-off clock skew; port skew (ps)
     - 34.4; 11.9
     - 39.2; 12.2
     - 38.0; 12.1
   * - Setup slack at SS, TT, FF (ps)
     - +46.4, +188.2, +263.3
     - +45.2, +187.7, +262.8
     - +45.9, +187.8, +263.2
   * - Hold slack at SS, TT, FF (ps)
     - +18.4, +11.9, +6.8
     - +18.5, +11.8, +6.8
     - +18.4, +11.8, +6.8
   * - Bus plan, worst stage slack (ps)
     - +150.9
     - +153.1
     - +152.6
   * - IR drop in sign-off, VSS (TT)
     - 1.75%
     - 1.75%
     - 1.75%
   * - IR budget: workload TT, twice the cells TT, workload SS (VDD / VSS)
     - 1.59 / 1.69%, 1.89 / 2.23%, 1.96 / 2.01%
     - 1.59 / 1.69%, 1.89 / 2.23%, 1.96 / 2.01%
     - 1.59 / 1.69%, 1.89 / 2.23%, 1.96 / 2.01%
   * - Power at TT on the workload (mW)
     - 70.19
     - 70.25
     - 70.25

The expected figures of r22 were 38.7 ps over all registers and 37.6 ps for
sign-off's skew. The repair reached 39.2 and 38.0 ps: the clock-set stages
came back to within 0.33 ps on average, and the port net, which the measure
does not reach, added 0.1 ps more than in release 1.1.

Not checked here
----------------

- The criterion that every register off the loaded leaves arrives within
  1 ps of release 1.0 is not met (3,434 of 12,283). Run r22 gives the cause
  and the three wider repairs that did not do better.
- DRC is the command's sample of 106 of 529 windows, as at the earlier
  releases.
