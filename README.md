# obmc: OBMC blender of an AV1 decoder pipe

`obmc` applies AV1 overlapped motion compensation (the above pass, then the
left pass) to every block that the bitstream marks for it, between the inter
predictor and reconstruction of one decoder pipe. It keeps the neighbors' mode
info itself, fetches their reference samples over an AXI4 read master into a
four-bank cache, filters them with a separable eight-tap interpolator at four
lanes, and blends them into the held prediction. It is hardened as one flat
ASAP7 macro at 1.125 GHz with nine SRAMs. Both pipes of the decoder use the
same macro.

<img src="runs/placed.png" width="640" alt="placed obmc: nine SRAM columns along the north edge">

Placed block (run 009): 421.8 x 106.9 um core, 58% utilization, SRAM columns
along the north edge, the register slave and scanner at the west end, the
buffer SRAMs at the east end.

## Targets

Figures are from commit 58de668 (clean-checkout CI, runs/010) unless a row says otherwise; the clock tree rows are from run 011 on the placed database of that commit (commit 61fde2c scripts).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained 64x64 unit, both passes | 2,400 cycles | 2,240 | bench workload run (runs/010) |
| Lone 64x64 unit (reported, no limit) | | 2,514 cycles | same run |
| Window read to blended write | 16 cycles | 13 edges at `LANES` 2, 4 and 8; a reused window at `LANES` 8 (scaled) 18 edges, a miss | `make pipeline-check` at commit 65fefff |
| Tag lookup and hit decision | 1 cycle | every answer in the next cycle, against a shadow tag table | `make pipeline-check` at commit 65fefff |
| Setup at SS in mode func, placed | -44 ps (placed target) | -25.2 ps (TNS -1,054.6 ps), ideal clocks | runs/010 |
| Setup at SS in mode shift, placed | 0 ps | +699.0 ps | runs/010 |
| Setup and hold after the clock tree, func | 0 ps | setup -121.8 ps on 15 endpoints at SS, hold +6.9 ps at FF (placement parasitics) | runs/011 |
| Setup and hold after routing, every mode and corner | 0 ps | not routed in detail yet; at global route, after setup repair, -156.7 ps (TNS -5,305.5 ps) at SS and hold -218.5 ps, because the routed clock nets give 384.6 ps of skew | runs/011 |
| SLVT cells after recovery | at most 32% | not built | |
| RVT cells after recovery | at least 35% | not built | |
| Static IR drop per rail | 2% | not run (estimate in the specification: under 0.3%) | |
| Mutants | 26 of 30, 14 of 20 | 27 of 30, 18 of 20 | runs/010 |
| Coverage | 90% lines and branches | 99.36%, 98.95% | runs/010 |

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
repository; its results are in runs/013-release.rst, the open items in
`signoff/pending`.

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
| `runs/` | run table, run records and the placement picture |

## Tools

The project needs the machine's `signoff` command, which is its sign-off,
with OpenROAD, Yosys (with `read_slang`), Verilator, Icarus Verilog and
KLayout, and the ASAP7 platform of the OpenROAD flow scripts. `make model`
also needs `rumur` (Debian package).

## Commands

| Command | What it does |
|---|---|
| `make signoff` | the whole flow to GDS, the whole sign-off run and the project's own checks (hours; outside CI) |
| `make ci` | the test command: lock, design, bench, coverage and mutant checks beside the flow through detailed placement, then the early sign-off and the floorplan check (27 minutes from a clean checkout, runs/010) |
| `make model` | the Murphi models, with the configurations that must fail |
| `make bench` | the twelve bench runs outside sign-off |
| `make bench-lanes` | short bench runs at `LANES` = 2 and 8 |
| `make unit-refcache`, `unit-refcache-mutant`, `unit-sequencer`, `unit-datapath`, `unit-front`, `unit-predbuf` | unit tests |
| `make pipeline-check`, `pipeline-check-bad` | window latency and lookup checker at `LANES` = 2, 4 and 8, and its faulty copies |
| `make scan-shift`, `xcheck` (with `-bad` runs) | scan flush and four-state reset check of a gate netlist (`GATE_NETLIST`, default the final one) |
| `make utilization`, `clock-tree`, `vt-mix` (with `-bad` runs) | layout reports on a database (`REPORT_ODB`, default the final one) |
| `python3 model/gen_cases.py` | regenerates the cases in tests/cases |
