Synthesis of the real RTL and the frozen outline
================================================

The flow now reads ``rtl/*.sv`` with top ``obmc`` at ``LANES`` = 4. Two
changes were needed before the RTL elaborated. slang stops on the concurrent
assertions (``encountered unsupported SVA feature`` on ``|->`` in
``obmc_scanner``), so ``read_slang`` takes ``--ignore-assertions``, and
``chformal -remove`` drops any immediate assertion that would become a
``$check`` cell. The synthesized netlist holds no assertion logic either way.

ABC script
----------

The unit runs had asked whether ``abc_area.script`` undoes the hand-built
adders of the interpolator. Both scripts were run on the whole block with the
same Liberty (RVT, LVT and SLVT at SS), the same don't-use list and ``-D 889``.
Each netlist was then read into OpenROAD with ``constraints/func.sdc``, given
``repair_design`` without placement (slew repair of the unbuffered high-fanout
nets only), and timed with ideal wires::

    area:  wns max 0.0    (worst by unit: refcache +42, sequencer +110, interp +112 ps)
    speed: wns max -28.0  (sequencer -24, refcache -14, interp +11 ps)

.. list-table::
   :header-rows: 1

   * - Script
     - Cells
     - Area (um2, macros in)
     - SLVT / LVT cells
     - Worst slack, no wires
     - Wall time
   * - ``abc_area.script``
     - 93,683
     - 23,780
     - 12,910 / 1,646
     - 0 ps (met)
     - 2 min 24 s
   * - ``abc_speed.script``
     - 97,574
     - 24,229
     - 9,890 / 936
     - -28 ps
     - 3 min 57 s

``abc_area.script`` maps with ``map -B 0.9`` against the delay target, and it
came out both smaller and faster here, so the flow keeps it. The interpolator's
final adds meet with 112 ps to spare before wires, with SLVT and LVT cells on
their critical bits.

Cells
-----

The netlist holds 93,683 cells: 18,865 flops (``DFFHQNx1``), 494 clock gates,
9 SRAMs, 472 tie cells and 5,116 buffers, the rest logic. The flops alone take 5,500 um2, and the swap to
``SDFHx1`` adds another 1,375 um2 at the scan stage.

Outline
-------

With 12,772.9 um2 of standard cells (from the LEF sizes) and 11,235.8 um2 of
macros at 54%, the floorplan sized the core to 421.848 x 106.920 um (396 rows)
and the die to 424.152 x 109.080 um. Both die sides are 24 nm plus a multiple
of 192 nm. The numbers are frozen in ``flow/settings.tcl``. The plan's
estimate (368 x 92 um) had assumed about 7,000 um2 of cells.

The nine SRAMs were found by the plan's patterns under their real names
(``u_scanner.g_bank[0].u_above.u_ram``, ``u_refcache.g_bank[0].u_bank.u_ram``,
``u_predbuf.g_sram[0].u_sram.u_ram`` and so on), and the crossing constraints
matched the real synchronizers and capture gates of ``u_regs`` with no
unmatched name.
