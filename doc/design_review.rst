Nerja-EGS design review
=======================

The plan was reviewed by reading, by reviewers who had only the hand-off sheet
and the plan. Each finding below is a concrete case worked through the plan,
with the fix that the Nerja-EGS specification now carries and the bench run or
flow run that covers it. A second reading of the plan added cases S1 to S4,
which changed the bank and tournament rules (win lookahead, ahead rule, hot-bank
withhold, enqueue before APB). The second round, at 12 banks, added cases B1
to B5. Where a finding was made at 16 banks, its case is kept as found and the
fix says how it stands at 12. The bench runs are named as in the testbench's
run table.

Serious findings
----------------

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Back-to-back requests and one bank winning every placement with a different flow: an entry held to write-back at P11 plus 2 leaves the fifth read without an entry, and its update is lost.
     - high
     - Write-through at the verdict's own edge unless a read takes the port. Port order: read, write-through, dirty write-back, APB, enqueue. Seven entries, at most two auxiliary, and, since the ``entries`` run found enqueue hits every third cycle keeping four entries dirty, at most two dirty entries made by enqueue or APB changes, so the scheduler always finds one of its five.
     - ``hot_bank``, ``entries``; the bank's free-entry assertion
   * - R2
     - Every backlogged flow in one bank at 260 M frames/s: the bank has no free port edges, and one enqueue FIFO stalls every bank.
     - high
     - A queue of four words per bank that merges words of one flow, credits per bank, ``enq_ready`` low only for a full target queue, and bank = (index + row) mod ``NUM_BANKS``.
     - ``hot_bank``
   * - R3
     - One-row container under back-to-back requests: an enqueue or APB entry hit by every examination never writes back, so the next enqueue or APB access waits forever.
     - high
     - A dirty entry writes back at the next edge without a read, whatever is pending on it. A read that hits an auxiliary entry makes it a scheduler entry.
     - ``one_row``
   * - R4
     - A flow empties with due 50 positions ahead and returns 39,000 positions later: a 16-bit modular compare makes it look far ahead. Period 0 and long-disabled flows wrap the same way.
     - high
     - Signed 24-bit compare. Entry rule on the first examination with frames. Lower bound now - 2^14 on a due grant. Periods below 1.0 invalid and counted.
     - ``credit``
   * - R5
     - A container of 24 equal flows fully booked in rows of 16 and 8: each row gets half the positions, so the first row runs at 75%.
     - medium
     - Rule in the specification: no row booked above 1/rows of its container. The reference model checks it in every configuration. At 12 banks a row holds 12 flows, and B1 gives the rule its 12-wide case.
     - ``rotation`` (the check rejects the 13-flow case of B1)
   * - R6
     - Sixteen-row container with pointer and rotation both stepping per placement: row 3 always starts at bank 3.
     - medium
     - The rotation steps once per pass of the scan pointer and wraps at ``NUM_BANKS``. At 12 banks the same case is a container of 12 rows, and the same fix covers it.
     - ``rotation``
   * - R7
     - The winner filter dropped a flow whose win had not reached its bank, which capped one flow at one win in three.
     - high
     - Replaced by the win lookahead of S1. The cap is gone and the round trip is measured with ``LOOKAHEAD_OFF``.
     - ``one_row``, ``latency``
   * - R8
     - Four banks of 2,300 cells in a 20 x 84 um channel fill it to 89%, the unit budgets summed to 42,800, and the corner quadrant sat at 15% against 67% in each arm.
     - medium
     - Banks spread over the three quadrants by area (at 16 banks, six in each arm and four in the corner quadrant), channels sized from measured bank area at about 60% density, budgets that add up. The arrangement at 12 banks is the one in the specification (Floorplan).
     - trial placement, per-quadrant utilization in the run record
   * - R9
     - M6 and M8 are both horizontal, so without M7 straps the mesh reaches the lower grid only where straps happen to overlap.
     - high
     - Sparse M7 straps outside the bus corridors join M6 to M8.
     - floorplan check (strap layers), grid and IR checks of the first full pass
   * - R10
     - An APB write is acknowledged, then a four-cycle core reset clears the acknowledge before ``pclk`` sees it, and the core performs the write again after reset.
     - high
     - Core reset stretched to 48 cycles. The bridge raises a request only while the synchronized reset flag is clear and ends a waiting access with ``apb_pslverr`` when it rises. The core ignores a request already high at its reset release.
     - ``core_reset``
   * - R11
     - A flow with depth 1 wins and software writes depth 0 while the grant is in flight, so the verdict wraps the depth to 16,383.
     - high
     - Depth saturates at 0 and the event is counted. Software writes a depth only while the flow is disabled.
     - ``races``
   * - R12
     - Core reset alone in mid-traffic, then an enqueue in the first cycle after reset lands in a word that software must reload.
     - high
     - ``enq_ready`` stays low after core reset until software enables the block.
     - ``core_reset``
   * - S1
     - A 100G container with one row and one flow of period 1.0 on calendar slots 0 to 63. With requests two cycles apart the winner filter dropped the two examinations after each win, so the flow won 22 of 64 positions.
     - high
     - Each candidate carries its due, slack and backlog results for 0, 1 and 2 wins not yet applied, and the tournament picks the set that matches the recent winners (win lookahead). Every placement then sees every earlier one.
     - ``one_row`` (all 64 positions to the flow), ``latency``
   * - S2
     - A row leaves its container and returns 40,000 positions later. The signed difference has wrapped to +25,541, so the backlogged flow waits 25 ms for a due grant. Shortening a period from 4,000 to 10 delays it by up to 4,000 positions.
     - high
     - Ahead rule: at every examination a due time more than one period ahead is set to now and written back. Ordinary grants never leave such a value.
     - ``credit``
   * - S3
     - A container of 16 rows with one busy flow each in bank 5: bank 5 has no free port edge, its enqueue queue fills, ``enq_ready`` falls for every bank, and bank 5 keeps winning for up to 600 us. An APB access to bank 5 waits as long.
     - high
     - A bank whose queue is full, or whose APB access has waited 32 cycles, offers no candidate until it has room or the access completes. Due times are untouched, so credit is kept.
     - ``hot_bank``
   * - S4
     - An enqueue of 3 frames waits in its bank's queue, software disables the flow and writes depth 0, and the APB write goes first, so the depth ends at 3 with no frames behind it.
     - high
     - An APB flow access completes after every earlier enqueue word for a flow of its bank, and ``enq_ready`` stays low while it is pending.
     - ``races``

