r13: sixth full sign-off run, mutation check open
=================================================

The whole ``signoff run`` (``-j 15 --record``) on the RTL and layout of
commit 0195e0f, with the sign-off bench list of a414b35 (both random seeds
back in). It took 46 minutes.

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed     (worst register slew 22.9 ps at TT)
   PASS  gatesim      24 of 24 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   FAIL  mutants      1 of 2 items passed
           fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)
   figures: synth_cells=78618 die_area_um2=65536 cell_area_um2=15193 power_mw=88.966
            setup_slack_ns=0.047854 hold_slack_ns=0.005548
   SIGNOFF FAIL nerja_egs (not signed off): 27 passed; failed: mutants

Every other check passed: lock, design, size, structure, bench, coverage,
placement, crossings, equiv, lvs, grid, rtl, electrical, parasitics, corners,
macros, routing, sdc, constrained, exceptions and goals. The static drop is
1.50% on VDD and 2.23% on VSS.

With both random seeds in the list, the mutation check still caught only 24
of 30. The three bank mutants that r10 caught and r12 did not (the auxiliary
term of ``held``, the ``entry_aux`` release and the lost-verdict flush)
survive on the fixed RTL with the full list as well, so the dirty-entry rule
itself takes those paths out of the bench's reach. The check now stands in
``signoff/pending`` until runs that reach them are written. The run wrote its
figures into ``runs/signoff.csv``.
