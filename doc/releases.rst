Release notes
=============

Release 1.0 of Nerja-EGS is the signed-off layout of the frozen RTL. Release
1.1 adds one register by a functional ECO on that layout, and release 1.2
repairs the clock's spacing by a metal-only ECO on release 1.1, so all three
have the same outline, pins and abstract. Release 2.0 is the same block closed
at 1 GHz, a new layout in the same outline with the same pins, and release
2.1 is that grade with three RTL mends, laid out again. Releases 1.0 to 2.0
were each signed off by one ``make release`` on a clean clone of their
commit, which rebuilds the earlier releases too, and their figures are those
of that run. The newest release comes first.

Release 3.0 (in progress)
-------------------------

Release 3.0 will be the sixteen-bank derivative: the block of release 2.1 at
16 banks (4,096 flows, 19 macros) and 850 MHz, in an L outline of its own,
sign-off level ``nerja_egs_16b``. It is not released. Its RTL is frozen as it
stands at commit 3cdfa35, with release 2.1's mends, and a die area of
65,433.6 um2. Its layout of commit fa33ac0 gives SIGNOFF PASS in the whole
``make signoff`` of commit 1fd84f6 (run r32), and every check beside it
passes. Its route stage repairs hold with ideal inputs first, so its fast
timing model asks the top level for no hold margin (+9.2 ps at FF). The
method is in the Nerja-EGS specification (Release 3.0: the
sixteen-bank derivative), the trial synthesis and outline in run r28, and the
open items in the README.

Release 2.1
-----------

Release 2.1 is release 2.0 with the three mends of the errata below, in
``grade/verdict_reset.patch``, laid out again in the same outline with the
same pins, pin order and supply pins. A flow disabled under traffic now gives
up the frames of the grants in flight, a due time written far ahead is no
longer floored, and ``enq_ready`` and ``map_grant_valid`` fall with
``map_req_ready`` in core reset. Everything else that the interface
specification fixes is unchanged, the grant at 10 cycles, the round trip of
7 and one placement every two cycles among it.

It is not released yet. One ``make signoff`` of all five levels on a clean
clone of commit 1fd84f6 passed all 82 steps (run r32): its layout of commit
fa33ac0 gives SIGNOFF PASS for ``nerja_egs_1ghz`` with 30 checks at
1.000 ns (setup +44.3 ps, hold +8.8 ps), the ``frozen`` check against
release 1.2's outline, pins and pin order among them, every check beside it
passes, and releases 1.0 to 1.2 rebuild byte for byte and pass their whole
runs. ``make release`` has not been run on this layout, and ``make signoff``
of the current commit, whose steps run within a memory bound for a machine
of 24 GB, has not run to its end (run r33).

Changes
~~~~~~~

- RTL. ``grade/verdict_reset.patch`` mends ``egs_bank``, ``egs_enq`` and
  ``egs_grant_buf``. The specification's credit rules and the integration
  notes' reset table give the mended behaviour.
- Bench. ``grade/bench.patch`` applies verdicts to disabled flows in the
  model and adds the cases ``verdict_disable``, ``floor_ahead`` and
  ``reset_ports``, which sign-off reaches at the end of ``races``, ``credit``
  and ``core_reset``. Each fails with its mend undone
  (``tests/cases/mends_bad``).
- Grid. An M5 pair stands 0.3 um inside each row end beside a macro that no
  regular pair covers within 1 um, which holds the grade's own drop cases to
  release 1.2's shares (1.90% on ``VDD`` with the cells doubled).
- Clock. The trunk runs on BUFx12f and one BUFx12f stands between the
  ``clk`` port and the BUFx24 root, which hold the mean insertion within
  10 ps of release 1.2's at SS, TT and FF, by the clock report (+2.3, +5.1 and +7.4 ps)
  and by the views (+4.1, +6.8 and +8.9 ps). ``pclk`` now comes 4 to 5 ps
  after release 1.2's, against about 30 ps in release 2.0.
- Checks. CI measures coverage and mutants on the grade's sources and proves
  its placed netlist equal to them.

Open
~~~~

- ``make signoff`` of the current commit has not run to its end (above).
- Mutants 5, 16, 19, 21 and 95 of the grade's draw survive the bench (26 of
  30, 19 of 20 in control logic). ``make formal_enq`` catches 19 and ``make
  formal_group_state`` catches 95. The others are release 1.2's 5, 17 and 21,
  argued in the testbench document.
