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

The finished layout of commit c0456a1 with every placed cell drawn and no
wires: 224.2 x 224.2 um with the 112.1 um notch at the upper right, the
macros in blue. The logic of banks 0 to 3 is green in the north arm, banks 4
to 7 yellow in the corner and banks 8 to 11 cyan in the east arm, with their
stations in magenta. The tournament, front end and grant buffer are red at the
notch corner, with the calendar and group state logic red beside their
macros, and the registers, APB bridge and reset synchronizers (the strip up
from the south edge) and the enqueue dispatch (by the west edge) are dark
green. Synthesis names most combinational cells without their module, so
such a cell takes the colour of the group that its nets join it to. The 2.8%
of the logic cells left over, mostly clock tree buffers, are light grey, and
the dark grey is filler in rows without logic.

## Status

**Release 1.0, signed off.** One `make release` (`make signoff` with
`signoff run --release`) on a clean clone of commit `212f134`, with an
empty build folder, rebuilt synthesis, every layout stage, the hand-off views
and package, ran the whole command and every check beside it (run
r19, 64 minutes). It gives SIGNOFF PASS with 29 checks,
`record` among them, and all 12 steps pass. The rebuilt layout is the layout
of commit `c0456a1`, byte for byte in every stage's DEF and the same in the
GDS's geometry.

Closed for release 1.0:

- the frozen outline as a locked goal (`die_area_um2` at most 50,266 um2,
  measured 50,265.6),
- the hand-off package (`make handoff`) with a manifest, an abstract that
  frees the notch and is held to the routed DEF, and the physical integration
  notes,
- the flow's drop estimate explained against sign-off's (r18), with a check
  that holds the workload and twice its cell power within 3%,
- the layout picture, which now draws every placed cell.

Open, with the reason:

- DRC is judged on the command's sample of 106 of the die's 529 windows,
  as the command does for a die of this size. The full die has not been run
  through the deck.
- SRAM timing, power and IR drop are estimates. The SRAM views are typical
  only and carry no power, so the macros take the specification's assumed
  powers.
- Four mutants survive (26 of 30 caught, the bar is 26). `tb/README.rst`
  argues each.
- The cell count: the sheet plans about 48,000 cells and the locked limits
  96,000. Twelve banks, the fewest the sheet accepts, synthesize to 59,790.

### RTL freeze

