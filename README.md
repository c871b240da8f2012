# obmc: OBMC blender of an AV1 decoder pipe

`obmc` applies AV1 overlapped motion compensation (the above pass, then the
left pass) to every block that the bitstream marks for it, between the inter
predictor and reconstruction of one decoder pipe. It keeps the neighbors' mode
info itself, fetches their reference samples over an AXI4 read master into a
four-bank cache, filters them with a separable eight-tap interpolator at four
lanes, and blends them into the held prediction. It is hardened as one flat
ASAP7 macro at 1.125 GHz with nine SRAMs. Both pipes of the decoder use the
same macro.

<img src="runs/013/routed.png" width="640" alt="routed obmc, M2 to M7: SRAM columns along the north edge, M7 power straps">

Routed block (run 013, M2 to M7 drawn): 421.8 x 106.9 um core, 63%
utilization, SRAM columns along the north edge, the register slave and
scanner at the west end, the buffer SRAMs at the east end. The placement
picture is runs/placed.png.

## Targets

Figures are from run 013: `make signoff` in a clean clone, RTL of commit
6c9d20c, flow of commit 8fb4af7 (runs/013-release.rst), unless a row says
otherwise.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained 64x64 unit, both passes | 2,400 cycles | 2,237.5 | sign-off bench, run 013 |
| Lone 64x64 unit (reported, no limit) | | 2,517 cycles | same run |
| Window read to blended write | 16 cycles | 13 edges at `LANES` 2, 4 and 8; a reused window at `LANES` 8 (scaled) 18 edges, a miss | `make pipeline-check`, run 013 |
| Tag lookup and hit decision | 1 cycle | every answer in the next cycle, against a shadow tag table | `make pipeline-check`, run 013 |
| Setup, func, after routing | 0 ps | -165.0 ps at SS (696 endpoints, TNS -20.87 ns), +13.8 at TT, +93.9 at FF | run 013 |
| Hold, func and shift, after routing | 0 ps | +1.2 ps at SS, -29.6 at TT (6 endpoints), -49.9 at FF (62) | run 013 |
| Setup, shift, after routing | 0 ps | +625.0 ps at SS | run 013 |
| Clock pin slew at TT | 60 ps | 185.1 ps, 152 of 18,939 pins over | run 013 |
| Port register spread from the mean | 44.45 ps | 93.8 ps at SS, 4 of 690 registers over | run 013 |
| Router markers | 0 | 1 (M4 spacing at an SRAM pin edge) | run 013 |
| Deck | no class beyond a stock block's | none judged | run 013 |
| Static IR drop per rail | 2% | 0.85% VDD, 0.93% VSS | run 013 |
| Utilization (specification's definition) | 70% | 62.64% | `make utilization`, run 013 |
| SLVT cells after recovery | at most 32% | 8.25% before recovery (no recovery yet) | `make vt-mix`, run 013 |
| RVT cells after recovery | at least 35% | 81.51% before recovery | same |
| Mutants | 26 of 30, 14 of 20 | 27 of 30, 18 of 20 | run 013 |
| Coverage | 90% lines and branches | 99.50%, 99.12% | run 013 |

## Status

Nothing is signed off. This pass took the block through every stage to GDS
and ran the whole sign-off on it twice.

The first routed layout (run 012, from the placed database of commit 58de668)
failed sign-off. Each miss was read, and its cause fixed in the RTL, the
constraints or the flow: the reset synchronizer's structure (RTL), the port
bits that the interface fixes or ignores (listed with reasons), an unbuffered
shift enable, clock leaf nets routed on M2 and M3, a power grid whose top
straps barely reached the mesh (4.70% drop) and whose via stacks broke a deck
rule. The second pass (run 013) is `make signoff` in a clean clone of this
repository. Its sign-off run printed SIGNOFF FAIL, but every group under
"failed" failed only because it passed under a pending row of run 012; the
misses that remain are routing (one marker), slack, clocks and electrical, now
the only rows of `signoff/pending` beside the window bound. `make signoff`
exited 2, on that verdict and on the listed `pipeline-check` miss. Details in
runs/013-release.rst; the sign-off figures are recorded in runs/signoff.csv.

**RTL freeze** is declared at commit 6c9d20c, the RTL of run 013. From then on
an RTL change needs a reason from a report, a review or a failing test, and the
floorplan outline stays: die 424.152 x 109.080 um (46,266 um2), core 421.848 x
106.920 um (45,104 um2).

What is closed: the specification, interface and design review; the reference
model and cases; the RTL of every unit at full size; the self-checking bench
with all twelve runs passing; mutants and coverage in CI; the two Murphi
models of the cache (`make model` passes); constraints by mode; the flow from
synthesis to GDS; the project's own checks (window latency and lookup, scan
shift, four-state reset check, utilization, clock tree, Vt mix), each seen to
fail on a damaged input and each run by `make signoff`.

