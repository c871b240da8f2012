Closure run: tag groups, gate copies, resistance-aware global route
====================================================================

``make route`` and then the rest of the flow in the repository's own build
folder, 8 threads, from synthesis of the RTL of commit dbe21c8 (tag array in
eight groups with their own reset and allocation copies, ``lk_probe``
removed). The flow changed during the run, and each change restarted only the
stage that it touched:

* 6a98e0e to 827866d, before the clock tree: ``scan_en`` cut from placement
  on and timed in mode shift; the stacked scanner SRAMs 2.16 um apart; chains
  end on the ungated register nearest their ``scan_out`` pin; the scan enable
  tree repaired in mode shift in a session of its own with a 300 ps margin.
* b3a2768, the clock tree of ``runs/014-clock-trials.rst`` (trial t5): a copy
  of each clock gate per cluster of its registers, no wire repair on the tree,
  electrical repair of the gate enables before the tree.
* 0bd59d6, found at global route: the crossing bounds reach the registers
  behind every gate copy.
* global route with resistance-aware layer assignment (trial below).

Where only the settings of a later stage changed, the stamps of the earlier
stages were written again by hand so that make kept their databases
(synthesis, floorplan, placement and the clock tree were not run again for a
change that did not reach them). A clean checkout runs every stage.

Placement
---------

Global placement took 1,563 s (timing-driven, density 0.62). With ``scan_en``
cut, setup repair at placement reached -36.2 ps (run 013: -953.5 ps, all on
scan enable paths). The scan enable tree, repaired for slew alone, was 13
buffers deep and missed the shift period by 936.3 ps at SS; repaired in mode
shift it reached +303.0 ps. A first try in the placement session itself
found no violation, because a second ``read_sdc`` keeps the first mode's
false path. 59% utilization, 100,632 cells after detailed placement. The scan
chains end on ungated registers of the refcache's fill table and skid,
near the scan pins (``u_refcache.fill_received``, ``fill_outstanding``,
``skid_valid``), no longer on tag keys.

Clock tree
----------

The gate copies added 1,987 gates to the 494 of synthesis. Every enable then
drove all the copies of its gate, and the first setup repair stood still at
-516.4 ps on a gate enable net (one AND3x1 on 24 copies, 717 ps of slew); with
electrical repair of those nets ahead of the tree (333 buffers on 126 nets)
it started from -246.4 ps.

.. list-table::
   :header-rows: 1

   * - clk at the clock tree stage
     - Run 013
     - Run 014, tree built
     - Run 014, after repair
   * - mean insertion SS / FF (ps)
     - 461.3 / 286.9
     - 424.6 / 271.4
     - 408.8 / 266.3
   * - skew SS / FF (ps)
     - 189.7 / 114.0
     - 83.1 / 53.9
     - 101.6 / 58.7
   * - port registers from the mean, SS (ps)
     - 54.0
     - 27.2
     - 43.5
   * - clock pin slew (ps)
     - 49.4
     - 46.2
     - 46.2
   * - hold buffers
     - 12,298
     -
     - 6,123

SRAM clock leads at SS: 17.5 to 51.8 ps (``runs/014/cts.sram_clocks.txt``).
Setup and hold repair at this stage ran under the crossing fault below, so
part of it went to paths that sign-off does not time that way. Utilization
rose from 59% to 67% (30,149 um2 of standard cells).

First global route, and its two faults
--------------------------------------

The first global route (``runs/014/groute-a.*``) had no overflow, but clk skew
rose to 188.9 ps at SS and 137.4 ps at FF, 12 of 19,100 clock pins were over
60 ps (122.9 ps worst, ``clknet_leaf_7_clk_regs``, 8 loads over 50.4 x 9.7 um
with 179.0 um of guides), and setup read -445.5 ps at SS and hold -203.3 ps.
Reading the paths showed two causes:

* The worst setup path ran from ``u_regs.snapshot[6]`` (clk) to
  ``u_regs.count_block[3]`` (hclk) with a required time of 212,618.9 ps: a
  crossing timed as a synchronous path. The SDC finds the registers of the
  capture and status crossings by walking from the gates' outputs, and the
  walk started from the original gates only, so the registers behind their
  copies lost both the 889 ps bound and the hold exemption. Those endpoints
  also pushed the hold misses to 1,628, over the repair limit of 1,500, and
  hold repair at global route was skipped. Fixed in 0bd59d6: 1,061 capture and
  163 status data pins are found on the routed layout.
