# obmc: OBMC blender of an AV1 decoder pipe

`obmc` applies AV1 overlapped motion compensation (the above pass, then the
left pass) to every block that the bitstream marks for it, between the inter
predictor and reconstruction of one decoder pipe. It keeps the neighbors' mode
info itself, fetches their reference samples over an AXI4 read master into a
four-bank cache, filters them with a separable eight-tap interpolator at four
lanes, and blends them into the held prediction. It is hardened as one flat
ASAP7 macro at 1.125 GHz with nine SRAMs. Both pipes of the decoder use the
same macro.

<img src="runs/015/routed.png" width="640" alt="routed obmc, M2 to M7: SRAM columns along the north edge, M7 power straps">

Routed block (run 015, M2 to M7 drawn): 421.8 x 106.9 um core, 64%
utilization, SRAM columns along the north edge, the register slave and
scanner at the west end, the buffer SRAMs at the east end. The placement
picture is runs/placed.png.

## Targets

Figures are from run 015, sign-off round 015c: `make groute`, `make route`
and `make signoff SIGNOFF_FLAGS=--record` in the repository's build folder,
RTL of commit 1ede8e4, flow of commit a2371d5 (runs/015-closure.rst), unless a
row says otherwise.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained 64x64 unit, both passes | 2,400 cycles | 2,237.5 | sign-off bench, run 015c |
| Lone 64x64 unit (reported, no limit) | | 2,517 cycles | same run |
| Window read to blended write | 16 cycles | 13 edges at `LANES` 2, 4 and 8; a reused window at `LANES` 8 (scaled) 18 edges, a miss | `make pipeline-check`, run 015c |
| Tag lookup and hit decision | 1 cycle | every answer in the next cycle, against a shadow tag table | `make pipeline-check`, run 015c |
| Setup, func, after routing | 0 ps | +6.4 ps at SS, +124.5 at TT, +185.2 at FF | run 015c |
| Hold, func, after routing | 0 ps | +12.4 ps at SS, +6.6 at TT, -3.1 at FF (3 of 39,917 endpoints, all scan shift hops) | run 015c |
| Setup and hold, shift, after routing | 0 ps | setup +595.0 ps at SS; hold as in func (-3.1 ps at FF on the same hops) | run 015c |
| `rst_n` bound | 889 ps | met by 9.7 ps at SS, through the port buffer | run 015c |
| Clock pin slew at TT | 60 ps | 31.6 ps | run 015c |
| Port register spread from the mean | 44.45 ps | 26.7 ps at SS | run 015c |
| Slew, capacitance, fanout, port buffers | Liberty and SDC | pass | run 015c |
| Router markers, DRC, LVS | 0, no class beyond a stock block's | 0, pass, pass | run 015c |
| Static IR drop per rail | 2% | 0.93% VDD, 0.91% VSS | run 015c |
| Utilization (specification's definition) | 70% | 63.80% | `make utilization`, run 015c |
| SLVT cells after recovery | at most 32% | 2.40% after `make recover` (16.20% before); the recovered level is not signed off | recovery report, run 015c |
| RVT cells after recovery | at least 35% | 82.83% after (72.78% before) | same |
| Mutants | 26 of 30, 14 of 20 | 28 of 30 (93.3%), 18 of 20 control (90%) | run 015c |
| Coverage | 90% lines and branches | 99.51%, 99.13% | run 015c |

## Status

Nothing is signed off. The last sign-off run, run 015's round 015c, left one
open item: hold misses by 3.1 ps at FF on three scan shift hops (listed in
`signoff/pending`). Every setup check, every other hold check, the `rst_n`
bound, the electrical checks, clocks, routing, DRC, LVS and IR drop pass.
The run printed FAIL only because the pending row of the electrical checks,
which the route stage's `rst_n` port buffer closed, was still listed (now
removed). `make signoff` also fails on two of the project's scripts: the
window bound at `LANES` = 8 and the SRAM clock leads of three SRAMs (both
listed). The outline stays: die 424.152 x 109.080 um (46,266 um2), core
421.848 x 106.920 um (45,104 um2).

