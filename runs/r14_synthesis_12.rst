r14: first synthesis at 12 banks
================================

The sizing rule of the specification takes the bank count within 12 to 16
that comes nearest the planned size of about 48,000 cells. Sixteen banks
synthesized to 78,618 cells, about 4,700 a bank and 3,300 for the rest, so
``NUM_BANKS`` is now 12 (commit 9dda58e). Nothing else in the RTL changed
but the tournament's last-bank term, which now follows the parameter.

.. code-block:: text

   Note: [FLOW-040] 59805 cells, 12419 of them registers, area 18610.7; the clock
   of 1176 ps is met with 5 ps to spare, by an estimate of the layout

.. list-table::
   :header-rows: 1

   * - Figure
     - 16 banks (r12, commit 0195e0f)
     - 12 banks (commit 9dda58e)
   * - Standard cells
     - 78,618
     - 59,790
   * - Registers
     - 16,213
     - 12,419
   * - Clock gates
     - 1,174
     - 893
   * - Standard cell area (um2)
     - 12,359
     - 9,392
   * - Macros
     - 19 (11,971 um2)
     - 15 (9,219 um2)
   * - Total area (um2)
     - 24,331
     - 18,611
   * - SLVT share of cells
     - 8.1%
     - 8.7%

The block holds 3,072 flows. At 52% of the core L the total area asks for
35,790 um2 of core, which fixes the outline at 224.2 x 224.2 um with a notch
of 112.1 um (core L 35,754 um2, 52.1%). The RTL of commit 9dda58e is the
frozen RTL at 12 banks.
