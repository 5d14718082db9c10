r21: release 1.1, make release from a clean clone
==================================================

``make release`` ran on a fresh clone of commit 9ef2e82 beside the locked
limits, with ``build/`` a link to an empty folder, an empty home folder and
the sign-off command at 12 jobs. It rebuilt release 1.0, checked that its
routed DEF is the released one, ran the ECO of the idle-fill counter, and
signed off both levels with every check beside them. All 29 steps passed in
87 minutes.

.. code-block:: text

   [signoff_run] SIGNOFF PASS nerja_egs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   [signoff_eco1_run] SIGNOFF PASS nerja_egs_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   [eco1_start] eco1_start: PASS, build/nerja_egs/finish/nerja_egs.def is the routed layout of release 1.0 (04e7d1effe73fd0c435081bccdfb4ace3d7774effd6c43dcb29ae36848ab0163)
   [eco1_wires_check] def_wires: 834 rewired, 582 added, 360 removed, 0 supply nets changed
   [eco1_wires_check] def_wires: 0 rewired nets outside the 1439 listed

The ECO level passes one check more than release 1.0: ``frozen``, which has
nothing to judge at release 1.0. Its ``record`` compares the 16 main figures
that the local run with ``--record`` wrote on the same layout, and all lie
within 2%. The ECO's routed DEF came out byte for byte as in that local build
(SHA-256 4c353ed5...), and release 1.0's as at release (04e7d1ef...).

Steps
-----

Steps in one group of ``make signoff`` run side by side, so a group's wall
time is its longest lane, and two sign-off runs never overlap.

.. list-table::
   :header-rows: 1

   * - Group
     - Step (s)
   * - 1
     - ``finish`` 232
   * - 2
     - ``views`` 35, ``handoff_1.0`` 3, ``eco1_bench`` 134, ``eco1_start`` 1, ``eco1_start_bad`` 2
   * - 3
     - ``signoff_run`` 1,773, beside ``eco1_finish`` 541, ``eco1_except_check`` 2, ``eco1_wires_check`` 4, ``eco1_views`` 46, ``handoff`` 3
   * - 4
     - ``signoff_eco1_run`` 1,861, beside ``scan_check`` 63, ``xcheck`` 4, ``vt_check`` 12, ``bus_plan`` 267, ``clock_report`` 225, ``pin_order`` 3, ``ir_budget`` 1,372, ``layout_check`` 6
   * - 5
     - ``eco1_scan_check`` 66, ``eco1_xcheck`` 7, ``eco1_vt_check`` 16, ``eco1_bus_plan`` 274, ``eco1_clock_report`` 201, ``eco1_pin_order`` 5, ``eco1_ir_budget`` 1,085, ``eco1_layout_check`` 36

Within ``eco1_finish`` the patched synthesis took 32 s and the ECO's stages
7 s (logic), 11 s (placement), 23 s (clock and scan), 230 s (the touched
nets in the scratch copy, five router attempts), 20 s (splice and check),
12 s (closure) and 14 s (finish), as their logs give them.

Frozen figures
--------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal
     - Measured
   * - ``cells_added``
     - at most 582
     - 582
   * - ``cells_removed``
     - at most 360
     - 360
   * - ``cells_moved``
     - 0
     - 0
   * - ``cells_resized``
     -
     - 0
   * - ``nets_rerouted``
     - at most 1,800
     - 1,776

The 22 SLVT swaps of the closure stage all fell on new cells, so no start
cell was resized. The frozen placement and clock tree checks allow exactly
the 360 removed cells and the 34 new flops that the logic stage lists.

Release 1.1 against release 1.0
-------------------------------

The release 1.0 column is this run's, and equal to r19 in every figure below.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Cells placed (sign-off)
     - 71,314
     - 71,536
   * - Registers
     - 12,419
     - 12,453
   * - Cell area (um2)
     - 11,465.3
     - 11,495.4
   * - Setup slack, func, SS / TT / FF (ps)
     - +46.4 / +188.2 / +263.3
     - +45.2 / +187.7 / +262.8
   * - Hold slack, func, SS / TT / FF (ps)
     - +18.4 / +11.9 / +6.8
     - +18.5 / +11.8 / +6.8
   * - Setup slack, shift, SS (ns)
     - +5.228
     - +5.227
   * - Clock skew, sign-off's port registers (ps)
     - 11.9
     - 12.2
   * - Clock skew, sign-off (ps)
     - 34.4
     - 39.2
   * - Clock skew, all registers, clock report (ps)
     - 35.3 (271.4 to 306.8)
     - 40.3 (273.0 to 313.3)
   * - Bus plan worst stage (ps)
     - +150.9
     - +153.1
   * - Static drop, sign-off, VDD / VSS (%)
     - 1.62 / 1.75
     - 1.63 / 1.75
   * - Static drop, cells doubled, TT (%)
     - 1.89 / 2.23
     - 1.89 / 2.23
   * - Static drop, slow corner, of 0.63 V (%)
     - 1.96 / 2.01
     - 1.96 / 2.01
   * - Power at TT on the workload (mW)
     - 70.19
     - 70.25
   * - Scan chains
     - 16, 12,419 flops, lengths 91 to 822
     - 16, 12,453 flops, lengths 91 to 856
   * - SLVT share
     - 4.7%
     - 4.8%
   * - Four-state samples
     - 109,025
     - 109,672
   * - Coverage, lines / branches
     - 99.4% / 98.4%
     - 99.8% / 98.7%
   * - Mutants, all / control
     - 26 of 30 / 20 of 20
     - 26 of 30 / 20 of 20
   * - Hand-off model hold, SS / TT / FF (ps)
     - +12.2 / +7.4 / +3.3
     - +12.2 / +7.4 / +3.3

The chain of ``scan_out[1]`` took the 34 new flops ahead of its last flop and
grew from 822 to 856 flops. The skew rose because the leaves that took new
flops arrive 12 to 17 ps later, and every register's clock 1 to 7 ps later:
the new wires run beside the clock trunks at the default spacing, and the
trunks' capacitance rose by 3% to 13% by coupling (run r20). Both stay inside
the 58.8 ps bound of the clock report.

Not checked here
----------------

- DRC ran on the command's sample of 106 of 529 windows at each level.
- The bench's two runs that look inside the design (``idle_lag``,
  ``idle_wrap``) ran in ``eco1_bench``, not in the command's bench.
