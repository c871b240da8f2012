# obmc: OBMC blender of an AV1 decoder pipe

`obmc` applies AV1 overlapped motion compensation (the above pass, then the
left pass) to every block that the bitstream marks for it, between the inter
predictor and reconstruction of one decoder pipe. It keeps the neighbors' mode
info itself, fetches their reference samples over an AXI4 read master into a
four-bank cache, filters them with a separable eight-tap interpolator at four
lanes, and blends them into the held prediction. It is hardened as one flat
ASAP7 macro at 1.125 GHz with nine SRAMs. Both pipes of the decoder use the
same macro.

<img src="runs/019/routed.png" width="640" alt="routed obmc, M2 to M7: SRAM columns along the north edge, M7 power straps">

Routed block (run 019, M2 to M7 drawn): 421.8 x 106.9 um core, 65%
utilization, SRAM columns along the north edge, the register slave and
scanner at the west end, the buffer SRAMs at the east end. The placement
picture is runs/placed.png.

## Targets

Figures are from run 019: `make signoff SIGNOFF_FLAGS=--record` from
synthesis in a clean clone at commit 07cd05b, stopped at GDS and started
again at commit 3010733 after a mend of the timing ECO, with the stages up
to detailed route kept by their content stamps (runs/019-closure.rst). The
files under rtl/ are those of main. `obmc` is the closed block, and
`obmc_eco` the same layout after the leakage-recovery ECO. runs/signoff.csv
holds the figures that both levels recorded. Both levels are signed off.

