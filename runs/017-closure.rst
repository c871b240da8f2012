Run 017: a clean checkout to sign-off, with refresh steps and SRAM taps after global route
==========================================================================================

Run 017 is the first ``make signoff`` of both levels from a clean checkout.
The checkout was cloned at commit 7ad67be into a new folder with an empty
build folder, and ``make gds`` ran from synthesis. It brings two changes
together: refresh steps in the RTL (runs/017-refresh.rst), and the SRAM clock
taps moved after a first global route, in a session of its own (commit
ee3c0b0, the trial of run 016). Global route showed the ``rst_n`` bound
missed, so the route stage was stopped three minutes in, commit 01cf62b was
pulled into the clone, and ``make gds`` went on from the route stage (every
earlier stage kept by its content stamp). ``make signoff
SIGNOFF_FLAGS=--record`` then ran in the same clone at commit 01cf62b. While
it ran, the views that it had built were committed (64f12fc) and pulled, ahead
of the recovered level's sign-off, which compares them with views/.

Global route
------------

Synthesis gave 98,036 cells (98,102 in run 015). After the tree, the worst
setup was -80.9 ps at SS (run 015: -35.9), and after global route and repair
-35.7 ps, TNS -1,004.8 ps, against -2.4 ps for run 015's layout with the same
flow. Two classes were left:

* The tag lookup, from the key registers (``lk_set``) through the group
  compares to ``lk_hit`` and the allocation registers, and from the issue
  decision of the strip walk into the key registers. These paths carry
  RVT cells in their middle (``AO21x1``, ``AND5x1``, ``OAI21x1``), so we left
  them to the timing ECO, which swaps such cells to SLVT on the routed layout.
* The ``rst_n`` bound, -31.9 ps. Placement had put the reset synchronizer's
  first stage 42 um along the strip from the pin (12 um in run 015), so the
  unbuffered input drove 10.3 fF with an 83 ps slew, and the flop's setup time
  grew to 47.2 ps::

       445.0  834.5 ^ input external delay
        39.2  873.7 ^ rst_n (in)          (10.3 fF, slew 82.8)
       -47.2  841.8   library setup time
              -31.9   slack (VIOLATED)

  The route stage already puts a port buffer at the pin. It now puts the
  first stage beside it as well, before detailed placement (commit
  01cf62b). A trial session on the same global route read the path at
  -3.8 ps with the stage's own, pessimistic reference register. Sign-off
  read +21.6 ps.

Every SRAM clock lead was within 27.3 to 42.3 ps at SS at global route
(runs/017/groute.sram_leads.txt), with six of the nine SRAMs moved to another
tap. 5,550 hold buffers went in at the tree stage and 495 at global route.
Global route had no overflow (runs/017/groute.txt, groute.congestion.png).

Detailed route and ECO
----------------------

Detailed route ended with 0 markers in 1,674 s. On extracted parasitics setup
was -49.1 ps at SS (TNS -1,045.6 ps). The timing ECO swapped 405 cells to SLVT
in three rounds, 7 of them taken back for hold, and 12 drivers of slew misses.
No clock buffer was needed for hold. Its own timing then read setup 0.0 ps at
SS and hold +0.8 ps at FF (runs/017/eco.txt). The ECO stops once no path
misses, so it leaves no margin of its own. In run 016 sign-off read 3.2 ps
more than the ECO did. Here it read 0.02 ps.

Sign-off
--------

``obmc``::

  SIGNOFF PASS obmc: 28 passed; not applicable: frozen, antenna, rebuilt,
  levels, faults, record

``record`` is not applicable because this run wrote the record
(runs/signoff.csv). ``obmc_eco``::

  SIGNOFF PASS obmc_eco: 30 passed; not applicable: antenna, levels,
  faults, record