RTL freeze stands at commit 6c9d20c with the changes since that reports
called for: the tag array in eight groups with their own reset and allocation
copies (commit dbe21c8, run 013), and in commit 1ede8e4 (run 014's sign-off
paths) the lookup compared inside each tag group, the strip base added one
state later, the AR count registered and the reset synchronizer holding
`rst_n` itself.

Run 015 (runs/015-closure.rst) rebuilt the design from synthesis with those
changes, a scan enable tree built by location, and a timing ECO that swaps
cells only to the SLVT cell of the same layout, so that every wire stays:
setup at global route before repair went from -174.0 to -43.3 ps, clk skew to
71.6 ps at SS and mean insertion to 357.7 ps, and after routing the ECO took
setup from -24.4 to +6.3 ps (round 015c). The first sign-off round (015a) failed routing,
DRC and LVS on the ECO's own database, because extraction had rewritten its
wires before it was written. The ECO now finds its swaps in one session and
applies them to the routed database in another.

What is closed: the specification, interface and design review (with the
review of the second clock plan); the reference model and cases; the RTL of
every unit at full size; the self-checking bench with all twelve runs passing;
mutants and coverage in CI; the two Murphi models of the cache; constraints by
mode; the flow from synthesis to GDS with the timing ECO; setup in every mode
and corner; routing, DRC, LVS, IR drop and clocks at sign-off; the hand-off
views and their check (`make views`, `make views-check`, on run 014's
database); the project's own checks (window latency and lookup, scan shift,
four-state reset check, utilization, clock tree, Vt mix), each seen to fail
on a damaged input and each run by `make signoff`.

What is open: the three scan hops at -3.1 ps of hold at FF, which held more
than the 10 ps margin of the pre-route delay cells on the global-route
estimate; the SRAM clock leads of `u_refcache.g_bank[0]` and both scanner
SRAMs (2.2, -7.4 and -17.3 ps at SS against 20 to 60 ps); the window bound at
`LANES` = 8 for a scaled row that reuses a window (18 edges); the leakage
recovery level: `make recover` and `signoff/obmc_eco.toml` are in and were
run on run 015c's final database (SLVT 16.20 to 2.40%, standard-cell leakage
-47.4% at SS, timing as before), but `make signoff` does not build that level yet, and the release
views and notes are not written. The planned size of about 50,000 cells was low: the block as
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
| `make ci` | the test command: lock, design, bench, coverage and mutant checks beside the flow through detailed placement, then the early sign-off and the floorplan check (1,404 s from a clean checkout of commit 4d4cd76 with an empty HOME, with no other run beside it) |
| `make eco` | the timing ECO on the routed database: cells of failing paths, slew drivers and hold captures swapped to another Vt of the same layout on extracted parasitics, applied to the routed database in a session of its own; no wire changes (run 015b: setup -22.6 to +8.6 ps at SS, 133 cells) |
| `make model` | the Murphi models, with the configurations that must fail |
| `make bench` | the twelve bench runs outside sign-off |
| `make bench-lanes` | short bench runs at `LANES` = 2 and 8 |
| `make unit-refcache`, `unit-refcache-mutant`, `unit-sequencer`, `unit-datapath`, `unit-front`, `unit-predbuf` | unit tests |
| `make pipeline-check`, `pipeline-check-bad` | window latency and lookup checker at `LANES` = 2, 4 and 8, and its faulty copies |
| `make scan-shift`, `xcheck` (with `-bad` runs) | scan flush and four-state reset check of a gate netlist (`GATE_NETLIST`, default the final one) |
| `make utilization`, `clock-tree`, `vt-mix` (with `-bad` runs) | layout reports on a database (`REPORT_ODB`, default the final one) |
| `make views`, `views-check`, `views-check-bad` | LEF, Liberty at SS and FF, netlist, SPEF and SDC of a final database (`VIEWS_ODB`, default the recovered one), and their check against the block's own timing |
| `python3 model/gen_cases.py` | regenerates the cases in tests/cases |
