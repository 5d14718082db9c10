# Nerja-EGS

Nerja-EGS is the OSU egress scheduler of one 400G line of a fine-grain OTN
edge chip. For every payload position that the mapper asks about, it looks up
the position's ODUflex container in a ping-pong level-1 calendar, reads one
12-flow window of that container from twelve flow banks, and runs a
tournament among the candidates: the first due flow wins, else the
backlogged flow with the most slack, else the position is idle fill. The
winner returns to the mapper as a grant and to its bank as an exact-rate
credit update. The block is flat, on ASAP7, with a core clock of 850 MHz, an
asynchronous APB3 clock of 100 MHz, 3,072 flows, about 60,000 cells and 15
SRAM macros, in an L-shaped outline that wraps around the line framer and
mapper.

![Placed layout](doc/layout.png)

The finished layout of release 1.1 with every placed cell drawn and no
wires: 224.2 x 224.2 um with the 112.1 um notch at the upper right, the
macros in blue. The logic of banks 0 to 3 is green in the north arm, banks 4
to 7 yellow in the corner and banks 8 to 11 cyan in the east arm, with their
stations in magenta. The tournament, front end and grant buffer are red at the
notch corner, with the calendar and group state logic red beside their
macros, and the registers, APB bridge and reset synchronizers (the strip up
from the south edge) and the enqueue dispatch (by the west edge) are dark
green. The 582 cells that the ECO of release 1.1 added are white, most of
them in the register strip. Synthesis names most combinational cells without
their module, so such a cell takes the colour of the group that its nets join
it to. The 2.8% of the logic cells left over, mostly clock tree buffers, are
light grey, and the dark grey is filler in rows without logic.

## Status

**Release 1.1, signed off.** Release 1.1 adds the read-only register
`IDLE_FILLS` (0x0024), the count of grants that carried no flow, by a
functional ECO on the signed-off layout of release 1.0. One `make release`
on a clean clone of commit `9ef2e82`, with an empty build folder, rebuilt
release 1.0, checked that its routed DEF is the released one, ran the ECO and
signed off both levels with every check beside them (run r21, 87
minutes). `nerja_egs` gives SIGNOFF PASS with 29 checks and `nerja_egs_eco1`
with 30, `frozen` among them, and all 29 steps pass.

What release 1.1 changes, against release 1.0:

- Function: `IDLE_FILLS` counts transferred grants of kind 2 or 3, wraps at
  2^32, is cleared by core reset alone and lags the port by exactly three
  edges (the Nerja-EGS interface specification, Idle fills). Nothing else
  changes.
- The RTL of release 1.0 stays in `rtl/`, which the lock holds. The RTL,
  model and bench changes are patches in `eco/eco1/` that make applies to a
  copy under `build/eco1/`.
- Layout: 67 registers (34 new, the read data and the error flag) were copied
  with their fan-in cones from the patched synthesis, 582 cells in all, and
  360 dead cells were removed. No start cell moved, and the outline, pins,
  abstract, macros, bus stations and clock tree cells are those of release
  1.0. 1,439 nets were routed again, 157 of them held nets released around
  new pins and the router's last violations, and no other net's wiring
  changed (runs r20 and r21). 22 new cells were swapped to SLVT to close the
  counter's carry chain.
- Figures: setup +45.2 ps, hold +6.8 ps, the clock skew over all registers
  40.3 ps against 35.3 ps, power 70.25 mW against 70.19 mW.

Closed for release 1.1:

- the counter specified (the Nerja-EGS interface specification, Idle fills,
  and the Nerja-EGS specification, Release 1.1) and reviewed (the design
  review, third round, E1 to E5),
- the patched bench: 15 runs pass, two of them (`idle_lag`, which fixes the
  lag, and `idle_wrap`, which presets the count to check the wrap) only in the
  bench script, because they look inside the design; 15 broken copies each
  fail the runs listed in `tests/cases/eco1_bench_bad`,
- the mutation check of the ECO level from the patched RTL: 26 of 30 and 20 of
  20 in control logic, the same bars as release 1.0,
- the start check (`make eco1_start`), seen to fail on a start with one cell
  moved,
