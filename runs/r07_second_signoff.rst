r07: second sign-off run
========================

The second ``signoff run`` with every check (commit c722fd5 and the layout it
builds, with the testbench of the same time) followed the fixes of r06.

.. code-block:: text

   PASS  structure    7 of 7 items passed
   PASS  bench        16 of 16 items passed
   PASS  crossings    6 of 6 items passed
   PASS  equiv        6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   PASS  placement    4 of 4 items passed
   PASS  grid         7 of 7 items passed
   PASS  coverage     3 of 3 items passed
   PASS  rtl          7 of 7 items passed
   PASS  electrical   13 of 13 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  slack        36 of 36 items passed
   PASS  corners      11 of 11 items passed

Crossings, structure and coverage now pass. The mutation check, run on its
own on the same RTL with the sharper hot_bank and races runs (commit
3fd22f7), caught 27 of 30 mutants over all modules and 18 of 20 in control
logic.

The gate-level simulation no longer stops at time zero: making
``map_req_ready`` independent of the ports removed the trigger that never
settled. It now hangs at the first APB access on both netlists and from
every start state. The netlists match the RTL register by register (equiv
and rtl pass), and the bridge, synchronizers, reset blocks and register
block of the flattened netlist have the RTL's next-state equations. The
simulator computes one gate, ``apb_psel & apb_penable`` in the bridge,
once at time zero and never again, because the bench writes those inputs
through its virtual interface; the enqueue decode met the same fault in the
RTL (r06). Passing the inputs through module variables of the bench did not
change it, and that change was taken back. Gate-level simulation, power and
IR drop stay open.

The run had not reached the DRC deck, the clock checks on the new tree, or
the project group when the work was landed, so those are not judged here.
