Release notes, OBMC blender 1.0
===============================

Release 1.0 of ``obmc`` is the commit that adds these notes. Its design,
flow and sign-off files are those of commit c72525b, at which the release run
was made. It delivers the OBMC blender of
one AV1 decoder pipe as a flat ASAP7 macro of 424.152 x 109.080 um at
1.125 GHz, with nine SRAMs and four filter lanes, in two sign-off levels of
the same layout: ``obmc``, the closed block, and ``obmc_eco``, the block after
the leakage-recovery ECO, which is the one handed to chip integration.

Sign-off
--------

Both levels were signed off in one ``make signoff SIGNOFF_FLAGS=--release``
(round 016b, runs/016-release.rst), which applies the release bars, so
nothing could stand open, and compares the main figures with those recorded
in runs/signoff.csv by round 016a on the same layout. The run used the repository's build
folder, whose stages matched the checkout by content. The layout up to
detailed routing was built by run 015 from the RTL of commit 1ede8e4, which
gives the same netlist as the RTL of this release byte for byte.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Checks
   * - ``obmc``
     - SIGNOFF PASS
     - 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   * - ``obmc_eco``
     - SIGNOFF PASS
     - 31 passed; not applicable: antenna, levels, faults

The recovered level passed ``frozen`` (ports, logic, clock tree, placement,
pins, pin order, outline and every routing layer kept from the closed
database) and ``rebuilt`` (the committed views equal the ones built), and
both passed ``record`` (17 figures within 2% of round 016a's). The project's
scripts beside the run: ``scan-shift``, ``xcheck``, ``utilization``,
``vt-mix``, ``vt-mix-recovered``, ``scan-shift-recovered`` and
``views-check`` passed, every ``-bad`` run failed as it must, and
``pipeline-check`` and ``clock-tree`` failed on the listed misses below, so
``make signoff`` exited with an error.

Timing after recovery
---------------------

Worst slack of the recovered level at sign-off, with extracted parasitics
and 5% OCV:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup ``obmc``
     - Setup ``obmc_eco``
     - Hold ``obmc``
     - Hold ``obmc_eco``
   * - func, SS
     - +9.5 ps
     - +5.1 ps
     - +12.4 ps
     - +12.4 ps
   * - func, TT
     - +122.6 ps
     - +112.0 ps
     - +6.6 ps
     - +6.6 ps
   * - func, FF
     - +167.1 ps
     - +161.4 ps
     - +0.04 ps
     - +0.04 ps
   * - shift, SS
     - +595.0 ps
     - +595.0 ps
     - +12.4 ps
     - +12.4 ps
   * - shift, TT
     - +699.1 ps
     - +699.1 ps
     - +6.6 ps
     - +6.6 ps
   * - shift, FF
     - +755.4 ps
     - +755.4 ps
     - +0.04 ps
     - +0.04 ps

The worst hold at FF is an input of a scanner SRAM, whose view is typical
only. Static IR drop is 0.93% on VDD and 0.91% on VSS at both levels, and the
workload draws 74.29 mW at TT after recovery (75.09 mW before), 1.27 mW of it
leakage.

Vt mix and leakage
------------------

The recovery ECO (``make recover``, OBMC blender specification, Leakage
recovery) swapped 20,349 cells on the closed database, all to a Vt of the
same layout. Its own figures, on the extraction of the routed layout:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``obmc``
     - ``obmc_eco``
     - Limit
   * - SLVT cells
     - 16.20%
     - 2.38%
     - at most 32% after recovery
   * - LVT cells
     - 11.02%
     - 14.79%
     -
   * - RVT cells
     - 72.78%
     - 82.83%
     - at least 35% after recovery
   * - standard-cell leakage at SS
     - 1.753 mW
     - 0.922 mW (-47.4%)
     -
   * - standard-cell leakage at TT
     - 0.232 mW
     - 0.093 mW (-59.9%)
     -

Of the 2,662 cells left in SLVT, 2,591 stay because RVT or LVT broke setup
and 69 are on the clock network, which the ECO does not change. The SRAMs
have one typical view, so their leakage is an estimate and the same at every
corner.

Views
-----

.. list-table::
   :header-rows: 1

   * - View
     - Where
   * - LEF abstract
     - ``views/obmc.lef`` (committed, written by ``make views-release``)
   * - Liberty, mode func, SS and FF
     - ``views/obmc_ss.lib``, ``views/obmc_ff.lib`` (committed)
   * - GDS
     - ``build/obmc_eco/final.gds`` (``make recover-gds``)
   * - netlist, SPEF at SS, TT and FF, SDC of both modes
     - ``build/views/`` (``make views``)

Sign-off compares the committed LEF and Liberty with the ones that the
checkout builds (``[[rebuilt]]`` in ``signoff/obmc_eco.toml``), and ``make
views-check`` compares every port arc of both Liberty files with the block's
own timing. The SRAMs have only a typical view, so the power and IR-drop
figures and the timing of SRAM paths are estimates. The Integration of the
OBMC blender gives the pin map, supplies, clocks, resets and port budgets.

Open items
----------

Sign-off passes at both levels, but ``make signoff`` fails, because two of
the project's own scripts fail on misses that stand in ``signoff/pending``:

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Cause
   * - window latency with upscaled references (``make pipeline-check``)
     - up to 27 edges from the read that completes a window to the write of a row that reuses it, against 16; the check stops at 17 edges at ``LANES`` = 2, 4 and 8
     - with a reference 4 or 8 times smaller than the frame, up to four or eight rows reuse one window and issue two cycles apart; no fix is designed yet, and references down to half the frame's size meet the limit
   * - SRAM clock lead (``make clock-tree``)
     - 2.2, -7.4 and -17.3 ps at SS for cache bank 0 and both scanner SRAMs, against 20 to 60 ps
     - the three hang on one overloaded tap net, chosen at the clock tree stage on placement parasitics; a trial that moves the taps after a first global route put every lead within 25.0 to 54.3 ps and is not yet in the flow

Timing is met with both. Other limits of the release:

* The block holds 111,892 placed cells against the plan's 50,000 or so. The
  specification's Cell count section gives the reasons.
* ``LANES`` = 8 is accepted and works, but takes 2,749.5 cycles a 64x64 unit
  against 2,237.5 at 4 lanes.
* ``make signoff`` was not timed from a clean checkout. The release run used
  the build folder of the repository, whose stages match the checkout by
  content.
