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

The routed layout (r05, commit c722fd5): 254 x 254 um with the 127 um notch
at the upper right, six banks in the north arm, six in the east arm, four in
the corner quadrant, mapper pins on the notch edges.

## Status

**Not signed off.** The block reaches a routed GDS, the testbench passes all
twelve runs and measures both latencies within their bounds, and the open
items stand in `signoff/pending`. Layout figures come from commit `c722fd5`
and bench figures from commit `3fd22f7`; each names the run that made it
(records in `runs/`).

| Target (SS 0.63 V 100 C, 5% OCV) | Limit | Measured | Run |
|---|---|---|---|
| Core clock | 850 MHz (1.1765 ns) | sign-off slack passes in both modes at SS and FF (36 of 36 items, r06); flow after routing +29.6 ps setup, +4.0 ps hold | r06, r05 |
| APB clock, scan shift | 100 MHz | constrained; sdc, constrained and exceptions pass | r06 |
| Uncertainty | 25 ps setup, 8 ps hold | in the constraints; sdc passes | r06 |
| Port budgets | map 420 ps, enq 590 ps, APB 4.5 ns | from the mean clock arrival; sdc passes | r06 |
| Request to grant | at most 13 cycles | 10 | bench `latency` |
| Bank round trip | at most 9 cycles | 7 | bench `latency` |
| Placements | at most 2,000 cycles per 1,000 | 2,000 | bench `workload` |
| Utilization at RTL freeze | 52% of the L | 52.0% by synthesized area; 58% placed, 60% routed | r03, r05 |
| SLVT share | at most 28% of cells | 6.1% of the routed netlist | `make vt_check` |
| Static IR drop | 3% per rail | not yet judged by sign-off (power run open); flow estimate 1.7% on VDD | r03 |
| Modes | func and shift | both timed; crossings pass in func | r06, r07 |
| Scan | 16 chains, full scan | 16 chains (16,213 flops, 91 to 1,075 a chain) shift end to end | `make scan_check` |
| Control outputs after reset | never unknown (four-state) | none unknown in 115,621 samples | `make xcheck` |
| Bus plan | stations, layers, routed stage slack per bank bus | all 16 banks; worst stage slack +298 ps (candidate), +423 ps (verdict), +432 ps (window) | `make bus_plan` |
| Cells | 96,000 planned (lock), 48,000 (sheet) | 78,745 synthesized | r01 |

## Building and testing

The test command is `make ci`. It runs, in order: sign-off of the sources
(`make test`: lock, design, bench, coverage and mutants), synthesis, the flow through
placement (which stops on an unconstrained endpoint, a constraint that names
nothing, an illegal macro or an unconnected supply), equivalence of the placed
netlist with the RTL, early sign-off of the placed layout, and the floorplan
check. It ends with a line `ci: N passed, M failed`.

| Target | What it does |
|---|---|
| `make synth` | synthesis into `build/nerja_egs/synth/` |
| `make floorplan`, `place`, `cts`, `route`, `finish` | each layout stage from the last saved database into `build/nerja_egs/<stage>/` |
| `make equiv NETLIST=...` | equivalence of a netlist with the RTL |
| `make test` | sign-off of lock, design, bench, coverage and mutants |
| `make ci` | the landing gate above |
| `bash tb/run.sh` | the twelve testbench runs in Verilator |

The project needs the machine's `signoff` command, which is the sign-off, and
the four tools named in `tools/README.rst`, with OpenROAD, Yosys, Verilator and
KLayout for the rest. Everything that names those tools lives in `tools/`.
`build/` is a working folder and is never committed.

## Documents

- `doc/plan.rst`: the specification, with pipeline, bank and credit rules,
  clocking, floorplan and budgets.
- `doc/interface.rst`: ports, registers, and the outcome wherever requests meet
  on one resource.
- `doc/design_review.rst`: the review table.
- `runs/`: the run table and one record per run that decided something.
- `tb/README.rst`: the testbench runs and the findings they cover.

## Closed and open

Closed by the second full sign-off run (r07) or by the checks beside it:
lock, design, size, structure, bench, coverage, crossings, equiv, rtl, lvs,
placement, grid, electrical, parasitics, corners and slack (setup and hold in
both modes at SS and FF), and the scan, X, SLVT and bus-plan checks. The
mutation check passes on its own run (27 of 30 and 18 of 20, commit 3fd22f7).

Open, each with its figure in `signoff/pending`:

- Gate-level simulation hangs at the first APB access on both netlists; the
  simulator computes one input-only gate once at time zero (r07). Power and
  IR drop need that run, so the static drop is only the flow's estimate
  (1.7% on VDD).
- The clock slew limit (60 ps at TT) failed on 15 pins in r06; the tree was
  rebuilt with smaller leaves and is not yet judged. DRC had not been reached
  by the second run.
- The cell count: the sheet plans about 48,000 cells and the locked limits
  96,000; 16 banks synthesize to about 79,000 (r01). We kept 16 banks.
- RTL freeze is not declared: the gate-level fault above may still need an RTL
  change. The outline of 254 x 254 um with a 127 um notch (64,516 um2 of
  bounding box) is sized from the synthesized area and is the candidate for
  the freeze.
- Hand-off views (LEF, Liberty, SPEF, SDC) have no make target yet, and no ECO
  has been needed.
