make signoff in a clean clone, with the fixes of run 012
=========================================================

``make signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone of the repository
(build folder inside the clone, 8 threads), from synthesis to GDS, the whole
sign-off run and the project's own scripts. It started at commit 215b886. Three
commits were pulled into the clone while it ran, each restarting only the
stages whose inputs changed (the stamps hash their inputs):

* 3b406d0, before the clock tree stage had repaired anything: paths from
  ``scan_en`` are cut from the clock tree on. Left free in mode func, its
  buffer tree to 18,939 scan enables was timed at the functional period and
  missed by up to 953.5 ps at placement (TNS -9.7 us), which would have set
  the goals of every later repair. The clock tree stage ran again from the
  placed database.
* 8590265, before detailed routing: at most 16 router iterations.
* 8fb4af7, before the finish stage: finish reads the routed database, and the
  timing ECO is not on the path (see below). The running make still held the
  old graph, so it was stopped when it started the ECO and started again.

RTL: commit 6c9d20c (two-stage reset synchronizer with a distribution stage,
``fills_idle`` from the slot state).

Stages
------

.. list-table::
   :header-rows: 1
   :widths: 16 54 30

   * - Stage
     - Result
     - Before (run 011 or 012)
   * - placement
     - func WNS -953.5 ps on scan_en paths only (timed in the flow, never at
       sign-off), hold +9.8 ps; shift +651.3 ps; 58% utilization
     - -25.2 ps, ideal clocks (run 010)
   * - clock tree, clock wires estimated on M3
     - clk insertion 461.3 ps mean at SS (405.2 to 594.9), skew 189.7 ps SS,
       114.0 ps FF; port registers within 54.0 ps of the mean at SS (bar
       44.4); clock pin slew 49.4 ps at SS; 12,298 hold buffers; setup
       -132.5 ps (TNS -4,104.1) at SS, hold +4.7 ps at FF; 62% utilization
     - estimated on M5: skew 120.9 ps, slew 67.1 ps, setup -121.8 ps (run 011)
   * - global route
     - no overflow (23.8% of resources; M2 42.7%, M3 33.3%, M4 27.5%, M5
       10.1%, M6 23.0%, M7 1.8%); clk skew 241.3 ps at SS and 182.3 ps at FF;
       port registers 78.1 ps from the mean at SS; clock pin slew up to
       202.2 ps, 173 of 18,948 clock pins over 60 ps; setup repair then hold
       repair (1,087 endpoints missed, 3,120 hold buffers): setup -151.2 ps
       (TNS -15,831.2) at SS, hold -44.8 ps at FF; the worst setup endpoint
       after repair is ``u_reset_sync.first_stage`` from ``rst_n``
       (-128.4 ps); 63% utilization
     - skew 384.6 ps, slew 345.3 ps, 663 clock pins over 60 ps, setup
       -156.7 ps, hold -218.5 ps not repaired (run 011)
   * - detailed route
     - 31,497 markers after the initial route, then 4,363, 2,959, 48, 6, 6
       and 1 from the 6th iteration to the 16th: the M4 spacing marker of run
       012, at the same place (78.192, 66.000 um, SRAM
       ``u_scanner.g_bank[1].u_above.u_ram`` and net
       ``u_scanner.g_bank[0].u_above.read_data[0]``); 36 min
     - 1 marker after 64 iterations, 64 min (run 012)
   * - finish and GDS
     - 544,379 fill cells; GDS of 669,789 instances of 158 cells and
       1,277,658 vias; 3 min
     - 565,940 fill cells (run 012)
   * - whole sign-off
     - SIGNOFF FAIL (7 passed); 42 min, with the project's scripts beside it
     - FAIL (run 012)

Excerpts: ``runs/013/cts.clocks.txt``, ``groute.clocks.txt``,
``groute.clock_nets.txt`` (the 30 slowest clock leaf nets at global route),
``groute.columns.txt`` (track use over each SRAM column) and
``groute.congestion.png``.

The leaf nets at global route
-----------------------------

Estimating clock wires on M3 and building smaller leaf clusters took the worst
clock pin slew at global route from 345.3 to 202.2 ps and the pins over 60 ps
from 663 to 173, but not below the limit. The slowest leaves are now spread
over the design rather than in the tag array: ``clknet_leaf_4_clk_regs``
(12 loads over 37.6 x 14.3 um, 181.8 um of guides), state leaves of the cache
sets, and a leaf of the sequencer's multiplier. Their guides are three to five
times the span of their pins, so the route detours; the tree builder still
sizes them as if on M5.

The timing ECO
--------------

flow/eco.tcl (repair on extracted parasitics, new and resized cells legalized
with the rest locked, their nets routed again with incremental global route)
was tried on the routed database of run 012 in a scratch folder, with
``scan_en`` held at 0 because that database has it unbuffered. With setup and
electrical repair too, 5,294 cells changed (1,768 of them buffers that
repair_design put on the unbuffered enable), 8,559 nets were routed again, and
the router reported ``checkConnectivity break`` on ``ahb_hwdata[26]`` and
other nets and crashed (exit 139). With hold
repair alone, 1,593 hold buffers and 4,490 changed cells gave 7,237 nets to
route again, and the router stood at 1,368,965 markers 30% into its first pass,
at 23.7 GB, when it was stopped. The stage is kept as ``make eco`` but is not
on the path to sign-off.

