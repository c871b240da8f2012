# obmc: OBMC blender of an AV1 decoder pipe

`obmc` applies AV1 overlapped motion compensation (the above pass, then the
left pass) to every block that the bitstream marks for it, between the inter
predictor and reconstruction of one decoder pipe. It keeps the neighbors' mode
info itself, fetches their reference samples over an AXI4 read master into a
four-bank cache, filters them with a separable eight-tap interpolator at four
lanes, and blends them into the held prediction. It is hardened as one flat
ASAP7 macro at 1.125 GHz with nine SRAMs. Both pipes of the decoder use the
same macro.

<img src="runs/017/routed.png" width="640" alt="routed obmc, M2 to M7: SRAM columns along the north edge, M7 power straps">

Routed block (run 017, M2 to M7 drawn): 421.8 x 106.9 um core, 64%
utilization, SRAM columns along the north edge, the register slave and
scanner at the west end, the buffer SRAMs at the east end. The placement
picture is runs/placed.png.

## Targets

Figures are from run 017: `make signoff SIGNOFF_FLAGS=--record` in a clean
checkout, built from synthesis at commit 7ad67be with the route stage run
again at commit 01cf62b, and signed off at 01cf62b (runs/017-closure.rst).
runs/signoff.csv holds the figures that this run recorded for both levels.
`obmc` is the closed block, and `obmc_eco` the same layout after the
leakage-recovery ECO.

