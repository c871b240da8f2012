Window latency with upscaled references: refresh steps
======================================================

``make pipeline-check`` failed in the upscaled case at ``LANES`` = 2, 4 and
8 in run 016 (the sign-off scripts of round 016b). Its references are 4 and 8
times smaller than the 128x96 frame, which the interface allows. At
``LANES`` = 4::

    BENCH FAIL: window latency: plane 0 row 2 reuses the window read at edge 968 and is written at edge 985, 17 edges against the limit of 16 (clk edge 985)

Cause
-----

With a vertical step below 1024, an output row can need no new reference row.
Such a row used to emit from the window as it stood, with no read of its own,
so its write was counted from the read of an earlier row. At ``LANES`` = 2 and
4 every step takes a slot pair, so the n-th row on one window was written
13 + 2 (n - 1) edges after the read that completed it. At 1:4 up to four rows
share a window (19 edges) and at 1:8 up to eight (27 edges, measured in a
copy of the checker that did not stop, run 016). The rows can't issue faster,
because each takes two beats, so the limit can't be met while rows share a
read.

Fix
---

Every step now reads one reference row (commit aade023). A step that fetches
reads the next row and shifts it into the window, as before. A row that needs
no new row is a refresh step: it looks up and reads the row of the step
before it, and the interpolator writes the filtered row over the newest
window row without a shift. The newest row has a clock gate of its own, so the
window gains no multiplexer. Each emitting step then has its own read, 13
edges before its write. The change was reviewed from the requirements and the
changed specification before its first layout (design review rows R20 to
R23). The review found that nothing checked that the window really takes the
refresh row, because the re-read row equals the newest one. The datapath unit
test now draws a refresh row unlike the newest row.

The upscaled case gained two 8x6 references (1:16), so runs of up to fifteen
refresh steps occur. The pipeline checker now requires a read at each bank of
a step's pattern at its issue edge, judged at the bank SRAM wrappers, and
fails an emitting step without one. A damaged copy whose refresh steps do not
read (``refresh_read``) fails it, as the two older faults do.

Results
-------

.. list-table:: ``make pipeline-check``, upscaled case (seed 13)
   :header-rows: 1

   * - ``LANES``
     - Before (run 016, 1:4 and 1:8)
     - After (commit fbf85d3, 1:4, 1:8 and 1:16)
   * - 2
     - fails at 17 edges
     - pass, 13 edges, 856 windows, 602 by refresh steps
   * - 4
     - fails at 17 edges (up to 27 without the stop)
     - pass, 13 edges, 500 windows, 352 by refresh steps
   * - 8
     - fails at 17 edges
     - pass, 13 edges, 500 windows, 352 by refresh steps

The smoke and scaled cases pass at every ``LANES`` value with 13 edges, and
``pipeline-check-bad`` catches its three faults. The twelve bench runs pass at
``LANES`` = 4 and the sustained workload stays at 2,237.5 cycles a unit,
because unscaled references have no refresh steps. The sequencer unit test
(six runs, 972 refresh steps at ``LANES`` = 4 and 8) and the datapath unit
test (``LANES`` = 2, 4 and 8) pass, and both failed on the RTL before the
change. The sign-off bench, coverage and mutant checks passed on the new RTL
(``signoff run --only lock,design,bench,coverage,mutants``), with the same
four survivors as run 016.

Synthesis gives 98,036 cells against 98,102 before. Refresh steps cost a
lookup and a bank read each, only with references smaller than the frame. At
``LANES`` = 8 a luma refresh step on the wrong parity waits a cycle in the
lookup stage like a fetching step, so upscaled strips take three cycles a row
there. No throughput target covers scaled references.
