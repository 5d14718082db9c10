r17: whole sign-off run at 12 banks, SIGNOFF PASS
=================================================

The whole ``signoff run`` (``-j 12 --record``) on commit 4db2519: the RTL of
the freeze (9dda58e), the layout of commit c0456a1 and the bench with the
APB reset hold check. It took 32 minutes.

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  clocks       16 of 16 items passed
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: synth_cells=59790 die_area_um2=50266 core_area_um2=48315 cell_area_um2=11465
            power_mw=70.194 setup_slack_ns=0.046397 hold_slack_ns=0.006843
   SIGNOFF PASS nerja_egs: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Between r16 and this run only the bench, the interface specification and the
pending list changed. The APB side of the block stays in reset until the
third rising ``pclk`` edge after ``presetn`` rises, and an access that begins
before it is held. The ``apb_reset`` run now times accesses set up 0 to 5
``pclk`` cycles after an APB reset against the shortest idle access, which
catches the mutant that never asserts the APB reset in functional mode. The
mutation check went from 25 to 26 of 30.

.. list-table::
   :header-rows: 1

   * - Figure
     - r13 (16 banks)
     - r16 (12 banks)
     - r17 (12 banks)
   * - Verdict
     - FAIL (mutants)
     - FAIL (record; mutants open)
     - PASS
   * - Worst setup, hold
     - +47.9 ps, +5.5 ps
     - +46.4 ps, +6.8 ps
     - +46.4 ps, +6.8 ps
   * - Static drop, VDD and VSS
     - 1.50%, 2.23%
     - 1.62%, 1.75%
     - 1.62%, 1.75%
   * - Power at TT
     - 89.0 mW
     - 70.2 mW
     - 70.2 mW
   * - Mutants, all and control
     - 24 of 30, 18 of 20
     - 25 of 30, 20 of 20
     - 26 of 30, 20 of 20
   * - Coverage, lines and branches
     - passed
     - 99.4%, 98.4%
     - 99.4%, 98.4%

The run wrote its figures into ``runs/signoff.csv``. Four mutants survive
(5, 17, 21 and 24); ``tb/README.rst`` gives the argument for each. The deck
ran on the command's sample of 106 of the die's 529 windows and found nothing
beyond the 15 rules that stock blocks break too; the full die has not been
run through it.
