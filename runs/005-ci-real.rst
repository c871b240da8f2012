CI on the real design
=====================

``make ci`` now runs the bench check beside the flow, on four cores of its
own (``signoff run -j 4``), while OpenROAD keeps its eight threads. The other
steps run in order: the flow through detailed placement, the early sign-off of
``build/obmc/placed.odb``, the floorplan check and the damaged copy.

The damaged copy had stopped failing on the macro rule, because it looked for
the chroma SRAM by the word ``chroma``, which the real instance name
(``u_predbuf.g_sram[2].u_sram.u_ram``) does not hold. It now finds the macro
by the plan's pattern, and the check fails on pins, macros and keep-outs
again::

    check_floorplan: FAIL keep_outs: 1 cells within 1.08 um of a macro, first _163246_
    check_floorplan: FAIL pins: 1 ports: out_valid on M4, north edge takes M5 M7
    floorplan check fails on the damaged database, as it must

The early sign-off passed in both modes::

    PASS  constrained  19 of 19 items passed, 97 s
    PASS  exceptions   3 of 3 items passed, 97 s
    PASS  sdc          23 of 23 items passed, 98 s
    figures: timed_endpoints=78425 exceptions=23 excepted_endpoints=4922 max_delays_ns=0.889

.. list-table:: Times, 8 threads
   :header-rows: 1

   * - Step
     - Seconds
   * - synthesis
     - 153
   * - floorplan, scan swap, power grid
     - 93
   * - global placement, repair_design, repair_timing
     - 1,138
   * - stitching, detailed placement, reports of both modes, picture
     - 78
   * - early sign-off
     - about 100
   * - bench check (beside the flow)
     - 270
   * - ``make ci`` from global placement on (measured)
     - 1,337
   * - ``make ci`` from synthesis on (the sum with the stages above)
     - about 1,580
   * - ``bash .ci/run`` with the flow's stages up to date
     - 180

A run from synthesis takes about 26 minutes, over the aim of 20. Global placement is
most of it: its two timing-driven rounds resize on one thread for about ten
minutes, and full setup repair takes another three to four. A run in which
only the checks change takes three minutes.