* The leaf nets still detoured. Global route with ``-resistance_aware`` on the
  same clock tree database (a trial, same SDC as the first route) gave:

  .. list-table::
     :header-rows: 1

     * - clk at global route
       - default layer assignment
       - resistance-aware
     * - mean insertion SS (ps)
       - 429.7
       - 384.2
     * - skew SS / FF (ps)
       - 188.9 / 137.4
       - 101.5 / 56.2
     * - clock pins over 60 ps
       - 12 of 19,100
       - none
     * - usage M2 / M6 / M7
       - 44.1% / 23.8% / 1.5%
       - 39.0% / 33.1% / 9.2%

  The detailed route of the first global route had reached 4,593 markers in
  its second pass when it was stopped, and global route ran again with
  resistance-aware layer assignment and the fixed SDC.

A trial of a non-default rule of double spacing on every clock net overflowed
global route in one place. Routability-driven global placement (a trial from
the same floorplan) ended its routability mode at once: its estimate of
congestion (0.80) was already under its target (1.01), so it changed nothing.

Global route
------------

Global route again from the same clock tree database, with resistance-aware
layer assignment and the fixed SDC (``runs/014/groute.*``): no overflow
(M2 39.4%, M3 31.7%, M4 27.5%, M5 11.0%, M6 32.0%, M7 7.4%). Before repair,
setup read -174.0 ps at SS and hold -8.0 ps at SS and -13.3 ps at FF. Setup
repair (3,850 Vt swaps, 849 upsizes, 489 buffers) reached -130.3 ps at SS
(TNS -6.27 ns, 48 endpoints of the one path family below); 87 endpoints
missed hold, and hold repair put in 503 buffers.

