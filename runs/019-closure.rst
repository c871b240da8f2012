Run 019: electrical repair with a slew margin, and an ECO that reads hold at every corner
=========================================================================================

Run 019 builds the RTL of run 018 again from synthesis, with one change to the
flow: electrical repair keeps a 15% slew margin at the clock tree and at
global route (commit d0bc534), to mend run 018's slew misses on the clock
gates' scan-enable nets. The clone was taken at commit 07cd05b, and ``make
signoff SIGNOFF_FLAGS=--record`` ran from an empty build folder. The files
under rtl/ are those of run 018 (6f52c1a).

The first pass of the timing ECO broke hold at SS, so the run was stopped at
GDS, the ECO was mended (commit 3010733), and ``make signoff`` was started
again at that commit. Every stage up to detailed route kept its content stamp,
and the ECO and the stages after it ran again.

Clock tree and global route
---------------------------

Synthesis gave 99,506 cells, as in run 018. With the margin, repair at the
tree found 57 slew misses and put 122 buffers on 53 nets, and setup after the
tree read -70.2 ps at SS (run 018: -79.3 ps). The tree stage ended with
5,717 hold buffers (run 018: 5,755). Global route before repair read -50.6 ps,
TNS -3,268.6 ps. Repair found 99 slew misses with the margin and put 196
buffers on them, and ended at -26.3 ps, TNS -106.3 ps (run 018: -22.5 ps,
-379.0 ps), with 413 hold buffers and no overflow. Two of the nine SRAM
clocks moved to another tap. The port registers of clk spread to 34.9 ps from
the mean at SS (run 018: 43.5 ps, against the bar of 44.45 ps)
(runs/019/groute.txt, groute.congestion.png).

Detailed route and ECO
----------------------

Detailed route ended with 0 violations in 2,262 s on an otherwise quiet
machine. On extracted parasitics setup was -15.5 ps at SS, TNS -95.0 ps (run
018: -24.4 ps, -242.6 ps).

The ECO's first pass swapped 105 cells to SLVT and reached +3.1 ps, but its
own report then read hold -4.6 ps at SS::

  Startpoint: u_refcache.allocated$_SDFF_PP0_ ... (SDFHx1_ASAP7_75t_SL)
  Endpoint:   u_refcache.g_group[7].g_set[4].valid[3]$_SDFFE_PP0P_/SI
  clock network delay 318.2 (launch), 385.8 (capture)
  -4.6   slack (VIOLATED)

The ECO had swapped the launch register of a setup path to SLVT. The same
register starts a scan hop to a flop whose clock comes 67 ps later at SS, and
the ECO looked for hold misses only at FF, where that skew is smaller. The
mended ECO reads hold at SS, TT and FF for its take-backs, its capture swaps
and its clock-buffer swaps, and a cell taken back for hold is not swapped
again. It then swapped 104 cells, took the register back, and read +3.1 ps at
SS with hold +6.8 ps at SS and +4.3 ps at FF. One driver of a slew miss went
to SLVT, after which the ECO's slew report listed no pin over its limit
(runs/019/eco.txt).

Sign-off
--------

Both levels pass::

  SIGNOFF PASS obmc: 28 passed; not applicable: frozen, antenna, rebuilt,
  levels, faults, record
  SIGNOFF PASS obmc_eco: 30 passed; not applicable: antenna, levels, faults,
  record

Both levels recorded their figures in runs/signoff.csv. ``make signoff``
ended with exit 0, 7,161 s after the GDS was written. The views of the
recovered database were committed before ``obmc_eco`` compared them (commit
a089043).