The whole sign-off run
----------------------

``SIGNOFF FAIL obmc (not signed off): 7 passed; failed: gatesim, equiv, rtl,
crossings, placement, macros, grid, antenna, power, ir, drc, lvs, corners,
parasitics, sdc, constrained, exceptions, record; open: routing, slack,
clocks, electrical; not applicable: lock, frozen, rebuilt, levels, faults``

Every group under "failed" failed only on its own pending row ("nothing fails
under the pending row: remove the row"); ``record`` wrote its 15 figures to
runs/signoff.csv (committed). signoff/pending now lists only what failed here,
so with it the same layout leaves routing, slack, clocks and electrical open;
that verdict has not been seen in a run. ``lock`` was not applicable in the
clone, which has no lock folder beside it; ``signoff lock`` in the working
repository passes. What changed against run 012:

.. list-table::
   :header-rows: 1

   * - Check
     - Run 012
     - Run 013
   * - crossings
     - reset/rst_n failed (first stage fed 12 flops)
     - passes
   * - structure
     - 54 constant outputs and 138 unread inputs unlisted
     - passes (70 and 139 listed)
   * - ir
     - 4.70% VDD, 4.06% VSS
     - 0.85% VDD (5.96 mV), 0.93% VSS (6.52 mV), limit 2%
   * - drc
     - 105 M6.W.2 markers
     - no judged marker (53,001 in 17 rules that stock blocks break too; 95
       of 473 windows)
   * - electrical
     - slew on 19,501 pins (unbuffered scan_en), 1 capacitance
     - slew on 172 pins at SS, 60 at TT, 73 at FF (worst 477.3 ps at a clock
       gate enable of the tag array); capacitance passes
   * - clocks
     - slew at TT 320.2 ps, 624 pins over; port spread 72.8 ps, 281 of 688 over
     - slew at TT 185.1 ps, 152 pins over; port spread 93.8 ps, 4 of 690 over
   * - setup func SS
     - -158.1 ps, 166 endpoints
     - -165.0 ps, 696 endpoints (TNS -20.87 ns), worst u_refcache.reset to the
       clock gate enable of g_set[39]; TT +13.8 ps, FF +93.9 ps
   * - hold
     - -241.2 (SS), -209.3 (TT), -193.7 ps (FF), 656 to 2,133 endpoints
     - +1.2 (SS), -29.6 (TT, 6 endpoints), -49.9 ps (FF, 62 endpoints)
   * - shift
     - setup +630.8 ps at SS
     - setup +625.0 ps at SS, hold as in func
   * - rst_n bound
     - -71.5 ps
     - -136.0 ps: reference register latency 513.1 ps + 445 ps budget + 32.7 ps
       from the port to the D pin, against 889 ps less 34.2 ps of setup
   * - routing
     - 1 M4 spacing marker
     - the same marker

Figures: power 71.29 mW at TT on the workload run (macros 44.96, clock 7.73,
leakage 1.36 mW); 119,365 placed cells, 17,018.3 um2 of standard cells,
utilization 63.03% as the tool counts it; wire 764,666 um, 1,189,183 vias;
mean clock arrival 476.7 ps at SS, 292.5 ps at FF; bench obmc64_cycles
2,237.5; mutants 27 of 30 and 18 of 20; coverage 99.50% of lines and 99.12%
of branches; 95,321 cells at synthesis.

The project's scripts, run beside it on the final layout and netlist:

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - pipeline-check
     - FAIL, the listed miss: a reused window at LANES 8 (scaled) written 18
       edges after its read; 13 edges for every read at LANES 2, 4 and 8
   * - pipeline-check-bad, scan-shift-bad, xcheck-bad, utilization-bad,
       clock-tree-bad, vt-mix-bad
     - each fails its damaged input, as it must
   * - scan-shift
     - SCAN SHIFT PASS: 16 chains, 18,939 flops, 2,810 shifts
   * - xcheck
     - XCHECK PASS: control outputs known at 448 clk and 159 hclk edges after
       release
   * - utilization
     - 62.64% as the specification defines it (limit 70%), 63.03% with taps
   * - clock-tree
     - on global-route parasitics of the final database: clk skew 241.3 ps at
       SS, 200.7 at TT, 182.3 at FF; insertion mean 490.8, 368.1 and 300.9 ps;
       SRAM clocks 21.3 to 57.2 ps ahead of their drivers at SS (14.5 to 36.2
       at FF); hclk skew 45.8 ps
       at SS; the clock slew is reported, not judged, since the SDC sets no
       clock-path transition limit
   * - vt-mix
     - 8.25% SLVT, 10.24% LVT, 81.51% RVT (reported only)

``make signoff`` therefore ends with exit 2: on the verdict, and on
pipeline-check.

Next
----

The clock leaves are the first item: the tree builder should size them for
the layers they get (M2 and M3), or they should be held to short spans, since
global route gives them no clock layers. The enable paths from the cache's
reset copy to the tag array's clock gates set the worst setup; the ECO stage
needs a working incremental route; the one router marker at the bank-1 SRAM pin
edge repeats in the same place and needs a keep-out or a pin-access fix.
