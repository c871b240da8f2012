# obmc: OBMC blender of an AV1 decoder pipe

`obmc` applies AV1 overlapped motion compensation (the above pass, then the
left pass) to every block that the bitstream marks for it, between the inter
predictor and reconstruction of one decoder pipe. It keeps the neighbors' mode
info itself, fetches their reference samples over an AXI4 read master into a
four-bank cache, filters them with a separable eight-tap interpolator and
blends them into the held prediction. It is hardened as one flat ASAP7 macro
at 1.125 GHz with nine SRAMs. Both pipes of the decoder use the same macro.

Layout: not yet drawn.

## Targets

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup and hold in every mode | 889 ps | open | |
| Sustained 64x64 unit, both passes | 2,400 cycles | open | |
| Window read to blended write | 16 cycles | 13 by design | |
| Tag lookup and hit decision | 1 cycle | 1 by design | |
| SLVT cells after recovery | at most 32% | open | |
| RVT cells after recovery | at least 35% | open | |
| Static IR drop per rail | 2% | open | |

## Status

Nothing is signed off yet. The open items are listed in `signoff/pending`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review |
| `rtl/` | SystemVerilog of the block, one module per file |
| `tb/` | self-checking top-level testbench and simulation models of kit cells |
| `model/` | bit-exact reference model and the case generator |
| `tests/` | generated cases, unit tests |
| `murphi/` | models of the reference cache protocol and pipeline |
| `constraints/` | SDC by mode |
| `flow/` | synthesis, floorplan, power grid, scan and placement scripts |
| `signoff/` | sign-off configuration, locked limits and open items |
| `runs/` | run table and run records |

## Tools

The project needs the machine's `signoff` command, which is its sign-off,
with OpenROAD, Yosys (with `read_slang`), Verilator, Icarus Verilog and
KLayout, and the ASAP7 platform of the OpenROAD flow scripts. `make model`
also needs `rumur`.

## Commands

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, design and bench checks, the flow through global placement, the early sign-off and the floorplan check |
| `make model` | the Murphi models |
| `make bench-lanes` | short bench runs at `LANES` = 2 and 8 |