What is open: timing closure after routing (the routed clock leaves are still
slower than the tree is built for, and hold is not closed); the timing ECO on
the routed database (flow/eco.tcl), whose incremental route did not work on
the layout of run 012 and which is therefore not on the path to sign-off; the
bound on `rst_n`, which the port budget's reference latency already uses up
(`signoff/pending`); the window bound at `LANES` = 8 for a scaled row that
reuses a window (18 edges); the leakage recovery ECO; the cache's look-ahead
probe, which is not built. The planned size of about 50,000 cells was low: the
block as specified needs about 95,000 at four lanes, and fewer lanes cannot
meet the throughput target (doc/specification.rst, Cell count). `LANES` = 8
works but is slower than 4 as built (3,773.5 cycles per unit). CI takes about
30 minutes against the 20-minute aim.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review |
| `rtl/` | SystemVerilog of the block, one module per file |
| `tb/` | self-checking top-level testbench, simulation models of kit cells, mutant notes |
| `model/` | bit-exact reference model and the case generator |
| `tests/` | generated cases, unit tests of each unit |
| `murphi/` | models of the reference cache protocol and pipeline |
| `constraints/` | SDC by mode |
| `flow/` | synthesis, floorplan, power grid, scan, placement, clock tree, routing and GDS scripts |
| `scripts/` | the floorplan and scan check, layout reports, gate-level netlist tools |
| `signoff/` | sign-off configuration, locked limits and open items |
| `runs/` | run table, run records, report excerpts, the placement and routed pictures, recorded sign-off figures |

## Tools

The project needs the machine's `signoff` command, which is its sign-off,
with OpenROAD, Yosys (with `read_slang`), Verilator, Icarus Verilog and
KLayout, and the ASAP7 platform of the OpenROAD flow scripts. `make model`
also needs `rumur` (Debian package).

## Commands

| Command | What it does |
|---|---|
| `make signoff` | the whole flow to GDS, the whole sign-off run and, beside it, the project's own checks (about 3.5 hours on 8 threads; outside CI; `SIGNOFF_FLAGS=--record` writes runs/signoff.csv) |
| `make ci` | the test command: lock, design, bench, coverage and mutant checks beside the flow through detailed placement, then the early sign-off and the floorplan check (about 30 minutes from a clean checkout) |
| `make eco` | the timing ECO on the routed database (not on the path to sign-off: its incremental route did not work on run 012's layout) |
| `make model` | the Murphi models, with the configurations that must fail |
| `make bench` | the twelve bench runs outside sign-off |
| `make bench-lanes` | short bench runs at `LANES` = 2 and 8 |
| `make unit-refcache`, `unit-refcache-mutant`, `unit-sequencer`, `unit-datapath`, `unit-front`, `unit-predbuf` | unit tests |
| `make pipeline-check`, `pipeline-check-bad` | window latency and lookup checker at `LANES` = 2, 4 and 8, and its faulty copies |
| `make scan-shift`, `xcheck` (with `-bad` runs) | scan flush and four-state reset check of a gate netlist (`GATE_NETLIST`, default the final one) |
| `make utilization`, `clock-tree`, `vt-mix` (with `-bad` runs) | layout reports on a database (`REPORT_ODB`, default the final one) |
| `python3 model/gen_cases.py` | regenerates the cases in tests/cases |
