# Nerja-EGS

Nerja-EGS is the OSU egress scheduler of one 400G line of a fine-grain OTN
edge chip. For each payload position that the mapper asks about, it looks up
the position's ODUflex container in a ping-pong level-1 calendar, reads one
12-flow window of that container from twelve flow banks and runs a tournament.
The first due flow wins, else the backlogged flow with the most slack, else
the position is idle fill. The winner returns to the mapper as a grant and to
its bank as an exact-rate credit update. The block is flat, on ASAP7, with an
asynchronous 100 MHz APB3 clock, 3,072 flows, about 61,000 cells and 15 SRAM
macros, in an L-shaped outline around the line framer and mapper. Releases
1.0 to 1.2 run the core clock at 850 MHz, and release 2.1 is the same block
closed at 1 GHz in the same outline with the same pins, with three RTL mends.

![Placed layout of release 2.1](doc/layout_1ghz.png)

The placed cells of release 2.1, drawn without wires. The macros are blue, the
banks green, yellow and cyan; the group state is the short macro under the
second calendar copy in the east arm. Release 1.2's picture is
[doc/layout.png](doc/layout.png), and the colour key is in the
[release notes](doc/releases.rst).

## Status

**Release 2.1, the 1 GHz grade with three RTL mends, passes every check of
one whole `make signoff` of all five levels (run r32, commit `1fd84f6`, 82 of
82 steps, SIGNOFF PASS at every level) but is not yet released**: `make
release` has not been run on its layout, and `make signoff` of the current
commit, whose steps run within a memory bound, has not run to its end
(below, and `signoff/pending`). It is
release 2.0 with the mends of `grade/verdict_reset.patch` (commit `3cdfa35`)
for three faults of the RTL of releases 1.0 to 2.0: a grant's verdict dropped
when its flow is disabled under traffic, the due-grant floor taken for a due
time far ahead, and `enq_ready` and `map_grant_valid` high for one edge into
core reset. The [release notes](doc/releases.rst) list them as errata of
releases 1.0 to 2.0. The grade's layout is that of commit `fa33ac0`, whose
power grid adds M5 pairs inside the row ends beside macros. In run r32,
`make signoff` on a clean clone of commit `1fd84f6` gives SIGNOFF PASS for
`nerja_egs_1ghz` with 30 checks at 1.000 ns (setup +44.3 ps at SS, hold
+8.8 ps at FF), as in r31, and every check beside it passes.

Closed for release 2.1:

- The three faults, each with a bench case that fails with its mend undone (`tests/cases/mends_bad`) and passes on the grade and the derivative.
- The command's whole run of `nerja_egs_1ghz` and every check beside it, inside one `make signoff` that passed all 82 steps at every level (r32).
- H2: with the workload's cells at twice their power the grade's own drop is 1.90% on `VDD` and 1.79% on `VSS`, within release 1.2's shares of 1.96% and 2.23%.
- H4: the mean `clk` insertion is within 10 ps of release 1.2's at SS, TT and FF by the clock report (+2.3, +5.1 and +7.4 ps) and by the hand-off views (+4.1, +6.8 and +8.9 ps).
- Releases 1.0 to 1.2 rebuild byte for byte at commits `1fd84f6`, `0384042` (r32) and `8ea7605` (r33), by the start checks and release 1.2's DEF check on clean clones, and their whole runs pass again at `1fd84f6` (r32).
- No two lanes of a group in `make signoff` reach the same layout stage, and each make writes a stage's checksum to a file of its own, so that makes weighing one stage at once see no change where there is none (r32).
- `make signoff`, `make release` and `make ci` run their steps within a memory bound (`STEPS_MEM_MB`, 21,000 MiB): each step declares its peak in `scripts/step_memory.tsv`, nothing runs beside a level's whole run, and a whole run takes three jobs (`WHOLE_RUN_JOBS`). In a memory group of 24,101 MiB without swap, the builds, views, ECOs and their checks of the first two groups passed within 6,000 MiB, release 1.0's whole run gave SIGNOFF PASS alone at four jobs (18,618 MiB at most), and the derivative's whole run at three jobs held 21,651 MiB at most in the 6,437 s that it ran before it was stopped, its 24 checks so far passing (r33).
- CI measures coverage and mutants on the grade's and the derivative's sources and proves every placed netlist that it builds equal to its level's sources.

