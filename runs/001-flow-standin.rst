Flow through placement on a stand-in top
========================================

The flow was brought up on a stand-in top kept under ``build/flow/`` while the
RTL was still being written. The stand-in has the real port list, the nine
SRAMs with their real masters, the register slave's handshakes under the real
instance names (``u_regs.u_cfg_req_sync`` and the rest), clock gates and a few
thousand registers between the macros. Its timing says nothing about the real
block. The run settled the flow's structure, the outline numbers and the
floorplan rules.

The outline is the plan's estimate (core 368.064 x 91.8 um, die 370.392 x
94.104 um), because the stand-in is far smaller than the block. Each die side
is 24 nm plus a multiple of 192 nm, and the M6 and M7 tracks start at 12 nm like
M4 and M5, so every pin slot stays on a track of its layer in a mirrored copy.

Two faults were found and fixed on the way:

- The M6 straps could not reach the M8 straps, since both run east to west
  (``PDN-0179 Unable to repair all channels``). The lower mesh now joins M8 from
  the M5 straps, with the M6-M7 cut pitch, and M8 joins M9 with its own.
- Port buffers inserted before stitching left the scan ports on dead buffers.
  ``buffer_ports`` now runs after the chains are stitched, followed by
  ``repair_design`` on the new nets.

Lines from the run::

    floorplan: die 0 0 370.392 94.104, core 1.080 1.080 369.144 92.880
    [INFO TAP-0005] Inserted 1133 tapcells.
    scan: swapped 2436 flops
    [INFO PSM-0040] All shapes on net VDD are connected.
    check_floorplan: clk chain lengths 114 114 114 114 114 114 114 115 114 114 114 114 114 114 114
    check_floorplan: 8 passed, 0 failed

.. list-table:: Stage times, 6 threads
   :header-rows: 1

   * - Stage
     - Seconds
   * - synthesis
     - 12
   * - floorplan
     - 7
   * - scan swap
     - 6
   * - power grid
     - 48
   * - global placement and repair
     - 86
   * - stitching and detailed placement
     - 15
   * - reports of both modes
     - 20

The damaged copy in ``tests/cases/floorplan_damaged.tcl`` (``out_valid`` on M4,
the chroma SRAM turned to MY, a register against a macro) fails the floorplan
check on pins, macros and keep-outs, as it must. Not checked in this run:
clock tree, routing, DRC and hold, which come after placement.