| Target | Limit | `obmc` | `obmc_eco` |
|---|---|---|---|
| Sustained 64x64 unit, both passes | 2,400 cycles | 2,237.5 | same RTL |
| Lone 64x64 unit (reported, no limit) | | 2,517 cycles | same RTL |
| Window read to blended write | 16 cycles | 13 edges at `LANES` 2, 4 and 8, for every emitting step, refresh steps of references down to 1:16 and references of 16,384 samples included (`make pipeline-check`) | same RTL |
| Tag lookup and hit decision | 1 cycle | every answer in the next cycle, against a shadow tag table (`make pipeline-check`) | same RTL |
| Setup, func, after routing | 0 ps | +3.1 ps at SS, +114.2 at TT, +169.3 at FF; TNS 0 | +3.4 ps at SS, +102.1 at TT, +154.9 at FF; TNS 0 |
| Hold, func, after routing | 0 ps | +7.0 ps at SS, +9.5 at TT, +4.3 at FF | +17.9 ps at SS, +10.4 at TT, +4.3 at FF |
| Setup and hold, shift, after routing | 0 ps | setup +621.9 ps at SS, +717.6 at TT, +767.7 at FF; hold as in func | setup as `obmc`; hold as in func |
| `rst_n` bound | 889 ps | +19.6 ps at SS | +11.7 ps at SS |
| Clock pin slew at TT | 60 ps | 39.3 ps | 39.3 ps |
| clk skew and mean arrival (sign-off) | reported | 85.0 ps; 350.1 / 262.0 / 212.4 ps at SS / TT / FF | same tree |
| Port register spread at SS | 44.45 ps | 34.0 ps | same tree |
| Slew and capacitance | Liberty and SDC | worst slew 304.5 / 303.4 / 319.5 ps at SS / TT / FF against 320; capacitance 17.2 / 18.1 / 19.3 fF against 23.04 | worst slew 317.3 / 302.2 / 318.1 ps; capacitance as `obmc` |
| Router markers, DRC, LVS | 0, no class beyond a stock block's | 0, pass, pass | 0, pass, pass |
| Power on the workload at TT (reported) | | 75.92 mW (clock 12.30, leakage 1.44) | 75.10 mW (leakage 1.27) |
| Static IR drop, worst rail | 2% | 1.10% (7.73 mV) | 1.09% (7.66 mV) |
| Utilization (specification's definition) | 70% | 64.73% (`make utilization`) | same placement |
| SLVT cells | at most 32% after recovery | 16.82% (closure spends it freely) | 2.17% (`make recover`) |
| RVT cells | at least 35% after recovery | 71.87% | 82.59% |
| Standard-cell leakage at SS / TT | reported | 1.849 / 0.246 mW | 0.939 / 0.093 mW (-49.2%, -62.0%) (`make recover`) |
| SRAM clock lead on its drivers at SS | 20 to 60 ps (specification) | 24.7 to 53.7 ps on all nine SRAMs (`make clock-tree`, global-route parasitics) | same clock tree |
| Mutants | 26 of 30, 14 of 20 | 28 of 30 (93.3%), 18 of 20 control (90%) | the same |
| Coverage | 90% lines and branches | 99.38%, 98.96% | the same |

## Status

The RTL holds every position in a reference in 14 bits of row and 9 bits of
line column, so references up to 16,384 samples wide or high read the right
lines, and a reset of the register slave alone can no longer give a frame a
set that software did not offer. The layout of that RTL from run 019 is
**signed off** at both levels, and every project script passed inside the
same `make signoff`:

* `SIGNOFF PASS obmc: 28 passed; not applicable: frozen, antenna, rebuilt,
  levels, faults, record`
* `SIGNOFF PASS obmc_eco: 30 passed; not applicable: antenna, levels,
  faults, record`, with 2.17% SLVT and 82.59% RVT after recovery.

Some margins are thin. Setup at SS holds by +3.1 ps (`obmc`) and +3.4 ps
(`obmc_eco`), and hold at FF by +4.3 ps at both levels. The worst slew is
319.5 ps at FF on `obmc` and 317.3 ps at SS on `obmc_eco`, against 320 ps.
Electrical repair keeps a 15% margin on global-route parasitics, but the
worst pins are not the clock gates' scan-enable pins that failed in run 018,
and this margin is not enough at FF. signoff/pending is empty.

Runs 017 and 018 are of earlier states (runs/017-closure.rst,
runs/018-closure.rst), and their figures no longer describe the design. No
ECO or metal-change script of either layout lies outside the flow, because
every fix went into the flow's own stages.

What changed in run 019:

* Electrical repair keeps a 15% slew margin at the clock tree and at global
  route (commit d0bc534). Run 018 had failed sign-off on slew at 32 to 65
  clock-gate `SE` pins, worst 351.0 ps at FF.
* The timing ECO reads hold at SS, TT and FF. Its first pass in run 019 had
  swapped a register to SLVT that starts a scan hop to a later clock, and
  broke hold at SS by 4.6 ps, which the ECO did not see at FF (commit
  3010733).
* `make unit-front-regs-reset-delay` runs the slave reset test with each
  synchronizer of the slave delayed up to its SDC bound, and fails with a
  hold of two or three cycles after a capture instead of four.

What changed in run 018:

* References over 8,192 samples (runs/018-closure.rst). Rows and line columns
  from sample 8,192 on wrapped around, so such windows read the wrong lines.
  The lookup key is now 28 bits and the tags 22, with the one-cycle lookup,
  the 13-edge window latency and 2,237.5 cycles a unit kept. The `wide` and
  `tall` cases fail on the old RTL and pass on the new one at `LANES` 2, 4
  and 8.
* Slave reset against the configuration copy. The core holds its request
  four `clk` cycles after a capture and keeps the capture only if the
  acknowledge stayed up, and a halted core gives no acknowledge, so
  `CFG_READY` read while `STATUS.halted` is 1 tells software whether its
  offer is pending. `make unit-front-regs-reset` resets the slave in each of
  24 `hclk` cycles and 16 `clk` phases of a copy, halted and not, and misses
  406 of 1,395 trials on the old RTL and none on the new one.
* The timing ECO swaps the cells of every path below a 3 ps setup margin, so
  sign-off read +6.7 ps at SS where run 017 read +0.02 ps.
* The interface's core-reset procedure now reads `CFG_READY` while `rst_n`
  is still low, and the documents give bounds a test can hold for status
  latency, reset release and the sustained figure's window.

RTL freeze stands at commit 6c9d20c with the changes that reports called
for: the tag array in eight groups (commit dbe21c8), the group lookup and
three timing fixes of run 014's sign-off paths (commit 1ede8e4), the
8-lane walk (commit 95c5eeb), refresh steps (commit aade023), the slave-reset
hold (commit bd53d27) and the wider reference positions (commit ddbf443). The
planned size of about 50,000 cells was low: the block as specified needs
about 95,000 at four lanes, and fewer lanes cannot meet the throughput target
(doc/specification.rst, Cell count). `LANES` = 8 works but is slower than 4
(2,749.5 cycles a unit). Release 1.0 (doc/release_notes.rst) is the earlier
state at commit e54ebce.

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
| `make signoff` | the whole flow to GDS, the leakage recovery and the views, the whole sign-off run of both levels and, beside them, the project's own checks (outside CI; in run 019, 2,311 s from synthesis to placement and 6,967 s from the clock tree to GDS on 8 threads, with a CI run beside it for part of the time, and 7,161 s from GDS for the recovery, the views, both sign-off runs and the scripts; `SIGNOFF_FLAGS=--record` writes runs/signoff.csv, and `--release` applies the release bars and compares with that record, never both in one run) |
| `make ci` | the test command: the flow through detailed placement, the early sign-off and the floorplan check, and beside them the lock, design, bench, coverage and mutant checks, `bench-large-reference`, `unit-front-regs`, `unit-front-regs-reset` and `unit-front-regs-reset-delay`; every step runs and the last line counts them (commit c433cfe in a clean clone with an empty HOME: 9 passed, 2,481 s on an otherwise idle machine, most of it the global placement of the flow side; this is over the aim of about 20 minutes) |
| `make eco` | the timing ECO on the routed database: cells of every path below a 3 ps setup margin, slew drivers, hold captures and clock buffers of hold misses swapped to another Vt of the same layout on extracted parasitics, applied to the routed database in a session of its own; hold is read at SS, TT and FF; no wire changes (run 019: 104 cells of paths below the margin, one taken back for hold, and one slew driver, no clock buffer) |
| `make recover`, `recover-gds` | the leakage-recovery ECO on the closed database, which writes the level `obmc_eco`, and its GDS |
| `make vt-mix-recovered` (with `-bad`), `scan-shift-recovered` | Vt limits and scan flush of the recovered database |
| `make model` | the Murphi models, with the configurations that must fail |
| `make bench` | the twelve bench runs outside sign-off |
| `make bench-lanes` | short bench runs at `LANES` = 2 and 8 |
| `make bench-large-reference` | the `wide` and `tall` cases (references of 16,384 samples against 8,192-sample frames) at `LANES` = 2, 4 and 8 |
| `make unit-refcache`, `unit-refcache-mutant`, `unit-sequencer`, `unit-datapath`, `unit-front`, `unit-predbuf` | unit tests (`unit-front` includes `unit-front-regs-reset`, a slave reset in every cycle and at 16 `clk` phases of a configuration copy, halted and not, and `unit-front-regs-reset-delay`, the same with each synchronizer of the slave delayed up to its SDC bound) |
| `make pipeline-check`, `pipeline-check-bad` | window latency and lookup checker at `LANES` = 2, 4 and 8, and its faulty copies |
| `make scan-shift`, `xcheck` (with `-bad` runs) | scan flush and four-state reset check of a gate netlist (`GATE_NETLIST`, default the final one) |
| `make utilization`, `clock-tree`, `vt-mix` (with `-bad` runs) | layout reports on a database (`REPORT_ODB`, default the final one) |
| `make views`, `views-release`, `views-check`, `views-check-bad` | LEF, Liberty at SS and FF, netlist, SPEF and SDC of a final database (`VIEWS_ODB`, default the recovered one), the copy of LEF and Liberty into views/, and their check against the block's own timing |
| `python3 model/gen_cases.py` | regenerates the cases in tests/cases |
