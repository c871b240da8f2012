Runs
====

Slack is at the slow corner in mode ``func``, with 5% derates and ideal clocks
before the tree. Hold before the tree is not a target.

.. list-table::
   :header-rows: 1

   * - Run
     - Design
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - 001
     - stand-in, 13,633 cells
     - detailed placement
     - -203.3
     - -5,583.9
     - -15.3
     - not routed
     - not run
     - 13,510 (40.0% of the core)
   * - 002
     - stand-in
     - early sign-off, PARTIAL
     - 
     - 
     - 
     - 
     - 
     - 
   * - 003
     - real RTL, 93,683 cells
     - synthesis, slew repair only
     - 0.0 (no wires)
     - 0.0
     - 
     - not placed
     - not run
     - 23,780 (cells and macros)
   * - 004
     - real RTL, 93,683 cells
     - global placement and setup repair
     - -105.2
     - -62,436.6
     - 
     - not routed
     - not run
     - 26,059 (57.8% of the core)
   * - 004
     - real RTL with registered tag updates, 95,369 cells
     - detailed placement, band scan chains
     - -106.1
     - -2,753.9
     - 9.4
     - not routed
     - not run
     - 26,078 (57.8% of the core)
   * - 005
     - real RTL with registered tag updates
     - early sign-off, PARTIAL
     - 
     - 
     - 
     - 
     - 
     - 
   * - 007
     - commit 8a9fc6d, whole bus ports, 95,449 cells
     - detailed placement (clean-checkout CI, rerun from global placement)
     - -147.8
     - -19,110.0
     - 9.1
     - not routed
     - not run
     - 25,976 (58%)
   * - 008
     - commit a4fbd35, fill table off the lookup cycle, 95,343 cells
     - detailed placement, early sign-off PARTIAL (clean-checkout CI, 5 passed, 0 failed)
     - -96.8
     - -5,896.1
     - 9.8
     - not routed
     - not run
     - 26,025 (58%)
   * - 009
     - reset, beat and set-index copies, 95,295 cells
     - detailed placement, early sign-off PARTIAL
     - -25.2
     - -1,054.6
     - 10.0
     - not routed
     - not run
     - 26,058 (58%)
   * - 010
     - commit 58de668, clean-checkout CI
     - detailed placement, early sign-off PARTIAL (5 passed, 0 failed)
     - -25.2
     - -1,054.6
     - 10.0
     - not routed
     - not run
     - 26,056 (58%)
   * - 011
     - commit 58de668 placed, clock tree t5
     - clock tree and repair (placement parasitics); global route without overflow
     - -121.8 (clock tree); -156.7 at global route after setup repair
     - -572.3 (clock tree); -5,305.5 at global route
     - +6.9 at FF (clock tree); -218.5 at global route, not repaired
     - 0
     - not routed
     - 27,532 (61.0%)
   * - 012
     - placed database of commit 58de668, flow of c4f722c
     - detailed route (1 marker), GDS, whole sign-off FAIL
     - -158.1 (SS, extracted)
     - -5,054
     - -241.2 (SS), -193.7 (FF)
     - 0
     - 105 M6.W.2 markers
     - 27,625 (61.6%)
   * - 013
     - commit 6c9d20c RTL, ``make signoff`` in a clean clone (flow to 8fb4af7)
     - detailed route (1 marker), GDS, whole sign-off FAIL on stale pending rows; open: routing, slack, clocks, electrical
     - -165.0 (SS, extracted)
     - -20,870
     - +1.2 (SS), -29.6 (TT), -49.9 (FF)
     - 0
     - none judged
     - 28,254 (63.0%)
   * - 014
     - commit dbe21c8 RTL (tag groups), flow to 23f9e3f (gate copies, resistance-aware global route), ``make route`` then ``make signoff`` in the repository (runs/014-closure.rst)
     - detailed route (0 markers), GDS, whole sign-off FAIL; failed only on stale pending rows: routing, clocks; open: slack, electrical
     - -132.7 (SS, extracted)
     - -5,458
     - -24.2 (SS), -20.4 (TT), -18.9 (FF)
     - 0
     - none judged
     - 30,088 (67.1%)
   * - 015
     - commit 1ede8e4 RTL (group lookup), flow to 656e438 (scan enable tree, Vt-only ECO in two sessions), ``make groute``, ``make route``, ``make signoff`` in the repository (runs/015-closure.rst); sign-off round 015b
     - detailed route (0 markers), GDS, whole sign-off OPEN; open: slack (one hold endpoint), electrical (rst_n port buffer)
     - +8.6 (SS, extracted)
     - 0
     - +13.7 (SS), +7.2 (TT), -2.1 (FF, 1 endpoint)
     - 0
     - passes
     - 28,951 (64%)
   * - 015c
     - run 015's global route, route stage of a2371d5 (``rst_n`` port buffer, delay cells under the 10 ps hold margin), ECO of 656e438
     - detailed route (0 markers), GDS, whole sign-off FAIL on a stale pending row (electrical); open: slack (3 hold endpoints)
     - +6.4 (SS, extracted)
     - 0
     - +12.4 (SS), +6.6 (TT), -3.1 (FF, 3 endpoints)
     - 0
     - passes
     - 28,951 (64%)
   * - 016a
     - run 015's detailed route; ECO of d2fb70e (clock buffer Vt for hold), leakage recovery, both levels (runs/016-release.rst)
     - GDS of both levels; ``obmc`` FAIL on a stale pending row (slack), ``obmc_eco`` PASS
     - +6.2 (SS, extracted)
     - 0
     - +12.4 (SS), +6.6 (TT), +0.04 (FF)
     - 0
     - passes
     - 28,951 (64%)
   * - 016 tap trial
     - run 015's clock tree; SRAM clock taps moved after a first global route (not in the flow)
     - global route and repair; not routed
     - -2.4 (SS, global route)
     - -4.3
     - +26.1 (SS), +9.0 (FF)
     - 0
     - not run
     - 28,953 (64%)
   * - 016b
     - run 015's detailed route; ECO of c72525b (no clock swap above an SRAM clock), leakage recovery, views; release run of both levels (runs/016-release.rst)
     - GDS of both levels; ``obmc`` PASS, ``obmc_eco`` PASS, with the release bars
     - +9.5 (SS, extracted); +5.1 after recovery
     - 0
     - +12.4 (SS), +6.6 (TT), +0.04 (FF)
     - 0
     - passes
     - 28,951 (64%)
   * - 017
     - clean checkout from synthesis, RTL with refresh steps (aade023), SRAM taps after a first global route (runs/017-closure.rst)
     - global route and repair
     - -35.7 (SS, global route)
     - -1,004.8
     - +25.9 (SS), +10.0 (FF)
     - 0
     - not run
     - 29,016 (64%)
   * - 017 signoff
     - run 017 routed, first stage of the reset synchronizer at its pin (01cf62b); ECO, leakage recovery, views; ``make signoff SIGNOFF_FLAGS=--record``
     - GDS of both levels; ``obmc`` PASS, ``obmc_eco`` PASS, every project script passes
     - +0.02 (SS, extracted); +0.37 after recovery
     - 0
     - +7.4 (SS), +3.9 (TT), +0.8 (FF)
     - 0
     - 0 markers, passes
     - 29,016 (64%)
   * - 018
     - clean build from synthesis, RTL with 14-bit rows and 9-bit line columns (ddbf443) and the slave-reset hold (bd53d27), ECO with a 3 ps setup margin (72e210d) (runs/018-closure.rst)
     - global route and repair
     - -22.5 (SS, global route)
     - -379.0
     - +23.5 (SS), +9.2 (FF)
     - 0
     - not run
     - 29,361 (65%)
   * - 018 signoff
     - run 018 routed; ECO, leakage recovery, views; ``make signoff SIGNOFF_FLAGS=--record`` at 6f52c1a
     - GDS of both levels; ``obmc`` and ``obmc_eco`` FAIL on electrical (slew at 32 to 65 clock-gate ``SE`` pins); gate-level scripts without a model of the SLVT clock gate (pass with 5b6343c)
     - +6.7 (SS, extracted); +5.0 after recovery (its own timing)
     - 0
     - +20.3 (SS), +11.6 (TT), +3.8 (FF)
     - 0
     - 0 markers, passes
     - 29,361 (65%)
   * - 019
     - clean build from synthesis, RTL of run 018, electrical repair with a 15% slew margin (d0bc534) (runs/019-closure.rst)
     - global route and repair
     - -26.3 (SS, global route)
     - -106.3
     - +17.3 (SS), +9.9 (FF)
     - 0
     - not run
     - 29,374 (65%)
   * - 019 signoff
     - run 019 routed; ECO (first pass broke hold at SS, mended in 3010733 and run again), leakage recovery, views; ``make signoff SIGNOFF_FLAGS=--record``
     - GDS of both levels; ``obmc`` and ``obmc_eco`` SIGNOFF PASS; every project script passes
     - +3.1 (SS, sign-off); +3.4 after recovery
     - 0
     - +7.0 (SS), +9.5 (TT), +4.3 (FF)
     - 0
     - 0 markers, passes
     - 29,374 (65%)