Minor findings
--------------

.. list-table::
   :header-rows: 1
   :widths: 6 44 30 20

   * - Id
     - Case
     - Fix
     - Covered by
   * - M1
     - After power-up the active calendar is random and APB reached only the standby copy.
     - While disabled, a write goes to both copies and a swap is immediate, with a done bit.
     - ``calendar``
   * - M2
     - ``map_req_ready`` and ``enq_ready`` fall two to three edges after ``rst_n``.
     - "In reset" means the synchronized reset in the specification and the bench.
     - ``core_reset``
   * - M3
     - At 16 banks every flow id is valid, so an invalid-id test applies only below 16.
     - Invalid slots and periods are tested at every size. At 12 banks the finding is moot, because ids with an index of 12 to 15 exist and are tested (B5).
     - ``calendar``, ``credit``
   * - M4
     - The binary point of the slack was open.
     - Slack is in whole positions, saturated at 4,095.
     - ``random``
   * - M5
     - The station count read two ways.
     - One station on each candidate and verdict bus; a second one would lengthen the round trip to 9.
     - bus plan, ``latency``

Second round (12 banks)
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B1
     - 13 equal flows of one container, booked at 95% of its rate. A row holds 12 flows, so they take two rows (7 and 6), and the row of 7 asks for 51.2% of the positions against its share of 50%.
     - medium
     - Packing rule in the specification: *N* equal flows in *R* rows can be booked at most N / (R x ceil(N/R)) of the container's rate, 92.9% in this case. The reference model's configuration check rejects a container that breaks it.
     - ``rotation`` (the check rejects 13 flows at 95% and accepts them at 92% in two rows)
   * - B2
     - A one-row container on adjacent calendar slots with one flow of period 1.0, worked through at 12 banks.
     - high
     - Already fixed by the win lookahead of S1, which gives the flow every position at any bank count.
     - ``one_row``
   * - B3
     - A row is moved to another container while its flows stay enabled. Their due times are counted in the old container's positions, and a backlogged flow whose due time lies far behind the new container's now is raised only to now - 2^14, so it can take up to 2^14 positions of credit that it never earned.
     - high
     - Software disables the row's flows before it changes which container owns the row and enables them after the move. The enable sets ``empty``, so the first examination with frames sets the due time to the new container's now unless it lies within one period ahead.
     - ``calendar`` (a row moved between containers)
   * - B4
     - A ``GROUP_STATE`` write with a rotation of 12 to 15 names a bank that does not exist, and the specification gave no outcome.
     - low
     - The write is accepted and reads back as written until the container's next placement. That placement takes the rotation as 0 and writes back a rotation in range with the pointer and count at P3.
     - ``rotation`` (rotations 12 to 15 written through ``GROUP_STATE``)
   * - B5
     - A buffer manager numbers its flows 0 to 3,071. A quarter of them get an index of 12 to 15, so their enqueues are dropped, and rows 192 to 255 stay unused. The specification claimed that ordinary numbering spreads over the banks.
     - high
     - Ids with an index of 12 to 15 are invalid. Their enqueues are dropped and counted in ``INVALID_ENQUEUES``, and a ``FLOW_CMD`` access to one ends with ``apb_pslverr`` and no effect. The buffer manager must number flows as ``{row, index}`` with an index of 0 to 11.
     - ``calendar`` (invalid-id enqueues and APB accesses)

