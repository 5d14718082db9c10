r04: mutation baseline on the RTL as Yosys reads it
===================================================

The sign-off mutation check first runs the bench, with no mutant on, on the
RTL as Yosys reads it (read_slang, flattened, written out and simulated by
Verilator). The plain RTL passed all twelve runs, but this build failed every
run with enqueue traffic:

.. code-block:: text

   ERROR mutants      0 of 1 items passed
     error run: with no mutant on, run test=workload of nerja_egs_tb does not
     pass on the RTL as Yosys reads it: flow 0x100 word ... depth 2250 ...,
     model ... depth 497

The same figures came back after the RTL clock gates were replaced by plain
enables, so the gates were not the cause. The enqueue path reads differently
in the two front ends; the construct is being narrowed down, and the mutation
check stays open until the baseline passes.
