Window latency at eight lanes: luma parity judged before the lookups
====================================================================

``make pipeline-check`` at commit 7b303fa failed at ``LANES`` = 8 in the
scaled case (seed 5), at the first row that reused a window::

    BENCH FAIL: window latency: plane 0 row 2 reuses the window read at edge 13785 and is written at edge 13803, 18 edges against the limit of 16 (clk edge 13803)

Cause
-----

We bound a trace of the strip walk's issue stage into a copy of the 8-lane
bench and ran the same case. Row 1 of the luma job fetches the row that
completes the window and issues at edge 13785, on an odd cycle, as luma SRAM 1
requires. Row 2 needs no fetch. It is in luma SRAM 0, so it may issue only on
an even cycle.

.. list-table:: Issue stage at commit 7b303fa, scaled case
   :header-rows: 1

   * - Edge
     - Cycle
     - Lookup slot
     - Step in the issue stage
     - Attempt
   * - 13785
     - odd
     - A
     - row 1, fetches
     - issued
   * - 13786
     - even
     - B
     - row 2, no fetch
     -
   * - 13787
     - odd
     - A
     - row 2
     - parity miss
   * - 13788
     - even
     - A again
     - row 2
     -
   * - 13789
     - odd
     - B
     - row 2
     -
   * - 13790
     - even
     - A
     - row 2
     - issued, written at 13803

The walk judged the parity only at the attempt. Row 2 entered the issue stage
at 13785, when its attempt at 13787 was already bound to the wrong parity, and
spent the slot pair of 13785 and 13786 for nothing. The miss then moved the
pair by one cycle and looked up line A again, although row 2 has no line to
look up. Two cycles were lost: the row issued 5 cycles after the read, where a
full slot pair on the right parity gives 3 and a step with nothing to look up
could go after 1. A row with its own read was still written 13 edges after
it. Only a reused window counts from an earlier read, so only those rows broke
the limit.

Consecutive luma rows alternate between the two luma SRAMs, while a slot pair
keeps the parity of the issue before it, so the same miss hit nearly every
luma output row at eight lanes. Counted in the trace, 3,071 of the 6,624
issues of the workload run and 2,635 of the 5,585 issues of the sizes run
missed their parity at the attempt, at three cycles each.

Change
------

In ``obmc_seq_walk``, at ``LANES`` = 8 only, a luma step that emits is judged
on its parity in the cycle it enters the issue stage. If its attempt two
cycles later would fall on the wrong parity, the slot pair moves by one cycle
before the lookups rather than after them:

* a step without a fetch enters, and is attempted in the next cycle, since it
  has no line to look up
* a step that fetches stays in the lookup stage for one more cycle and looks
  up line A again, so it is attempted three cycles after the previous issue

The check at the attempt stays. The new logic is in generate branches that
only 8 lanes elaborate. Our first version moved the statements of ``advance``
and ``lookup_b_next`` for every width into one generate block further down,
and the 4-lane netlist changed (``cmp``: first difference at line 100,487 of
``synth.v``, 713 lines of ``diff``, nets renumbered and cells resized). Each
statement now stays in its own place for 2 and 4 lanes, and ``make synth``
writes a ``synth.v`` that ``cmp`` finds identical to the one of the main build
(SHA-256 28d99864...cf648).

The same row after the change (edges differ because the earlier rows now
issue sooner):

.. code-block:: text

   edge 13535  odd   row 1 issued, fetches
   edge 13536  even  row 2 issued, no fetch, written at 13549
   edge 13537  odd   row 3 looks up line A again
   edge 13539  odd   row 3 attempted

Results
-------

