First routed layout and whole sign-off run, however dirty
=========================================================

The global route of run 011 (g3: setup repaired, hold not repaired) was routed
in detail, filled and streamed to GDS, and the whole sign-off ran on it. The
layout is from the placed database of commit 58de668 and the flow scripts of
commit c4f722c, with two changes that were then only in the working tree and
are committed with this record: fill cells of every Vt (with RVT fill alone,
the first finish stopped with DPL-0050 on LVT rows) and the column report of
global route keyed by macro name.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Command
     - Result
     - Time
   * - detailed route (r1)
     - ``make route``, 8 threads, at most 64 iterations
     - 34,935 violations after the initial route, 4,244, 2,925, 179, 47 after
       the next four; 1 from the 6th iteration to the 64th: M4 spacing at the
       pin edge of SRAM ``u_scanner.g_bank[1].u_above.u_ram``, net
       ``u_scanner.g_bank[0].u_above.read_data[0]``; peak 18.4 GB
     - 64 min
   * - finish (f1)
     - ``make final``
     - 565,940 fill cells; final database, DEF and netlist
     - 2 min
   * - GDS
     - ``make gds``
     - 686,668 instances of 153 cells, 1,230,053 vias
     - 1 min
   * - whole sign-off
     - ``signoff run signoff/obmc.toml -j 8 --out build/signoff/route-trial``
     - SIGNOFF FAIL, 7 groups passed
     - 42 min

The routed layout, drawn from M2 to M7 (``flow/picture.py`` with
``show``), is ``runs/012/routed-trial.png``.

Verdict and misses by class
---------------------------

Fourteen groups failed only because they passed under a pending row
("nothing fails under the pending row: remove the row"): gatesim, equiv, rtl,
placement, macros, grid, antenna, power, lvs, corners, parasitics, sdc,
constrained and exceptions. Of these, gatesim ran all 24 netlist runs, equiv
proved 235 outputs and 18,939 registers equal to the synthesized netlist, and
rtl proved 235 outputs and 19,176 registers equal to the RTL. The rest, as the
tool printed them, with the cause found and the fix:

.. list-table::
   :header-rows: 1
   :widths: 16 34 25 25

   * - Check
     - Tool's line
     - Cause
     - Fix
   * - crossings reset/rst_n
     - stage 1 of 2 (u_reset_sync.first_stage) must feed one flip-flop of its
       own clock and nothing else, and feeds u_blender.reset, u_cmd_skid.reset,
       u_interp.reset and 9 more
     - the twelve reset copies of run 009 were the synchronizer's second stage
     - RTL: a two-stage synchronizer, whose second stage closes the six ready
       and valid outputs directly, and a distribution stage of twelve copies
   * - structure constant_output, unread_input
     - 54 constant outputs and 138 unread inputs not listed under [[allow]]
     - the interface's fixed and ignored bits: the six low line-address bits,
       the upper six bits of each sample container, the reserved command bits,
       the AHB byte offset, HTRANS[0] and RRESP[0]
     - [[allow]] entries with reasons; ``--only structure`` on this netlist
       then passes (70 and 139 listed)
   * - electrical slew, all modes and corners
     - 19,501 pins over; worst pred_in_samples[73]$_DFF_P_/SE 1306 ns (at most
       0.32)
     - ``scan_en`` was held at 0 in the flow's functional mode, so repair never
       buffered its net of 18,939 scan enables
     - the flow leaves ``scan_en`` free in mode func
   * - electrical capacitance
     - 1 pin over; _104334_/Y 25.06 fF (at most 23.04)
     - a net changed after the last repair
     - the timing ECO on the routed database starts with repair_design
   * - clocks slew/TT
     - 320.18 ps (at most 60), u_refcache.g_set[16].g_way[0].key[6]$_DFF_P_/CLK;
       624 of 18,939 pins over
     - global route takes the clock layers (M4 to M7) only for nets that drive
       no register clock pin; the leaf net of that register ran 182 um, 122 um
       on M3 and 45 um on M2, against 67 ps estimated on M5 at the tree stage
     - clock wires estimated on M3 once the tree is built; leaf clusters of 12
       sinks within 20 um (were 20 within 30); leaf nets over 40 um buffered
       (were 60)
   * - clocks port_skew, SS, TT, FF
     - 72.8 ps at SS (at most 44.45), u_mi_skid.spare_data[13]$_DFF_P_/CLK,
       281 of 688 port registers over
     - the same slow leaf nets
     - as above
   * - slack setup func SS
     - -158.1 ps, u_refcache.g_set[46].g_way[0].key[7]$_DFF_P_/QN to
       fills_idle$_SDFF_PP1_/D; 166 of 39,100 endpoints miss, 5.054 ns in all
     - the tag registers' late, slow clocks; the next endpoints are lk_way,
       lk_hit and allocated (-157 to -130 ps) from the same register
     - the clock fixes; RTL: ``fills_idle`` taken from the slot state, not
       from the lookup (the same value in every reachable state)
   * - slack hold, both modes, SS, TT, FF
     - -241.2 ps at SS, -193.7 ps at FF, u_refcache.allocated_tag[17] to
       u_refcache.g_set[46].g_way[0].key[17]; 656 (SS) to 2,133 (FF)
       endpoints miss
     - late leaf clocks at the capture; hold was not repaired at global route
     - the clock fixes; hold repair at global route where few endpoints miss;
       a timing ECO stage on the routed database (flow/eco.tcl)
   * - slack, rst_n
     - rst_n to u_reset_sync.first_stage, -71.5 ps against the 889 ps
       set_max_delay
     - the input delay counts from the register nearest the mean arrival
       (460 ps at SS), and -ignore_clock_latency leaves that latency in:
       460 + 445 ps of budget already exceed 862 ps before any wire
     - none in the layout; listed
   * - ir drop/VDD, drop/VSS
     - 4.6963% (at most 2), 32.9 mV at clkbuf_leaf_49_clk_regs; VSS 4.0631%
     - M8 reached the mesh through 150 single-cut stacks to M5 between the
       macros; over the SRAM columns it was not joined at all
     - M7 straps (0.544 um, 10.8 um pitch) joined to M6 and M8 by via arrays
   * - drc M6.W.2
     - 105 of 'Max. vertical width of M6 : 640nm'
     - the M6 landing pads of the same M5 to M8 stacks, as tall as M8
     - gone with those stacks
   * - routing rules/Metal_Spacing/M4
     - 1 at 78.204, 66.024 um, SRAM u_scanner.g_bank[1].u_above.u_ram and net
       u_scanner.g_bank[0].u_above.read_data[0]
     - the router's last marker, held from its 6th iteration to its 64th
     - the ECO stage routes the nets of the router's last markers again
   * - record
     - runs/signoff.csv has no row for obmc
     - no whole run with ``--record`` yet
     - open

Figures of the run
------------------

Power 70.18 mW at TT on the workload run (macros 44.93 mW, leakage 1.34 mW,
clock 6.64 mW); setup slack in func -158.1 ps at SS, +46.1 ps at TT and
+126.3 ps at FF; hold -241.2, -209.3 and -193.7 ps; in shift, setup +630.8 ps
at SS and hold as in func; clock arrival (mean) 425.1 ps at SS, 267.3 ps at
FF; wire 732,860 um (M2 164,797, M3 235,129, M4 175,715, M5 54,981, M6 93,727,
M7 8,511) and 1,142,469 vias; 114,683 placed cells, 61.64% utilization as the
tool computes it; router violations 1. The deck ran 258 rules on 95 of the
die's 473 windows (the tool draws them); besides the 105 M6.W.2 markers it
found 40,276 in 16 rules that stock blocks break too, which it does not judge.
The drop is static with ideal supplies over the 21 M9 pin shapes of each net.
