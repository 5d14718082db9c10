r26: the 1 GHz grade's two RTL changes
======================================

Both changes are patches in ``grade/``, applied after ECO 1's to a copy of
the sources (``make grade_src``). The locked bench judges them at 1,000 ps and
at 1,176.5 ps.

Enqueue stage
-------------

Before: with the grade's synthesis and floorplan (commit a1005e7, run r25) the
enqueue input path was the only one that layout could not close. Placement
ended at -35.8 ps and the routed layout at -81.7 ps:

.. code-block:: text

   endpoint                         start        slack   budget  logic  buffers  wire
   u_enq.drained[1]$_SDFF_PP1_/D    enq_valid    -81.7   590.0   314.8  62.1     15.0

The path ran from the port through the accept gate, the skid buffer's next
state and the bank decode (row plus index, modulo 12) into ``drained``,
about 25 gate levels, against 385 ps left behind a 590 ps budget.

After (``grade/enq_stage.patch``, commit 99b29c5): the enqueue ports feed only
the stage registers, through the accept gate on ``enq_valid``. The deepest
logic behind the unit's flops is 28 levels, all inside the period. The grade's
flow then placed at +30.6 ps and routed at +20.1 ps setup and +9.0 ps hold,
with no enqueue endpoint among the worst. The stage adds 33 flops (the word,
its valid bit and the third skid place). In the locked bench's 15 runs, at
both periods, the figures stay 2,000 cycles per 1,000 placements, 10 cycles
from request to grant and 7 for the bank round trip. The longest
``enq_ready`` wait in ``hot_bank`` moved from 58 to 64 cycles at 1,000 ps
(bound 96) and from 62 to 60 at 1,176.5 ps.

The bench sees neither the enqueue rate nor the ``drained`` rule for a word
in the stage. A version with two skid places passes all 15 runs and loses a
third of the rate, and mutant 20 of the grade's mutation check (the bank
compare of ``skid_queued`` inverted) survives the bench. ``make formal_enq``
proves the skid's room and the ``drained`` rule by k-induction and finds a
counterexample for mutant 20 at step 5.

Answer in reset
---------------

Before: the grade's sources without ``grade/rtl.patch`` fail the bench's
``core_reset`` run at 1,000 ps:

.. code-block:: text

   [32076000] ERROR core_reset: GROUP_CFG write ended with pslverr but took effect (width 1, offset 24)
   BENCH FAIL core_reset: 4 errors, first: GROUP_CFG write ended with pslverr but took effect (width 1, offset 24)

Traced edge by edge, the group state wrote the word at the edge after
``rst_n`` fell, the core raised ``core_ack`` at the edge where its reset
took hold and dropped it one ``clk`` cycle later, between two ``pclk`` edges,
so the bridge never saw it and ended the access on the reset flag with
``apb_pslverr``. At 1,000 ps the clocks' ratio is exactly 10, so offset 24
always falls in that window. With the offsets stepped by one in a scratch
copy of the bench, release 1.2's RTL also fails at 1,176.5 ps (offsets 17 to
20), and writes to ``CAL0``, ``GROUP_STATE`` and ``FLOW_WDATA`` fail the same
way. The fault is latent in releases 1.0 to 1.2, whose bench steps its
offsets by 8.

After (``grade/rtl.patch``, commit 99b29c5): only the core ends a launched
access. In reset it acknowledges a pending request and holds the acknowledge
until the request falls, with ``apb_pslverr`` exactly when the access had no
effect, and the group state and calendar make no access while in reset. All
15 runs pass at both periods, and every run but ``core_reset`` prints the same
output as before to the cycle. The scratch sweep (offsets stepped by one, at
0.9 to 1.3 ns) finds no error. The four-state check passes at 1,000 ps with
the patch and fails ``core_reset`` without it.

Equivalence
-----------

``make grade_equiv`` proves the grade's routed netlist equal to the grade's
sources (``Verdict: EQUIVALENT``), and sign-off's ``equiv`` and ``rtl`` checks
pass on the same netlist.

Not done: the scratch sweep is not a committed test, because the bench is
locked. The bridge's immediate refusal of a new access during core reset is
no longer reached by the sign-off runs at 1,000 ps, since the first read after
a reset is now answered by the core.