``make signoff`` ended with exit 0 after 4,283 s (from the built GDS: both
sign-off runs, the recovery, its GDS, the views and the scripts). The
project's scripts of both levels passed: ``pipeline-check``,
``scan-shift``, ``xcheck``, ``utilization``, ``clock-tree`` and ``vt-mix``
with their ``-bad`` runs, then ``vt-mix-recovered`` (with ``-bad``),
``scan-shift-recovered``, ``views-check`` and ``views-check-bad``.

.. list-table::
   :header-rows: 1

   * - Figure
     - 016b ``obmc``
     - 017 ``obmc``
     - 017 ``obmc_eco``
   * - setup, func, SS / TT / FF (ps)
     - +9.5 / +122.6 / +167.1
     - +0.02 / +117.7 / +173.3
     - +0.37 / +117.5 / +173.2
   * - hold, func, SS / TT / FF (ps)
     - +12.4 / +6.6 / +0.04
     - +7.4 / +3.9 / +0.8
     - +7.4 / +3.9 / +0.8
   * - setup, shift, SS (ps)
     - +595.0
     - +610.5
     - +610.5
   * - ``rst_n`` bound at SS (ps)
     - met
     - +21.6
     - +13.7
   * - clk skew, mean arrival at SS (sign-off, ps)
     - 72.3, 349.3
     - 73.7, 347.8
     - 73.7, 347.8
   * - clock pin slew at TT (ps)
     - 31.6
     - 41.7
     - 41.7
   * - SRAM leads at SS (``make clock-tree``, ps)
     - -17.3 to 42.8 (three under 20)
     - 27.3 to 42.3
     - same tree
   * - placed cells, utilization
     - 111,892, 64.2%
     - 112,239, 64.3%
     - same placement
   * - router markers, DRC, LVS
     - 0, pass, pass
     - 0, pass, pass
     - 0, pass, pass
   * - IR drop, worst rail (VSS)
     - 0.93%
     - 0.94% (6.61 mV)
     - 0.94% (6.55 mV)
   * - power at TT (mW)
     - 75.09 (leakage 1.43)
     - 75.77 (clock 12.21, leakage 1.44)
     - 74.98 (clock 12.21, leakage 1.28)
   * - SLVT / LVT / RVT
     - 16.20 / 11.02 / 72.78%
     - 17.22 / 11.17 / 71.61%
     - 3.45 / 14.72 / 81.83%

The recovery swapped 20,549 cells and took standard-cell leakage from 1.816
to 1.003 mW at SS (-44.8%) and from 0.242 to 0.106 mW at TT (-56.1%)
(runs/017/recover.txt). Its own timing read setup +0.4 ps at SS after the
swaps, and sign-off +0.37 ps. Mutants (28 of 30, 18 of 20 control) and coverage
(99.51% lines, 99.13% branches) are as in run 016, with the same four
survivors (tb/mutants.rst).

Stage times on 8 threads (build/flow/times.txt): placement side 1,616 s and
clock tree to GDS 5,711 s, about 2.0 hours. ``make signoff`` then took 4,283
s, with the recovery (1,211 s), its GDS and the views inside it, so a clean
checkout signs off in about 3.2 hours. The stopped route stage is not in
these figures.

What is thin
------------

The setup slack at SS is +0.02 ps, on the path from the strip walk's issue
decision into the lookup key registers. It meets the limit, but any change
upstream of the ECO can move it either way. A margin in the ECO, taken from
the measured difference between its extraction and sign-off's (+3.2 ps in
run 016, +0.02 ps here), was not tried. Hold at FF is +0.8 ps, on a scan
hop.

Moving the first stage of the reset synchronizer to the pin stretched its
clock leaf: its clock pin now has the worst clock slew of the block, 41.7 ps at
TT against 60 (31.6 ps in run 016 at another pin). The move is made in the
route stage, not in placement, where the cause lies; placement still puts the
flop where it likes and the route stage moves it after the tree.

``make clock-tree`` reads the routed database with global-route parasitics,
so its skew and SRAM leads are those of global route (88.7 ps of skew at SS
over every register clock pin against sign-off's 73.7 ps).
