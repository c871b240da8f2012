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

Figures are from run 016, round 016b: `make signoff SIGNOFF_FLAGS=--release`
at commit c72525b in the repository's build folder, whose stages matched
the checkout by content (runs/016-release.rst). runs/signoff.csv holds the
figures that round 016a recorded for both levels. The layout up
to detailed routing is run 015's (runs/015-closure.rst): the RTL of that run
and of this commit give the same netlist. `obmc` is the closed block, and
`obmc_eco` the same layout after the leakage-recovery ECO.

| Target | Limit | `obmc` | `obmc_eco` |
|---|---|---|---|
| Sustained 64x64 unit, both passes | 2,400 cycles | 2,237.5 | same RTL |
| Lone 64x64 unit (reported, no limit) | | 2,517 cycles | same RTL |
| Window read to blended write | 16 cycles | 13 edges at `LANES` 2, 4 and 8; reused windows of references down to half the frame's size 15 edges; of references 4 and 8 times smaller 17 edges where the check stops and up to 27 in a copy that does not stop, a listed miss (`make pipeline-check`) | same RTL |
| Tag lookup and hit decision | 1 cycle | every answer in the next cycle, against a shadow tag table (`make pipeline-check`) | same RTL |
| Setup, func, after routing | 0 ps | +9.5 ps at SS, +122.6 at TT, +167.1 at FF | +5.1 ps at SS, +112.0 at TT, +161.4 at FF |
| Hold, func, after routing | 0 ps | +12.4 ps at SS, +6.6 at TT, +0.04 at FF | +12.4 ps at SS, +6.6 at TT, +0.04 at FF |
| Setup and hold, shift, after routing | 0 ps | setup +595.0 ps at SS; hold as in func | setup +595.0 ps at SS; hold as in func |
| `rst_n` bound | 889 ps | met: every setup path at SS holds +9.5 ps or more (+124.1 ps at TT) | met (+122.1 ps at TT) |
| Clock pin slew at TT | 60 ps | 31.6 ps | 31.6 ps |
| Slew, capacitance, fanout, port buffers, port register spread | Liberty and SDC, 44.45 ps | pass | pass |
| Router markers, DRC, LVS | 0, no class beyond a stock block's | 0, pass, pass | 0, pass, pass |
| Power on the workload at TT (reported) | | 75.09 mW (clock 11.84, leakage 1.43) | 74.29 mW (leakage 1.27) |
| Static IR drop per rail | 2% | 0.93% VDD (6.52 mV), 0.91% VSS | 0.93% VDD (6.51 mV), 0.91% VSS |
| Utilization (specification's definition) | 70% | 63.80% (`make utilization`) | same placement |
| SLVT cells | at most 32% after recovery | 16.20% (closure spends it freely) | 2.38% (`make vt-mix-recovered`) |
| RVT cells | at least 35% after recovery | 72.78% | 82.83% |
| Standard-cell leakage at SS / TT | reported | 1.753 / 0.232 mW | 0.922 / 0.093 mW (-47.4%, -59.9%) (`make recover`) |
| SRAM clock lead on its drivers at SS | 20 to 60 ps (specification) | 21.2 to 42.8 ps on six SRAMs; 2.2, -7.4 and -17.3 ps on cache bank 0 and the two scanner SRAMs, a listed miss (`make clock-tree`) | same clock tree |
| Mutants | 26 of 30, 14 of 20 | 28 of 30 (93.3%), 18 of 20 control (90%) | the same |
| Coverage | 90% lines and branches | 99.51%, 99.13% | the same |

## Status

Both sign-off levels pass: the release run gave "SIGNOFF PASS obmc: 29 passed" and
"SIGNOFF PASS obmc_eco: 31 passed", with the release bars applied. The recovered level meets
the Vt mix with 2.38% SLVT and 82.83% RVT, and its standard-cell leakage is
47.4% lower at SS and 59.9% lower at TT than the closed block's. The views of
the release (views/, `[[rebuilt]]` in signoff/obmc_eco.toml) pass their own
check against the block's timing. The outline stays: die 424.152 x 109.080 um
(46,266 um2), core 421.848 x 106.920 um (45,104 um2).

The design is still not signed off as a whole, because `make signoff` also
runs the project's own scripts, and two of them fail on listed misses
(signoff/pending):

* `pipeline-check`: with references 4 and 8 times smaller than the frame,
  which the interface allows, rows that reuse one vertical window are written
  up to 27 edges after the read that completed it, against 16 (17 where the
  check stops, at every `LANES` value). No fix is designed yet. References
  down to half the frame's size, and unscaled ones, meet the limit (13 and
  15 edges).
