Clean-checkout CI at commit a4fbd35: fill table off the lookup cycle
====================================================================

``bash .ci/run`` in a fresh clone of commit a4fbd35, empty ``HOME``, ran
1,583 s (26 minutes) and ended with::

    step placed: pass
    step early: pass
    step check-floorplan: pass
    step check-floorplan-bad: pass
    step bench-signoff: pass
    5 passed, 0 failed

The bench, coverage and mutant checks passed beside the flow
(``bench_obmc64_cycles`` = 2,240, ``bench_obmc64_lone_cycles`` = 2,514), and
the early sign-off of the placed database passed placement, sdc, constrained
and exceptions in both modes. The lock check was not applicable in the clone,
which has no locked folder beside it.

Taking the fill slot and the fill write off the lookup and bank-read cycle
(commit 975610f) removed the lookup-key group almost completely, and the
placer then had room for the reset tree as well::

    placed func:  wns max -96.8   tns max -5,896.1   (38 endpoints below -44 ps)
    placed shift: wns 659.2 ps

.. list-table:: Endpoints below zero by start point (placed, func, SS)
   :header-rows: 1

   * - Start point
     - Run 007
     - Run 008
   * - ``reset``
     - 404, worst -147.8
     - 14, worst -96.8
   * - blender registers
     - (under -8.7)
     - 100, worst -72.5
   * - ``lk_key``
     - 17, worst -77.8
     - 5, worst -45.8
   * - cache registers
     - 37, worst -16.4
     - 116, worst -21.9
   * - sequencer registers
     - 78, worst -50.1
     - 86, worst -20.7
   * - interpolator registers
     - 11, worst -8.7
     - 53, worst -18.4

The target of -44 ps is still missed. The worst path is again the reset to
``axi_arvalid`` (run 007 gives its cause and fix). The blender's group starts
at ``u_blender.valid_pipe[2]``, one valid flag that selects the product rows
of all four lanes: it needs copies for each lane. Both are RTL changes for the
next round. Hold before the clock tree is +9.8 ps. Nothing was routed.
