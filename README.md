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

The finished layout of commit c0456a1, drawn without wires: 224.2 x 224.2 um
with the 112.1 um notch at the upper right, the macros in blue. Four banks
stand in each quadrant, north (green), corner (yellow) and east (cyan), with
their stations (magenta) in the bus plan's regions; the tournament, front end
and grant buffer (red) sit at the notch corner by the mapper pins, and the
registers and APB bridge by the south edge and the enqueue dispatch by the west edge (dark green).

## Status

**Signed off.** The last whole `signoff run` (r17, on commit `4db2519`: the
RTL of the freeze, `9dda58e`, and the layout of commit `c0456a1`) gives
SIGNOFF PASS with 28 checks, among them slack, clocks, gatesim, power, IR
drop, DRC and the mutation check (26 of 30, bar 26). The checks beside the
command pass on the same layout, and the testbench measures both latencies
within their bounds. Nothing stands in `signoff/pending`.

The bank count is 12, set from trial synthesis by the specification's sizing
rule: 16 banks synthesized to 78,618 cells, 12 come nearest the planned size
at 59,790. Figures on paths through the SRAMs, and the power and IR drop, are
estimates, because the SRAM views are typical only and their powers are the
specification's assumed values. The records are in `runs/`.

### RTL freeze

The RTL is frozen at commit `9dda58e` (12 banks). Its synthesis (r14)
measured 18,611 um2, 9,392 um2 of standard cells and 9,219 um2 of macros, and
52% of that fixed the outline: a bounding box of 224.2 x 224.2 um
(50,266 um2, the command's `die_area_um2`) with a notch of 112.1 x 112.1 um at
the upper right, whose core L of 35,754 um2 holds the synthesized area at
52.1%. No RTL change followed the freeze.

### Targets

Figures come from the sign-off run r17 (commit `4db2519`; RTL `9dda58e`,
layout `c0456a1`), or from the named check run on the same layout.

| Target (SS 0.63 V 100 C, 5% OCV) | Limit | Measured | Source |
|---|---|---|---|
| Core clock | 850 MHz (1.1765 ns) | sign-off slack passes in both modes at SS, TT and FF (36 of 36 items): worst setup +46.4 ps, worst hold +6.8 ps; the flow after routing +42.6 ps setup, +6.9 ps hold | r17 |
| APB clock, scan shift | 100 MHz | timed in both modes; sdc passes | r17 |
| Uncertainty | 25 ps setup, 8 ps hold | in the constraints; sdc passes | r17 |
| Port budgets | map 420 ps, enq 590 ps, APB 4.5 ns | from the mean clock arrival; sdc passes | r17 |
| Request to grant | at most 13 cycles | 10 | bench `latency` |
| Bank round trip | at most 9 cycles | 7 | bench `latency` |
| Placements | at most 2,000 cycles per 1,000 | 2,000 | bench `workload` |
| Utilization at RTL freeze | 52% of the L | 52.1% by synthesized area; 58.8% routed | r14, `c0456a1` layout |
| SLVT share | at most 28% of cells | 4.7% of the routed netlist | `make vt_check` |
| Static IR drop | 3% per rail | 1.62% on VDD, 1.75% on VSS (static, fed from the M9 supply pins, at the workload's power) | r17 |
| Power | (reported) | 70.2 mW at TT on the workload run, 63.4 mW of it in the macros (estimate) | r17 |
| Modes | func and shift | both timed at SS, TT and FF; crossings pass | r17 |
| Scan | 16 chains, full scan | 16 chains (12,419 flops; 15 clk chains of 820 to 822, one pclk chain of 91) shift end to end | `make scan_check` |
| Control outputs after reset | never unknown (four-state) | none unknown in 102,639 samples | `make xcheck` |
| Clock skew | 5% of the period at the registers | clk 37.1 ps over 12,328 registers; SRAMs 29.2 ps, 0.8 ps after the register mean; pclk 14.5 ps | `make clock_report` |
| Bus plan | stations, layers, routed stage slack per bank bus | 24 stations in their planned regions, long runs 100% on the planned M5 to M7, worst stage slack +230.0 ps | `make bus_plan` |
| Hand-off model hold | no input asks the top level for hold margin | worst hold in the models' own sessions +12.2 ps (slow), +3.3 ps (fast) | `make views` |
| Mutation check | 85% of 30, 70% of 20 in control logic | 87% (26 of 30); control logic 100% (20 of 20) | r17 |
| Coverage | 90% of lines and branches | 99.4% of lines, 98.4% of branches | r17 |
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
| `make views` | the hand-off views in `build/nerja_egs/views/`: GDS, LEF abstract, netlist, SDC, and a Liberty timing model and SPEF for each corner |
| `make eco ECO_EDITS=...` | an ECO round on the routed database with a script of edits |
| `make equiv NETLIST=...` | equivalence of a netlist with the RTL |
| `make test` | sign-off of lock, design, bench, coverage and mutants |
| `make ci` | the landing gate above |
| `make signoff` | the flow to GDS, the views, the whole `signoff run` and the checks beside it |
| `make bus_plan`, `bus_plan_doc` | the routed bus plan against the plan, and its tables in `doc/bus_plan.rst` |
| `bash tb/run.sh` | the thirteen testbench runs in Verilator (the sign-off bench runs twelve of them) |

The project needs the machine's `signoff` command, which is the sign-off, and
the four tools named in `tools/README.rst`, with OpenROAD, Yosys, Verilator and
KLayout for the rest. Everything that names those tools lives in `tools/`.
`build/` is a working folder and is never committed.

## Hand-off

`make views` writes the files that go to the top-level owner. The timing
models are written one corner a session, from constraints without port
drivers, because the top level drives the ports itself. The flow repairs hold
with ideal input edges, the case of these models, so the worst hold in the
models' own sessions is positive at both corners (+12.2 ps slow, +3.3 ps fast
on the layout of `c0456a1`) and no input asks the top level for hold margin.
The timing models leave out exceptions with `-through` or `-to`, as the layout
tool warns, so they may be tighter than the block. The mapper pin order along
the notch edges is given in the Nerja-EGS interface specification, the bus
plan in `doc/bus_plan.rst`, and what the mapper, the buffer manager and
software must do in the Nerja-EGS integration notes.

## Documents

- `doc/plan.rst`: the specification, with pipeline, bank and credit rules,
  clocking, floorplan and budgets.
- `doc/interface.rst`: ports, registers, the outcome wherever requests meet
  on one resource, and the pin order.
- `doc/integration.rst`: flow numbering, booking, software procedures and
  reset behaviour for the block's neighbours.
- `doc/design_review.rst`: the review table, both rounds.
- `doc/bus_plan.rst`: the bus plan (groups, station regions, layers) beside
  the routed result.
- `runs/`: the run table, one record per run that decided something, and
  `runs/signoff.csv`, the figures of the last recorded sign-off run.
- `tb/README.rst`: the testbench runs and the findings they cover.

## Closed and open

Passed in the last whole run (r17): lock, design, bench, coverage, mutants,
size, structure, placement, grid, crossings, equiv, lvs, parasitics,
electrical, corners, slack, rtl, macros, power, exceptions, constrained,
clocks, sdc, routing, ir, gatesim, drc and goals. The record check wrote the
run's figures into `runs/signoff.csv`. The checks beside the command passed
on the same layout, each run by its own make target: scan shift, four-state
X, SLVT share, bus plan, clock report, pin order, floorplan and the hand-off
views.

Open or only partly judged:

- Four mutants survive (26 of 30 caught). One (a calendar read during core
  reset) shows only through SRAM contents that the specification does not
  trust after a core reset, and three (two extra held table
  entries, one age bit between table entries) were not reached by any run;
  `tb/README.rst` gives the argument for each.
- DRC is judged on the command's sample of 106 of the die's 529 windows. The
  full die has not been run through the deck.
- SRAM timing, power and IR drop rest on typical-only SRAM views and on the
  specification's assumed SRAM powers, so they are estimates. The activity
  for power comes from a gate-level run without cell delays, so glitch power
  is left out.
- The cell count: the sheet plans about 48,000 cells and the locked limits
  96,000. Twelve banks, the fewest the sheet accepts, synthesize to 59,790.
- No ECO round was needed on this layout. The ECO stage (`make eco`) was run
  once on a copy of the 16-bank layout (r11), and that result was not signed
  off.
- The flow's own drop estimate, at the slow corner from all top straps with no
  simulated activity, reads 3.7% to 4.6%; sign-off's, at the workload's power
  from the M9 supply pins, passes at 1.6% and 1.8%.
- `make signoff` as one command was not run on this layout; its steps were
  run one by one as listed above.