- ``make release`` was not run for this release.

Release 2.0
-----------

Release 2.1 replaces release 2.0, whose RTL has the three faults of the
errata below. Its routed DEF rebuilds only from commit 43d7213 or earlier
(``make released_def_2.0`` there).

Release 2.0 is the 1 GHz grade of release 1.2: the function and the cycle
behaviour of release 1.2 at a core clock of 1.000 ns, with release 1.2's
outline, pins, pin order and supply pins, so that a chip whose line side runs
at 1 GHz takes it without moving anything in its floorplan. The method is in
the Nerja-EGS specification (Release 2.0: the 1 GHz grade), the gap before any
change in run r25 and the two RTL changes in run r26.

We signed it off in run r27. One ``make release`` on a clean clone of commit
88350b0, with an empty build folder, rebuilt releases 1.0, 1.1 and 1.2 byte
for byte and signed off all four levels with every check beside them in 115
minutes. ``nerja_egs_1ghz`` gives SIGNOFF PASS with 30 checks at 1.000 ns
(setup +41.9 ps, hold +7.5 ps), the three released levels as in r24, and all
66 steps pass. The step times and the comparison with release 1.2 are in the
run record.

Changes
~~~~~~~

- Constraints. Each grade's period and port budgets stand in one file
  (``grade_850.sdc``, ``grade_1ghz.sdc``); the sheet's budgets stay at both
  grades. ``make sdc_text`` shows that the released levels' constraints state
  what they stated in release 1.2.
- RTL, as patches in ``grade/``. A register stage behind the enqueue port,
  with a third skid place, and an APB access cut by a core reset answered by
  the core alone, which removes a race that is latent in releases 1.0 to 1.2.
- Floorplan. The group state moves under the second calendar copy in the
  east arm, which takes the corner quadrant from 60.4% to 58.7%.
- Grid. A second set of M8 straps and a second M5 pair over the group state,
  for the SRAM powers scaled to 1 GHz.
- Clock. The tree is built anew with a BUFx24 at its root, which holds the
  mean ``clk`` insertion to release 1.2's.
- Checks. ``make formal_enq`` stands in for the locked bench on the enqueue
  stage. The grade's level ``nerja_egs_1ghz`` and its checks run beside the
  three released levels, and CI runs its bench, placement and early sign-off.

Open
~~~~

- By the views the mean ``clk`` insertion is 10.7 and 11.0 ps later than
  release 1.2's at TT and FF, over the plan's 10 ps, while the clock report
  gives 9.0 and 9.5 ps. The integration notes give both.
- ``pclk`` comes about 30 ps later than in release 1.2.
- Mutants 5, 17, 20, 22 and 95 of the grade's draw survive the locked bench.
  ``make formal_enq`` catches 20 and ``make formal_group_state`` catches 95,
  a write that the core made in reset after answering with ``apb_pslverr``.
  Mutant 22 is argued as 17 is, not proved (formal/README.rst).
- The latent reset race stays in releases 1.0 to 1.2.

Errata of releases 1.0 to 2.0
-----------------------------

The RTL of releases 1.0 to 1.2 is locked as released, and release 2.0 builds
from the same units, so all four carry three faults that release 2.1 and the
derivative mend.

- A grant's verdict is dropped when its flow is disabled between the grant's
  examination and its verdict. The flow keeps the frame and, for a due grant,
  its due time, so a flow disabled under traffic ends one frame too deep for
  each verdict in flight and gets that many grants more than its frames. The
  integration notes move a row by disabling its flows under traffic, which
  meets this. The cause is in ``egs_bank``: the verdict requires the word's
  ``enable`` bit.
- A due grant whose flow's due time lies 2^14 positions or more ahead of now
  sets ``due`` to now - 2^14 + p in place of ``due + p``, so the flow is due
  at every later placement until it has caught up. A due time so far ahead is
  met only when software writes it while one of the flow's due grants is in
  flight. The cause is in ``egs_bank``: the margin against the floor is taken
  as due - (now - 2^14) in 16 bits, which wraps.
- ``enq_ready`` and ``map_grant_valid`` fall one ``clk`` edge after
  ``map_req_ready`` when the core enters reset. At that edge an enqueue word
  can be taken and lost, and a grant for a request taken before the reset can
  transfer. The cause is in ``egs_enq`` and ``egs_grant_buf``, whose outputs
  are registers that the synchronous reset clears one edge later.