.. list-table:: ``LANES`` = 8
   :header-rows: 1

   * - Figure
     - Commit 7b303fa
     - With the change
   * - scaled case (seed 5), window from its own read
     - 13 edges
     - 13 edges
   * - scaled case, reused windows checked
     - 1, then the run stopped
     - 126 (82 luma, 44 chroma)
   * - scaled case, longest reused window, luma
     - 18 edges (issued 5 cycles after the read)
     - 14 edges (1 cycle)
   * - scaled case, longest reused window, chroma
     - not reached
     - 15 edges (2 cycles)
   * - parity misses at the attempt, workload run
     - 3,071 of 6,624 issues
     - 0 of 6,624
   * - ``obmc64_cycles``, workload run
     - 3,772.2
     - 2,749.5
   * - ``obmc64_lone_cycles``, workload run
     - 3,937
     - 2,984
   * - ``unit_cycles``, sequencer unit test
     - 3,784 (commit 868e1af, as the specification gives it)
     - 2,760

The figures come from the 8-lane benches with the pipeline checker, and the
counts of issues and misses from the trace copy. Each of the twelve sign-off
runs passed at 8 lanes with the change, every window at 13 edges, and in none
of them did a step miss its parity at the attempt. With the
change, the sequencer unit test at 8 lanes is 512 cycles a unit above the
figure at 4 lanes (2,248), one cycle for each luma output row. Each step still
takes two cycles of lookup slots, so 8 lanes stay slower than 4.

.. list-table:: Checks on the final RTL
   :header-rows: 1

   * - Check
     - Result
   * - ``make pipeline-check`` (2, 4 and 8 lanes, smoke and scaled)
     - pass, every window at 13 edges and the longest reused window at 15 edges, at each width
   * - ``make pipeline-bench`` (twelve runs with the checker, 4 lanes)
     - pass
   * - ``make bench`` (twelve runs, 4 lanes)
     - pass, ``obmc64_cycles`` 2,237.5, ``obmc64_lone_cycles`` 2,517
   * - ``make pipeline-check-bad``
     - pass, each fault stops on its own check
   * - ``make unit-sequencer`` (2, 4 and 8 lanes)
     - pass, ``unit_cycles`` 2,248 at 4 lanes and 4,456 at 2, as before
   * - ``make unit-predbuf``, ``unit-datapath``, ``unit-refcache``, ``unit-front``
     - pass (they do not read the changed file)
   * - ``make synth``, ``cmp`` with the main build
     - identical

Upscaled references
-------------------

The bench's scaled references went down to 1:2, so at most one row reused a
window. The interface admits a reference up to 16 times smaller than the
frame, where one read can complete a window that several rows reuse. A new
case, ``upscaled`` (model/gen_cases.py, references 4 and 8 times smaller than
a 128x96 frame), now runs in ``make pipeline-check``. It fails at every width::

    BENCH FAIL: window latency: plane 0 row 2 reuses the window read at edge 912 and is written at edge 929, 17 edges against the limit of 16 (clk edge 929)

That is ``LANES`` = 4 (``LANES`` = 2 stops on the same row, ``LANES`` = 8 on
row 8 at 17 edges). Rows that reuse a window issue two cycles apart, so the
third row of a 1:4 window is written at 17 edges and the fourth at 19. With
the stop turned into a message in a copy of the checker (every other check in
force, the runs ending in BENCH PASS with all 880 beats exact):

.. list-table:: Rows that reuse a window, upscaled case
   :header-rows: 1

   * - Run
     - Longest
     - Checked
     - Over 16 edges, by edges
   * - ``LANES`` = 4, seeds 1, 2, 3 and 5 (the same)
     - 27
     - 623
     - 451: 17 x 169, 19 x 147, 21 x 41, 23 x 36, 25 x 33, 27 x 25
   * - ``LANES`` = 8, seed 5
     - 27
     - 623
     - 249: 17 x 83, 18 x 18, 19 x 67, 20 x 15, 21 x 20, 23 x 18, 25 x 18, 27 x 10

Only a 1:8 window is shared by enough rows to reach 21 to 27 edges. The miss
stands in the open items. The bench's compare of the case with the model
passes (880 beats exact at ``LANES`` = 4).
