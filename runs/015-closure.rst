Closure run: group lookup, scan enable tree, Vt-only ECO
========================================================

``make groute``, ``make route`` and ``make signoff SIGNOFF_FLAGS=--record``
in the repository's build folder, 8 threads, from synthesis of the RTL of
commit 1ede8e4 with the flow of commit 9f652f2 up to global route. The changes
came from the sign-off reports of run 014:

* RTL 1ede8e4: each of the eight tag groups compares the key of its own set
  with its own copies of the set index, so one bit a way and group crosses the
  tag array (run 014: -132.7 ps from ``lk_set`` to the allocation copies);
  ``prep_base`` moves on a state later from the registered strip count
  (-109.2 ps); the miss counter counts an AR a cycle after its handshake
  (-108.9 ps from ``axi_arready`` to its gate enable); the reset
  synchronizer holds ``rst_n`` itself.
* Flow 9f652f2: the scan enable tree is taken apart at placement and built
  again by location (run 014: -194.3 ps of shift setup through a chain of over
  100 slew buffers); ``rst_n`` gets no port buffer.
* Flow 71c4a2b and after, from detailed routing on: delay cells at the
  endpoints that hold repair leaves, before the router; the ECO by Vt swaps of
  the same layout (trials below).

Placement and clock tree
------------------------

Global placement took 936 s. The scan enable tree was rebuilt on 19,261
pins: 1,502 buffers out, 1,366 in, eight levels, shift setup met with more
than 2.5 ns to spare at placement. Setup at placement read -77.2 ps, from
the reset synchronizer's second stage to ``axi_rready`` and ``axi_arvalid``
(ideal clocks), and -37.1 ps on the lookup.

The clock tree stage (940 s) copied the 494 gates 1,237 times. With the tree
built, clk skew was 69.4 ps at SS and 58.2 ps at FF and mean insertion 385.0
ps at SS (run 014: 83.1 / 53.9 and 424.6 ps). Setup repair took -148.0 ps to
-35.9 ps, and hold repair put in 5,407 buffers (run 014: 6,123). The SRAM
clock leads at SS were 16.0 to 39.8 ps.

Global route
------------

No overflow (1,433 s). Before repair, setup read -43.3 ps at SS (run 014:
-174.0 ps) and hold -33.6 ps at SS and -20.3 ps at FF. After repair, setup
+2.2 ps at SS with no failing endpoint, and 417 hold buffers; the three
hold misses left were the AXI read IDs into the R skid (RSZ-0064):

.. code-block:: text

   Startpoint: axi_rid[1] (input port clocked by clk)
   Endpoint: u_refcache.g_skid[0].id[1]$_DFF_P_
    324.8  324.8   clock network delay (propagated)
     25.0  352.7 v input10920/Y (BUFx3_ASAP7_75t_SL)
    381.9  381.9   clock network delay (propagated)
          -31.5   slack (VIOLATED)

.. list-table::
   :header-rows: 1

   * - At global route
     - Run 014
     - Run 015
   * - setup SS before / after repair (ps)
     - -174.0 / -130.3
     - -43.3 / +2.2
   * - hold SS / FF after repair (ps)
     - -19.8 / -16.0
     - -33.6 / -20.3 (3 port endpoints)
   * - clk skew SS / FF (ps)
     - 101.3 / 56.0
     - 71.6 / 52.3
   * - clk mean insertion SS / FF (ps)
     - 384.7 / 237.6
     - 357.7 / 216.9
   * - worst clock pin slew (ps)
     - 43.0
     - 45.2
   * - hold buffers (tree + global route)
     - 6,123 + 503
     - 5,407 + 417
   * - utilization (tool)
     - 67%
     - 64%

Detailed route
--------------

``insert_buffer`` crashed (signal 11) on the first of those endpoints, so the
route stage puts the delay cells in by odb: 4 cells, hold -33.6 to +6.2 ps on
the global-route estimate. Markers 28,943 after the first pass, then 3,468,
2,289, 41, 10, 10 and 0; 1,972 s, 20.2 GB at most.

ECO trials on run 014's routed database
---------------------------------------

.. list-table::
   :header-rows: 1

   * - Trial
     - What happened
   * - repair with buffers, only the changed nets' wires destroyed (1,631 cells, 4,171 nets)
     - router's first pass at 2,183,757 markers 60% in, 25.5 GB; stopped
   * - ``repair_timing -sequence vt_swap`` (with and without the skips of the other moves, and with ``-match_cell_footprint``)
     - signal 11 in repair, three times
   * - the cells of every failing path to SLVT of the same layout, three rounds, swaps taken back where hold at FF broke
     - 709 cells; setup -132.7 to -65.2 ps at SS after extraction, 4 min 54 s

So the ECO stage swaps Vt only, keeps every wire and needs no route.

