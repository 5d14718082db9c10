# Nerja-EGS

Nerja-EGS is the OSU egress scheduler of one 400G line of a fine-grain OTN
edge chip. For every payload position that the mapper asks about, it looks up
the position's ODUflex container in a ping-pong level-1 calendar, reads one
16-flow window of that container from sixteen flow banks, and runs a
tournament among the candidates: the first due flow wins, else the
backlogged flow with the most slack, else the position is idle fill. The
winner returns to the mapper as a grant and to its bank as an exact-rate
credit update. The block is flat, on ASAP7, with a core clock of 850 MHz, an
asynchronous APB3 clock of 100 MHz, 4,096 flows, about 80,000 cells and 19
SRAM macros, in an L-shaped outline that wraps around the line framer and
mapper.

![Routed layout](doc/layout.png)

The routed layout (r13, commit 0195e0f): 256 x 256 um with the 128 um notch
at the upper right, six banks in the north arm, six in the east arm, four in
the corner quadrant, mapper pins on the notch edges.

## Status

**Not signed off: one check is open.** The last whole `signoff run` (r13, on
the RTL and layout of commit `0195e0f` and the bench of `a414b35`) passes
every check except the mutation check, which catches 24 of 30 mutants
against a bar of 85% and now stands in `signoff/pending`. Every other check passes, among them slack, clocks, gatesim, power, IR drop and DRC. The
checks beside the command pass on the same layout: scan shift, four-state X,
SLVT share, bus plan, clock report, pin order and floorplan. The testbench
measures both latencies within their bounds.

The run before the last RTL change (r10, commit `2df0461`) gave SIGNOFF PASS
with 28 checks and none open. After it, a new bench run found that a bank
could run out of in-flight table entries under a stream of enqueues every
third cycle, and the RTL was changed to fix that (`0195e0f`). The fix keeps
the bank's auxiliary and flush paths out of the bench's reach, so three bank
mutants that r10 caught now survive. Figures on paths through the SRAMs, and
the power and IR drop, are estimates, because the SRAM views are typical only
and their powers are the specification's assumed values. The records are in
`runs/`.

### RTL freeze

The RTL was frozen at commit `5d2141a`. Its synthesis measured 24,397 um2
(12,426 um2 of standard cells and 11,971 um2 of macros), and 52% of that
fixed the outline: a bounding box of 256 x 256 um (65,536 um2) with a notch
of 128 x 128 um at the upper right, whose core L is 46,944 um2 and held the
synthesized area at 52.0% (r08). One change followed the freeze, for a
failing test: commit `0195e0f` lets enqueue and APB changes make a clean
table entry dirty only while fewer than two entries are dirty. Its synthesis
measures 24,331 um2 (51.8% of the same core), and the outline stands.

### Targets

Figures come from the sign-off run r13 (RTL and layout of commit `0195e0f`),
or from the named check run on the same layout.