- routing of the touched nets alone, checked net by net against the start
  (`make eco1_wires_check`), after three attempts that moved 406, 406 and 353
  other nets,
- F4 (the synthesis notes on clock gates) and F5 (the workload at the slow
  corner's cell power in `make ir_budget`, and the corner of every drop
  figure).

Open, with the reason:

- The new wires keep only the default spacing to the clock wires, because the
  clock's non-default rule cannot be carried into the copy where the other
  nets are held, and growing the held clock wires broke the width tables.
  The trunks' capacitance rose 3% to 13% by coupling, and every register's
  clock arrives 1 to 7 ps later at SS. The leaves that took the 34 new flops
  are 12 to 17 ps later. The skew over all registers rose from 35.3 to
  40.3 ps, inside the 58.8 ps bound.
- DRC is judged on the command's sample of 106 of the die's 529 windows, as
  the command does for a die of this size. The full die has not been run
  through the deck.
- SRAM timing, power and IR drop are estimates. The SRAM views are typical
  only and carry no power, so the macros take the specification's assumed
  powers, at every corner.
- Four mutants survive at both levels (26 of 30 caught, the bar is 26),
  the same four; `tb/README.rst` argues each. No mutant fell in the counter,
  whose faults the broken copies cover.
- The upper bits of the counter are checked only by `idle_wrap`, which
  presets the count, since the sign-off runs count to a few hundred.
- The model of release 1.0 ends a write to the other read-only counters with
  `apb_pslverr`, where the RTL and the interface specification end it without
  one. No run writes them, so the bench does not see the difference.
- The cell count: the sheet plans about 48,000 cells and the locked limits
  96,000. Twelve banks, the fewest the sheet accepts, synthesize to 59,790,
  and 59,687 with the counter.

**Release 1.0** was signed off in run r19 (`make release` on commit
`212f134`, SIGNOFF PASS with 29 checks, 12 of 12 steps). A clean checkout
still rebuilds it byte for byte, and `make handoff HANDOFF_RELEASE=1.0`
collects its hand-off.

### RTL freeze

