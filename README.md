# obmc: OBMC blender of an AV1 decoder pipe

`obmc` applies AV1 overlapped motion compensation (the above pass, then the
left pass) to every block that the bitstream marks for it, between the inter
predictor and reconstruction of one decoder pipe. It keeps the neighbors' mode
info itself, fetches their reference samples over an AXI4 read master into a
four-bank cache, filters them with a separable eight-tap interpolator at four
lanes, and blends them into the held prediction. It is hardened as one flat
ASAP7 macro at 1.125 GHz with nine SRAMs. Both pipes of the decoder use the
same macro.

<img src="runs/018/routed.png" width="640" alt="routed obmc, M2 to M7: SRAM columns along the north edge, M7 power straps">

Routed block (run 018, M2 to M7 drawn): 421.8 x 106.9 um core, 65%
utilization, SRAM columns along the north edge, the register slave and
scanner at the west end, the buffer SRAMs at the east end. The placement
picture is runs/placed.png.

## Targets

Figures are from run 018: `make gds` from synthesis in a clean clone whose
files under rtl/ are those of commit 6f52c1a, then `make signoff
SIGNOFF_FLAGS=--record` at commit 6f52c1a (runs/018-closure.rst). `obmc` is
the closed block, and `obmc_eco` the same layout after the leakage-recovery
ECO. runs/signoff.csv holds the figures that both levels recorded. The
layout is not signed off: sign-off fails on slew at the clock gates'
scan-enable pins (Status).