Open for release 2.1:

- `make signoff` of the current commit has not run to its end, on a machine of 24 GB or any other. Release 1.0's whole run took 4,087 s at four jobs against 1,851 s at eight (r32); scaled to three jobs, the whole command is estimated at about nine hours here, nearly all of it in the five whole runs one after the other (r33). The last whole `make signoff` to pass all its steps is that of `1fd84f6` (r32), with the lanes side by side and no memory bound.
- `make release` has not been run on these layouts, so release 2.1 has not been held to the release bars, and no level since release 2.0 is released.
- Five mutants survive the grade's bench (26 of 30, 19 of 20 in control logic, both over the thresholds). Mutant 19 is caught by `make formal_enq` (its mutant 20, numbered by the draw before the mends) and 95 by `make formal_group_state`. Mutants 5, 16 and 21 are release 1.2's 5, 17 and 21, argued in the testbench document (17 bounded to 14 steps, 21 differing only in a credit one edge earlier).
- The formal bank check of the mutants runs on the release bank of `rtl/`, not on the mended bank.
- `.ci/run` with an empty `HOME` on a clean clone of `0437f04` passed 25 of 25 steps in 26 minutes on 5 processors, beside a whole run on 10 others (r33); its steps held at most 10,742 MiB together. Its grade and derivative lanes spend 13 to 15 minutes there on their sources' coverage and mutants.
- Releases 1.0 to 1.2 keep the three faults and the latent reset race of r26: their RTL is locked.