| Target | Limit | `obmc` | `obmc_eco` |
|---|---|---|---|
| Sustained 64x64 unit, both passes | 2,400 cycles | 2,237.5 | same RTL |
| Lone 64x64 unit (reported, no limit) | | 2,517 cycles | same RTL |
| Window read to blended write | 16 cycles | 13 edges at `LANES` 2, 4 and 8, for every emitting step, refresh steps of references down to 1:16 included (`make pipeline-check`) | same RTL |
| Tag lookup and hit decision | 1 cycle | every answer in the next cycle, against a shadow tag table (`make pipeline-check`) | same RTL |
| Setup, func, after routing | 0 ps | +0.02 ps at SS, +117.7 at TT, +173.3 at FF; TNS 0 | +0.37 ps at SS, +117.5 at TT, +173.2 at FF; TNS 0 |
| Hold, func, after routing | 0 ps | +7.4 ps at SS, +3.9 at TT, +0.8 at FF | the same |
| Setup and hold, shift, after routing | 0 ps | setup +610.5 ps at SS, +711.7 at TT, +765.1 at FF; hold as in func | the same |
| `rst_n` bound | 889 ps | +21.6 ps at SS | +13.7 ps at SS |
| Clock pin slew at TT | 60 ps | 41.7 ps | 41.7 ps |
| clk skew and mean arrival (sign-off) | reported | 73.7 ps; 347.8 / 261.0 / 212.3 ps at SS / TT / FF | same tree |
| Slew, capacitance, fanout, port buffers, port register spread | Liberty and SDC, 44.45 ps | pass (spread 30.9 ps at SS) | pass |
| Router markers, DRC, LVS | 0, no class beyond a stock block's | 0, pass, pass | 0, pass, pass |
| Power on the workload at TT (reported) | | 75.77 mW (clock 12.21, leakage 1.44) | 74.98 mW (leakage 1.28) |
| Static IR drop per rail | 2% | 0.88% VDD (6.19 mV), 0.94% VSS (6.61 mV) | 0.88% VDD, 0.94% VSS (6.55 mV) |
| Utilization (specification's definition) | 70% | 63.94% (`make utilization`) | same placement |
| SLVT cells | at most 32% after recovery | 17.22% (closure spends it freely) | 3.45% (`make vt-mix-recovered`) |
| RVT cells | at least 35% after recovery | 71.61% | 81.83% |
| Standard-cell leakage at SS / TT | reported | 1.816 / 0.242 mW | 1.003 / 0.106 mW (-44.8%, -56.1%) (`make recover`) |
| SRAM clock lead on its drivers at SS | 20 to 60 ps (specification) | 27.3 to 42.3 ps on all nine SRAMs (`make clock-tree`, global-route parasitics) | same clock tree |
| Mutants | 26 of 30, 14 of 20 | 28 of 30 (93.3%), 18 of 20 control (90%) | the same |
| Coverage | 90% lines and branches | 99.51%, 99.13% | the same |

## Status

The design is signed off. One `make signoff` from a clean checkout gave
"SIGNOFF PASS obmc: 28 passed" and "SIGNOFF PASS obmc_eco: 30 passed", and
every script of the project passed beside them, each `-bad` run failing as
it must (run 017). signoff/pending is empty. The recovered level meets the Vt
mix with 3.45% SLVT and 81.83% RVT. The views in views/ come from that run's
recovered database and pass their own check. The outline stays: die 424.152
x 109.080 um (46,266 um2), core 421.848 x 106.920 um (45,104 um2).

What changed in run 017:

* Refresh steps (runs/017-refresh.rst). An output row whose vertical window
  needs no new reference row reads the newest row again, so every emitting
  step is written 13 edges after its own read. References 4 to 16 times
  smaller than the frame, which missed the 16-cycle limit by up to 11
  cycles, now meet it. Unscaled throughput is unchanged.
* SRAM clock taps are chosen again after a first global route, in a session
  of its own, so all nine SRAM clocks lead their drivers by 27 to 42 ps at
  SS (three were at 2.2, -7.4 and -17.3 ps in run 016).
* The route stage puts the reset synchronizer's first stage beside the
  `rst_n` port buffer, because placement had left it 42 um away and the
  bound missed by 31.9 ps at global route.

What is thin: setup at SS holds by +0.02 ps on the closed block, on the path
from the strip walk's issue decision into the lookup key registers. The
timing ECO stops as soon as no path misses and keeps no margin of its own.
Release 1.0 (doc/release_notes.rst) is the earlier state at commit e54ebce.

RTL freeze stands at commit 6c9d20c with the changes that reports called
for: the tag array in eight groups (commit dbe21c8), the group lookup and
three timing fixes of run 014's sign-off paths (commit 1ede8e4), the
8-lane walk (commit 95c5eeb) and refresh steps (commit aade023, called for by
the failing upscaled case of `make pipeline-check`). The planned size of about 50,000 cells was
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
| `make signoff` | the whole flow to GDS, the leakage recovery and the views, the whole sign-off run of both levels and, beside them, the project's own checks (outside CI; from a clean checkout in run 017, about 2.0 hours of stages to GDS on 8 threads, then 4,283 s for the recovery, the views, both sign-off runs and the scripts; `SIGNOFF_FLAGS=--record` writes runs/signoff.csv, and `--release` applies the release bars and compares with that record, never both in one run) |
| `make ci` | the test command: the flow through detailed placement, the early sign-off and the floorplan check, and beside them the lock, design, bench, coverage and mutant checks, `bench-large-reference`, `unit-front-regs` and `unit-front-regs-reset`; every step runs and the last line counts them (CI_TIME) |
| `make eco` | the timing ECO on the routed database: cells of failing paths, slew drivers, hold captures and clock buffers of hold misses swapped to another Vt of the same layout on extracted parasitics, applied to the routed database in a session of its own; no wire changes (run 017: 405 cells of failing paths and 12 slew drivers, no clock buffer) |
| `make recover`, `recover-gds` | the leakage-recovery ECO on the closed database, which writes the level `obmc_eco`, and its GDS |
| `make vt-mix-recovered` (with `-bad`), `scan-shift-recovered` | Vt limits and scan flush of the recovered database |
| `make model` | the Murphi models, with the configurations that must fail |
| `make bench` | the twelve bench runs outside sign-off |
| `make bench-lanes` | short bench runs at `LANES` = 2 and 8 |
| `make bench-large-reference` | the `wide` and `tall` cases (references of 16,384 samples against 8,192-sample frames) at `LANES` = 2, 4 and 8 |
| `make unit-refcache`, `unit-refcache-mutant`, `unit-sequencer`, `unit-datapath`, `unit-front`, `unit-predbuf` | unit tests (`unit-front` includes `unit-front-regs-reset`, a slave reset in every cycle and at 16 `clk` phases of a configuration copy, halted and not) |
| `make pipeline-check`, `pipeline-check-bad` | window latency and lookup checker at `LANES` = 2, 4 and 8, and its faulty copies |
| `make scan-shift`, `xcheck` (with `-bad` runs) | scan flush and four-state reset check of a gate netlist (`GATE_NETLIST`, default the final one) |
| `make utilization`, `clock-tree`, `vt-mix` (with `-bad` runs) | layout reports on a database (`REPORT_ODB`, default the final one) |
| `make views`, `views-release`, `views-check`, `views-check-bad` | LEF, Liberty at SS and FF, netlist, SPEF and SDC of a final database (`VIEWS_ODB`, default the recovered one), the copy of LEF and Liberty into views/, and their check against the block's own timing |
| `python3 model/gen_cases.py` | regenerates the cases in tests/cases |