Release 1.2
-----------

Release 1.2 routes again the nets that ECO 1 had routed closer to the clock
trunks than the clock's non-default rule allows. No cell is added, removed,
moved or resized, and the function is that of release 1.1. The method and
the result are in the Nerja-EGS specification (Release 1.2: the clock's
spacing), the analysis and the four repairs tried in run r22.

We signed it off in run r24. One ``make release`` on a clean clone of commit
96a6f3f, with an empty build folder, rebuilt releases 1.0 and 1.1 byte for
byte, checked both starts, ran ECO 2 and signed off all three levels with
every check beside them in 89 minutes. ``nerja_egs`` gives SIGNOFF PASS with
29 checks, ``nerja_egs_eco1`` and ``nerja_egs_eco2`` with 30 each, and all 48
steps pass. The step times are in the run record.

ECO
~~~

- Measure. ``scripts/clock_spacing.py`` finds nothing on release 1.0 and
  113 shapes of 49 nets on release 1.1, every one a net that ECO 1 routed.
- Wires. The 49 nets and 65 held nets released around the router's
  violations were routed again in the held copy, where the clock set's wires,
  vias and cuts are blockages grown by the rule's extra spacing. Two spots,
  the clk and pclk port pins, keep the shapes as drawn.
- Result. The measure finds nothing on release 1.2, 114 nets differ from
  release 1.1 and no other net or supply wire does, and the level's frozen
  check keeps ports, netlist, base layers with fill, pins, pin order, outline,
  clock tree and the wiring of V7 to M9.

Run r24 gave these figures, against release 1.1 from the same run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - Worst setup slack (ps)
     - +45.2
     - +45.9
   * - Worst hold slack (ps)
     - +6.8
     - +6.8
   * - Sign-off clock skew (ps)
     - 39.2
     - 38.0
   * - Clock skew over all registers (ps)
     - 40.3
     - 39.2
   * - Registers off the loaded leaves within 1 ps of release 1.0
     - none of 12,283
     - 3,434 of 12,283
   * - Power at TT on the workload (mW)
     - 70.25
     - 70.25

Closed
~~~~~~

- The clock spacing is specified and reviewed (the Nerja-EGS design review,
  fourth round, G1 to G5). The measure was seen to find nothing on release
  1.0 and to fail on release 1.1, and the start check to fail on a start
  with one wire moved.
- F6. The model ends a write to a read-only register without
  ``apb_pslverr``, and the bench writes every one (``ro_writes``, and at the
  end of ``calendar``). The old model fails both.
- F7. A directed case catches mutant 24 (27 of 30 caught). The formal check
  of the bank (``make formal_mutants``) finds no difference for mutant 17 in
  14 steps and a port-invisible difference for mutant 21 at step 12.
- F8. The README is short, and these notes hold the release history.
- F9. The general ECO round (``make eco_route ECO_ROUND=...``) routes only the
  touched nets in the held copy (run r23).

Open
~~~~

- The clock does not come back to release 1.0. The trunks of the clock set
  are within 3.7% of release 1.0, but 8,849 of 12,283 registers off the
  loaded leaves still arrive more than 1 ps later, by +1.20 ps on average,
  and the skew over all registers is 39.2 ps against 35.3 ps. The port net
  and the gated trunks and leaves keep ECO 1's neighbours beyond the rule's
  spacing or at the default spacing that they always had. Three wider
  repairs did not route or moved the clock further from release 1.0 (run
  r22).
- Coupling across layers is neither measured nor kept apart.
- Mutant 17 is checked only to 14 steps, short of the full table its
  argument needs, and mutant 21 changes when an enqueue is taken, which the
  interface specification leaves free. Mutant 5 shows only through SRAM
  contents that the specification does not trust after a core reset.
- The other open items of release 1.1 below stand, but for the model's
  answer to read-only writes (F6) and the ECO stage of release 1.0 (F9).

Release 1.1
-----------

Release 1.1 adds the read-only register ``IDLE_FILLS`` (0x0024), the count of
grants that carried no flow, by a functional ECO on the signed-off layout of
release 1.0.