**Release 3.0, the sixteen-bank derivative, is in progress and not yet signed
off for release.** It is the block of release 2.1 at `NUM_BANKS` = 16 (4,096
flows, 19 macros) at 850 MHz in an L outline of its own, sign-off level
`nerja_egs_16b`. Its RTL is frozen as it stands at commit `3cdfa35` (release
2.1's sources with `derivative/num_banks.patch`), with a die area of
65,433.6 um2 as the command reports it. Its layout of commit `fa33ac0`, whose
route stage repairs hold with ideal inputs first, gives SIGNOFF PASS with 29
checks passing in the complete `make signoff` of r32 (28 in r31, which
recorded the same figures), and every check beside it passes, the
four-state check among them. Clean clones of `1fd84f6` and `0384042`
rebuild the same routed DEF. Its figures are in the
[derivative's table](#release-30-in-progress) below; the trial synthesis and
outline are run r28.

![Placed layout of the sixteen-bank derivative](doc/layout_16b.png)

The derivative's placed cells from its routed DEF (commit `fa33ac0`): banks
0 to 3 green, 4 to 7 yellow, 8 to 11 cyan and 12 to 15 orange, the stations
magenta and the notch-corner logic red; macros blue.

Open for release 3.0:

- `make signoff` of the current commit has not run to its end (above); that of `1fd84f6` passed at every level (r32).
- The level has no frozen checks yet, and the die area is not yet a locked goal.
- Four mutants survive the derivative's bench (26 of 30, 20 of 20 in control logic): 5, 16 and 22 of its draw, the places of release 1.2's 5, 17 and 21, and 29, which holds `verdict_flush` of bank 10 high also when the verdict wins and changes nothing that can be seen since the mends, argued in the testbench document's derivative section. The formal bank check holds the miter's read index to 0 to 11 on the 12-bank release bank.
- The derivative's hand-off package (`make handoff`) is not yet collected; its views are built by `make d16_views`.
- Everything open for release 2.1 above that concerns the same RTL, and what is open for every level below, holds for the derivative too.

Open from earlier releases, for every level:

- The clock of release 1.2 does not come back to release 1.0: 3,434 of 12,283 registers off the loaded leaves arrive within 1 ps of it (r22).
- The locked bench checks neither the enqueue rate nor the `drained` rule of the grade's enqueue stage (covered by `make formal_enq`), and no longer reaches the bridge's immediate refusal during a core reset at 1 GHz.
- Coupling across layers is neither measured nor kept apart.
- DRC is judged on the command's sample of windows (106 of 529 for the grade, 136 of 676 for the derivative), not on the full die.
- SRAM timing, power and IR drop are estimates, because the SRAM views are typical only and carry no power.
- Glitch power is left out, because the activity for power comes from a run without cell delays.
- Twelve banks, the fewest the sheet accepts, synthesize to 61,939 cells at 1 GHz (59,790 at 850 MHz) against about 48,000 planned.
- The drop margin for twice the workload's cell power is argued in r18, not simulated; the flow's own drop estimate is not held to the limit; the counter's upper bits are checked only by `idle_wrap`; the release 1.0 bench passes a core that answers reads during core reset without `apb_pslverr`; the cause of the 1,905 shorts of the old ECO stage is unknown (r20); records r17 and earlier give skews too low and bus slacks too high.

## Targets

Release 2.1's figures come from run r32 (the grade's layout of commit
`fa33ac0`, rebuilt byte for byte on clean clones of `1fd84f6` and
`0384042`; no later commit changes a source, constraint or flow script): from the command's whole run of `nerja_egs_1ghz` in `make
signoff` of `1fd84f6`, or from the named check on the same layout, and equal
those of r31. Releases 1.0 to 1.2 are the layouts of runs r19, r21 and r24,
byte for byte (rebuilt again in r32); their whole runs in r32 give the same
figures as the release run r27 (`make release` on commit `88350b0`) and r24.

| Target (SS 0.63 V 100 C, 5% OCV) | Limit | Release 2.1 (1 GHz) | Release 1.2 | Release 1.1 | Release 1.0 | Source |
|---|---|---|---|---|---|---|
| Core clock | 850 MHz (1.1765 ns); the grade 1 GHz (1.000 ns) | slack passes in both modes at SS, TT and FF (36 of 36 items): worst setup +44.3 ps (SS), worst hold +8.8 ps (FF) | +45.9 ps, +6.8 ps | +45.2 ps, +6.8 ps | +46.4 ps, +6.8 ps | command |
| APB clock, scan shift | 100 MHz | timed in both modes; sdc passes | the same | the same | the same | command |
| Uncertainty | 25 ps setup, 8 ps hold | in the constraints; sdc passes | the same | the same | the same | command |
| Port budgets | map 420 ps, enq 590 ps, APB 4.5 ns | from the mean clock arrival; sdc passes | the same | the same | the same | command |
| Released constraints | release 1.2's text at releases 1.0 to 1.2 | (the grade's own files) | the same text | the same | the same | `make sdc_text` |
| Request to grant | at most 13 cycles | 10 | 10 | 10 | 10 | command, bench `latency` |
| Bank round trip | at most 9 cycles | 7 | 7 | 7 | 7 | command, bench `latency` |
| Placements | at most 2,000 cycles per 1,000; the grade at least 500 per us | 2,000 cycles, 500 per us | 2,000 (425 per us) | 2,000 | 2,000 | command, bench `workload` |
| Idle fills | count of grants of kinds 2 and 3, lag of 3 edges, wrap at 2^32 | as release 1.2, in the 12 sign-off runs of the bench at 1.000 ns | as release 1.1 | as specified, in 17 runs of the patched bench | (no such register) | command, `make eco1_bench` |
| Outline and pins | die area at most 50,266 um2 (locked goal); the grade keeps release 1.2's | 50,265.6 um2; ports, pins, pin order and outline frozen against release 1.2 | 50,265.6 um2 | 50,265.6 um2 | 50,265.6 um2 | command (frozen) |
| ECO size (goals of each ECO level) | release 1.2: 0 cells added, removed, resized or moved, at most 120 nets rerouted; release 1.1: at most 582 added, 360 removed, 0 moved, 1,800 nets | (a new layout) | 0, 0, 0, 0, 114 | 582, 360, 0, 1,776 |  | command (frozen) |
| Clock spacing | no wire of another net closer to the clock set than the clock rule's spacing | not measured (a new tree with the rule) | nothing found (2 spots at port pins listed, nothing in them) | 113 shapes of 49 nets | nothing found | `make clock_spacing_1.0`, `clock_spacing_1.1`, `eco2_clock_spacing` |
| Utilization at placement | 60% per quadrant | north 55.9%, corner 59.2%, east 57.7% | corner 59.6% | 59.6% | 59.4% | `make grade_layout_check`, `layout_check`, `eco1_`, `eco2_layout_check` |
| SLVT share | at most 28% of cells | 6.5% (4,838 of 74,165) | 4.8% (3,405 of 71,536) | the same | 4.7% (3,369 of 71,314) | `make grade_vt_check`, `vt_check` |
| Static IR drop | 3% per rail | 1.23% on VDD, 1.46% on VSS (TT, 0.70 V, workload) | 1.63%, 1.75% | the same | 1.62%, 1.75% | command |
| Static IR drop, own cases | 3% per rail; the grade at most 1.96% VDD and 2.23% VSS at SRAM powers scaled to 1 GHz | 1.90% and 1.79% (TT, cells at twice the workload); 1.45% and 1.74% of 0.63 V (SS); 1.21% and 1.41% on the workload | 1.89% and 2.23%; 1.96% and 2.01% | the same | the same | `make grade_ir_budget`, `ir_budget` |
| Power | (reported) | 82.62 mW at TT on the workload run (estimate) | 70.25 mW | 70.25 mW | 70.19 mW | command |
| Modes | func and shift | both timed at SS, TT and FF; crossings pass | the same | the same | the same | command |
| Scan | 16 chains, full scan | 16 chains, 12,486 flops (lengths 91 to 827) shift end to end | 12,453 flops (820 to 856 and 91) | the same | 12,419 flops | `make grade_scan_check`, `scan_check` |
| Control outputs after reset | never unknown (four-state) | none unknown in 157,436 samples at 1.000 ns | the sources of release 1.1 | none unknown in 109,672 samples | none unknown in 109,025 samples | `make grade_xcheck`, `xcheck` |
| Clock skew | 5% of the period at the port registers | clk 16.9 ps over the port registers at SS | 12.1 ps | 12.2 ps | 11.9 ps | command |
| Clock skew, all registers | 5% of the period (own bound) | clk 40.2 ps over 12,395 registers at SS; SRAMs 25.0 ps | 39.2 ps, SRAMs 18.1 ps | 40.3 ps, SRAMs 20.3 ps | 35.3 ps, SRAMs 15.7 ps | `make grade_clock_report`, `clock_report` |
| Clock insertion against release 1.2 | mean clk within 10 ps at SS, TT and FF (H4) | +2.3, +5.1, +7.4 ps by the clock report; +4.1, +6.8, +8.9 ps by the views | (the reference: 254.0, 185.7, 146.7 ps by the clock report; 260.8, 192.2, 153.3 ps by the views) |  |  | `make grade_clock_insertion`, `grade_views` |
| Clock against release 1.0 | registers off the loaded leaves within 1 ps (ECO 2's aim, not met) |  | 3,434 of 12,283, mean +1.20 ps | 0 of 12,283, mean +2.32 ps |  | `make eco2_clock_compare` |
| Bus plan | stations, layers, routed stage slack per bank bus | 24 stations in their regions, long runs 100% on M5 to M7, worst stage +63.5 ps at 1.000 ns | 99.0% to 100%, +152.6 ps | 100%, +153.1 ps | 100%, +150.9 ps | `make grade_bus_plan`, `bus_plan` |
| Hand-off model hold | no input asks the top level for hold margin | worst hold in the models' own sessions +14.2 ps (SS), +7.5 ps (TT), +2.2 ps (FF) | +12.2, +7.4, +3.3 ps | the same | the same | `make grade_views`, `views` |
| Hand-off abstract | agrees with the layout | outline, notch, 189 signal pins, VDD and VSS match the routed DEF | the same | the same | the same | `make grade_pin_order`, `pin_order` |
| Mutation check | 85% of 30, 70% of 20 in control logic | 86.7% (26 of 30); control logic 95% (19 of 20), drawn from the grade's RTL; 19 and 95 caught by the formal checks | 90% (27 of 30); 100% (20 of 20) | the same | the same, drawn from the RTL | command, `make formal_enq`, `formal_group_state` |
| Coverage | 90% of lines and branches | 99.0% of lines, 98.4% of branches | 99.8%, 98.9% | the same | 99.4%, 98.6% | command |
| Cells | about 48,000 planned (sheet), 96,000 (lock) | 61,939 synthesized at 1.000 ns | as release 1.1 | 59,687 synthesized with the counter; 582 added and 360 removed by ECO 1 | 59,790 | command |

## Release 3.0 in progress

The sixteen-bank derivative's figures, from run r32 (the layout of commit
`fa33ac0`, which clean clones of `1fd84f6` and `0384042` rebuild byte for
byte; no later commit changes a source, constraint or flow script): the command's whole run of `nerja_egs_16b` in `make signoff` of
`1fd84f6`, with the figures that r31 recorded, and the named checks on the
same routed layout. The trial synthesis and outline are run r28 (commit `af74cfa`).

| Target (SS 0.63 V 100 C, 5% OCV) | Limit | Derivative | Source |
|---|---|---|---|
| Core clock | 850 MHz (1.1765 ns) | slack passes in both modes at SS, TT and FF (36 of 36 items): worst setup +48.7 ps (SS), worst hold +9.1 ps (FF) | command |
| Placed timing | within about 5% of the period at placement | +61.3 ps at SS after placement | flow, r30 |
| Request to grant, round trip, placements | 13 cycles, 9 cycles, 2,000 per 1,000 | 10, 7, 2,000 | command, bench on the derivative's RTL |
| Outline | L at 52% of the core from synthesis | 255.8 um square, notch 127.9 um, 52.05% at synthesis; die area 65,433.6 um2 (the freeze's figure) | command, r28 |
| Utilization at placement | 60% per quadrant, near 57% at the freeze | north 57.7%, corner 55.4%, east 57.7% | `make d16_layout_check` |
| Cells | 160,000 (lock, `size_ratio` 1.0) | 79,464 synthesized (79,258 logic cells counted) | command |
| Static IR drop | 3% per rail | 1.54% on VDD, 1.73% on VSS (TT, workload) | command |
| Static IR drop, own cases | at most 1.96% VDD and 2.23% VSS in every case | worst 1.86% on VDD and 2.07% on VSS (both SS); 1.80% and 1.86% with the cells doubled (TT) | `make d16_ir_budget` |
| Power | (reported) | 89.18 mW at TT on the workload run (estimate) | command |
| Scan | 16 chains | 16 chains, 16,280 flops (lengths 91 to 1,080) shift end to end | `make d16_scan_check` |
| Control outputs after reset | never unknown | none unknown in 163,290 samples | `make d16_xcheck` |
| SLVT share | at most 28% | 7.8% (7,447 of 95,479) | `make d16_vt_check` |
| Clock skew | 5% of the period | port registers 15.4 ps (command); all 16,189 registers 42.3 ps, macros 19.1 ps | command, `make d16_clock_report` |
| Clock insertion | (given to the top level) | mean clk 310.0, 228.6, 182.0 ps at SS, TT, FF by the views; 302.2, 221.5, 175.3 by the clock report | `make d16_views`, `d16_clock_insertion` |
| Hand-off model hold | no input asks the top level for hold margin | worst hold in the models' own sessions +22.3 ps (SS), +15.1 ps (TT), +9.2 ps (FF) | `make d16_views` |
| Bus plan | one station per bus | 32 stations in their regions, worst stage +130.4 ps, long runs at least 98.6% on M5 to M7 | `make d16_bus_plan` |
| Pins and abstract | the interface specification's derivative table | match the routed DEF, 189 signal pins | `make d16_pin_order` |
| Equivalence | routed netlist and RTL | equivalent | command, `make d16_equiv` |
| Mutation check | 85% of 30, 70% of 20 in control logic | 86.7% (26 of 30), 100% (20 of 20) | command |
| Coverage | 90% of lines and branches | 99.14%, 98.69% | command |
| DRC | clean | 0 violations on the command's sample of 136 of 676 windows | command |

## Building and testing

The test command is `make ci`. It writes the sources of every level and
then runs three lanes side by side, each step logged in `build/steps_ci`:

- Release 1.0: sign-off of its sources (`make test`: lock, design and bench;
  its sources and bench are locked, so `make signoff` measures their coverage
  and mutants), of release 1.1 on the patched copy (`make test_eco1`: lock,
  design and bench) and of the metal-only level (`make test_eco2`: lock and
  design), every run of the patched bench (`make eco1_bench`), the formal
  checks (`make formal_mutants`, `formal_enq`, `formal_group_state`),
  synthesis, the constraint text check with its failing case, the flow
  through placement (which stops on an unconstrained endpoint, a constraint
  that names nothing, an illegal macro or an unconnected supply),
  equivalence of the placed netlist with the RTL, early sign-off of the
  placed layout and the floorplan check.
- The 1 GHz grade: sign-off of its sources (`make test_1ghz`: lock, design,
  bench, coverage and mutants at 1.000 ns), its flow through placement,
  equivalence of the placed netlist with its sources, early sign-off and the
  floorplan check.
- The sixteen-bank derivative: the same for its sources (`make test_16b`)
  and layout.

It ends with a line `ci: N passed, M failed`.

`make ci`, `make signoff` and `make release` run their steps through
`scripts/run_steps.py`. Steps joined by a comma run one after the other,
and lanes joined by a plus side by side, as far as memory allows: each step
declares its peak memory in `scripts/step_memory.tsv`, and a step starts only
when the declared memory of the running steps and its own fit in
`STEPS_MEM_MB` (21,000 MiB). Each step's line gives its measured peak (the
resident memory of its processes, sampled every 2 s) beside its declared
figure, and each group's last line its peaks.

**Memory.** `make signoff` and `make release` are sized for a machine of
24 GB without swap; neither has yet run to its end within that bound (see
Status). A level's whole `signoff run` is declared at 22,000 MiB and
runs alone, at three jobs (`WHOLE_RUN_JOBS`): the command's own process
holds up to about 14 GB, the derivative's routing check about 11 GB, and each
further job a timing session or simulator build of up to about 2.7 GB. In a
memory group of 24,101 MiB, the derivative's whole run held 21,651 MiB at
most at three jobs in the 6,437 s that it ran, and release 1.1's 23,631 MiB
at four (r33). `make ci`
holds about 11 GB. On a machine of 48 GB, `WHOLE_RUN_JOBS=8` shortens each
whole run (release 1.0's took 1,851 s at eight jobs in r32, 4,087 s at four
in r33); as long as `STEPS_MEM_MB` stays below the whole runs' declared
figure, they still run alone.

| Target | What it does |
|---|---|
| `make synth` | synthesis into `build/nerja_egs/synth/` |
| `make floorplan`, `place`, `cts`, `route`, `finish` | each layout stage of release 1.0 from the last saved database into `build/nerja_egs/<stage>/` |
| `make eco1_src`, `eco1_synth` | the patched copy of the sources in `build/eco1/src/`, and its synthesis with the same script |
| `make eco1_start`, `eco1_start_bad` | the rebuilt routed DEF of release 1.0 against its recorded SHA-256, and the same check on a copy with one cell moved, which must fail |
| `make eco1_logic`, `eco1_place`, `eco1_clock`, `eco1_wires`, `eco1_route`, `eco1_close`, `eco1_finish` | the ECO's stages on the routed database of release 1.0, each from the one before, to GDS |
| `make eco1_equiv`, `eco1_wires_check`, `eco1_except_check` | equivalence of the ECO netlist with the patched RTL; no rewired net outside the ECO's list; the frozen exceptions of the ECO level against the logic stage's lists |
| `make eco1_bench` | the seventeen runs of the patched bench |
| `make clock_spacing_1.0`, `clock_spacing_1.1`, `eco2_clock_spacing` | the clock spacing measure on each release: nothing may be found on releases 1.0 and 1.2 (outside the listed spots), and ECO 1's wires must be found on release 1.1 |
| `make eco2_start`, `eco2_start_bad` | the rebuilt routed DEF of release 1.1 against its recorded SHA-256, and the same check on a copy with one wire moved, which must fail |
| `make eco2_wires`, `eco2_route`, `eco2_finish` | the metal-only ECO's stages on the routed database of release 1.1, to GDS |
| `make eco2_wires_check`, `eco2_clock_compare` | no rewired net outside the ECO's list; the clock arrivals of the three releases register by register |
| `make eco_route ECO_ROUND=edits.tcl`, `eco_wires_check` | a round of netlist edits on release 1.2 (`ECO_FROM`), routing only the touched nets, and its wiring check |
| `make formal_mutants` | the formal check of bank mutants against the results in `formal/README.rst` |
| `make views`, `eco1_views`, `eco2_views` | the hand-off views of releases 1.0, 1.1 and 1.2 in `build/nerja_egs/views/`, `views_eco1/` and `views_eco2/`: GDS, LEF abstract clipped to the L, netlist, SDC, and a Liberty timing model, SPEF and clock insertion for SS, TT and FF, each corner in a session of its own |
| `make handoff` | the views of release 2.1, the constraints of both modes and the documents the top level needs, with a `manifest.txt` that names the release and gives each file's content, corner or mode, size, SHA-256 and source commit, in `build/nerja_egs/handoff_2.1/`; `HANDOFF_RELEASE=1.0`, `1.1` or `1.2` collects an earlier release |
| `make grade_src`, `grade_synth`, `grade_floorplan` to `grade_finish`, `grade_views`, `grade_equiv` | the 1 GHz grade: its sources (release 1.2's with the patches in `grade/`) in `build/nerja_egs_1ghz/src/`, synthesis at 1.000 ns, each layout stage with `FLOW_GRADE=1ghz`, its views, and equivalence of its routed netlist with its sources, all in `build/nerja_egs_1ghz/` |
| `make grade_scan_check`, `grade_xcheck`, `grade_vt_check`, `grade_bus_plan`, `grade_clock_report`, `grade_clock_insertion`, `grade_pin_order`, `grade_ir_budget`, `grade_layout_check` | the checks beside sign-off on the grade's layout; the four-state check at 1.000 ns, the insertion against release 1.2's (`make eco2_clock_insertion`), the drop at the SRAM powers scaled to 1 GHz with release 1.2's shares as bounds |
| `make grade_early` | early sign-off of the grade's placed layout |
| `make d16_src`, `d16_synth`, `d16_floorplan` to `d16_finish`, `d16_views`, `d16_equiv` | the sixteen-bank derivative: its sources (release 2.1's with the patches in `derivative/`) in `build/nerja_egs_16b/src/`, synthesis, each layout stage with `FLOW_BANKS=16`, its views, and equivalence of its routed netlist with its sources, all in `build/nerja_egs_16b/` |
| `make test_16b`, `d16_early`, `signoff_16b_run` | the derivative's sources, bench, coverage and mutants, early sign-off of its placed layout, and its whole `signoff run` (`D16_SIGNOFF_FLAGS` for its flags) |
| `make d16_scan_check`, `d16_xcheck`, `d16_vt_check`, `d16_bus_plan`, `d16_clock_report`, `d16_clock_insertion`, `d16_pin_order`, `d16_ir_budget`, `d16_layout_check` | the checks beside sign-off on the derivative's layout, the drop with release 1.2's shares as bounds |
| `make released_def_1.2`, `released_def_2.0`, `released_def_bad` | the rebuilt routed DEF of release 1.2 against its release sum (`derivative/released_defs.sha256`), and the check on a copy with one cell moved, which must fail; release 2.0's check holds only at commit `43d7213` and earlier, before the grade's RTL mends, and `make signoff` no longer runs it |
| `make doc/layout_16b.png` | the derivative's placement picture from its routed DEF |
| `make sdc_text`, `sdc_text_bad` | each mode's constraints written back by the timer, against the sums of release 1.2's (`constraints/released.sha256`); the grade's files must differ |
| `make formal_enq`, `formal_group_state` | formal checks of the grade's enqueue unit and of its group state behind the core, each with a mutant that must fail |
| `make equiv NETLIST=...` | equivalence of a netlist with the RTL |
| `make test`, `test_eco1`, `test_eco2`, `test_1ghz` | sign-off of the sources of each level, with coverage and mutants for the grade |
| `make ci` | the landing gate above |
| `make signoff` | all five levels: the flows to GDS, the views and hand-off packages, each level's whole `signoff run` and the checks beside it (`eco1_`, `eco2_`, `grade_` and `d16_` in front for the later levels), the released DEF checks, each step timed |
| `make release` | `make signoff` with `signoff run --release` for the four released levels |
| `make pin_order`, `pin_doc` | the pin tables of the interface specification and the abstract against the routed DEF, and the tables rewritten |
| `make ir_budget` | static drop of the flow's estimate (SS cells at the default activity), the workload (TT), the workload with doubled cell power (TT) and the workload at the slow corner (SS 0.63 V 100 C), after `signoff run` |
| `make doc/layout.png`, `doc/layout_1ghz.png` | the placement pictures of release 1.2 and of the grade from their routed DEFs |
| `make bus_plan`, `bus_plan_doc` | the routed bus plan against the plan, and its tables in `doc/bus_plan.rst` |
| `bash tb/run.sh` | the fifteen testbench runs of release 1.0 in Verilator (the sign-off bench runs twelve of them, and reaches the other cases inside `calendar` and `hot_bank`) |

The project needs the machine's `signoff` command, which is the sign-off, and
the four tools named in `tools/README.rst`, with OpenROAD, Yosys, Verilator and
KLayout for the rest. Everything that names those tools lives in `tools/`.
`build/` is a working folder and is never committed.

## Documents

- [Nerja-EGS specification](doc/plan.rst): pipeline, bank and credit rules, clocking, floorplan and budgets, and the sections of each later release, the sixteen-bank derivative last.
- [Nerja-EGS interface specification](doc/interface.rst): ports, registers, the outcome wherever requests meet on one resource, and the pin order.
- [Nerja-EGS integration notes](doc/integration.rst): flow numbering, booking, software procedures and reset for the neighbours, and the physical integration for the top level.
- [Nerja-EGS design review](doc/design_review.rst): the review tables, six rounds, the third for the idle-fill counter (E1 to E5), the fourth for the clock's spacing (G1 to G5), the fifth for the 1 GHz grade (H1 to H4) and the sixth for the sixteen-bank derivative (D1 to D5), the findings F6 to F9 on release 1.1 and F10 to F13 on the grade.
- [Nerja-EGS bus plan](doc/bus_plan.rst): groups, station regions and layers beside the routed result, and the plan derived again for the 1 GHz grade with its own tables.
- [Release notes](doc/releases.rst): what each release changed, what it closed and what is open.
- [Runs](runs/index.rst): one record per run that decided something, and `runs/signoff.csv` with the last recorded sign-off figures.
- [Testbench](tb/README.rst): the runs and the findings they cover. Its release 1.1 version is in `eco/eco1/tb.patch`.
- `eco/eco1/`: the patches of release 1.1, the register list of the ECO and the recorded SHA-256 of its start; `eco/eco2/`: the rules of the metal-only ECO and the recorded SHA-256 of its start.
- [Formal checks](formal/README.rst): the bank mutants with their input rules and recorded results, and the grade's enqueue unit and group state.
- `grade/`: the 1 GHz grade's RTL patches, its design file and its make rules; `constraints/grade_1ghz.sdc` holds its period and budgets.
- `derivative/`: the sixteen-bank derivative's RTL and bench patches, its design file, its make rules and the sums of the released DEFs; `tests/cases/bench16_bad/` holds the broken designs that its bench must fail.
