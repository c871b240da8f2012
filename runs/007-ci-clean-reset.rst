Clean-checkout CI at commit 8a9fc6d: the core reset sets the worst paths
========================================================================

``bash .ci/run`` was run in a fresh clone of commit 8a9fc6d with an empty
``HOME``. It ran 1,317 s (22 minutes), and the flow stopped in detailed
placement::

    Error: place_detail.tcl, 8 scan: no port scan_in[0]

Commit 8a9fc6d keeps the bus ports of the synthesized netlist whole (the
sign-off gate simulation asks for the RTL's ports), so a port bit is now named
``scan_in[0]`` and no longer the escaped ``scan_in\[0\]`` that the stitching
script and the floorplan check looked for. Both now try the plain name first
(commit a4fbd35). Rerun from the saved global placement
in the same clone, the placed stages, the early sign-off, the floorplan check
and the damaged copy all passed, and the bench, coverage and mutant checks
had passed beside the flow.

The netlist with whole buses placed differently, and the worst paths moved
from the cache (run 004, -106.1 ps) to the core reset::

    placed func:  wns max -147.8   tns max -19,110.0   (217 endpoints below -44 ps)
    placed shift: wns 643.3 ps

.. list-table:: Endpoints below zero by start point (placed, func, SS)
   :header-rows: 1

   * - Start point
     - Endpoints
     - Worst (ps)
   * - ``reset`` (the reset synchronizer's second stage)
     - 404
     - -147.8
   * - ``lk_key`` (sequencer's lookup key)
     - 17
     - -77.8
   * - other sequencer registers
     - 78
     - -50.1
   * - cache registers
     - 37
     - -16.4
   * - interpolator registers
     - 11
     - -8.7

The worst path runs from ``reset`` to ``axi_arvalid``, which the AXI address
register gates with the reset so that the port closes on the edge that starts
the reset. The reset flop is an ``SDFHx1`` after the scan swap and drives its
tree with 183 ps of clock-to-output and a 255 ps slew, and the path then
crosses half the strip to the west edge, where 470 ps of the period belong to
the outside. The internal reset paths (counters, the buffer) miss by up to
89 ps on the same tree.

The fix belongs in the RTL and the scan swap: a reset register of its own for
each port group beside its ports and one for each unit, so that no reset net
crosses the strip in one cycle, and a scan flop of the original drive (or
larger) for every swapped flop. The lookup key paths were taken off the fill
table afterwards (commit 975610f), which was not placed in this run.
