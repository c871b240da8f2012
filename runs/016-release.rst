Release run: hold by clock Vt, both sign-off levels, SRAM taps after global route
=================================================================================

Run 016 keeps run 015's layout up to detailed routing (RTL 1ede8e4 gives the
same netlist as the RTL of 95c5eeb, byte for byte) and changes what follows
it: the timing ECO, the leakage recovery, the views and ``make signoff``,
which now builds and signs off both levels. Round 016a is ``make signoff
SIGNOFF_FLAGS=--record`` at commit d2fb70e, round 016b the release run
``make signoff SIGNOFF_FLAGS=--release`` at commit c72525b. signoff
refuses to record in a release run ("CI and releases compare figures with the
record; write it in a run of your own"), so 016b compares with 016a's record.
Both ran in the repository's build folder, whose stages match the checkout
by content. A trial of new SRAM clock taps after global route ran beside
them on a copy of the build and is not in the flow.

Hold on three scan hops
-----------------------

Run 015c missed hold at FF by 3.1, 2.2 and 0.4 ps on three scan shift hops.
Each is a bare wire from QN to SI between RVT flops with 613 ps of setup to
spare, so no data cell and no flop flavour can help. The time is lost in the
clock. The capture flops of the two worst hang on leaves below
``clkbuf_3_2_0_clk_regs``, which drives 13 leaves and 60 fF over a long wire
(46 ps of wire delay and 138 ps of slew at the leaf inputs at FF)::

  launch  clkbuf_leaf_2_clk/Y          147.0  (BUFx8 L)
          g_left[4].entry[11]/CLK       191.9  (behind the entry gate)
          entry[11]/QN                  249.1
          fill_received[1][0]/SI        258.0  data arrival
  capture clkbuf_3_2_0_clk_regs/Y      174.9
          clkbuf_leaf_16_clk_regs/A    221.1  (slew 138.6)
          fill_received[1][0]/CLK      254.8
          + 8.0 uncertainty - 1.7 hold  261.1  required
                                        -3.1  slack at FF

The ECO now walks both clock paths of each hold miss that is left and tries
the buffers that only one side passes through: RVT on the launch side, SLVT on
the capture side. A swap stays only if the miss shrinks, the worst hold and
the hold TNS of the block get no worse and setup stays above 2 ps, timed at
SS, TT and FF. In round 016a it put ``clkbuf_leaf_2_clk`` and
``clkbuf_leaf_85_clk`` on RVT. Sign-off then read hold +0.041 ps at FF, and
``clkbuf_leaf_85_clk`` also feeds the clock buffers of two buffer SRAMs,
whose lead on their drivers fell from 37.0 and 36.8 to 19.9 and 19.8 ps at
SS (``make clock-tree``, limit 20 to 60 ps). The ECO now leaves every buffer
above an SRAM clock alone; round 016b uses that version.

Sign-off
--------

Round 016a, both levels on run 015's routed layout with the first hold step::

  SIGNOFF FAIL obmc (not signed off): 27 passed; failed: slack; not
  applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS obmc_eco: 30 passed; not applicable: antenna, levels,
  faults, record

``obmc`` failed only on its stale pending row ("nothing fails under the
pending row obmc:slack: remove the row"): every slack item passed (36 of 36
on ``obmc_eco``). The scripts: ``pipeline-check`` failed on the LANES 8
reuse (fixed since, runs/016-lanes8.rst), ``clock-tree`` on five SRAM leads,
and every other script and every ``-bad`` run passed, those of the recovered
level included.

Round 016b, the release run, with the hold step that leaves SRAM clocks
alone. The ECO put ``clkbuf_leaf_2_clk`` on RVT for the two hops from the
scanner and ``clkbuf_leaf_83_clk_regs`` on SLVT on the capture side of the
third (+2.4 and +2.0 ps at FF on its extraction, 211 cells in all,
runs/016/eco.txt). The recovery swapped 20,349 cells (runs/016/recover.txt)::

  SIGNOFF PASS obmc: 29 passed; not applicable: frozen, antenna, rebuilt,
  levels, faults
  SIGNOFF PASS obmc_eco: 31 passed; not applicable: antenna, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - 015c
     - 016b ``obmc``
     - 016b ``obmc_eco``
   * - setup SS / TT / FF, func (ps)
     - +6.4 / +124.5 / +185.2
     - +9.5 / +122.6 / +167.1
     - +5.1 / +112.0 / +161.4
   * - hold SS / TT / FF, func (ps)
     - +12.4 / +6.6 / -3.1 (3 endpoints)
     - +12.4 / +6.6 / +0.04
     - +12.4 / +6.6 / +0.04
   * - setup SS, shift (ps)
     - +595.0
     - +595.0
     - +595.0
   * - SLVT / RVT cells
     - 16.20% / 72.78%
     - 16.20% / 72.78%
     - 2.38% / 82.83%
   * - power at TT, leakage (mW)
     - 75.08, 1.43
     - 75.09, 1.43
     - 74.29, 1.27
   * - IR drop VDD / VSS
     - 0.93% / 0.91%
     - 0.93% / 0.91%
     - 0.93% / 0.91%
   * - SRAM leads outside 20 to 60 ps (``make clock-tree``)
     - 3
     - 3 (2.2, -7.4, -17.3 ps)
     - same clock tree

The worst hold at FF, +0.04 ps, is ``u_scanner.block_wide[2]`` to an input of
scanner SRAM 1, the SRAM whose clock lags its drivers most. With
``--release`` both runs compared their main figures with round 016a's record
and passed (17 of 17). ``pipeline-check`` failed on the new upscaled case
(runs/016-lanes8.rst) and ``clock-tree`` on the three SRAM leads; every other
script passed and every ``-bad`` run failed as it must, so ``make signoff``
exited with an error. ``make ci`` in a fresh clone of f5cb5e2 with an empty
HOME, run at low priority beside the release run, passed (5 passed, 0 failed,
1,728 s).

Not checked: the release run used the repository's build folder, with run
015's stages up to detailed routing, so no clean checkout was built from
synthesis in run 016. The ECO's own timing reads one extraction for SS, TT
and FF.

SRAM clock taps after global route (trial)
------------------------------------------

The clock tree stage picks each SRAM's tap on placement parasitics, where the
leads read 16.0 to 39.8 ps. Global route makes the west SRAMs' clocks later:
the three that miss hang on ``clknet_3_2_0_clk_regs``, the overloaded net
above. The trial measured the leads on a first global route, fitted the tap
delay again (55.6 ps + 0.216 ps/um) and moved each SRAM more than 15 ps off
the planned 40 ps to the tap nearest the target, then routed again:

.. list-table:: SRAM clock lead on its drivers at SS, global-route estimate
   :header-rows: 1

   * - SRAM
     - Run 015c, ``make clock-tree`` on the final database
     - Trial, first global route
     - Trial, after the moves and repair (``make clock-tree`` on its ``groute.odb``)
   * - ``u_predbuf.g_sram[0]``
     - 21.3
     - 21.3
     - 25.0
   * - ``u_predbuf.g_sram[1]``
     - 37.0
     - 37.0
     - 33.7
   * - ``u_predbuf.g_sram[2]``
     - 36.8
     - 36.8
     - 33.8
   * - ``u_refcache.g_bank[0]``
     - 2.2
     - 5.7
     - 49.0
   * - ``u_refcache.g_bank[1]``
     - 21.2
     - 21.1
     - 36.4
   * - ``u_refcache.g_bank[2]``
     - 42.8
     - 42.7
     - 36.9
   * - ``u_refcache.g_bank[3]``
     - 26.5
     - 26.4
     - 26.2
   * - ``u_scanner.g_bank[0]``
     - -7.4
     - -1.7
     - 35.5
   * - ``u_scanner.g_bank[1]``
     - -17.3
     - -6.0
     - 54.3

Five SRAMs moved. ``make clock-tree`` passes on the trial's global route
(clk skew 71.4 ps at SS, mean insertion 357.5 ps, as before). Repair at
global route then left setup at -2.4 ps at SS (TNS -4.3 ps; run 015: +2.2 ps)
and hold at +9.0 ps at FF with 413 hold buffers (run 015: 417). The trial was
not routed.

Two things stopped it from going into the flow this session. In the session
that moved the taps, ``repair_design`` then stopped with EST-0104
(inconsistent parasitics state), after an incremental route of the changed
nets and after a whole new route alike, so the moves need a session of their
own ahead of the global route stage. And a second round of moves at a 5 ps
tolerance did not settle (6, then 7 of 9 SRAMs moved).
