Design review
=============

The plan was reviewed before any design work by reviewers who had only the
requirements and the plan, and who worked concrete cases through it. Each row
below is a fault that was shown with a failing case, and the plan was changed
for each one. A second reading of the plan later added the rows from R12 on,
and the second clock plan was reviewed the same way, from the requirements
and that plan only, before its first full run (R16 to R19). Refresh steps,
which give every emitting step a read of its own, were reviewed the same way
before their first layout (R20 to R23).
No requirement was eased.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A block at x = 0 whose above neighbor has an integer motion vector of
       -24 needs columns -27 to -13. With only rows clamped, the lookup formed
       line column -1 (255 in eight bits), fetched a line far away, never
       fetched column 0, and could draw DECERR on legal traffic. The right
       edge failed alike (a window at 1925 to 1939 with lastX = 1919).
     - high
     - The sequencer clamps the first and last column of every window to the
       frame before it forms line columns, and the aligner takes each tap at
       Clip3(0, lastX, x).
     - bench run ``edges``, and the bench's check that no read leaves the
       reference frames
   * - R2
     - Tile and frame starts travelled with the commands while the scanner read
       ahead on the mode-info stream, so the first OBMC block of a new tile row
       was listed with the old tile's above row although AvailU is 0 there.
     - high
     - Frame-start and tile-start records travel on the mode-info stream in
       decode order, clear the stores, and frame markers pass through the
       scanner's queue to the sequencer.
     - bench run ``tiles`` (two tile rows, two tile columns, then a frame
       with stale stores)
   * - R3
     - At eight lanes a row takes one beat, so a chroma blend needs a read and a
       write of the single-port chroma SRAM in every cycle, and the luma SRAMs
       leave no slot for the reader and writer.
     - high
     - Steps that blend into one buffer SRAM issue only on cycles of one
       parity, so a chroma row issues at most every two cycles. The reader and
       writer use the SRAMs that blends leave free.
     - ``make bench-lanes`` at ``LANES`` = 8 and 2
   * - R4
     - A 1280x720 frame predicting from a 640x360 reference has xStep = 2048.
       The plan excluded such neighbors, so their blocks would not be blended
       as AV1 defines.
     - medium
     - Scaled references are predicted exactly: positions and phases per AV1
       section 7.11.3.3, a horizontal phase and position for each strip column,
       rows of up to four words, and steps that fetch without emitting or emit
       without fetching. Only the throughput target is for unscaled references.
     - bench run ``scaled`` (2:1 and 1:2 in each direction)
   * - R5
     - The 264 south and 130 north pins were put on M4 and M6, which are
       horizontal layers and cannot reach a horizontal edge.
     - medium
     - North and south pins on M5 and M7, west pins on M4 and M6, ``out_*``
       over the channel east of luma 1.
     - the CI floorplan check of pin sides and layers
   * - R6
     - ``rst_n`` falls with reads outstanding on IDs 0 and 1. After release the
       fill table is empty, the first new fill reuses ID 0, and the old beats of
       ID 0 fill the new line with data from the wrong address.
     - high
     - A core reset must follow ``CTRL.halt`` and ``STATUS.halted``, as the
       interface states. A beat whose ID has no read outstanding is accepted,
       dropped and counted.
     - bench reset run after halt, bench AXI run with a stray beat, and the
       message model's configuration without the rule, which finds the fault
   * - R7
     - ``cmd_ready`` came from a flop with a synchronous reset, so a beat offered
       in the cycle that ``rst_n`` fell was accepted and then cleared. An AHB
       write in the first cycle after ``hresetn`` rose was lost because the
       slave was still held by a synchronizer.
     - high
     - Ready and valid outputs are low on the same edge that starts the core
       reset (see R14). The register slave takes ``hresetn`` as it comes.
     - bench reset run: transfers offered in the cycle of each reset's
       assertion and in the first cycle after its release
   * - R8
     - At ``LANES`` = 2 an eight-sample row takes four beats, so 12 fixed stages,
       three more beats and two wire stages give 17 cycles, over the bound of 16.
     - medium
     - Strips are four samples wide below four lanes, so a step never takes
       more than two beats and the bound holds at 13 edges for every ``LANES``.
     - the window-latency assertion at ``LANES`` = 2, 4 and 8
   * - R9
     - Every inter block passed through the buffer, so four 64x16 non-OBMC left
       neighbors took the whole buffer ahead of the worst unit and pushed it to
       about 2,530 cycles. A lone unit also waits for its luma rows.
     - high
     - Only OBMC blocks pass through the block. The target is a throughput
       figure from a sustained run, and the lone-unit latency is reported
       beside it.
     - bench run ``workload``: ``obmc64_cycles`` and ``obmc64_lone_cycles``
   * - R10
     - Banks 1 and 2 faced away from the sequencer and aligner, so more than 700
       nets had to cross each on M6, the only layer that crosses a macro from
       east to west.
     - medium
     - Banks 1 and 2 face the sequencer and aligner, and the specification
       counts the nets that cross each macro column against its M6 tracks.
     - the CI floorplan check of macro orientation, and the congestion map at
       global route
   * - R11
     - The SRAMs need 55 ps of hold at FF, which takes two to five buffers on
       each of 1,114 SRAM inputs when the SRAMs are clocked with their drivers.
       The tap rule was also written the wrong way round.
     - low
     - The SRAM clock pins arrive about 40 ps ahead of the flops that drive them,
       channels leave room for hold buffers, and every cell is within the
       kit's tap distance.
     - hold at FF in sign-off timing, the clock latency report at the SRAM
       pins, and the tap check
   * - R12
     - ``CTRL.halt`` reached the core only with the configuration copy at a frame
       start. Halted in mid-frame, the core went on fetching, a run of hits made
       the AXI idle status read 1, and a reset then dropped a read that a
       lookup miss had just issued.
     - high
     - ``CTRL.halt`` crosses through a synchronizer of its own, and
       ``STATUS.halted`` is 1 only once the core has seen the halt, stopped
       issuing reads and received every beat.
     - bench reset run with the core reset after ``STATUS.halted``
   * - R13
     - A frame-start record waited in the queue behind two blocks for about
       4,800 cycles while software had already begun writing the next frame's
       references, so the copy took a mixture of two sets.
     - high
     - ``CFG_READY``: software sets it after the set is written, the copy waits
       for it and clears it, and writes to the set are ignored while it is 1.
     - bench register run (writes ignored while ``CFG_READY`` is 1) and every
       multi-frame run
   * - R14
     - An asynchronous ``rst_n`` forced ``out_valid`` and the ready outputs low
       between clock edges, inside the setup window of the neighbors' flops,
       which kept running.
     - high
     - ``rst_n`` is sampled by a two-stage synchronizer, so the core reset and
       the port outputs change on clock edges only. The minimum reset length of
       four cycles covers the synchronizer.
     - bench reset runs at the minimum length, and the timing of the outputs
       from their flops in sign-off
   * - R15
     - Forcing every ready output low in reset would also force ``HREADYOUT``
       low, which AHB forbids, and stall a shared bus.
     - medium
     - The slave has no wait states and never answers ERROR, so ``HREADYOUT``
       is high and ``HRESP`` is OKAY at all times. No transfer is taken while
       ``hresetn`` is low.
     - bench check of ``HREADYOUT`` during ``hresetn``
   * - R16
     - Second clock plan. The ``rst_n`` bound keeps the latency of the
       register nearest the mean arrival, and that latency and the 33 ps wire
       are derated by 5% at SS: the mean insertion must stay under
       (889 - 445 - 34.7 - 35) / 1.05 = 356.5 ps, or 330.8 ps if the 27 ps
       setup uncertainty applies, not the 375 ps the plan used.
     - high
     - The specification states the bound with the derate. The tree's aim at
       SS is a mean insertion of 330 ps or less; the tree of run 014 does not
       reach it (listed as open).
     - sign-off timing of ``rst_n`` at SS, and the insertion figures of
       ``make clock-tree``
   * - R17
     - Second clock plan. A gate copy (ICGx4) driving 12 registers over 65 um
       of leaf wire has 65 ps of slew at SS before routing, and at TT passes
       60 ps once the routed leaf is 105 um long, a detour of 1.6 times; the
       first routed layouts detoured leaves three to five times.
     - high
     - The tree builder still builds the leaf below each copy (one cluster
       wide), so no copy drives a routed leaf alone; clock pin slew is reported
       at global route for every leaf net over 60 ps.
     - clock pin slew at TT in sign-off, the global-route leaf report
   * - R18
     - Second clock plan. The 80 ps skew aim included the SRAM clock pins,
       which are 23 to 54 ps early on purpose, and a copy driving one register
       is 26.5 ps faster than one driving twelve at SS, so the aim could not
       hold even with a perfect tree.
     - medium
     - Skew is counted over register clock pins only, and the SRAM leads are
       reported apart against their own aim of about 40 ps at SS.
     - ``make clock-tree`` and the clock tree stage's report
   * - R19
     - Second clock plan. In mode shift, ``hclk`` and ``clk`` run at 5 ns on
       trees of about 140 and 330 ps, so a scan link from an ``hclk`` register
       to a ``clk`` register would miss hold by about 88 ps at FF.
     - low
     - No change: chains never mix clocks (chains 0 to 14 on ``clk``, chain 15
       on ``hclk``), so no scan link crosses between the trees.
     - ``make scan-shift``, which shifts every chain on its own clock
   * - R20
     - Refresh steps. The re-read row is bit-identical to the newest window
       row, so a window that ignores the refresh write (its gate left on
       ``st_fetch``) gives the same output beats, and every bench compare
       passes while the last row at 1:8 is in fact 27 edges from its read.
     - high
     - The datapath unit test draws a refresh row whose samples and phase
       differ from the newest row, so only a window that takes the row passes.
       The pipeline checker counts each emitting step from its own bank read.
     - ``unit-datapath`` at ``LANES`` = 2, 4 and 8, ``make pipeline-check``
   * - R21
     - Refresh steps. At ``LANES`` = 8 the Buffer ports section still let a
       step without a fetch issue in the cycle after the one before it, with
       no lookup of its own; its line B banks would then read with the way of
       line A.
     - medium
     - Every step looks up its lines and issues at least two cycles after the
       one before; a luma step on the wrong parity, fetch or refresh, stays a
       cycle in the lookup stage.
     - ``unit-sequencer`` at ``LANES`` = 8 (lookups checked before every read)
   * - R22
     - Refresh steps. The row of a refresh step was not stated. The fetch row
       formula gives the next row (108 for 107 at 1:4 with the strip's first
       row at 100), and at the frame's top and bottom edges both give the same
       clamped row, so the output compare alone cannot see an off-by-one there.
     - low
     - The specification gives both rows, ``Clip3(0, lastY, baseY + fetched)``
       and ``Clip3(0, lastY, baseY + fetched - 1)``.
     - ``unit-sequencer`` (lookup keys and bank addresses of every refresh step)
   * - R23
     - Refresh steps. 1:16 is legal, but the upscaled case went down to 1:8,
       so the longest run of refreshes (15 in a row) was never exercised.
     - low
     - The upscaled case gains two 8x6 references against its 128x96 frame.
     - ``make pipeline-check`` (upscaled case at ``LANES`` = 2, 4 and 8)
