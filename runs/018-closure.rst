Run 018: 14-bit rows, 9-bit line columns and the slave-reset hold, from synthesis to sign-off
============================================================================================

Run 018 builds the RTL with two mends from synthesis. Positions in a reference
are now held in 14 bits of row and 9 bits of line column, so references up to
16,384 samples wide or high read the right lines (commit ddbf443). The core
keeps a configuration capture only once the acknowledge has stayed up for four
cycles after it, and a halted core gives no acknowledge (commit bd53d27). The
flow is that of run 017 with one change: the timing ECO swaps the cells of
every path below a setup margin of 3 ps, not only those of failing paths
(commit 72e210d).

The clone was taken at commit c2b74e2, which holds the slave-reset mend and the
ECO margin, and the reference-position RTL was applied to it as the patch that
became commit ddbf443 (the files under rtl/ are byte for byte those of main at
6f52c1a). ``make gds`` ran from an empty build folder. The clone was then reset
to 6f52c1a, every stage kept its content stamp, and ``make signoff
SIGNOFF_FLAGS=--record`` ran there.

Global route
------------

Synthesis gave 99,506 cells (98,036 in run 017). The 512 more tag-key flops
and the wider key, fill and address registers account for most of the
difference. After the tree the worst setup at SS was -79.3 ps, from a
register of the strip walk on a gated leaf into the enable of the walk's issue
gate. Global route before repair read -47.2 ps, TNS -3,235.2 ps (run 017:
-79.8 ps, -7,244.4 ps), and after repair -22.5 ps, TNS -379.0 ps (run 017:
-35.7 ps, -1,004.8 ps), with no overflow. The widened key registers did not
make the lookup worse at this stage. 5,755 hold buffers went in at the tree
stage and 421 at global route. Five of the nine SRAM clocks were moved to
another tap (runs/018/groute.txt, groute.congestion.png).

The port registers of clk spread to 43.5 ps from the mean at SS on
global-route parasitics, against sign-off's bar of 44.45 ps, at
``u_refcache.g_skid[0].data[8]`` (the AXI read data skid). The extracted
layout read 38.6 ps at the ECO.

Detailed route and ECO
----------------------

Detailed route ended with 0 violations in 2,455 s, with the CI run and a bench
build sharing the machine. On extracted parasitics setup was -24.4 ps at SS
(TNS -242.6 ps; run 017: -49.1 ps). With the new margin the timing ECO swapped
152 cells to SLVT in one round, none taken back for hold, and 20 drivers of
slew misses, and its own timing read setup +6.7 ps at SS and hold +3.8 ps at
FF (runs/018/eco.txt). Run 017's ECO had swapped 405 cells and stopped at
0.0 ps.

Sign-off
--------

``obmc``::

  SIGNOFF FAIL obmc (not signed off): 27 passed; failed: electrical; not
  applicable: frozen, antenna, rebuilt, levels, faults, record

Every other check passed. ``obmc_eco``::

  SIGNOFF FAIL obmc_eco (not signed off): 29 passed; failed: electrical; not
  applicable: antenna, levels, faults, record

It fails on the same pins. Both levels recorded their figures in
runs/signoff.csv. ``make signoff`` ended with exit 1 on both verdicts and on
the gate-level scripts below, at about 16:26 after a start at 14:26.

.. list-table::
   :header-rows: 1

   * - Figure
     - 017 ``obmc``
     - 018 ``obmc``
     - 018 ``obmc_eco``
   * - setup, func, SS / TT / FF (ps)
     - +0.02 / +117.7 / +173.3
     - +6.7 / +124.4 / +173.9
     - +4.4 / +105.2 / +159.3
   * - hold, func, SS / TT / FF (ps)
     - +7.4 / +3.9 / +0.8
     - +20.3 / +11.6 / +3.8
     - +20.3 / +11.6 / +3.8
   * - setup, shift, SS (ps)
     - +610.5
     - +605.7
     - +605.7
   * - ``rst_n`` bound at SS (ps)
     - +21.6
     - +33.8
     - +25.9
   * - clk skew, mean arrival at SS (sign-off, ps)
     - 73.7, 347.8
     - 93.2, 336.7
     - same tree
   * - clock pin slew at TT (ps)
     - 41.7
     - 40.2
     - 40.2
   * - port register spread, clk at SS (ps)
     - 30.9
     - 38.6
     - same tree
   * - slew over the limit (pins at SS / TT / FF)
     - 0
     - 32 / 38 / 65
     - 32 / 38 / 65
   * - placed cells
     - 112,239
     - 113,843
     - same placement
   * - router markers, DRC, LVS
     - 0, pass, pass
     - 0, pass, pass
     - 0, pass, pass
   * - IR drop, worst rail
     - 0.94% (6.61 mV)
     - 1.09% (7.65 mV)
     - 1.08% (7.57 mV)
   * - power at TT (mW)
     - 75.77 (clock 12.21, leakage 1.44)
     - 75.91 (clock 12.30, leakage 1.45)
     - 75.06 (clock 12.30, leakage 1.26)
   * - SLVT / LVT / RVT
     - 17.22 / 11.17 / 71.61%
     - 16.89 / 11.29 / 71.82%
     - 1.87 / 15.17 / 82.95%
   * - mutants, control mutants
     - 28 of 30, 18 of 20
     - 28 of 30, 18 of 20
     - the same
   * - coverage, lines and branches
     - 99.51%, 99.13%
     - 99.38%, 98.96%
     - the same