The RTL is frozen at commit `9dda58e` (12 banks). Its synthesis (r14)
measured 18,611 um2, 9,392 um2 of standard cells and 9,219 um2 of macros, and
52% of that fixed the outline: a bounding box of 224.2 x 224.2 um
(50,266 um2, the command's `die_area_um2`) with a notch of 112.1 x 112.1 um at
the upper right, whose core L of 35,754 um2 holds the synthesized area at
52.1%. No RTL change followed the freeze, and `rtl/` is now locked as released.
Release 1.1 changes the RTL only through `eco/eco1/rtl.patch`.

### Targets

Figures come from the release run r21 (`make release` on commit `9ef2e82`),
which signed off release 1.1 (`nerja_egs_eco1`) and rebuilt and signed off
release 1.0 (`nerja_egs`) beside it: from the command, or from the named
check in the same run. The release 1.0 column is the same layout as run r19.

| Target (SS 0.63 V 100 C, 5% OCV) | Limit | Release 1.1 | Release 1.0 | Source |
|---|---|---|---|---|
| Core clock | 850 MHz (1.1765 ns) | slack passes in both modes at SS, TT and FF (36 of 36 items): worst setup +45.2 ps, worst hold +6.8 ps | +46.4 ps, +6.8 ps | command |
| APB clock, scan shift | 100 MHz | timed in both modes; sdc passes | the same | command |
| Uncertainty | 25 ps setup, 8 ps hold | in the constraints; sdc passes | the same | command |
| Port budgets | map 420 ps, enq 590 ps, APB 4.5 ns | from the mean clock arrival; sdc passes | the same | command |
| Request to grant | at most 13 cycles | 10 | 10 | command, bench `latency` |
| Bank round trip | at most 9 cycles | 7 | 7 | command, bench `latency` |
| Placements | at most 2,000 cycles per 1,000 | 2,000 | 2,000 | command, bench `workload` |
| Idle fills | count of grants of kinds 2 and 3, lag of 3 edges, wrap at 2^32 | as specified, in 15 runs of the patched bench | (no such register) | `make eco1_bench` |
| Outline | die area at most 50,266 um2 (locked goal) | 50,265.6 um2 | 50,265.6 um2 | command |
| ECO size (goals of the ECO level) | at most 582 cells added, 360 removed, 0 moved, 1,800 nets rerouted | 582, 360, 0, 1,776 | | command (frozen) |
| Utilization at placement | 60% per quadrant | corner 59.6% with the ECO's cells | 59.4% | `make layout_check`, `eco1_layout_check` |
| SLVT share | at most 28% of cells | 4.8% (3,405 of 71,536) | 4.7% (3,369 of 71,314) | `make vt_check` |
| Static IR drop | 3% per rail | 1.63% on VDD, 1.75% on VSS (TT, 0.70 V, workload) | 1.62%, 1.75% | command |
| Static IR drop, own cases | 3% per rail | 1.89% and 2.23% (TT, cells at twice the workload); 1.96% and 2.01% of 0.63 V (SS, the workload's activity) | the same | `make ir_budget` |
| Power | (reported) | 70.25 mW at TT on the workload run, 63.4 mW of it in the macros (estimate) | 70.19 mW | command |
| Modes | func and shift | both timed at SS, TT and FF; crossings pass | the same | command |
| Scan | 16 chains, full scan | 16 chains, 12,453 flops (clk chains of 820 to 856, the pclk chain of 91) shift end to end | 12,419 flops, 820 to 822 and 91 | `make scan_check` |
| Control outputs after reset | never unknown (four-state) | none unknown in 109,672 samples of the patched bench | none unknown in 109,025 samples | `make xcheck` |
| Clock skew | 5% of the period at the port registers | clk 12.2 ps over the port registers at SS; 39.2 ps over all registers | 11.9 ps; 34.4 ps | command |
| Clock skew, all registers | 5% of the period (own bound) | clk 40.3 ps over 12,362 registers at SS; SRAMs 20.3 ps | 35.3 ps, SRAMs 15.7 ps | `make clock_report` |
| Bus plan | stations, layers, routed stage slack per bank bus | 24 stations in their regions, long runs 100% on M5 to M7, worst stage +153.1 ps | +150.9 ps | `make bus_plan` |
| Hand-off model hold | no input asks the top level for hold margin | worst hold in the models' own sessions +12.2 ps (SS), +7.4 ps (TT), +3.3 ps (FF) | the same | `make views` |
| Hand-off abstract | agrees with the layout | outline, notch, 189 signal pins, VDD and VSS match the routed DEF | the same | `make pin_order` |
| Mutation check | 85% of 30, 70% of 20 in control logic | 87% (26 of 30); control logic 100% (20 of 20), drawn from the patched RTL | the same | command |
| Coverage | 90% of lines and branches | 99.8% of lines, 98.7% of branches | 99.4%, 98.4% | command |
| Cells | about 48,000 planned (sheet), 96,000 (lock) | 59,687 synthesized with the counter; 582 added and 360 removed by the ECO | 59,790 | command |

## Building and testing

The test command is `make ci`. It runs, in order: sign-off of the sources
(`make test`: lock, design, bench, coverage and mutants), sign-off of the ECO
level's sources and bench on the patched copy (`make test_eco1`: lock, design
and bench), every run of the patched bench (`make eco1_bench`), synthesis, the
flow through placement (which stops on an unconstrained endpoint, a
constraint that names nothing, an illegal macro or an unconnected supply),
equivalence of the placed netlist with the RTL, early sign-off of the placed
layout, and the floorplan check. It ends with a line `ci: N passed, M failed`.

| Target | What it does |
|---|---|
| `make synth` | synthesis into `build/nerja_egs/synth/` |
| `make floorplan`, `place`, `cts`, `route`, `finish` | each layout stage of release 1.0 from the last saved database into `build/nerja_egs/<stage>/` |
| `make eco1_src`, `eco1_synth` | the patched copy of the sources in `build/eco1/src/`, and its synthesis with the same script |
| `make eco1_start`, `eco1_start_bad` | the rebuilt routed DEF of release 1.0 against its recorded SHA-256, and the same check on a copy with one cell moved, which must fail |
| `make eco1_logic`, `eco1_place`, `eco1_clock`, `eco1_wires`, `eco1_route`, `eco1_close`, `eco1_finish` | the ECO's stages on the routed database of release 1.0, each from the one before, to GDS |
| `make eco1_equiv`, `eco1_wires_check`, `eco1_except_check` | equivalence of the ECO netlist with the patched RTL; no rewired net outside the ECO's list; the frozen exceptions of the ECO level against the logic stage's lists |
| `make eco1_bench` | the fifteen runs of the patched bench |
| `make views`, `eco1_views` | the hand-off views of release 1.0 in `build/nerja_egs/views/` and of release 1.1 in `build/nerja_egs/views_eco1/`: GDS, LEF abstract clipped to the L, netlist, SDC, and a Liberty timing model, SPEF and clock insertion for SS, TT and FF |
| `make handoff` | the views of release 1.1, the constraints of both modes and the documents the top level needs, with a manifest, in `build/nerja_egs/handoff_1.1/`; `HANDOFF_RELEASE=1.0` collects release 1.0 |
| `make equiv NETLIST=...` | equivalence of a netlist with the RTL |
| `make test`, `test_eco1` | sign-off of the sources of each level |
| `make ci` | the landing gate above |
| `make signoff` | both levels: the flows to GDS, the views and hand-off packages, each level's whole `signoff run` and the checks beside it (`eco1_` in front for the ECO level), each step timed |
| `make release` | `make signoff` with `signoff run --release` |
| `make pin_order`, `pin_doc` | the pin tables of the interface specification and the abstract against the routed DEF, and the tables rewritten |
| `make ir_budget` | static drop of the flow's estimate (SS cells at the default activity), the workload (TT), the workload with doubled cell power (TT) and the workload at the slow corner (SS 0.63 V 100 C), after `signoff run` |
| `make doc/layout.png` | the README picture from a routed DEF |
| `make bus_plan`, `bus_plan_doc` | the routed bus plan against the plan, and its tables in `doc/bus_plan.rst` |
| `bash tb/run.sh` | the thirteen testbench runs of release 1.0 in Verilator (the sign-off bench runs twelve of them) |

The project needs the machine's `signoff` command, which is the sign-off, and
the four tools named in `tools/README.rst`, with OpenROAD, Yosys, Verilator and
KLayout for the rest. Everything that names those tools lives in `tools/`.
`build/` is a working folder and is never committed.

## Hand-off

`make handoff` collects what goes to the top-level owner into
`build/nerja_egs/handoff_1.1/`, with `manifest.txt` naming the release and
giving each file's content, corner or mode, size, SHA-256 and the source
commit: the GDS, the LEF abstract, the routed netlist, a Liberty timing model,
a SPEF and the clock insertion for SS, TT and FF, the SDC as written after
routing and the constraints of both modes, the interface specification with
the mapper pin order, the bus plan and the integration notes. `make handoff
HANDOFF_RELEASE=1.0` collects release 1.0 from its own layout into
`build/nerja_egs/handoff_1.0/`.

- Release 1.1 has the outline, pins and abstract of release 1.0, so a top
  level built around release 1.0 takes its views in place.
- The abstract's SIZE is the bounding box, because LEF wants a rectangle,
  and its obstructions cover only the L, so the notch is free on every
  layer. The notch pins stop 0.096 um short of the notch edges, and the
  abstract leaves a strip in front of each. `make pin_order` holds the
  abstract to the routed DEF.
- The timing models are written one corner a session, from constraints
  without port drivers, because the top level drives the ports itself. The
  flow repairs hold with ideal input edges, so the worst hold in the models'
  own sessions is positive at every corner and no input asks the top level
  for hold margin.
- The models leave out the exceptions with `-through` or `-to`. Here these
  are the bounds between `clk` and `pclk`, on paths inside the block that
  have no arc in a model.

The Nerja-EGS integration notes give the outline, pin sides and layers, the
supply pins and how the top level must join them, what it may route over the
block, the clock insertion at each corner and the drop that the block leaves
to the top level (1.04% on VDD, set by the slow corner, and 0.77% on VSS).

## Documents

- `doc/plan.rst`: the specification, with pipeline, bank and credit rules,
  clocking, floorplan and budgets.
- `doc/interface.rst`: ports, registers, the outcome wherever requests meet
  on one resource, and the pin order.
- `doc/integration.rst`: flow numbering, booking, software procedures and
  reset behaviour for the block's neighbours, and the physical integration
  for the top level.
- `doc/design_review.rst`: the review tables, three rounds, the third for the
  idle-fill counter (E1 to E5).
- `doc/bus_plan.rst`: the bus plan (groups, station regions, layers) beside
  the routed result.
- `runs/`: the run table, one record per run that decided something, and
  `runs/signoff.csv`, the figures of the last recorded sign-off run.
- `tb/README.rst`: the testbench runs and the findings they cover; its
  release 1.1 version, with the idle-fill runs, is in `eco/eco1/tb.patch`.
- `eco/eco1/`: the patches of release 1.1, the register list of the ECO and
  the recorded SHA-256 of its start.

## Closed and open

Passed at both levels in the release run (r21): lock, design, bench,
coverage, mutants, size, structure, placement, grid, crossings, equiv, lvs,
parasitics, electrical, corners, slack, rtl, macros, power, exceptions,
constrained, clocks, sdc, routing, ir, gatesim, drc, goals and record, and at
the ECO level frozen too. The command found nothing to judge for antenna,
rebuilt, levels and faults, and at release 1.0 for frozen. The checks beside
the command passed at both levels in the same run: scan shift, four-state X,
SLVT share, bus plan, clock report, pin order and abstract, IR budget and
floorplan, and for release 1.1 the start check, the wiring check and the
frozen exceptions, and the hand-off views and packages of both releases.

Open or only partly judged:

- The new wires of release 1.1 keep only the default spacing to the clock
  wires, so coupling made every register's clock 1 to 7 ps later at SS, and
  the skew over all registers rose from 35.3 to 40.3 ps (bound 58.8 ps).
- Four mutants survive at each level (26 of 30 caught). One (a calendar read
  during core reset) shows only through SRAM contents that the specification
  does not trust after a core reset, and three (two extra held table entries,
  one age bit between table entries) were not reached by any run.
  `tb/README.rst` gives the argument for each.
- DRC is judged on the command's sample of 106 of the die's 529 windows. The
  full die has not been run through the deck.
- SRAM timing, power and IR drop rest on typical-only SRAM views and on the
  specification's assumed SRAM powers, so they are estimates, and the SRAMs'
  leakage is not raised at the slow corner. The activity for power comes from
  a gate-level run without cell delays, so glitch power is left out. The drop
  margin for heavier traffic (the cells at twice the workload's power) is
  argued in r18, not simulated.
- The flow's own drop report at the finish stage reads 4.62% and 3.92%. It
  takes the slow corner's cells at the default activity, seven times the
  workload's cell power, and solves them at 0.70 V; r18 traces the
  difference to sign-off's figures. The same layout reads 1.59% and 1.69% at
  TT in `make ir_budget`, and 1.96% and 2.01% of 0.63 V with the workload's
  activity at SS.
- The release 1.0 model's answer to a write of a read-only counter differs
  from the RTL's, unseen by any run, and the release 1.0 bench passes a core
  that answers reads during core reset without `apb_pslverr`, because the
  stale data matches. The release 1.1 bench catches the latter.
- The 1,905 shorts that made the ECO stage of release 1.0 route every net
  again could not be reproduced (r20), so their cause stays unknown. That
  stage (`make eco`) is kept as it was, and release 1.1 does not use it.
- The cell count: the sheet plans about 48,000 cells and the locked limits
  96,000. Twelve banks, the fewest the sheet accepts, synthesize to 59,790.
- Until commit `296347e`, the clock report, the bus plan check and the IR
  budget's power map timed without wire parasitics, because OpenROAD's
  extraction reaches the timer only through a SPEF. The skews in r17 and
  earlier records are therefore too low and their bus slacks too high.
