r27: release 2.0, make release from a clean clone
=================================================

``make release SIGNOFF_JOBS=12`` on a clean clone of commit 88350b0, with
``build/`` a link to an empty folder, rebuilt releases 1.0, 1.1 and 1.2,
checked both ECO starts, built the 1 GHz grade from its sources and signed
off the four levels with ``signoff run --release`` and every check beside
them. It took 115 minutes (03:24 to 05:19) and all 66 steps passed.

.. code-block:: text

   [signoff_run] SIGNOFF PASS nerja_egs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   [signoff_eco1_run] SIGNOFF PASS nerja_egs_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   [signoff_eco2_run] SIGNOFF PASS nerja_egs_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
   [signoff_1ghz_run] SIGNOFF PASS nerja_egs_1ghz: 30 passed; not applicable: antenna, rebuilt, levels, faults
   signoff: 66 passed, 0 failed

The routed DEFs of releases 1.0, 1.1 and 1.2 have the SHA-256 of runs r19,
r21 and r24 (04e7d1ef..., 4c353ed5..., 382570d6...), as the two start checks
and the release 1.2 DEF show. The grade's routed DEF (eee6cb11...) is the one
that the recorded sign-off of commit 88350b0's flow produced, and its figures
lie within 2% of ``runs/signoff.csv`` (``record`` passes). ``make handoff``
wrote ``handoff_2.0`` with a manifest naming release 2.0 and commit 88350b0,
and ``handoff_1.0``, ``handoff_1.1`` and ``handoff_1.2`` beside it.

Step times
----------

Steps on one line ran one after the other. The lanes of a group ran side by
side.

=====  =============================================================================================================  =========
Group  Steps (s)                                                                                                       Wall (s)
=====  =============================================================================================================  =========
1      finish 170                                                                                                      170
2      views 22, handoff_1.0 2, eco1_bench 91, eco1_start 0, eco1_start_bad 2, clock_spacing_1.0 12;                   256
       formal_mutants 187, formal_enq 3; sdc_text 11, sdc_text_bad 11, grade_finish 191, grade_views 22,
       grade_equiv 21
3      signoff_run 1586; eco1_finish 448, eco1_except_check 1, eco1_wires_check 4, eco1_views 52, handoff_1.1 5,      1586
       eco2_start 1, eco2_start_bad 3, clock_spacing_1.1 16, eco2_finish 200, eco2_wires_check 3,
       eco2_clock_spacing 11, eco2_views 44, handoff_1.2 3
4      signoff_eco1_run 1340; scan_check 48, xcheck 4, vt_check 9, bus_plan 221, clock_report 202, pin_order 2,        1340
       ir_budget 792, layout_check 4
5      signoff_eco2_run 1297; eco1_scan_check 47; eco1_xcheck 4; eco1_vt_check 10; eco1_bus_plan 209;                  1297
       eco1_clock_report 179; eco1_pin_order 3; eco1_ir_budget 805; eco1_layout_check 25
6      signoff_1ghz_run 1417; eco2_scan_check 44; eco2_vt_check 10; eco2_bus_plan 224; eco2_clock_report 197,          1417
       eco2_clock_compare 4; eco2_pin_order 3; eco2_ir_budget 836; eco2_layout_check 25; eco2_clock_insertion 193
7      grade_scan_check 41; grade_xcheck 4; grade_vt_check 12; grade_bus_plan 211; grade_clock_report 183,              808
       grade_clock_insertion 172; grade_pin_order 4; grade_ir_budget 808; grade_layout_check 6; handoff 3
=====  =============================================================================================================  =========

Against release 1.2
-------------------

Release 1.2's figures are those of r24 again. The worst paths by group are
``scripts/gap_table.tcl`` at SS on each layout's views SPEF with
``GAP_SLACK_MAX=400`` and ``gap_table.py --worst``, each at its own period;
the other rows come from the command or the named check in this run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (1.1765 ns)
     - Release 2.0 (1.000 ns)
   * - Setup slack at SS, TT, FF (ps)
     - +45.9, +187.8, +263.2
     - +41.9, +238.2, +271.0
   * - Hold slack at SS, TT, FF (ps)
     - +18.4, +11.8, +6.8
     - +23.5, +13.8, +7.5
   * - Worst path at SS, sign-off
     - ``enq_data[3]`` to ``u_enq.drained[10]``
     - ``u_bank_2.record_valid[0]`` to the bank 2 SRAM's ``wd_in[23]``
   * - Worst setup by group at SS, flow's extraction (ps)
     - reg2reg +42.5 (bank 9 SRAM write data), in2reg +42.4 (``enq_data[3]``), reg2out over +400
     - reg2reg +34.3 (bank 2 SRAM write data), in2reg +147.6 (``map_grant_ready``), reg2out +228.9 (``enq_ready``)
   * - Bus plan, worst stage slack (ps)
     - +152.6
     - +133.2
   * - Clock skew over all registers; SRAMs; sign-off port skew (ps)
     - 39.2; 18.1; 12.1
     - 27.5; 29.2; 7.2
   * - Mean clk insertion SS, TT, FF by the clock report (ps)
     - 254.0, 185.7, 146.7
     - 261.9, 194.7, 156.2 (+7.9, +9.0, +9.5)
   * - Mean clk insertion SS, TT, FF by the views (ps)
     - 260.8, 192.2, 153.3
     - 270.3, 202.9, 164.3 (+9.5, +10.7, +11.0)
   * - SLVT share
     - 4.8% (3,405 of 71,536)
     - 12.3% (9,067 of 73,453)
   * - Cells synthesized; placed cells in north, corner, east
     - 59,687 (59,790 and ECO 1); 25,344, 22,299, 22,679 (release 1.0's placement)
     - 61,180; 25,495, 23,689, 22,508
   * - Cell area at placement in north, corner, east (um2); utilization
     - 3,934, 3,456, 3,532; 55.8%, 59.6%, 55.5% (ECO layout)
     - 3,995, 3,657, 3,474; 56.3%, 58.7%, 57.2%
   * - Power at TT on the workload (mW)
     - 70.25 (63.4 in the macros)
     - 82.73 (74.3)
   * - IR drop in sign-off, VDD / VSS (TT)
     - 1.63 / 1.75%
     - 1.27 / 1.47%
   * - IR budget: workload TT, twice the cells TT, workload SS (VDD / VSS)
     - 1.59 / 1.69%, 1.89 / 2.23%, 1.96 / 2.01%
     - 1.25 / 1.41%, 1.80 / 1.83%, 1.54 / 1.75%
   * - Throughput (placements per us)
     - 425
     - 500

The grade's SRAM clock pins arrive 13.8 ps after its mean register, against
2.0 ps in release 1.2. Its hold at FF is sign-off's narrowest figure, +7.5 ps.

Not checked here
----------------

- The clock spacing measure was not run on the grade, whose tree was built
  anew with the clock rule of release 1.0.
- ``make formal_group_state`` and the sorted constraint text check came after
  commit 88350b0: local CI on commit 57d7a07 found ``sdc_text`` failing once,
  because the timer wrote two derate lines in another order, and the check now
  sorts the lines. This run's ``sdc_text`` passed with the text in its usual
  order. CI on 57d7a07 passed 18 steps in 1,174 s.
- DRC is the command's sample of 106 of 529 windows at every level.
