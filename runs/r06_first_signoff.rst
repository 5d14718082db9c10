r06: first complete sign-off run
================================

The first ``signoff run`` with every check (commit 25c039e, the layout of
r05, 45 minutes at four jobs) passed lock, design, size, bench, lvs,
placement, equiv, rtl, grid, routing, macros, electrical, parasitics,
corners, slack (36 of 36 items, both modes at both corners), sdc,
constrained and exceptions. It failed these:

.. code-block:: text

   FAIL  structure    fail unread_input: apb_paddr[0], apb_paddr[1]
   FAIL  crossings    fail unlisted/func: 1608 crossings with no [[crossing]] entry:
                      ... rst_n (asynchronous) to u_verdict_station_9.out_valid (clk) ...
   ERROR coverage     run test=workload ... depth 458 ..., model ... depth 497
   ERROR mutants      with no mutant on, run test=workload ... does not pass on the
                      RTL as Yosys reads it ... depth 2250 ..., model ... depth 497
   FAIL  gatesim      0 of 24 items passed ... NBA region did not converge
   ERROR power, ir    the workload test=workload fails on the final netlist
   FAIL  clocks       slew/func/TT: 73.325 ps (at most 60), u_bank_8.older[1][3]; 15 of 16215 pins over

Causes and fixes (commits 5d2141a and 202ac6c):

- The APB registers are word-aligned, so ``apb_paddr[1:0]`` are not decoded; they
  are listed as unread inputs with that reason.
- Synthesis merged the test-mode reset mux into the logic behind it, so the
  raw ``rst_n`` reached 1,523 registers structurally even with ``test_mode``
  held low. The bypass is now a kept AND cell. The bridge's handshake,
  qualified data and both resets are listed as crossings.
- Coverage and mutation baselines: the enqueue decode that only the
  ``enq_data`` port fed was left at its time-zero value by Verilator when the
  bench drives the port through a virtual interface, so words went to bank 0
  with a count of 16, or were lost. The skid buffer now stores the raw word.
- Clock slew: leaves of up to 64 sinks; now 24 sinks within 40 um.
- Gate-level simulation stops at time zero on a trigger of ``map_req_ready``
  that never settles. ``map_req_ready`` was the one output with a
  combinational path from a port (``rst_n`` through the reset bypass); it is
  now gated by the registered reset. Whether that was the cause is judged by
  the second run (r07).