The RTL is frozen at commit `9dda58e` (12 banks). Its synthesis (r14)
measured 18,611 um2, 9,392 um2 of standard cells and 9,219 um2 of macros, and
52% of that fixed the outline: a bounding box of 224.2 x 224.2 um
(50,266 um2, the command's `die_area_um2`) with a notch of 112.1 x 112.1 um at
the upper right, whose core L of 35,754 um2 holds the synthesized area at
52.1%. No RTL change followed the freeze.

### Targets

Figures come from the release run r19 (`make release` on commit
`212f134`; RTL `9dda58e`, layout of commit `c0456a1`): from the
command, or from the named check in the same run.

| Target (SS 0.63 V 100 C, 5% OCV) | Limit | Measured | Source |
|---|---|---|---|
| Core clock | 850 MHz (1.1765 ns) | sign-off slack passes in both modes at SS, TT and FF (36 of 36 items): worst setup +46.4 ps, worst hold +6.8 ps; the flow after routing +42.6 ps setup, +6.9 ps hold | command |
| APB clock, scan shift | 100 MHz | timed in both modes; sdc passes | command |
| Uncertainty | 25 ps setup, 8 ps hold | in the constraints; sdc passes | command |
| Port budgets | map 420 ps, enq 590 ps, APB 4.5 ns | from the mean clock arrival; sdc passes | command |
| Request to grant | at most 13 cycles | 10 | command, bench `latency` |
| Bank round trip | at most 9 cycles | 7 | command, bench `latency` |
| Placements | at most 2,000 cycles per 1,000 | 2,000 | command, bench `workload` |
| Outline | die area at most 50,266 um2 (locked goal) | 50,265.6 um2 | command |
| Utilization at RTL freeze | 52% of the L | 52.1% by synthesized area; 58.8% routed | r14, `c0456a1` layout |
| SLVT share | at most 28% of cells | 4.7% of the routed netlist (3,369 of 71,314) | `make vt_check` |
| Static IR drop | 3% per rail | 1.62% on VDD, 1.75% on VSS (static, fed from the M9 supply pins, at the workload's power); 1.89% and 2.23% with the cells at twice the workload's power (estimate) | command, `make ir_budget` |
| Power | (reported) | 70.2 mW at TT on the workload run, 63.4 mW of it in the macros (estimate) | command |
| Modes | func and shift | both timed at SS, TT and FF; crossings pass | command |
| Scan | 16 chains, full scan | 16 chains (12,419 flops; 15 clk chains of 820 to 822, one pclk chain of 91) shift end to end | `make scan_check` |
| Control outputs after reset | never unknown (four-state) | none unknown in 109,025 samples | `make xcheck` |
| Clock skew | 5% of the period at the port registers | clk 11.9 ps over 140 port registers at SS, pclk 10.2 ps | command |
| Clock skew, all registers | 5% of the period (own bound) | clk 35.3 ps over 12,328 registers at SS; SRAMs 15.7 ps, 1.9 ps after the register mean; pclk 13.2 ps | `make clock_report` |
| Bus plan | stations, layers, routed stage slack per bank bus | 24 stations in their planned regions, long runs 100% on the planned M5 to M7, worst stage slack +150.9 ps | `make bus_plan` |
| Hand-off model hold | no input asks the top level for hold margin | worst hold in the models' own sessions +12.2 ps (SS), +7.4 ps (TT), +3.3 ps (FF) | `make views` |
| Hand-off abstract | agrees with the layout | outline, notch, 189 signal pins, VDD and VSS match the routed DEF; the 50 notch pins reachable from the notch | `make pin_order` |
| Mutation check | 85% of 30, 70% of 20 in control logic | 87% (26 of 30); control logic 100% (20 of 20) | command |
| Coverage | 90% of lines and branches | 99.4% of lines, 98.4% of branches | command |
| Cells | about 48,000 planned (sheet), 96,000 (lock) | 59,790 synthesized at 12 banks | r14 |

## Building and testing

The test command is `make ci`. It runs, in order: sign-off of the sources
(`make test`: lock, design, bench, coverage and mutants), synthesis, the flow
through placement (which stops on an unconstrained endpoint, a constraint that
names nothing, an illegal macro or an unconnected supply), equivalence of the
placed netlist with the RTL, early sign-off of the placed layout, and the
floorplan check. It ends with a line `ci: N passed, M failed`.

| Target | What it does |
|---|---|
| `make synth` | synthesis into `build/nerja_egs/synth/` |
| `make floorplan`, `place`, `cts`, `route`, `finish` | each layout stage from the last saved database into `build/nerja_egs/<stage>/` |
| `make views` | the hand-off views in `build/nerja_egs/views/`: GDS, LEF abstract clipped to the L, netlist, SDC, and a Liberty timing model, SPEF and clock insertion for SS, TT and FF |
| `make handoff` | the views, the constraints of both modes and the documents the top level needs, with a manifest, in `build/nerja_egs/handoff/` |
| `make eco ECO_EDITS=...` | an ECO round on the routed database with a script of edits |
| `make equiv NETLIST=...` | equivalence of a netlist with the RTL |
| `make test` | sign-off of lock, design, bench, coverage and mutants |
| `make ci` | the landing gate above |
| `make signoff` | the flow to GDS, the views and hand-off package, the whole `signoff run` and the checks beside it, each step timed |
| `make release` | `make signoff` with `signoff run --release` |
| `make pin_order`, `pin_doc` | the pin tables of the interface specification and the abstract against the routed DEF, and the tables rewritten |
| `make ir_budget` | static drop of the flow's estimate, the workload and the workload with doubled cell power, after `signoff run` |
| `make doc/layout.png` | the README picture from the routed DEF |
| `make bus_plan`, `bus_plan_doc` | the routed bus plan against the plan, and its tables in `doc/bus_plan.rst` |
| `bash tb/run.sh` | the thirteen testbench runs in Verilator (the sign-off bench runs twelve of them) |

The project needs the machine's `signoff` command, which is the sign-off, and
the four tools named in `tools/README.rst`, with OpenROAD, Yosys, Verilator and
KLayout for the rest. Everything that names those tools lives in `tools/`.
`build/` is a working folder and is never committed.

## Hand-off

`make handoff` collects what goes to the top-level owner into
`build/nerja_egs/handoff/`, with `manifest.txt` giving each file's content,
corner or mode, size, SHA-256 and the source commit: the GDS, the LEF
abstract, the routed netlist, a Liberty timing model, a SPEF and the clock
insertion for SS, TT and FF, the SDC as written after routing and the
constraints of both modes, the interface specification with the mapper pin
order, the bus plan and the integration notes.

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
to the top level (1.1% on VDD and 0.77% on VSS).

## Documents

- `doc/plan.rst`: the specification, with pipeline, bank and credit rules,
  clocking, floorplan and budgets.
- `doc/interface.rst`: ports, registers, the outcome wherever requests meet
  on one resource, and the pin order.
- `doc/integration.rst`: flow numbering, booking, software procedures and
  reset behaviour for the block's neighbours, and the physical integration
  for the top level.
- `doc/design_review.rst`: the review table, both rounds.
- `doc/bus_plan.rst`: the bus plan (groups, station regions, layers) beside
  the routed result.
- `runs/`: the run table, one record per run that decided something, and
  `runs/signoff.csv`, the figures of the last recorded sign-off run.
- `tb/README.rst`: the testbench runs and the findings they cover.

## Closed and open

Passed in the release run (r19): lock, design, bench, coverage,
mutants, size, structure, placement, grid, crossings, equiv, lvs, parasitics,
electrical, corners, slack, rtl, macros, power, exceptions, constrained,
clocks, sdc, routing, ir, gatesim, drc, goals and record. The command found
nothing to judge for frozen, antenna, rebuilt, levels and faults. The checks
beside the command passed in the same run: scan shift, four-state X, SLVT
share, bus plan, clock report, pin order and abstract, IR budget, floorplan
and the hand-off views and package.

Open or only partly judged:

- Four mutants survive (26 of 30 caught). One (a calendar read during core
  reset) shows only through SRAM contents that the specification does not
  trust after a core reset, and three (two extra held table entries, one age
  bit between table entries) were not reached by any run. `tb/README.rst`
  gives the argument for each.
- DRC is judged on the command's sample of 106 of the die's 529 windows. The
  full die has not been run through the deck.
- SRAM timing, power and IR drop rest on typical-only SRAM views and on the
  specification's assumed SRAM powers, so they are estimates. The activity
  for power comes from a gate-level run without cell delays, so glitch power
  is left out. The drop margin for heavier traffic (the cells at twice the
  workload's power) is argued in r18, not simulated.
- The flow's own drop report at the finish stage reads 4.62% and 3.92%. It
  assumes the slow corner's cells at the default activity, seven times the
  workload's cell power, and r18 traces the difference to sign-off's figures.
  The same layout at the workload's power reads 1.59% and 1.69% in `make
  ir_budget`.
- The cell count: the sheet plans about 48,000 cells and the locked limits
  96,000. Twelve banks, the fewest the sheet accepts, synthesize to 59,790.
- No ECO round was needed on this layout. The ECO stage (`make eco`) was run
  once on a copy of the 16-bank layout (r11), and that result was not signed
  off.
- Until commit `296347e`, the clock report, the bus plan check and the IR
  budget's power map timed without wire parasitics, because OpenROAD's
  extraction reaches the timer only through a SPEF. The skews in r17 and
  earlier records are therefore too low and their bus slacks too high. The
  figures above are measured with the parasitics.