First sign-off (run 015a)
-------------------------

The ECO on run 015's routed layout read setup -22.6 ps (TNS -301.7 ps) and
hold +16.4 ps at SS and -2.1 ps at FF on extraction; one round of 124 swaps
(2 taken back) gave setup +8.5 ps. Sign-off of that database::

  SIGNOFF FAIL obmc (not signed off): 23 passed; failed: routing, drc, lvs;
  open: slack, electrical

* Slack: setup met in every mode and corner (+8.6 ps at SS, ``axi_arready``
  to the registered miss count); the ``rst_n`` bound met by 19.8 ps; hold
  -2.1 ps at FF on one scan shift hop (``u_scanner.g_left[5].entry[5]`` QN to
  ``u_refcache.fill_received[2][0]`` SI), in both modes.
* Routing, DRC and LVS failed on the ECO database itself: "no wire has a
  patch: extract_parasitics drops them, so write the database and the DEF
  before it". The ECO session had extracted and then written the database,
  and extraction had rewritten every wire in another encoding (2,335,701 DEF
  route segments in the routed database, 273,810 in the ECO's). The GDS
  streamed from it lost 24 M2 shapes (KLayout joined short path segments, 29
  warnings) and gave 31,992 V1 enclosure markers; the router's checker found
  corner spacing markers on M2 to M7.
* Electrical: 36 pins over 320 ps of slew at SS (worst 361.7 ps), and
  ``rst_n`` meets the synchronizer with no port buffer (``port_buffers``).
* clocks, sdc, constrained, exceptions, ir, power and the rest passed. The
  project's scripts: ``clock-tree`` fails on three SRAM leads at SS
  (``u_refcache.g_bank[0]`` 2.2 ps, ``u_scanner.g_bank[0]`` -7.4 ps,
  ``u_scanner.g_bank[1]`` -17.3 ps, outside 20 to 60 ps);
  ``pipeline-check`` fails on the listed LANES 8 reuse; the others pass.

The ECO was then split: one session extracts, swaps and writes the list of
swaps; a second reads the routed database as it was written, applies the
list and writes the ECO database before extracting it for its report.
Drivers of slew misses go to SLVT too, and a register that captures a hold
miss tries the other flavours of its layout (none helped the scan hop).

Second sign-off (run 015b)
--------------------------

The ECO in two sessions, on the same routed layout: 122 cells on failing
paths, 11 drivers of slew misses, and no capture flavour that helped the scan
hop; 133 cells in all. The final DEF again holds the routed database's
2,335,701 route segments. ``make signoff SIGNOFF_FLAGS=--record``::

  SIGNOFF OPEN obmc (not signed off): 26 passed; open: slack, electrical;
  not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - Run 014
     - Run 015b
   * - setup func SS / TT / FF (ps)
     - -132.7 / +50.1 / +137.3
     - +8.6 / +123.2 / +182.3
   * - hold func SS / TT / FF (ps)
     - -24.2 / -20.4 / -18.9
     - +13.7 / +7.2 / -2.1 (1 endpoint)
   * - setup / hold shift SS (ps)
     - -194.3 / -34.7
     - +599.5 / +13.7 (hold -2.1 at FF, the same hop)
   * - ``rst_n`` bound (ps)
     - -35.5
     - +19.8
   * - clk mean arrival SS / TT / FF (ps)
     - 379.4 / 286.3 / 234.8
     - 349.6 / 261.9 / 212.8
   * - clk skew (ps)
     - 103.8
     - 71.9
   * - clock pin slew at TT (ps)
     - 33.1
     - 32.9
   * - slew over 320 ps, SS pins
     - 185
     - 0
   * - router markers, DRC, LVS
     - 0, pass, pass
     - 0, pass, pass
   * - IR drop VDD / VSS
     - 0.92%
     - 0.93% / 0.91%
   * - power at TT, workload (mW)
     - 79.53 (clock 15.96, leakage 1.41)
     - 75.07 (clock 11.84, leakage 1.43)
   * - cells, utilization (specification)
     - 117,875, 66.71%
     - 111,886, 63.79%
   * - Vt mix SLVT / LVT / RVT
     - 11.00 / 13.85 / 75.16%
     - 16.14 / 11.03 / 72.83%
   * - mutants, coverage
     - 93.3% and 90%, 99.50% / 99.12%
     - 93.3% and 90%, 99.51% / 99.13%

What is open:

* Hold at FF, one endpoint: the scan hop from ``u_scanner.g_left[5].entry[5]``
  QN to ``u_refcache.fill_received[2][0]`` SI, -2.1 ps in both modes. It held
  more than 5 ps on the global-route estimate, so the pre-route delay cells
  (then at 0 ps) did not reach it, and no Vt of the same layout slows an R
  flop further.
* ``port_buffers``: ``rst_n`` meets the synchronizer with no buffer, as
  placement now leaves it.
* The project's scripts: ``clock-tree`` fails on the SRAM clock leads of
  ``u_refcache.g_bank[0]`` (2.2 ps) and the two scanner SRAMs (-7.4 and -17.3
  ps) at SS, against 20 to 60 ps; at the clock tree stage they read 26.1, 19.6
  and 36.2 ps. ``pipeline-check`` fails on the listed LANES 8 reuse. The rest
  pass.

Both sign-off misses have a fix in the route stage (commit a2371d5): a port
buffer beside the ``rst_n`` pin and delay cells at every endpoint under the
flow's 10 ps hold margin (9 cells on this global route). A third round was
started from the detailed route with it.

Third sign-off (run 015c)
-------------------------

``make route`` again from the same global route with the route stage of
commit a2371d5, then ``make signoff SIGNOFF_FLAGS=--record``. The route stage
put in the ``rst_n`` buffer and 9 delay cells (``rst_n`` bound -6.9 ps on the
global-route estimate with the buffer); markers 28,890, 3,446, 2,398, 31 and
0, 2,339 s. On extraction before the ECO: setup -24.4 ps (TNS -595.7 ps),
hold +23.3 ps at SS and -3.1 ps at FF. The ECO swapped 209 cells (204 on
failing paths with 7 taken back, 12 slew drivers); setup +6.3 ps.

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - Run 015b
     - Run 015c
   * - setup func SS / TT / FF (ps)
     - +8.6 / +123.2 / +182.3
     - +6.4 / +124.5 / +185.2
   * - hold func SS / TT / FF (ps)
     - +13.7 / +7.2 / -2.1 (1 endpoint)
     - +12.4 / +6.6 / -3.1 (3 endpoints)
   * - setup shift SS (ps)
     - +599.5
     - +595.0
   * - ``rst_n`` bound (ps)
     - +19.8, no port buffer
     - +9.7, through the port buffer
   * - electrical
     - ``port_buffers`` fails on ``rst_n``
     - every check passes
   * - cells, utilization (specification)
     - 111,886, 63.79%
     - 111,892, 63.80%
   * - Vt mix SLVT / LVT / RVT
     - 16.14 / 11.03 / 72.83%
     - 16.20 / 11.02 / 72.78%

Sign-off::

  SIGNOFF FAIL obmc (not signed off): 26 passed; failed: electrical;
  open: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

``electrical`` failed only on its pending row ("nothing fails under the
pending row obmc:electrical: remove the row"), which is now removed. clk skew
72.3 ps, mean arrival 349.2 / 261.5 / 212.3 ps at SS / TT / FF, clock pin slew
31.6 ps at TT, port registers within 26.7 ps of the mean; IR drop 0.93% VDD
and 0.91% VSS; power 75.08 mW at TT (clock 11.84, leakage 1.43); mutants 28 of
30 and 18 of 20 control, coverage 99.51% and 99.13%. The project's scripts
gave the results of round 015b: ``clock-tree`` and ``pipeline-check`` fail on
their listed misses, the rest pass.

The three hold misses are all scan shift hops into SI pins, in both modes:

.. code-block:: text

   -3.1 ps  u_scanner.g_left[4].entry[11] QN -> u_refcache.fill_received[1][0] SI
   -2.2 ps  u_scanner.g_left[5].entry[5] QN  -> u_refcache.fill_received[2][0] SI
   -0.4 ps  u_predbuf.overflow_entry[19] QN  -> u_predbuf.hr_select_q[1] SI

Each held more than 10 ps on the global-route estimate, so the pre-route
delay cells did not reach them, and both ends are RVT flops, which no swap of
the same layout slows. The capture registers are port registers of the R
channel, fed near the west edge. What the hops need is a delay cell before
routing, so the next round gives SI endpoints whose launch is a chain
neighbour on another leaf a larger pre-route margin, or stitches chains so
that a hop does not cross to a later leaf; neither was run here.

Leakage recovery on the final database
--------------------------------------

``make recover`` ran beside the sign-off run on run 015c's final database
(1,112 s, ``runs/015/recover.txt``): 20,319 swaps (SLVT to LVT 9,075, SLVT to
RVT 6,373, LVT to RVT 4,871); SLVT 16.20 to 2.40%, RVT 72.78 to 82.83%;
standard-cell leakage -47.4% at SS and -59.9% at TT (-28.5% and -10.0% with
the SRAMs' typical leakage); setup after recovery +5.1 ps at SS, +112.1 at TT
and +163.0 at FF in func, every other figure of both modes unchanged,
including the three hold misses. 2,613 cells stayed SLVT because their swap
broke setup. The recovered database was not streamed or signed off in this
run: ``make signoff`` does not build that level yet.