Third round (the idle-fill counter by ECO)
------------------------------------------

The revision that adds ``IDLE_FILLS`` by a functional ECO on the layout of
release 1.0 had one reading. It confirmed one increment per cycle at most, a
wrap every 10.1 s at 425 M positions/s, no torn read, a free address at
0x0024, an event pipeline flushed by the 48-cycle core reset and one stage for
the run from the grant buffer to the register file.

.. list-table::
   :header-rows: 1
   :widths: 6 34 30 30

   * - Id
     - Failing case
     - Fix
     - Covered by
   * - E1
     - Software leaves 96 of 256 calendar slots invalid for capacity that it has not provisioned. Those positions go out as kind 3, so a counter of kind 2 alone reads 0 on a line that is 37.5% spare.
     - The counter counts every grant that carries no flow, kinds 2 and 3.
     - ``calendar`` (96 invalid slots with backlogged flows, block disabled and enabled), ``workload``; a copy that counts kind 2 alone fails both (tests/cases/eco1_bench_bad)
   * - E2
     - One clock gate on the 32-bit enable would load a leaf with 32 scan flops, past the slew limit, and add its delay to the leaf's arrival, past the clock report's skew bound. Its test enable comes tied low from synthesis.
     - The patched synthesis puts no gate on the counter: its core reset takes priority over the enable, as in the five counters of release 1.0. The ECO therefore adds no clock gate. Each new flop hangs on the nearest ungated leaf that has room, no leaf grows past the 14 sinks of the largest ungated one, and the leaf's sinks must arrive inside the registers' range at SS.
     - ``clocks`` and ``electrical`` of the ECO level, the clock report on the ECO layout, the scan shift run through the chain that holds the new flops
   * - E3
     - The ECO stage of release 1.0 took every signal wire off, because routing only the touched nets had left shorts. A nets-rerouted target could not hold, and the bus groups were routed anew.
     - The shorts did not come back in four trials with this router. Routing only the touched nets moved 406 other nets, so the touched nets are routed in a copy where every other net is fixed special wiring, and spliced back (run r20).
     - ``frozen`` figures against the ECO level's goals, ``make eco1_wires_check``, ``drc`` and the bus plan check on the ECO layout
   * - E4
     - 0x0024 falls to the default branch of the decode, which sets the error flag. If only the counter's cones were copied, every access to the register would end with ``apb_pslverr``.
     - The copied registers are those whose next state the patch changes, the read data and the error flag among them (67 registers). The cells that the old cones leave without loads are removed and listed in the frozen exceptions.
     - ``equiv`` and ``rtl`` of the ECO level, ``make eco1_equiv``; ``calendar`` reads and writes 0x0024 and checks ``apb_pslverr``
   * - E5
     - Nothing held the ECO's start to the integrated layout, so a change to ``rtl/`` or to a flow setting would move the start and the frozen check with it.
     - ``rtl/`` is locked as released. ``make eco1_start`` checks the rebuilt routed DEF against the SHA-256 recorded at release 1.0 and was seen to fail on a copy with one cell moved (``make eco1_start_bad``).
     - ``lock`` in CI; ``eco1_start`` and ``eco1_start_bad`` in ``make signoff``

