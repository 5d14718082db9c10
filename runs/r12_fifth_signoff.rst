r12: fifth sign-off run, after the dirty-entry fix (stopped)
============================================================

The whole ``signoff run`` on commit cab99b3: the RTL of 0195e0f with the
dirty-entry rule in the bank, its layout, and a bench list in which the
dense ``entries`` run had taken the place of the second random seed. The
run was stopped once the mutation check had failed, so ir, clocks, sdc,
constrained, exceptions, routing and goals were not reached.

.. code-block:: text

   PASS  design       14 of 14 items passed
   PASS  bench        16 of 16 items passed
   PASS  slack        36 of 36 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  power        4 of 4 items passed
   FAIL  mutants      1 of 2 items passed
           fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)

Also passed: lock, size, structure, placement, crossings, equiv, coverage,
lvs, grid, rtl, electrical, parasitics, corners and macros. Besides the five
survivors of r10, three bank mutants that r10 had caught survived: the
auxiliary term of ``held``, the ``entry_aux`` release and the lost-verdict
flush. The run list was the only change on the bench side, so the second
random seed went back into the sign-off list (r13), and ``entries`` runs
from ``tb/run.sh``.

The layout of this RTL (synthesis 78,618 cells and 24,331 um2, 51.8% of the
frozen outline's core L) routed with +36.0 ps setup and +5.3 ps hold by the
flow and no router violation. The checks beside the command passed on it:
scan shift, four-state X, SLVT share 4.7%, bus plan (worst stage slack
+258.8 ps), clock report (clk 32.3 ps over the registers, the SRAMs 23.7 ps
after the register mean), pin order and floorplan.
