# obmc: OBMC blender of an AV1 decoder pipe

`obmc` applies AV1 overlapped motion compensation (the above pass, then the
left pass) to every block that the bitstream marks for it, between the inter
predictor and reconstruction of one decoder pipe. It keeps the neighbors' mode
info itself, fetches their reference samples over an AXI4 read master into a
four-bank cache, filters them with a separable eight-tap interpolator at four
lanes, and blends them into the held prediction. It is hardened as one flat
ASAP7 macro at 1.125 GHz with nine SRAMs. Both pipes of the decoder use the
same macro.

<img src="runs/014/routed.png" width="640" alt="routed obmc, M2 to M7: SRAM columns along the north edge, M7 power straps">

Routed block (run 014, M2 to M7 drawn): 421.8 x 106.9 um core, 67%
utilization, SRAM columns along the north edge, the register slave and
scanner at the west end, the buffer SRAMs at the east end. The placement
picture is runs/placed.png.

## Targets

Figures are from run 014: `make route` and `make signoff SIGNOFF_FLAGS=--record`
in the repository's build folder, RTL of commit dbe21c8, flow of commit
23f9e3f, final database copied from the routed one (runs/014-closure.rst),
unless a row says otherwise.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained 64x64 unit, both passes | 2,400 cycles | 2,237.5 | sign-off bench, run 014 |
| Lone 64x64 unit (reported, no limit) | | 2,517 cycles | same run |
| Window read to blended write | 16 cycles | 13 edges at `LANES` 2, 4 and 8; a reused window at `LANES` 8 (scaled) 18 edges, a miss | `make pipeline-check`, run 014 |
| Tag lookup and hit decision | 1 cycle | every answer in the next cycle, against a shadow tag table | `make pipeline-check`, run 014 |
| Setup, func, after routing | 0 ps | -132.7 ps at SS (166 endpoints, TNS -5.46 ns), +50.1 at TT, +137.3 at FF | run 014 |
| Hold, func, after routing | 0 ps | -24.2 ps at SS (3 endpoints), -20.4 at TT (6), -18.9 at FF (13) | run 014 |
| Setup and hold, shift, after routing | 0 ps | setup -194.3 ps at SS (317 endpoints), hold -34.7 ps at SS, all at scan enable pins | run 014 |
| `rst_n` bound | 889 ps | missed by 35.5 ps at SS | run 014 |
| Clock pin slew at TT | 60 ps | 33.1 ps | run 014 |
| Port register spread from the mean | 44.45 ps | passes | run 014 |
| Slew, capacitance, fanout | Liberty and SDC | slew over 320 ps on 185 pins at SS, 11 at TT, 17 at FF | run 014 |
| Router markers | 0 | 0 | run 014 |
| Deck | no class beyond a stock block's | none judged | run 014 |
| Static IR drop per rail | 2% | 0.92% | run 014 |
| Utilization (specification's definition) | 70% | 66.71% | `make utilization`, run 014 |
| SLVT cells after recovery | at most 32% | 11.00% before recovery (no recovery yet) | `make vt-mix`, run 014 |
| RVT cells after recovery | at least 35% | 75.16% before recovery | same |
| Mutants | 26 of 30, 14 of 20 | 93.3%, 90% of control mutants | run 014 |
| Coverage | 90% lines and branches | 99.50%, 99.12% | run 014 |

## Status

Nothing is signed off. RTL freeze stands at commit 6c9d20c with one change
since, which a report called for: the tag array in eight groups with their own
reset and allocation copies (commit dbe21c8), because one reset copy and one
allocation register drove the clock gate enables of all 64 sets and missed
setup by 165 ps (run 013). The tied-off `lk_probe` port is removed: misses
are fetched on demand. The outline stays: die 424.152 x 109.080 um (46,266
um2), core 421.848 x 106.920 um (45,104 um2).

Run 014 (runs/014-clock-trials.rst, runs/014-closure.rst) rebuilt the clock
tree: each clock gate is copied once for each cluster of its registers, so no
gate has a tree spread over the tag array, and global route assigns layers by
resistance, so the clock leaves no longer detour on M2 and M3. At global
route clk skew fell from 241.3 to 101.3 ps at SS (182.3 to 56.0 ps at FF),
mean insertion from 490.8 to 384.7 ps, and no clock pin is over 60 ps (173
were); hold buffers fell from 15,418 to 6,626. The scan enable is now timed in
mode shift, the scan chains end at the edge, the crossing bounds reach the
registers behind every gate copy, and the stacked scanner SRAMs stand apart.

The sign-off run of run 014 printed SIGNOFF FAIL: 24 groups passed, routing
and clocks failed only on their stale pending rows (now removed), and slack and
electrical are open. `make signoff` exited 2. What remains is listed with its
figures in `signoff/pending`.

What is closed: the specification, interface and design review (with the
review of the second clock plan); the reference model and cases; the RTL of
every unit at full size; the self-checking bench with all twelve runs passing;
mutants and coverage in CI; the two Murphi models of the cache; constraints by
mode; the flow from synthesis to GDS; the project's own checks (window latency
and lookup, scan shift, four-state reset check, utilization, clock tree, Vt
mix), each seen to fail on a damaged input and each run by `make signoff`.

What is open: setup at SS on the one-cycle tag lookup into the allocation
copies (-132.7 ps); hold at the AXI R skid from `axi_rid` (-24.2 ps); the scan
enable tree in mode shift (-194.3 ps), which the later stages repair only for
slew; slew at the enables of the tag keys' gate copies; the `rst_n` bound
(mean clk insertion 379.4 ps at SS against 356.5 ps); the SRAM clock leads of
cache banks 0 and 1 (67.4 and 64.5 ps, `make clock-tree`); the timing ECO,
which routes clean but, by routing every net again, lost its setup repair
(-132.7 to -173.8 ps at SS in a trial beside the sign-off run); the window bound
at `LANES` = 8 for a scaled row that reuses a window (18 edges); the leakage
recovery ECO. The planned size of about 50,000 cells was low: the block as
specified needs about 95,000 at four lanes, and fewer lanes cannot meet the
throughput target (doc/specification.rst, Cell count). `LANES` = 8 works but
is slower than 4 as built (3,773.5 cycles per unit).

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
| `make ci` | the test command: lock, design, bench, coverage and mutant checks beside the flow through detailed placement, then the early sign-off and the floorplan check (1,247 s from a clean checkout of commit 23f9e3f, with a routing run beside it) |
| `make eco` | the timing ECO on the routed database: repair on extracted parasitics, changed cells legalized with the rest locked, every signal wire routed again from the updated guides; finish reads its database (run 014: routed clean, setup worse after the new route) |
| `make model` | the Murphi models, with the configurations that must fail |
| `make bench` | the twelve bench runs outside sign-off |
| `make bench-lanes` | short bench runs at `LANES` = 2 and 8 |
| `make unit-refcache`, `unit-refcache-mutant`, `unit-sequencer`, `unit-datapath`, `unit-front`, `unit-predbuf` | unit tests |
| `make pipeline-check`, `pipeline-check-bad` | window latency and lookup checker at `LANES` = 2, 4 and 8, and its faulty copies |
| `make scan-shift`, `xcheck` (with `-bad` runs) | scan flush and four-state reset check of a gate netlist (`GATE_NETLIST`, default the final one) |
| `make utilization`, `clock-tree`, `vt-mix` (with `-bad` runs) | layout reports on a database (`REPORT_ODB`, default the final one) |
| `python3 model/gen_cases.py` | regenerates the cases in tests/cases |