The worst setup path at SS now runs from the set copies (``lk_set``) into the
allocation registers of the tag groups, +6.7 ps (runs/018/signoff.worst_paths.txt).
The recovery swapped 22,378 cells and took standard-cell leakage from 1.855
to 0.926 mW at SS (-50.1%) and from 0.247 to 0.091 mW at TT (-63.0%), with
its own setup at SS at +5.0 ps after the swaps (runs/018/recover.txt).

Project scripts
---------------

Beside the sign-off runs, ``make signoff`` ran the project's scripts on run
018's databases. ``pipeline-check`` (15 runs, the ``wide`` and ``tall`` cases
among them, 13 edges at every ``LANES`` value), ``pipeline-check-bad``,
``utilization`` (64.70% against 70%), ``clock-tree`` (SRAM leads 32.1 to
52.3 ps at SS, runs/018/clock_tree.txt), ``vt-mix``, ``vt-mix-recovered``
and ``views-check``, each with its ``-bad`` run, passed.

``scan-shift``, ``xcheck``, their ``-bad`` runs and ``scan-shift-recovered``
stopped before simulating::

  gate netlist: cells without a simulation model: ICGx2_ASAP7_75t_SL

With the new margin the timing ECO swapped two clock gates to SLVT
(runs/018/eco.txt), and the gate-level build had a model only of the R
flavour. The flavours share function and pins, so the gate-level build now
makes the L and SL models by renaming the kit's R model (commit 5b6343c).
Run again with that commit on run 018's netlists, outside ``make signoff``:

.. list-table::
   :header-rows: 1

   * - Script
     - Netlist
     - Result
   * - ``scan-shift``
     - closed
     - SCAN SHIFT PASS: 16 chains, 19800 flops, 2810 shifts
   * - ``scan-shift-bad``
     - closed, damaged
     - SCAN SHIFT FAIL: 3 of 16 chains, as it must
   * - ``xcheck``
     - closed
     - XCHECK PASS: control outputs known at 448 clk and 159 hclk edges after release, 28 reads
   * - ``xcheck-bad``
     - closed, damaged
     - XCHECK FAIL: 2700 unknown control outputs, as it must
   * - ``scan-shift-recovered``
     - recovered
     - SCAN SHIFT PASS: 16 chains, 19800 flops, 2810 shifts

What failed
-----------

Sign-off found slew over the 320 ps limit on the ``SE`` pins of clock gates
in every mode and corner, 32 pins at SS, 38 at TT and 65 at FF::

  fail slew/func/SS: 32 pins over; worst u_sequencer.u_pair.g_slot[0].u_slot_gate.u_icg_27/SE 0.3301 ns (at most 0.32)
  fail slew/func/FF: 65 pins over; worst u_sequencer.u_pair.g_slot[0].u_slot_gate.u_icg_27/SE 0.351 ns (at most 0.32)

All of them hang on three nets of the scan-enable tree that feed the clock
gates' test enables, with fanouts of 89, 61 and 36. Their drivers
(``wire11471`` and ``load_slew11470``, BUFx24, and ``load_slew11456``,
BUFx16f) were put in by electrical repair and are already SLVT, so the timing
ECO, which only swaps Vt, could not mend them. Electrical repair put those
buffers in on estimated parasitics, and with the routed wires the far pins
ended 3% over the limit at SS and 10% at FF. Run 017 passed electrical with
the same repair.

The recovery stage's own report showed the same misses on the closed database
(``max_slew -10.1 (32)`` at SS), and the ECO stage prints no count of the slew
misses it leaves, so no stage of the flow stopped on them.

The fix is in the flow (commit d0bc534): electrical repair at the clock tree
and at global route keeps a 15% slew margin, enough for the 10% seen at FF.
It has not been run. signoff/pending lists the item until a run shows it
closed.

What is open or unchecked
-------------------------

* The layout is not signed off (electrical, above).
* The slave-reset hold rests on the 889 ps bound of the acknowledge's
  crossing and on the reasoning in the specification (Clocks, resets and
  test). A hold of three cycles instead of four also passes the zero-delay
  unit test, which cannot see that margin. (This record first said two
  cycles. A hold of two cycles fails the zero-delay test with 13 misses.
  Both shorter holds fail ``make unit-front-regs-reset-delay``, which came
  after this run.)
* A capture that the core discards stays in the configuration registers until
  the next copy. The blocks of the frame wait for ``copy_done``, but the AXI
  address pipeline reads ``cfg_base`` directly. This is safe only while no
  fill of the previous frame waits to send its AR at the frame marker, as
  every copy already assumes. That was read in the sequencer, not proven.
* The report of the reference fault said the old RTL read line column 0 of
  the next row after line column 255. A one-block copy of its layout read line
  column 0 of the same row (``0x1000000000``). Both are wrong lines, and the
  ``wide`` case fails on the old RTL either way.
* ``make clock-tree`` reads global-route parasitics, as before.

Stage times on 8 threads (build/flow/times.txt and build/flow/route/times.txt):
placement side 2,144 s and clock tree to GDS 7,292 s, about 2.6 hours, with a
CI run, bench builds and unit tests sharing the machine for most of it.