| Target | Limit | `obmc` | `obmc_eco` |
|---|---|---|---|
| Sustained 64x64 unit, both passes | 2,400 cycles | 2,237.5 | same RTL |
| Lone 64x64 unit (reported, no limit) | | 2,517 cycles | same RTL |
| Window read to blended write | 16 cycles | 13 edges at `LANES` 2, 4 and 8, for every emitting step, refresh steps of references down to 1:16 and references of 16,384 samples included (`make pipeline-check`) | same RTL |
| Tag lookup and hit decision | 1 cycle | every answer in the next cycle, against a shadow tag table (`make pipeline-check`) | same RTL |
| Setup, func, after routing | 0 ps | +6.7 ps at SS, +124.4 at TT, +173.9 at FF; TNS 0 | +4.4 ps at SS, +105.2 at TT, +159.3 at FF; TNS 0 |
| Hold, func, after routing | 0 ps | +20.3 ps at SS, +11.6 at TT, +3.8 at FF | the same |
| Setup and hold, shift, after routing | 0 ps | setup +605.7 ps at SS, +707.2 at TT, +761.3 at FF; hold as in func | the same |
| `rst_n` bound | 889 ps | +33.8 ps at SS | +25.9 ps at SS |
| Clock pin slew at TT | 60 ps | 40.2 ps | 40.2 ps |
| clk skew and mean arrival (sign-off) | reported | 93.2 ps; 336.7 / 253.9 / 207.8 ps at SS / TT / FF | same tree |
| Port register spread at SS | 44.45 ps | 38.6 ps | same tree |
| Slew and capacitance | Liberty and SDC | **fail**: slew over 320 ps on 32 pins at SS, 38 at TT and 65 at FF, worst 330.1 / 337.1 / 351.0 ps, all on three scan-enable nets of the clock gates; capacitance passes | **fail**: the same pins |
| Router markers, DRC, LVS | 0, no class beyond a stock block's | 0, pass, pass | 0, pass, pass |
| Power on the workload at TT (reported) | | 75.91 mW (clock 12.30, leakage 1.45) | 75.06 mW (leakage 1.26) |
| Static IR drop, worst rail | 2% | 1.09% (7.65 mV) | 1.08% (7.57 mV) |
| Utilization (specification's definition) | 70% | 64.70% (`make utilization`) | same placement |
| SLVT cells | at most 32% after recovery | 16.89% (closure spends it freely) | 1.87% (`make recover`) |
| RVT cells | at least 35% after recovery | 71.82% | 82.95% |
| Standard-cell leakage at SS / TT | reported | 1.855 / 0.247 mW | 0.926 / 0.091 mW (-50.1%, -63.0%) (`make recover`) |
| SRAM clock lead on its drivers at SS | 20 to 60 ps (specification) | 32.1 to 52.3 ps on all nine SRAMs (`make clock-tree`, global-route parasitics) | same clock tree |
| Mutants | 26 of 30, 14 of 20 | 28 of 30 (93.3%), 18 of 20 control (90%) | the same |
| Coverage | 90% lines and branches | 99.38%, 98.96% | the same |

## Status

The RTL now holds every position in a reference in 14 bits of row and 9 bits
of line column, so references up to 16,384 samples wide or high read the
right lines, and a reset of the register slave alone can no longer give a
frame a set that software did not offer. The new layout of that RTL (run 018)
is **not signed off**:

* `SIGNOFF FAIL obmc: 27 passed; failed: electrical`. Every other check
  passed, with setup +6.7 ps at SS and hold +3.8 ps at FF. The failure is
  slew on three scan-enable nets that drive the clock gates' `SE` pins
  (fanout 89, 61 and 36). Their drivers are already SLVT buffers (BUFx24
  and BUFx16f), so no Vt swap of the ECO can mend them. Electrical repair had
  buffered them on estimated parasitics, and the routed wires took the far
  pins over the limit. The flow now keeps a 15% slew margin in electrical
  repair from the clock tree on (commit d0bc534). That flow has not been
  run yet, and signoff/pending lists the item until it is.
* `SIGNOFF FAIL obmc_eco: 29 passed; failed: electrical`, on the same pins.
  The recovered level meets the Vt mix with 1.87% SLVT and 82.95% RVT.
* Inside `make signoff`, `scan-shift`, `xcheck`, their `-bad` runs and
  `scan-shift-recovered` stopped on two clock gates that the ECO had swapped
  to SLVT, for want of a model of that flavour. The gate-level build now
  makes the L and SL models from the kit's R model (commit 5b6343c). Run
  again with that commit on run 018's netlists, all five pass, and each
  `-bad` run fails as it must. Every other script passed inside the run.

Run 017, the last signed-off layout, is of the RTL before these mends
(commit 01cf62b, runs/017-closure.rst). Its figures no longer describe the
design. No ECO or metal-change script of run 017's layout lies outside the
flow, because every fix of that run went into the flow's own stages.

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
| `make signoff` | the whole flow to GDS, the leakage recovery and the views, the whole sign-off run of both levels and, beside them, the project's own checks (outside CI; in run 018, 2,144 s of placement stages and 7,292 s from the clock tree to GDS on 8 threads with other work sharing the machine; in run 017, 4,283 s from GDS for the recovery, the views, both sign-off runs and the scripts; `SIGNOFF_FLAGS=--record` writes runs/signoff.csv, and `--release` applies the release bars and compares with that record, never both in one run) |
| `make ci` | the test command: the flow through detailed placement, the early sign-off and the floorplan check, and beside them the lock, design, bench, coverage and mutant checks, `bench-large-reference`, `unit-front-regs`, `unit-front-regs-reset` and `unit-front-regs-reset-delay`; every step runs and the last line counts them (commit e0db408 in a clean clone with an empty HOME: 9 passed, 2,331 s, beside a layout run; about 20 minutes on an idle machine before the new steps, commit e7379ee) |
| `make eco` | the timing ECO on the routed database: cells of every path below a 3 ps setup margin, slew drivers, hold captures and clock buffers of hold misses swapped to another Vt of the same layout on extracted parasitics, applied to the routed database in a session of its own; no wire changes (run 018: 152 cells of paths below the margin and 20 slew drivers, no clock buffer) |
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
