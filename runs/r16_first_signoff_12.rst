r16: first whole sign-off run at 12 banks
=========================================

The whole ``signoff run`` (``-j 8``) on the RTL of commit 9dda58e and the
layout of commit c0456a1 took 48 minutes. The bench files were still being
edited while it ran, so r17 repeats the run on committed files alone.

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   OPEN  mutants      1 of 2 items passed
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
   FAIL  record       10 of 18 items passed
           fail die_area_um2: 50266, recorded as 65536 (within 1.31e+03)
   figures: synth_cells=59790 die_area_um2=50266 core_area_um2=48315 cell_area_um2=11465
            power_mw=70.194 setup_slack_ns=0.046397 hold_slack_ns=0.006843
   SIGNOFF FAIL nerja_egs (not signed off): 27 passed; failed: record; open: mutants

Every other check passed: lock, design, bench, coverage, size, structure,
placement, grid, crossings, equiv, lvs, parasitics, electrical, corners, rtl,
macros, exceptions, constrained, sdc, routing and goals. The record check
compares the figures with ``runs/signoff.csv``, which still held the 16-bank
run r13, so the next whole run renews it.

.. list-table::
   :header-rows: 1

   * - Figure
     - r13 (16 banks)
     - r16 (12 banks)
   * - Worst setup slack
     - +47.9 ps
     - +46.4 ps (SS, ``enq_data[3]`` to the enqueue dispatch)
   * - Worst hold slack
     - +5.5 ps
     - +6.8 ps (FF, ``scan_in[15]`` to a scan input)
   * - Static drop, VDD and VSS
     - 1.50%, 2.23%
     - 1.62%, 1.75%
   * - Power at TT on the workload
     - 89.0 mW
     - 70.2 mW, 63.4 mW of it in the macros (estimate)
   * - Synthesized cells
     - 78,618
     - 59,790
   * - Die area (bounding box)
     - 65,536 um2
     - 50,266 um2
   * - Mutants caught
     - 24 of 30
     - 25 of 30 (control logic 20 of 20)

The deck ran on the command's sample of 106 of the die's 529 windows and
found nothing beyond the 15 rules that stock blocks break too. The full die
has not been run through the deck.
