r09: third full sign-off run, first on the 256 um outline
=========================================================

The whole ``signoff run`` (``-j 10 --record``) on commit e724d14 and the
layout it builds, with the bench that drives the design from module
variables (commit 48a9cef). It took 45 minutes.

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  electrical   13 of 13 items passed
   PASS  routing      5 of 5 items passed
   PASS  mutants      2 of 2 items passed
   FAIL  gatesim      24 of 25 items passed
           fail pending/*: nothing fails under the pending row nerja_egs:gatesim: remove the row
   FAIL  power        4 of 5 items passed
   FAIL  ir           2 of 3 items passed
   OPEN  clocks       14 of 16 items passed
           fail slew/func/TT: 123.28 ps (at most 60), u_front.win_now[3]$_DFF_P_/CLK; 105 of 16213 pins over
   OPEN  drc          3 of 4 items passed
           fail rule/V0.M1.AUX.3: 2 of 'V0 must exactly be the same width as M1 ...'
             at (129.36, 25.52) in nerja_egs, (68.05, 118.67) in nerja_egs; stock blocks have none
   figures: setup_slack_ns=0.043614 hold_slack_ns=0.00867 power_mw=88.938 die_area_um2=65536

Every other check passed (lock, design, size, structure, bench, placement,
grid, crossings, coverage, equiv, lvs, rtl, parasitics, corners, macros,
sdc, constrained, exceptions, goals). The gate-level simulation now passes on
both netlists from every start, so power (88.9 mW on the workload) and the
static drop (1.50% on VDD, 2.23% on VSS) were judged and passed. Their three
pending rows were stale, which is what the three failures say.

Two faults were left:

- Clock slew. The leaf ``clknet_leaf_323_clk`` drove six front-end
  registers and both clock pins of the group state macro, which the flow
  hangs on the nearest register leaf after the tree is built. The macro pins
  and the wire to them slowed that edge to 123 ps at TT, and the other SRAM
  leaves did the same on 105 register pins in all. Each macro now gets its own
  copy of the nearest leaf's buffer, on that leaf's input net (r10).
- ``V0.M1.AUX.3`` at two cells (an AO21x1 and an OR2x2). The router had laid
  M1 wire between two of its own V1 vias across the cell's contact, which
  widened the M1 over the contact. M1 is now left to the cells' pins, and
  signals route on M2 to M7 (r10).

The deck ran on 136 of the die's 676 windows, and 79,560 markers lay in
rules that stock blocks break too. The project's own clock report on this
layout read a spread of 77.3 ps over the clk registers (195.0 to 272.3 ps of
late arrival at SS), above its bound of 58.8 ps. The layout tool's timer had
balanced the same tree to 24.5 ps. By extraction the east arm's banks (6 to
11) arrive 20 to 25 ps later than the rest on average.