We signed it off in run r21. One ``make release`` on a clean clone of commit
9ef2e82, with an empty build folder, rebuilt release 1.0, checked that its
routed DEF is the released one, ran the ECO and signed off both levels with
every check beside them in 87 minutes. ``nerja_egs`` gives SIGNOFF PASS with
29 checks and ``nerja_egs_eco1`` with 30, ``frozen`` among them, and all 29
steps pass.

Function
~~~~~~~~

``IDLE_FILLS`` counts transferred grants of kind 2 or 3. It wraps at 2^32, is
cleared by core reset alone and lags the port by exactly three edges (the
Nerja-EGS interface specification, Idle fills). Nothing else changes in the
function of the block.

ECO
~~~

The RTL of release 1.0 stays in ``rtl/``, which the lock holds, and release
1.1 changes it only through ``eco/eco1/rtl.patch``. The RTL, model and bench
changes are patches in ``eco/eco1/``, and make applies them to a copy under
``build/eco1/``. The method is given in the Nerja-EGS specification (Release
1.1: the idle-fill counter, ECO method).

- Logic. We copied 67 registers (34 new, the read data and the error flag)
  with their fan-in cones from the patched synthesis, 582 cells in all, and
  removed 360 dead cells.
- Placement. No start cell moved. The outline, pins, abstract, macros, bus
  stations and clock tree cells are those of release 1.0, so a top level
  built around release 1.0 takes the views of release 1.1 in place.
- Routing. 1,439 nets were routed again. 157 of them are held nets that were
  released around new pins and around the router's last violations. No other
  net's wiring changed (runs r20 and r21).
- Closure. 22 new cells were swapped to SLVT to close the counter's carry
  chain.

Run r21 gave these figures at both levels. The targets table of the README
gives every target for both releases.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Worst setup slack (ps)
     - +46.4
     - +45.2
   * - Worst hold slack (ps)
     - +6.8
     - +6.8
   * - Clock skew over all registers (ps)
     - 35.3
     - 40.3
   * - Power at TT on the workload (mW)
     - 70.19
     - 70.25

Layout picture
~~~~~~~~~~~~~~

The README picture (``make doc/layout.png``) is the finished layout of release
1.1 with every placed cell drawn and no wires. The bounding box is 224.2 x
224.2 um with the 112.1 um notch at the upper right.

.. list-table::
   :header-rows: 1

   * - Colour
     - Cells
   * - blue
     - the macros
   * - green
     - the logic of banks 0 to 3, in the north arm
   * - yellow
     - the logic of banks 4 to 7, in the corner
   * - cyan
     - the logic of banks 8 to 11, in the east arm
   * - magenta
     - the banks' stations
   * - red
     - the tournament, front end and grant buffer at the notch corner, and
       the calendar and group state logic beside their macros
   * - dark green
     - the registers, APB bridge and reset synchronizers (the strip up from
       the south edge), and the enqueue dispatch (by the west edge)
   * - white
     - the 582 cells that the ECO added, most of them in the register strip
   * - light grey
     - the 2.8% of the logic cells left over, mostly clock tree buffers
   * - dark grey
     - filler in rows without logic

Synthesis names most combinational cells without their module, so such a
cell takes the colour of the group that its nets join it to.

Closed
~~~~~~

In run r21 the command passed at both levels for lock, design, bench,
coverage, mutants, size, structure, placement, grid, crossings, equiv, lvs,
parasitics, electrical, corners, slack, rtl, macros, power, exceptions,
constrained, clocks, sdc, routing, ir, gatesim, drc, goals and record, and at
the ECO level for frozen too. It found nothing to judge for antenna, rebuilt,
levels and faults, and at release 1.0 for frozen.

The checks beside the command passed at both levels in the same run: scan
shift, four-state X, SLVT share, bus plan, clock report, pin order and
abstract, IR budget and floorplan. For release 1.1 the start check, the
wiring check and the frozen exceptions passed too, and so did the hand-off
views and packages of both releases.

We also closed the following for release 1.1:

- The counter is specified (the Nerja-EGS interface specification, Idle
  fills, and the Nerja-EGS specification, Release 1.1) and reviewed (the
  Nerja-EGS design review, third round, E1 to E5).
- The patched bench passes 15 runs. Two of them run only in the bench script,
  because they look inside the design: ``idle_lag`` fixes the lag, and
  ``idle_wrap`` presets the count to check the wrap. Each of 15 broken copies
  fails the runs listed in ``tests/cases/eco1_bench_bad``.