.. list-table::
   :header-rows: 1

   * - Figure
     - 018 ``obmc``
     - 019 ``obmc``
     - 019 ``obmc_eco``
   * - setup, func, SS / TT / FF (ps)
     - +6.7 / +124.4 / +173.9
     - +3.1 / +114.2 / +169.3
     - +3.4 / +102.1 / +154.9
   * - hold, func, SS / TT / FF (ps)
     - +20.3 / +11.6 / +3.8
     - +7.0 / +9.5 / +4.3
     - +17.9 / +10.4 / +4.3
   * - setup, shift, SS (ps)
     - +605.7
     - +621.9
     - +621.9
   * - ``rst_n`` bound at SS (ps)
     - +33.8
     - +19.6
     - +11.7
   * - clk skew, mean arrival at SS (sign-off, ps)
     - 93.2, 336.7
     - 85.0, 350.1
     - same tree
   * - clock pin slew at TT (ps)
     - 40.2
     - 39.3
     - 39.3
   * - port register spread, clk at SS (ps)
     - 38.6
     - 34.0
     - same tree
   * - worst slew, SS / TT / FF (ps, limit 320)
     - 330.1 / 337.1 / 351.0 (32 / 38 / 65 pins over)
     - 304.5 / 303.4 / 319.5
     - 317.3 / 302.2 / 318.1
   * - placed cells
     - 113,843
     - 113,980
     - same placement
   * - router markers, DRC, LVS
     - 0, pass, pass
     - 0, pass, pass
     - 0, pass, pass
   * - IR drop, worst rail
     - 1.09% (7.65 mV)
     - 1.10% (7.73 mV)
     - 1.09% (7.66 mV)
   * - power at TT (mW)
     - 75.91 (clock 12.30, leakage 1.45)
     - 75.92 (clock 12.30, leakage 1.44)
     - 75.10 (clock 12.30, leakage 1.27)
   * - SLVT / LVT / RVT
     - 16.89 / 11.29 / 71.82%
     - 16.82 / 11.31 / 71.87%
     - 2.17 / 15.24 / 82.59%
   * - mutants, control mutants
     - 28 of 30, 18 of 20
     - 28 of 30, 18 of 20
     - the same
   * - coverage, lines and branches
     - 99.38%, 98.96%
     - 99.38%, 98.96%
     - the same

The worst setup path at SS runs from the strip walk's ``is_tag`` into a
horizontal phase register of the walk's pipeline, +3.1 ps
(runs/019/signoff.worst_paths.txt). The worst hold at SS is a scan hop from
``scan_in[14]``, +7.0 ps. The recovery swapped 21,915 cells and took
standard-cell leakage from 1.849 to 0.939 mW at SS (-49.2%) and from 0.246
to 0.093 mW at TT (-62.0%), and its own timing read setup +3.4 ps at SS and
no slew miss at any corner (runs/019/recover.txt).

Beside the sign-off runs, ``make signoff`` ran the project's scripts, and
every one passed: ``pipeline-check`` and its bad copies, ``scan-shift``
(16 chains, 19,800 flops), ``xcheck``, ``utilization`` (64.73% against
70%), ``clock-tree`` (SRAM leads 24.7 to 53.7 ps at SS,
runs/019/clock_tree.txt), ``vt-mix``, ``vt-mix-recovered``,
``scan-shift-recovered`` and ``views-check``, each ``-bad`` run failing as
it must.

What is open or unchecked
-------------------------

* Slew margins are thin. The worst pin is 0.5 ps under the limit at FF on
  ``obmc`` (``_107137_/A``) and 2.7 ps at SS on ``obmc_eco``
  (``_165663_/E``, after the recovery's swaps). The 15% margin of electrical
  repair is taken on global-route parasitics, and the routed pins at FF
  still come close. The scan-enable nets that failed in run 018 are no
  longer the worst.
* Setup at SS holds by +3.1 ps, and hold at FF by +4.3 ps. The ECO's margin
  of 3 ps left +3.1 ps at sign-off.
* The run was restarted at GDS after the ECO was mended, so the stages up to
  detailed route ran at commit 07cd05b and the ECO and later stages at
  3010733. The flow files those stages read did not change between the two.
* ``make clock-tree`` reads global-route parasitics, as before.
* No ``--release`` run was made.
