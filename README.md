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
1.0 to 1.2 run the core clock at 850 MHz, and release 2.0 is the same block
closed at 1 GHz in the same outline with the same pins.

![Placed layout of release 2.0](doc/layout_1ghz.png)

The placed cells of release 2.0, drawn without wires. The macros are blue, the
banks green, yellow and cyan; the group state is the short macro under the
second calendar copy in the east arm. Release 1.2's picture is
[doc/layout.png](doc/layout.png), and the colour key is in the
[release notes](doc/releases.rst).

## Status

**Release 3.0, the sixteen-bank derivative, is in progress and not yet signed
off for release.** It is the block of release 2.0 at `NUM_BANKS` = 16 (4,096
flows, 19 macros) at 850 MHz in an L outline of its own, sign-off level
`nerja_egs_16b`. Its RTL is frozen as it stands at commit `380beb5` (release
2.0's sources with `derivative/num_banks.patch`), with a die area of
65,433.6 um2 as the command reports it. Its first full pass reached GDS, and
run r29, one whole `signoff run` of the level on a clean clone of `380beb5`,
gives SIGNOFF PASS with 29 checks passing; the checks beside it pass on the
same layout. Closure and the release follow: the level has no frozen checks
yet, and the die area is not yet a locked goal. Its figures are in the
[derivative's table](#release-30-in-progress) below; the trial synthesis and
outline are run r28.

![Placed layout of the sixteen-bank derivative](doc/layout_16b.png)

The derivative's placed cells from its routed DEF (commit `380beb5`): banks
0 to 3 green, 4 to 7 yellow, 8 to 11 cyan and 12 to 15 orange, the stations
magenta and the notch-corner logic red; macros blue.

Open for release 3.0:

- The five-level `make signoff` has not been run whole. Its parts were run
  apart at commits `f8e0884` and `380beb5` (r29): releases 1.0 to 2.0 rebuilt
  byte for byte (the two start checks and the DEF checks of releases 1.2 and
  2.0), the derivative's flow, whole run and the checks beside it. The four
  released levels' whole runs were last made in r27.
- `make ci` is over its 20-minute aim: 53 minutes on a clean clone of
  `af5f0fe` with nothing else running, 58 on `f8e0884` beside a whole
  sign-off run (22 of 22 steps each, r29). The three early sign-off runs take
  6 to 8 minutes each and the sources' mutants most of the rest.
- The formal bank check of the mutants runs on the 12-bank bank, with the
  miter's read index held to 0 to 11; banks 12 to 15 are the same module and
  are not checked apart.
- Three mutants survive the derivative's bench (27 of 30 caught, 20 of 20 in
  control logic): 5, 17 and 23 of its draw, the places of release 1.2's 5,
  17 and 21, argued in the testbench document's derivative section.
- The derivative's hand-off package (`make handoff`) is not yet collected;
  its views are built by `make d16_views`.
- Everything open for release 2.0 below that concerns the same RTL, the SRAM
  estimates, DRC sampling, coupling and glitch power holds for the
  derivative too.

**Release 2.0, the 1 GHz grade of release 1.2, is signed off.** Run r27,
one `make release` on a clean clone of commit `88350b0`, rebuilt releases
1.0, 1.1 and 1.2 byte for byte and gives SIGNOFF PASS for `nerja_egs`,
`nerja_egs_eco1`, `nerja_egs_eco2` and `nerja_egs_1ghz` at 1.000 ns, with
every check beside them passing. The grade has the function and cycle
behaviour of release 1.2, with two patches in `grade/`: a register stage
behind the enqueue port, and an APB access cut by a core reset answered by the
core alone (run r26). Release 1.2 was first signed off in run r24 on commit
`96a6f3f`, release 1.1 in run r21 and release 1.0 in run r19. Every item below
is given in full in the [release notes](doc/releases.rst).

Closed:

- The command's checks and the checks beside them at all four levels (r27).
- The gap at 1 GHz before any change (r25), and the design review's fifth round (H1 to H4).
- H1: the corner quadrant at 58.7% at placement, with the group state moved to the east arm (r25).
- H2: the grade's own drop cases at the scaled SRAM powers at or under 1.96% on `VDD` and 2.23% on `VSS` (worst 1.80% and 1.83%).
- H3: the sheet's port budgets at 1 GHz, the enqueue input path behind a register stage (r26).
- H4: the mean `clk` insertion within 10 ps of release 1.2's at SS, TT and FF by the clock report (+7.9, +9.0 and +9.5 ps).
- The bus plan derived again for the 1.000 ns stage, worst stage +133.2 ps.

Open:

- By the hand-off views, which the top level balances against, the grade's mean `clk` insertion is 10.7 and 11.0 ps later than release 1.2's at TT and FF (+9.5 ps at SS). The clock report that the plan names gives +7.9, +9.0 and +9.5 ps. The views read 8.1 to 8.4 ps above the clock report on the grade and 6.5 to 6.8 ps on release 1.2, so the two measures differ by about 1.5 ps on the difference. The integration notes give both, and the top level must take the views' figures into its tree.
- The root buffer also makes `pclk` about 30 ps later than in release 1.2 (111.2 ps mean at SS).
- Releases 1.0 to 1.2 keep a latent race: a write cut by a core reset at some offsets takes effect and ends with `apb_pslverr` (r26). The release RTL is locked, so only the grade is fixed.
- Five mutants survive the locked bench on the grade's RTL (26 of 30, 19 of 20 in control logic, both over the thresholds). Mutant 20 is caught by `make formal_enq` and 95 by `make formal_group_state`. Mutants 5 and 17 are those of release 1.2 (argued, 17 bounded to 14 steps). Mutant 22 applies release 1.2's mutant 21 to all seven entries of bank 8; its first difference found formally is at step 12, an enqueue credit one edge earlier, which the interface leaves free, and that it never empties the entry table is argued as for 17, not proved.
- The locked bench checks neither the enqueue rate nor the `drained` rule of the new stage (covered by `make formal_enq` only), and no longer reaches the bridge's immediate refusal during a core reset at 1 GHz.
- The clock of release 1.2 does not come back to release 1.0: 3,434 of 12,283 registers off the loaded leaves arrive within 1 ps of it (r22).
- Coupling across layers is neither measured nor kept apart.
- DRC is judged on the command's sample of 106 of 529 windows, not on the full die.
- SRAM timing, power and IR drop are estimates, because the SRAM views are typical only and carry no power.
- Glitch power is left out, because the activity for power comes from a run without cell delays.
- Twelve banks, the fewest the sheet accepts, synthesize to 61,180 cells at 1 GHz (59,790 at 850 MHz) against about 48,000 planned.
- From earlier releases, still open: the drop margin for twice the workload's cell power is argued in r18, not simulated; the flow's own drop estimate is not held to the limit; the counter's upper bits are checked only by `idle_wrap`; the release 1.0 bench passes a core that answers reads during core reset without `apb_pslverr`; the cause of the 1,905 shorts of the old ECO stage is unknown (r20); records r17 and earlier give skews too low and bus slacks too high.

## Targets

Figures come from the release run r27 (`make release` on commit `88350b0`),
which signed off release 2.0 (`nerja_egs_1ghz`) and rebuilt and signed off
releases 1.2 (`nerja_egs_eco2`), 1.1 (`nerja_egs_eco1`) and 1.0 (`nerja_egs`)
beside it: from the command, or from the named check in the same run. Releases
1.0 to 1.2 are the layouts of runs r19, r21 and r24, byte for byte, and give
r24's figures.

| Target (SS 0.63 V 100 C, 5% OCV) | Limit | Release 2.0 (1 GHz) | Release 1.2 | Release 1.1 | Release 1.0 | Source |
|---|---|---|---|---|---|---|
| Core clock | 850 MHz (1.1765 ns); the grade 1 GHz (1.000 ns) | slack passes in both modes at SS, TT and FF (36 of 36 items): worst setup +41.9 ps (SS), worst hold +7.5 ps (FF) | +45.9 ps, +6.8 ps | +45.2 ps, +6.8 ps | +46.4 ps, +6.8 ps | command |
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
| Utilization at placement | 60% per quadrant | north 56.3%, corner 58.7%, east 57.2% | corner 59.6% | 59.6% | 59.4% | `make grade_layout_check`, `layout_check`, `eco1_`, `eco2_layout_check` |
| SLVT share | at most 28% of cells | 12.3% (9,067 of 73,453) | 4.8% (3,405 of 71,536) | the same | 4.7% (3,369 of 71,314) | `make grade_vt_check`, `vt_check` |
| Static IR drop | 3% per rail | 1.27% on VDD, 1.47% on VSS (TT, 0.70 V, workload) | 1.63%, 1.75% | the same | 1.62%, 1.75% | command |
| Static IR drop, own cases | 3% per rail; the grade at most 1.96% VDD and 2.23% VSS at SRAM powers scaled to 1 GHz | 1.80% and 1.83% (TT, cells at twice the workload); 1.54% and 1.75% of 0.63 V (SS) | 1.89% and 2.23%; 1.96% and 2.01% | the same | the same | `make grade_ir_budget`, `ir_budget` |
| Power | (reported) | 82.73 mW at TT on the workload run, 74.3 mW of it in the macros (estimate) | 70.25 mW | 70.25 mW | 70.19 mW | command |
| Modes | func and shift | both timed at SS, TT and FF; crossings pass | the same | the same | the same | command |
| Scan | 16 chains, full scan | 16 chains, 12,486 flops (lengths 91 to 827) shift end to end | 12,453 flops (820 to 856 and 91) | the same | 12,419 flops | `make grade_scan_check`, `scan_check` |
| Control outputs after reset | never unknown (four-state) | none unknown in 119,706 samples at 1.000 ns | the sources of release 1.1 | none unknown in 109,672 samples | none unknown in 109,025 samples | `make grade_xcheck`, `xcheck` |
| Clock skew | 5% of the period at the port registers | clk 7.2 ps over the port registers at SS | 12.1 ps | 12.2 ps | 11.9 ps | command |
| Clock skew, all registers | 5% of the period (own bound) | clk 27.5 ps over 12,395 registers at SS; SRAMs 29.2 ps | 39.2 ps, SRAMs 18.1 ps | 40.3 ps, SRAMs 20.3 ps | 35.3 ps, SRAMs 15.7 ps | `make grade_clock_report`, `clock_report` |
| Clock insertion against release 1.2 | mean clk within 10 ps at SS, TT and FF (H4) | +7.9, +9.0, +9.5 ps by the clock report; +9.5, +10.7, +11.0 ps by the views | (the reference: 254.0, 185.7, 146.7 ps by the clock report; 260.8, 192.2, 153.3 ps by the views) |  |  | `make grade_clock_insertion`, `grade_views` |
| Clock against release 1.0 | registers off the loaded leaves within 1 ps (ECO 2's aim, not met) |  | 3,434 of 12,283, mean +1.20 ps | 0 of 12,283, mean +2.32 ps |  | `make eco2_clock_compare` |
| Bus plan | stations, layers, routed stage slack per bank bus | 24 stations in their regions, long runs 99.97% to 100% on M5 to M7, worst stage +133.2 ps at 1.000 ns | 99.0% to 100%, +152.6 ps | 100%, +153.1 ps | 100%, +150.9 ps | `make grade_bus_plan`, `bus_plan` |
| Hand-off model hold | no input asks the top level for hold margin | worst hold in the models' own sessions +14.3 ps (SS), +8.7 ps (TT), +3.1 ps (FF) | +12.2, +7.4, +3.3 ps | the same | the same | `make grade_views`, `views` |
| Hand-off abstract | agrees with the layout | outline, notch, 189 signal pins, VDD and VSS match the routed DEF | the same | the same | the same | `make grade_pin_order`, `pin_order` |
| Mutation check | 85% of 30, 70% of 20 in control logic | 86.7% (26 of 30); control logic 95% (19 of 20), drawn from the grade's RTL; 20 and 95 caught by the formal checks | 90% (27 of 30); 100% (20 of 20) | the same | the same, drawn from the RTL | command, `make formal_enq`, `formal_group_state` |
| Coverage | 90% of lines and branches | 99.0% of lines, 98.4% of branches | 99.8%, 98.9% | the same | 99.4%, 98.6% | command |
| Cells | about 48,000 planned (sheet), 96,000 (lock) | 61,180 synthesized at 1.000 ns | as release 1.1 | 59,687 synthesized with the counter; 582 added and 360 removed by ECO 1 | 59,790 | command |

## Release 3.0 in progress

The sixteen-bank derivative's figures, from run r29 (commit `380beb5`): the
command's whole run of `nerja_egs_16b` and the named checks on the same routed
layout. The trial synthesis and outline are run r28 (commit `af74cfa`).

| Target (SS 0.63 V 100 C, 5% OCV) | Limit | Derivative | Source |
|---|---|---|---|
| Core clock | 850 MHz (1.1765 ns) | slack passes in both modes at SS, TT and FF (36 of 36 items): worst setup +42.6 ps (SS), worst hold +8.8 ps (FF) | command |
| Placed timing | within about 5% of the period at placement | +41.1 ps at SS after placement | flow, r28 and r29 |
| Request to grant, round trip, placements | 13 cycles, 9 cycles, 2,000 per 1,000 | 10, 7, 2,000 | command, bench on the derivative's RTL |
| Outline | L at 52% of the core from synthesis | 255.8 um square, notch 127.9 um, 52.05% at synthesis; die area 65,433.6 um2 (the freeze's figure) | command, r28 |
| Utilization at placement | 60% per quadrant, near 57% at the freeze | north 57.2%, corner 56.2%, east 57.6% | `make d16_layout_check` |
| Cells | 160,000 (lock, `size_ratio` 1.0) | 79,050 synthesized (78,849 logic cells counted) | command |
| Static IR drop | 3% per rail | 1.54% on VDD, 1.73% on VSS (TT, workload) | command |
| Static IR drop, own cases | at most 1.96% VDD (slow corner) and 2.23% VSS (cells doubled) | 1.86% (SS) and 1.73% (TT, cells doubled); worst VSS 2.07% (SS) | `make d16_ir_budget` |
| Power | (reported) | 89.07 mW at TT, 80.29 mW of it in the macros (estimate) | command |
| Scan | 16 chains | 16 chains, 16,280 flops (lengths 91 to 1,080) shift end to end | `make d16_scan_check` |
| Control outputs after reset | never unknown | none unknown in 122,625 samples | `make d16_xcheck` |
| SLVT share | at most 28% | 5.6% (5,241 of 94,101) | `make d16_vt_check` |
| Clock skew | 5% of the period | port registers 14.8 ps (command); all 16,189 registers 37.9 ps, macros 23.9 ps | command, `make d16_clock_report` |
| Clock insertion | (given to the top level) | mean clk 299.2, 221.7, 177.3 ps at SS, TT, FF by the views; 292.1, 214.8, 170.5 by the clock report | `make d16_views`, `d16_clock_insertion` |
| Bus plan | one station per bus | 32 stations in their regions, worst stage +126.7 ps, long runs at least 99.8% on M5 to M7 | `make d16_bus_plan` |
| Pins and abstract | the interface specification's derivative table | match the routed DEF, 189 signal pins | `make d16_pin_order` |
| Equivalence | routed netlist and RTL | equivalent | command, `make d16_equiv` |
| Mutation check | 85% of 30, 70% of 20 in control logic | 90% (27 of 30), 100% (20 of 20) | command |
| Coverage | 90% of lines and branches | 99.14%, 98.69% | command |
| DRC | clean | 0 violations on the command's sample of 136 of 676 windows | command |

## Building and testing

The test command is `make ci`. It runs, in order: sign-off of the sources
(`make test`: lock, design, bench, coverage and mutants), sign-off of the
sources of release 1.1 on the patched copy (`make test_eco1`: lock, design
and bench), of the metal-only level (`make test_eco2`: lock and design) and
of the 1 GHz grade (`make test_1ghz`: lock, design and bench at 1.000 ns),
every run of the patched bench (`make eco1_bench`), the formal checks
(`make formal_mutants`, `formal_enq`, `formal_group_state`), synthesis, the
flow through placement (which stops on an unconstrained endpoint, a
constraint that names nothing, an illegal macro or an unconnected supply),
equivalence of the placed netlist with the RTL, early sign-off of the placed
layout and the floorplan check, then the grade's synthesis and placement, its
early sign-off and floorplan check, the constraint text check with its
failing case, and the sixteen-bank derivative's sources and bench (`make
test_16b`: lock, design and bench), its flow through placement, its early
sign-off and its floorplan check. It ends with a line `ci: N passed, M failed`.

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
| `make handoff` | the views of release 2.0, the constraints of both modes and the documents the top level needs, with a `manifest.txt` that names the release and gives each file's content, corner or mode, size, SHA-256 and source commit, in `build/nerja_egs/handoff_2.0/`; `HANDOFF_RELEASE=1.0`, `1.1` or `1.2` collects an earlier release |
| `make grade_src`, `grade_synth`, `grade_floorplan` to `grade_finish`, `grade_views`, `grade_equiv` | the 1 GHz grade: its sources (release 1.2's with the patches in `grade/`) in `build/nerja_egs_1ghz/src/`, synthesis at 1.000 ns, each layout stage with `FLOW_GRADE=1ghz`, its views, and equivalence of its routed netlist with its sources, all in `build/nerja_egs_1ghz/` |
| `make grade_scan_check`, `grade_xcheck`, `grade_vt_check`, `grade_bus_plan`, `grade_clock_report`, `grade_clock_insertion`, `grade_pin_order`, `grade_ir_budget`, `grade_layout_check` | the checks beside sign-off on the grade's layout; the four-state check at 1.000 ns, the insertion against release 1.2's (`make eco2_clock_insertion`), the drop at the SRAM powers scaled to 1 GHz with release 1.2's shares as bounds |
| `make grade_early` | early sign-off of the grade's placed layout |
| `make d16_src`, `d16_synth`, `d16_floorplan` to `d16_finish`, `d16_views`, `d16_equiv` | the sixteen-bank derivative: its sources (release 2.0's with the patches in `derivative/`) in `build/nerja_egs_16b/src/`, synthesis, each layout stage with `FLOW_BANKS=16`, its views, and equivalence of its routed netlist with its sources, all in `build/nerja_egs_16b/` |
| `make test_16b`, `d16_early`, `signoff_16b_run` | the derivative's sources and bench, early sign-off of its placed layout, and its whole `signoff run` (`D16_SIGNOFF_FLAGS` for its flags) |
| `make d16_scan_check`, `d16_xcheck`, `d16_vt_check`, `d16_bus_plan`, `d16_clock_report`, `d16_clock_insertion`, `d16_pin_order`, `d16_ir_budget`, `d16_layout_check` | the checks beside sign-off on the derivative's layout, the drop with release 1.2's shares as bounds |
| `make released_def_1.2`, `released_def_2.0`, `released_def_bad` | the rebuilt routed DEFs of releases 1.2 and 2.0 against their release sums (`derivative/released_defs.sha256`), and the check on a copy with one cell moved, which must fail |
| `make doc/layout_16b.png` | the derivative's placement picture from its routed DEF |
| `make sdc_text`, `sdc_text_bad` | each mode's constraints written back by the timer, against the sums of release 1.2's (`constraints/released.sha256`); the grade's files must differ |
| `make formal_enq`, `formal_group_state` | formal checks of the grade's enqueue unit and of its group state behind the core, each with a mutant that must fail |
| `make equiv NETLIST=...` | equivalence of a netlist with the RTL |
| `make test`, `test_eco1`, `test_eco2`, `test_1ghz` | sign-off of the sources of each level |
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