- The mutation check of the ECO level, drawn from the patched RTL, catches 26
  of 30 and 20 of 20 in control logic, the same bars as release 1.0.
- The start check (``make eco1_start``) was seen to fail on a start with one
  cell moved.
- The touched nets alone were routed, and ``make eco1_wires_check`` checks
  them net by net against the start. Three earlier attempts had moved 406,
  406 and 353 other nets.
- F4 is closed by the synthesis notes on clock gates. F5 is closed by the
  workload at the slow corner's cell power in ``make ir_budget`` and by the
  corner named for every drop figure.

Open
~~~~

- The new wires keep only the default spacing to the clock wires. The
  clock's non-default rule cannot be carried into the copy where the other
  nets are held, and growing the held clock wires broke the width tables. The
  trunks' capacitance rose 3% to 13% by coupling, and every register's clock
  arrives 1 to 7 ps later at SS. The leaves that took the 34 new flops are 12
  to 17 ps later. The skew over all registers rose from 35.3 to 40.3 ps,
  inside the 58.8 ps bound.
- DRC is judged on the command's sample of 106 of the die's 529 windows, as
  the command does for a die of this size. The full die has not been run
  through the deck.
- SRAM timing, power and IR drop are estimates. The SRAM views are typical
  only and carry no power, so the macros take the specification's assumed
  powers at every corner, and the SRAMs' leakage is not raised at the slow
  corner.
- The activity for power comes from a gate-level run without cell delays, so
  glitch power is left out.
- The drop margin for heavier traffic (the cells at twice the workload's
  power) is argued in r18 and has not been simulated.
- The flow's own drop report at the finish stage reads 4.62% and 3.92%. It
  takes the slow corner's cells at the default activity, seven times the
  workload's cell power, and solves them at 0.70 V. Run r18 traces the
  difference to sign-off's figures. The same layout reads 1.59% and 1.69% at
  TT in ``make ir_budget``, and 1.96% and 2.01% of 0.63 V with the workload's
  activity at SS.
- Four mutants survive at both levels (26 of 30 caught, the bar is 26), and
  they are the same four. One (a calendar read during core reset) shows only
  through SRAM contents that the specification does not trust after a core
  reset. Three (two extra held table entries, one age bit between table
  entries) were not reached by any run. ``tb/README.rst`` gives the argument
  for each. No mutant fell in the counter, whose faults the broken copies
  cover.
- The upper bits of the counter are checked only by ``idle_wrap``, which
  presets the count, since the sign-off runs count to a few hundred.
- The model of release 1.0 ends a write to the other read-only counters with
  ``apb_pslverr``, where the RTL and the Nerja-EGS interface specification
  end it without one. No run writes them, so the bench does not see the
  difference.
- The release 1.0 bench passes a core that answers reads during core reset
  without ``apb_pslverr``, because the stale data matches. The release 1.1
  bench catches this.
- The 1,905 shorts that made the ECO stage of release 1.0 route every net
  again could not be reproduced (r20), so their cause is still unknown. That
  stage (``make eco``) is kept as it was, and release 1.1 does not use it.
- The sheet plans about 48,000 cells and the lock limits the block to
  96,000. Twelve banks, the fewest the sheet accepts, synthesize to 59,790
  cells, and to 59,687 with the counter.
- Until commit 296347e, the clock report, the bus plan check and the IR
  budget's power map timed without wire parasitics, because OpenROAD's
  extraction reaches the timer only through a SPEF. The skews in r17 and
  earlier records are therefore too low, and their bus slacks too high.

Release 1.0
-----------

Release 1.0 was signed off in run r19, by ``make release`` on commit 212f134,
with SIGNOFF PASS, 29 checks and 12 of 12 steps passing. A clean checkout
still rebuilds it byte for byte. ``make handoff HANDOFF_RELEASE=1.0`` collects
its hand-off from its own layout into ``build/nerja_egs/handoff_1.0/``.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit 9dda58e (12 banks). Its synthesis (r14) measured
18,611 um2, of which 9,392 um2 are standard cells and 9,219 um2 macros. A
utilization of 52% fixed the outline. The bounding box is 224.2 x 224.2 um
(50,266 um2, the command's ``die_area_um2``) with a notch of 112.1 x 112.1 um
at the upper right, and its core L of 35,754 um2 holds the synthesized area
at 52.1%. No RTL change followed the freeze, and ``rtl/`` is now locked as
released.