* `clock-tree`: three SRAM clocks lead their drivers by 2.2, -7.4 and
  -17.3 ps at SS, against 20 to 60 ps. Timing is met with them. A trial that
  moves the taps after a first global route put all nine leads within 25.0
  to 54.3 ps at global route (runs/016-release.rst) and is the next change of
  the flow.

Every other script passes, with each `-bad` run failing as it must.

What changed in run 016: the timing ECO fixes hold misses that are left by
swapping the Vt of clock buffers on one side of the path (the three scan
hops of run 015c, -3.1 ps at FF, are met, and the worst hold at FF is now
+0.04 ps on a scanner SRAM input); `make signoff`
builds and signs off both levels; the walk at `LANES` = 8 no longer misses
its issue parity on reused windows (18 to 15 edges, and 2,749.5 cycles a unit
instead of 3,772.2), with the 4-lane netlist unchanged.

RTL freeze stands at commit 6c9d20c with the changes that reports called
for: the tag array in eight groups (commit dbe21c8), the group lookup and
three timing fixes of run 014's sign-off paths (commit 1ede8e4), and the
8-lane walk (commit 95c5eeb). The planned size of about 50,000 cells was
low: the block as specified needs about 95,000 at four lanes, and fewer lanes
cannot meet the throughput target (doc/specification.rst, Cell count).
`LANES` = 8 works but is slower than 4 (2,749.5 cycles a unit).

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review, integration notes, release notes |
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
| `views/` | the release's abstract and timing views, written by `make views-release` from the recovered database |

## Tools

The project needs the machine's `signoff` command, which is its sign-off,
with OpenROAD, Yosys (with `read_slang`), Verilator, Icarus Verilog and
KLayout, and the ASAP7 platform of the OpenROAD flow scripts. `make model`
also needs `rumur` (Debian package).

## Commands

| Command | What it does |
|---|---|
| `make signoff` | the whole flow to GDS, the leakage recovery and the views, the whole sign-off run of both levels and, beside them, the project's own checks (outside CI; the stage times of runs 015 and 016 add up to about 3.5 hours on 8 threads, the two sign-off runs about 50 minutes side by side, but no clean checkout was timed as one run; `SIGNOFF_FLAGS=--record` writes runs/signoff.csv, and `--release` applies the release bars and compares with that record, never both in one run) |
| `make ci` | the test command: lock, design, bench, coverage and mutant checks beside the flow through detailed placement, then the early sign-off and the floorplan check (1,728 s from a clean checkout of commit f5cb5e2 with an empty HOME, at low priority beside the release run; 1,404 s on commit 4d4cd76 with the machine otherwise idle) |
| `make eco` | the timing ECO on the routed database: cells of failing paths, slew drivers, hold captures and clock buffers of hold misses swapped to another Vt of the same layout on extracted parasitics, applied to the routed database in a session of its own; no wire changes (round 016b: 211 cells, two of them clock buffers for the three scan hops) |
| `make recover`, `recover-gds` | the leakage-recovery ECO on the closed database, which writes the level `obmc_eco`, and its GDS |
| `make vt-mix-recovered` (with `-bad`), `scan-shift-recovered` | Vt limits and scan flush of the recovered database |
| `make model` | the Murphi models, with the configurations that must fail |
| `make bench` | the twelve bench runs outside sign-off |
| `make bench-lanes` | short bench runs at `LANES` = 2 and 8 |
| `make unit-refcache`, `unit-refcache-mutant`, `unit-sequencer`, `unit-datapath`, `unit-front`, `unit-predbuf` | unit tests |
| `make pipeline-check`, `pipeline-check-bad` | window latency and lookup checker at `LANES` = 2, 4 and 8, and its faulty copies |
| `make scan-shift`, `xcheck` (with `-bad` runs) | scan flush and four-state reset check of a gate netlist (`GATE_NETLIST`, default the final one) |
| `make utilization`, `clock-tree`, `vt-mix` (with `-bad` runs) | layout reports on a database (`REPORT_ODB`, default the final one) |
| `make views`, `views-release`, `views-check`, `views-check-bad` | LEF, Liberty at SS and FF, netlist, SPEF and SDC of a final database (`VIEWS_ODB`, default the recovered one), the copy of LEF and Liberty into views/, and their check against the block's own timing |
| `python3 model/gen_cases.py` | regenerates the cases in tests/cases |
