r01: first synthesis and the bank count
=======================================

The first synthesis of the complete RTL, at ``NUM_BANKS`` = 16, gave 90,656
cells (16,437 registers) and 25,169 um2 with the 19 macros (11,971 um2). The
hand-off sheet plans about 48,000 cells, and the locked limits plan 96,000.

.. code-block:: text

   cells 90656
   registers 16437
   area 25169.224
   SLVT share of cells                8.5%

Most of the gap to 48,000 is structural. Every ASAP7 flop with a scan twin
has only an inverted output, and registers keep their polarity so that
sign-off can compare RTL and netlist register by register, so each of the
16,437 registers brings an inverter. One bank alone synthesized to 4,712
cells, of which 879 flops and 877 inverters, against a planned 2,600.

Decision. We keep 16 banks. The count lies within 6% of the locked planned
size of 96,000 and well inside its 1.5 times bound, the block keeps its
4,096 flows and 19 macros, and 12 banks would remove a quarter of the flows
for a count that is still far above 48,000 (each bank is about 4,700
cells, so 12 banks would come to roughly 60,000 with the current RTL). The specification's budgets were
corrected to the measured figures. The number is pending in the closing
notes as a question to the owner of the sheet, because the sheet's 48,000
and the lock's 96,000 disagree.

Later synthesis of the same function with inferred clock gates (commit
e2831a7) gave 79,968 cells, 24,412 um2 and 10.4% SLVT.