| Target (SS 0.63 V 100 C, 5% OCV) | Limit | Measured | Source |
|---|---|---|---|
| Core clock | 850 MHz (1.1765 ns) | sign-off slack passes in both modes at SS and FF (36 of 36 items): worst setup +47.9 ps, worst hold +5.5 ps; the flow after routing +36.0 ps setup, +5.3 ps hold | r13 |
| APB clock, scan shift | 100 MHz | timed in both modes; sdc passes | r13 |
| Uncertainty | 25 ps setup, 8 ps hold | in the constraints; sdc passes | r13 |
| Port budgets | map 420 ps, enq 590 ps, APB 4.5 ns | from the mean clock arrival; sdc passes | r13 |
| Request to grant | at most 13 cycles | 10 | bench `latency` |
| Bank round trip | at most 9 cycles | 7 | bench `latency` |
| Placements | at most 2,000 cycles per 1,000 | 2,000 | bench `workload` |
| Utilization at RTL freeze | 52% of the L | 52.0% by synthesized area at the freeze, 51.8% after the one later change; 58.8% routed | r08, r12 |
| SLVT share | at most 28% of cells | 4.7% of the routed netlist | `make vt_check` |
| Static IR drop | 3% per rail | 1.50% on VDD, 2.23% on VSS (static, fed from the M9 supply pins, at the workload's power) | r13 |
| Power | (reported) | 89.0 mW at TT on the workload run, 80.3 mW of it in the macros (estimate) | r13 |
| Modes | func and shift | both timed at SS and FF; crossings pass | r13 |
| Scan | 16 chains, full scan | 16 chains (16,213 flops, 91 to 1,075 a chain) shift end to end | `make scan_check` |
| Control outputs after reset | never unknown (four-state) | none unknown in 115,621 samples | `make xcheck` |
| Clock skew | 5% of the period at the registers | clk 32.3 ps over 16,122 registers, SRAMs 23.7 ps after the register mean; pclk 15.8 ps | `make clock_report` |
| Bus plan | stations, layers, routed stage slack per bank bus | all 16 banks; worst stage slack +258.8 ps, window broadcast +404.4 ps | `make bus_plan` |
| Mutation check | 85% of 30, 70% of 20 in control logic | 80% (24 of 30), open | r13 |
| Cells | 96,000 planned (lock), 48,000 (sheet) | 78,618 synthesized | r12 |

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
| `bash tb/run.sh` | the thirteen testbench runs in Verilator (the sign-off bench runs twelve of them) |

The project needs the machine's `signoff` command, which is the sign-off, and
the four tools named in `tools/README.rst`, with OpenROAD, Yosys, Verilator and
KLayout for the rest. Everything that names those tools lives in `tools/`.
`build/` is a working folder and is never committed.

## Hand-off

`make views` writes the files that go to the top-level owner. The timing
models are written one corner a session, from constraints without port
drivers, because the top level drives the ports itself. Against a zero
minimum input delay and ideal input edges, the worst hold slack in the models'
own session on the layout of `0195e0f` is +3.1 ps (slow) and -0.8 ps (fast).
That endpoint was not traced on this layout; on the layout of `2df0461` the
worst (-6.3 ps, slow) was `scan_in[2]` into a candidate station's scan input,
so the top level's input paths must bring those picoseconds. The timing models leave out exceptions with `-through` or `-to`,
as the layout tool warns, so they may be tighter than the block. The mapper
pin order along the notch edges is given in the Nerja-EGS interface
specification, and the bus plan in `doc/bus_plan.rst`.

## Documents

- `doc/plan.rst`: the specification, with pipeline, bank and credit rules,
  clocking, floorplan and budgets.
- `doc/interface.rst`: ports, registers, and the outcome wherever requests meet
  on one resource.
- `doc/design_review.rst`: the review table.
- `doc/bus_plan.rst`: stations, layers and routed slack of every bank bus.
- `runs/`: the run table, one record per run that decided something, and
  `runs/signoff.csv`, the figures of the last recorded sign-off run.
- `tb/README.rst`: the testbench runs and the findings they cover.

## Closed and open

Passed in the last whole run (r13): lock, design, size, structure, bench,
coverage, gatesim, crossings, equiv, rtl, lvs, placement, macros, grid,
routing, clocks (worst register clock slew 22.9 ps at TT), sdc,
constrained, exceptions, goals, drc, electrical, parasitics, corners, slack, power and ir. The
checks beside it pass (`make signoff` runs them all).

Open or only partly judged:

- Mutation check: 24 of 30 mutants caught (80%, bar 85%), in
  `signoff/pending`. Besides the five survivors that `tb/README.rst`
  explains, three bank mutants survive since the dirty-entry fix: the
  auxiliary term of `held`, the `entry_aux` release and the lost-verdict
  flush. Runs that reach those paths under the new rule are not written yet.
- DRC is judged on the command's sample of 136 of the die's 676 windows.
  Two more samples (seeds 2 and 3) passed on the layout of r10; the full die
  has not been run through the deck.
- SRAM timing, power and IR drop rest on typical-only SRAM views and on the
  specification's assumed SRAM powers, so they are estimates. The activity
  for power comes from a gate-level run without cell delays, so glitch power
  is left out.
- The cell count: the sheet plans about 48,000 cells and the locked limits
  96,000; 16 banks synthesize to 78,618 cells. We kept 16 banks.
- In the hand-off timing models, hold reads -0.8 ps at the fast corner
  against ideal input edges and a zero minimum input delay (see Hand-off).
- No ECO round has been needed. The ECO stage (`make eco`) was run once on a
  copy of the r10 layout with a setup repair as its edit (r11: 0 router
  violations, setup +86.0 ps), but that result has not been signed off.
- Verilator 5.046 evaluates netlist logic fed only by class-written interface
  members once at time zero; the bench works round it (`tb/README.rst`).