Fourth round (the clock's spacing by a metal-only ECO)
------------------------------------------------------

The revision that repairs the clock's spacing on release 1.1 by a metal-only
ECO had one reading. It found the frozen keeps (netlist, base layers with
fill, clock tree, the wiring of M8 and M9) fit for a metal-only change and the
wiring check able to catch any stray change.

.. list-table::
   :header-rows: 1
   :widths: 6 34 30 30

   * - Id
     - Failing case
     - Fix
     - Covered by
   * - G1
     - A spacing rule on every net routed in the copy keeps twice the spacing against all metal, so each released net crowds the spot it was meant to free, and the splice copies the rule's name into a DEF that does not define it.
     - The clock set's wires, vias and cuts are blockages in the copy, grown by the rule's extra spacing and given the default width, so the rerouted nets keep the rule's spacing to the clock alone. Only the nets' wiring is spliced back.
     - The ECO's router report (0 violations after 2 routes), ``make eco2_wires_check``, ``drc`` and ``lvs`` of ``nerja_egs_eco2``
   * - G2
     - A strip beside a clock wire misses its ends and via enclosures, and beside a clock buffer's vias it can cover a neighbouring pin's access.
     - Each shape's whole box is grown. Where a grown box meets a pin of a net to be routed, the shape is blocked as drawn and the spot listed, and a pin that still has no access gets the same treatment. The blockages stop 100 nm short of the clk and pclk port pins, which the router counts as shorts otherwise. Two spots are listed, both port pins.
     - ``make eco2_clock_spacing`` (nothing found, none in the listed spots), the router report
   * - G3
     - The tree builder may give the rule only to some clock nets, and the trunks whose capacitance rose might carry none.
     - The clock set is the 22 nets with the rule in the DEF. The six trunks whose capacitance rose are all among them. Gated trunks and leaves carry no rule, and their nearest neighbours in release 1.0 sat at the layers' default spacing, which they keep.
     - ``make clock_spacing_1.0`` (nothing found) and ``make clock_spacing_1.1`` (113 shapes of 49 nets, all routed by ECO 1), run r22
   * - G4
     - ECO 1 rerouted the leaves that took its flops where the trunks had no rule, so those leaf wires could pass a trunk at default spacing.
     - Leaf clock nets are measured like signal nets and may be rerouted. None was found on release 1.1.
     - The measure on releases 1.1 and 1.2
   * - G5
     - If the latest register sits on a loaded leaf, the skew cannot come back, and an exit test that leaves those leaves out passes with nothing gained.
     - The latest registers of release 1.1 sit on no loaded leaf. Their lateness is coupling, 2.5 ps of 6.5 on the clock set. The expected skew over all registers was 38.7 ps and sign-off's 37.6 ps. The repair is judged register by register.
     - ``make eco2_clock_compare`` on the three releases, run r22: 39.2 ps over all registers, sign-off's 38.0 ps, 3,434 of 12,283 registers within 1 ps of release 1.0

Findings on release 1.1
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 30 30

   * - Id
     - Failing case
     - Fix
     - Covered by
   * - F6
     - The model answers a write to a read-only counter with ``apb_pslverr``, where the RTL and the interface specification end it without one, and no run writes those registers.
     - The model ends such a write without ``apb_pslverr`` and changes nothing. The bench writes every read-only register with the complement of its content and reads it back, at the end of ``calendar`` and in the run ``ro_writes``.
     - ``calendar`` and ``ro_writes`` fail on the old model (tests/cases/bench_bad); the release 1.1 patches add ``IDLE_FILLS`` to both lists
   * - F7
     - Mutants 17, 21 and 24 survive because no run reaches them.
     - A directed case makes three dirty entries of bank 4 whose age order closes on itself, entry 6 among them, at the end of ``hot_bank`` and in the run ``age_order``. A formal check of the bank with and without 17 and 21, under the specification's input rules, finds no difference for 17 to 14 steps (bounded, so 17 stays argued) and a difference for 21 at step 12, which moves only the edge at which an enqueue is taken, which the interface leaves free.
     - The mutation check (27 of 30, 24 caught by ``hot_bank``), a bank-4 copy of mutant 24 that fails ``hot_bank`` and ``age_order`` (tests/cases/bench_bad), ``make formal_mutants`` (seen to fail on a wrong recorded step), the testbench notes
   * - F8
     - The README had grown to 300 lines of release history.
     - The README is short, and the release notes hold the history.
     - The README and the release notes
   * - F9
     - The general ECO stage still took off every signal wire.
     - It routes only the touched nets in the held copy and shares the scripts of ECO 2.
     - Run r23 (one buffer: one net rewired, one added, no other net changed)

Fifth round (the 1 GHz grade)
-----------------------------

The revision that closes the block at 1.000 ns as a grade of release 1.2 had
one reading. It found the gap arithmetic, the scaled SRAM powers, the
throughput goal, the reset stretch and the APB crossing at 1 GHz sound. The
last of these did not hold: the bench found a race between the core reset and
an APB write at 1 GHz (F10 below).

.. list-table::
   :header-rows: 1
   :widths: 6 34 30 30

   * - Id
     - Failing case
     - Fix
     - Covered by
   * - H1
     - Release 1.2's corner quadrant is at 59.6% against the floorplan check's 60%, and the worst stages sit there, so a netlist sized for 1 GHz fails the check before closure starts.
     - The grade's first synthesis was placed on release 1.2's floorplan: the corner came to 60.4%, and 60.5% with threshold swaps ahead of the setup repair, which adds only 0.2% of area. The group state moved under the second calendar copy in the east arm, mirrored, with its pins on the same channel.
     - Run r25 (the quadrant tables), ``make grade_layout_check`` (corner 58.7%)
   * - H2
     - The grade raises the current 1.176 times on release 1.2's grid, so its own drop cases rise over the 1.96% and 2.23% that leave the top level its share.
     - A second set of M8 straps between the others, and a second M5 pair over the group state, whose pins were the worst point of both rails at the slow corner. M9 and the pins stay.
     - ``make grade_ir_budget`` at the scaled powers with both shares as bounds
   * - H3
     - Port budgets scaled with the period would fail at the top level, and the enqueue input path misses at 1 GHz.
     - The sheet's 420 ps and 590 ps stay. The enqueue port feeds a register stage alone, with a third skid place so that ``enq_ready`` holds in a steady flow.
     - The command's ``sdc``, ``constrained`` and ``slack`` checks of ``nerja_egs_1ghz``, the locked bench on the grade's RTL and netlist, run r26, ``make formal_enq``
   * - H4
     - A new tree that comes out later than release 1.2's fails hold at the top level's inputs, and an earlier one eats the mapper's budget.
     - The grade's tree came out deeper and 20 to 26 ps later. A BUFx24 root, a BUFx12f trunk and one BUFx12f between the port and the root bring it within the bound at every corner.
     - ``make grade_clock_insertion`` against release 1.2's layout, the integration notes (both measures)

Findings on the grade
---------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 30 30

   * - Id
     - Failing case
     - Fix
     - Covered by
   * - F10
     - A ``GROUP_CFG`` write cut by a core reset takes effect while its access ends with ``apb_pslverr``: the core's one-cycle acknowledge falls between two ``pclk`` edges, and the bridge ends the access on the reset flag. Latent in releases 1.0 to 1.2 at offsets that the bench does not try.
     - Only the core ends a launched access. In reset it acknowledges a pending request, with an error exactly when the access had no effect, and the group state and calendar make no access in reset.
     - ``core_reset`` at 1,000 ps (fails without the patch), the four-state check, run r26
   * - F11
     - The locked bench sees neither the enqueue rate nor the ``drained`` rule for a word in the new stage, so mutant 20 survives it.
     - A formal check of the grade's ``egs_enq``.
     - ``make formal_enq`` (proof, and a counterexample for mutant 20 at step 5)
   * - F12
     - The grade's root and trunk buffers serve ``pclk`` too. With release 2.0's tree its mean insertion rose from 81.3 to 111.2 ps at SS; release 2.1's gives 85.5 ps.
     - None. The APB budgets leave 4.5 ns, and the integration notes give the figures for the top level's ``pclk`` tree.
     - ``make grade_views``, the integration notes
   * - F13
     - The clock report and the views measure insertion with different extraction, 6.6 to 8.4 ps apart on the same layout.
     - The grade is compared with release 1.2 by the same measure on both layouts (the clock report). The integration notes give the views' figures, which the top level balances against.
     - ``make eco2_clock_insertion``, ``make grade_clock_insertion``, the integration notes

Sixth round (the sixteen-bank derivative)
-----------------------------------------

The revision that takes release 2.0's block to ``NUM_BANKS`` = 16 in an L
outline of its own had one reading. It found five cases in which the plan, the
flow or the checks would fail or pass for the wrong reason at 16 banks.

.. list-table::
   :header-rows: 1
   :widths: 6 34 30 30

   * - Id
     - Failing case
     - Fix
     - Covered by
   * - D1
     - A placed bank is about 1,563 to 1,591 um2. Six banks with central logic in one arm of a 258 um outline fill it to 61% or more, over the floorplan check's 60%; six banks alone come to 58.3% to 59.4%.
     - The central logic (both calendar copies, the group state, the front end, the tournament, the grant buffer) sits in the corner quadrant at the notch corner. The split of six, four and six comes from two trial placements' quadrant tables, and the outline was frozen on the trial at 57.3%, 56.2% and 57.7%.
     - Run r28 (the trials' quadrant tables), ``make d16_layout_check`` on the routed layout (north 57.2%, corner 56.2%, east 57.6%), run r29
   * - D2
     - Banks 12 to 15 are built in generate scopes (``gen_bank_12`` to ``gen_bank_15``), so the flow's station and layer patterns, the bus plan check and the picture miss them.
     - Every pattern that finds a bank or station by name accepts a scope prefix. At 12 banks it matches nothing new.
     - The derivative's floorplan stage and ``make d16_bus_plan`` (16 candidate and 16 verdict buses found); the start checks of the two ECO levels and ``make released_def_1.2``, ``released_def_2.0`` (releases 1.0 to 2.0 byte for byte), run r29
   * - D3
     - Nothing sets ``NUM_BANKS`` at elaboration, so the command's design, bench, coverage and mutant checks would run a 12-bank RTL against a 19-macro netlist.
     - The derivative's one RTL change is a patch that sets the default to 16 in the top, and its bench patch sets the model's ``NUM_BANKS``.
     - The command's ``equiv`` check and ``make d16_equiv`` (the routed netlist against the derivative's RTL, equivalent), the bench on the derivative's RTL in run r29
   * - D4
     - The command takes at most twelve bench runs, and the design file lists twelve, so a new run for the enqueue rate or the ``drained`` rule would fail the design check or leave sign-off.
     - The enqueue rate goes into ``workload`` and the ``drained`` rule for a word in the port stage and the skid into ``races``, in the derivative's bench patch.
     - The eight broken designs of the derivative's bench cases, each failing the runs listed there (four of the enqueue stage in ``races``, one in ``workload`` and ``races``); the bench in run r29
   * - D5
     - The size check fails only above 1.5 times ``cells``, so at 160,000 it passes up to 240,000 cells.
     - The locked limits add ``size_ratio = 1.0``, a ceiling of 160,000, twice the estimate.
     - The command's ``size`` check on the derivative's synthesis of 79,050 cells (run r29)
