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
     - ROUTE
     - 1 marker after 64 iterations (run 012)
   * - finish and GDS
     - FINISH
     -
   * - whole sign-off
     - SIGNOFF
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