.. list-table::
   :header-rows: 1

   * - At global route
     - Run 013
     - Run 014
   * - clk mean insertion SS / FF (ps)
     - 490.8 / 300.9
     - 384.7 / 237.6
   * - clk skew SS / FF (ps)
     - 241.3 / 182.3
     - 101.3 / 56.0
   * - port registers from the mean, SS (ps)
     - 78.1
     - 36.1
   * - clock pins over 60 ps (worst)
     - 173 of 18,948 (202.2 ps)
     - none of 19,100 (43.0 ps)
   * - setup SS after repair (ps)
     - -151.2, TNS -15,831
     - -130.3, TNS -6,270
   * - hold SS / FF after repair (ps)
     - +10.8 / -44.8
     - -19.8 / -16.0
   * - hold buffers (tree stage + global route)
     - 12,298 + 3,120
     - 6,123 + 503
   * - utilization (tool's count)
     - 63%
     - 67%

The setup misses that remain are one path family in the sequencer's window
walk, from ``u_sequencer.u_walk.prep_col`` to ``prep_base``: about 760 ps of
logic through some 35 cells, which no repair at this stage shortens. It is a
pipeline matter for the RTL. The ``rst_n`` bound misses as before, because the
mean insertion (384.7 ps at SS) is above the 356.5 ps that the bound allows.
Detailed routing started on this global route with setup 130 ps short, which
is more than the 20 ps aimed at; the time left in the session allowed no
further round before routing.

Detailed route, finish and the sign-off run
-------------------------------------------

Detailed route: 34,253 markers after the initial route, then 5,417, 4,188,
95, 21, 4, 4 and 0 in the 8th iteration, 2,090 s. The M4 marker between the
stacked scanner SRAMs of runs 012 and 013 is gone with the 2.16 um gap. The
timing ECO was not on the path of this run: the final database was made from
a copy of the routed one (``eco.odb``), and the ECO ran beside the sign-off
run in a trial folder (below). Finish 110 s, GDS 18 s.

``make signoff SIGNOFF_FLAGS=--record`` then ran the whole sign-off and the
project's scripts (runs/signoff.csv written by it)::

  SIGNOFF FAIL obmc (not signed off): 24 passed; failed: routing, clocks;
  open: slack, electrical; not applicable: frozen, antenna, rebuilt, levels,
  faults, record

``routing`` and ``clocks`` failed only on their pending rows of run 013
("nothing fails under the pending row: remove the row"); both rows are now
removed. Worst paths per mode, corner and check: ``runs/014/signoff.worst_paths.txt``.

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - Run 013
     - Run 014
   * - setup func SS / TT / FF (ps)
     - -165.0 / +13.8 / +93.9
     - -132.7 / +50.1 / +137.3
   * - setup func SS endpoints, TNS
     - 696, -20.87 ns
     - 166, -5.46 ns
   * - hold func SS / TT / FF (ps)
     - +1.2 / -29.6 / -49.9
     - -24.2 / -20.4 / -18.9 (3, 6 and 13 endpoints)
   * - setup shift SS (ps)
     - +625.0 (``scan_en`` held, untimed)
     - -194.3 (``scan_en`` timed, 317 endpoints)
   * - hold shift SS / TT / FF (ps)
     - as func
     - -34.7 / -27.7 / -27.8
   * - ``rst_n`` bound (ps)
     - -136.0
     - -35.5
   * - clk mean arrival SS / TT / FF (ps)
     - 476.7 / - / 292.5
     - 379.4 / 286.3 / 234.8
   * - clk skew (ps)
     - -
     - 103.8
   * - clock pin slew at TT
     - 185.1 ps, 152 pins over 60
     - 33.1 ps, passes
   * - port register spread
     - 93.8 ps, 4 registers over
     - passes
   * - slew over 320 ps, SS / TT / FF pins
     - 172 / 60 / 73
     - 185 / 11 / 17, all at gate copy enables of the tag keys
   * - router markers
     - 1
     - 0
   * - IR drop
     - 0.85% VDD, 0.93% VSS
     - 0.92% (6.44 mV)
   * - power at TT, workload
     - 71.29 mW (clock 7.73)
     - 79.53 mW (clock 15.96, leakage 1.41)
   * - placed cells, utilization
     - 119,365, 63.0%
     - 117,875, 67.1% (66.71% as the specification counts)
   * - mutants, coverage
     - 27 of 30, 99.50% / 99.12%
     - 93.3% and 90% control, 99.50% / 99.12%

What the misses are:

* Setup in func at SS: the one-cycle tag lookup, from the key register
  ``lk_set[12]`` through the compare of the four ways to ``allocate``, now
  also feeds the eight group copies of ``allocated`` (-132.7 ps). The tag
  group copies moved the miss from the gate enables to the lookup itself.
* Hold in func: ``axi_rid`` into the R skid, from a port with a 0 ps minimum
  input delay (-24.2 ps at SS).
* Mode shift: the scan enable tree, repaired at placement with 300 ps of
  margin in shift, lost it in the clock tree and global route stages, which
  repair it for slew only; -194.3 ps of setup and -34.7 ps of hold at the scan
  enable pins.
* Electrical: 185 pins over 320 ps at SS, all enable or test enable pins of
  key gate copies. Each key gate's enable now drives its copies, and the nets
  were repaired before the tree only.
* The ``rst_n`` bound: mean clk insertion 379.4 ps at SS against 356.5 ps.
* Clock power doubled (7.73 to 15.96 mW), with the 1,987 gate copies and
  their leaf trees.

The project's scripts: scan-shift, xcheck, utilization (66.71% against 70%)
and vt-mix (SLVT 11.00%, LVT 13.85%, RVT 75.16%, reported only) pass, and
every ``-bad`` run fails its damaged input. ``pipeline-check`` fails on the
listed ``LANES`` 8 miss (18 edges). ``clock-tree`` fails: the SRAM clocks of
cache banks 0 and 1 lead their drivers by 67.4 and 64.5 ps at SS, outside 20
to 60 ps (at the clock tree stage all nine leads were 17.5 to 51.8 ps; the
taps were chosen on placement parasitics, and the global route made the tree
faster than estimated). clk skew on the routed layout: 101.3 ps at SS, 72.8
at TT, 56.0 at FF; mean insertion 384.7, 290.0 and 237.6 ps (``make
clock-tree``, global-route parasitics of the final database).

The timing ECO beside the sign-off run
--------------------------------------

flow/eco.tcl ran on the routed database in a trial folder (6 threads), with
the final SDC. On the extracted layout it read setup -132.7 ps and hold
-24.9 ps at SS, -19.8 ps at FF. Repair: 52 buffers on 47 slew nets, setup
repair to -66.3 ps on its own estimate (1,389 cells resized, 1,058 of them to
a faster Vt, 25 cloned), 19 hold buffers; 1,405 cells changed and legalized
with the rest locked. Every signal wire was then destroyed (115,212 nets)
and the router started again from the guides that incremental global route
had updated: 36,428 markers after the first pass, 0 after the 8th, 39 min,
22.4 GB at most. Unlike the two trials of run 013 it routed clean.

Extracted again, the ECO's layout read setup -173.8 ps at SS (TNS -14.99 ns,
worse than before the ECO), hold +10.2 ps at SS and -13.9 ps at FF: a whole
new route does not keep the wiring on which the repair was computed, so the
setup gain of the repair was lost and more. The stage is therefore a working
route but not yet a working timing fix. The ECO's database was not signed
off. What the next round needs is the round of ``signoff help closing``
proper: only the nets whose pins changed or moved lose their wires, so the
rest of the routing and its timing stay as repaired against.
