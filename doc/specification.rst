OBMC blender specification
==========================

The block ``obmc`` is the overlapped motion compensation stage of one pipe of
the AV1 decoder. It sits between the inter predictor to the south and
reconstruction to the north, and it is hardened as one flat ASAP7 macro at
1.125 GHz (889 ps). Its ports, formats and registers are in the interface
document. This document explains how the block works inside, and derives its
main sizes and margins.

The size parameter is ``LANES``, the number of filter outputs per cycle. The
planned value is 4. The values 2, 4 and 8 are accepted.

Units and data flow
-------------------

Data flows west to east, in the same order as the floorplan.

.. list-table::
   :header-rows: 1
   :widths: 22 20 58

   * - Unit
     - Module
     - Contents
   * - Register slave
     - ``obmc_regs``
     - AHB-Lite slave on ``hclk``, configuration set, status copies, the handshakes to the core
   * - Mode-info scanner
     - ``obmc_scanner``
     - above-row store in two 256x64 SRAMs, left column in flops, neighbor lists, the record queue
   * - Sequencer
     - ``obmc_sequencer``
     - command pairing, unit queues, job setup, strip walk, lookups, issue, every hazard check
   * - Reference cache
     - ``obmc_refcache``
     - tags in flops, four 256x128 banks, fill engine, AXI4 read master, aligner
   * - Interpolator
     - ``obmc_interp``
     - horizontal and vertical eight-tap filters, ``LANES`` lanes each
   * - Blender
     - ``obmc_blender``
     - the mask, and the read-modify-write of the held prediction
   * - Prediction buffer
     - ``obmc_predbuf``
     - three 256x128 SRAMs, input writer, output reader, port arbiter, row flags

SRAMs, clock gates and synchronizers are reached only through the wrappers
``obmc_sram_256x128``, ``obmc_sram_256x64``, ``obmc_clock_gate``,
``obmc_sync`` and ``obmc_reset_sync``. Shared constants and the AV1 block size
tables are in ``obmc_pkg``.

Work order
----------

The sequencer processes a block in units of at most 64x64 luma samples, in
raster order. A unit is processed as luma above, luma left, Cb above, Cb left,
Cr above, Cr left. Above neighbors apply only to units in the block's top row
of units and left neighbors only to units in its left column, because the
overlap is at most 32 luma samples deep and neighbors never straddle a 64
sample boundary.

Within a pass each neighbor is one job. A job is cut into column strips of
``SW`` samples, where ``SW`` is 8 when ``LANES`` is 4 or more and 4 when it is
2. A strip is walked as a sequence of steps. A step fetches at most one
reference row into the vertical window and emits at most one output row.
An unscaled strip has ``predH + 7`` steps: seven that only fetch, then
``predH`` that fetch and emit. A scaled strip has one step for each fetched
row, plus one for each output row that needs no new row. A step takes
``BEATS = SW / LANES`` beats, so a row never takes more than two beats.

Jobs and strips follow each other without bubbles. Job setup (positions, steps,
filters) for the next job runs while the current job's steps issue.

Pipeline timing
---------------

A step is issued in cycle ``T``. Only the issue stage waits, and every stage
after it runs a fixed number of cycles later. The contract between the units
is in these cycles.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Cycle
     - Event
   * - ``T - 2``, ``T - 1``
     - tag lookups of the step's lines (one line per cycle), results registered
   * - ``T``
     - issue: bank enables and addresses driven, banks take them at the end of ``T``
   * - ``T + 1``
     - bank data out of the SRAMs, registered at the end of the cycle beside the aligner
   * - ``T + 2 + b``
     - aligner, beat ``b``: edge replication and tap selection, registered
   * - ``T + 3 + b`` to ``T + 5 + b``
     - horizontal filter: multiply, compress, add, round by ``InterRound0``
   * - ``T + 6 + b`` to ``T + 9 + b``
     - vertical window shift, multiply, compress, add, round by ``InterRound1``, clip
   * - ``T + 8``
     - held word read: buffer SRAM takes the address at the end of the cycle
   * - ``T + 9``
     - held word out of the SRAM, registered in the blender
   * - ``T + 10 + b``, ``T + 11 + b``
     - blend of beat ``b``: products, then sum and round
   * - ``T + 13``
     - buffer write of the whole word: the SRAM takes it at the end of the cycle

For every ``LANES`` value the held read is taken at the end of ``T + 8`` and
the write at the end of ``T + 13``. At ``LANES`` = 8 the blended word waits one
register longer to keep that spacing.

The window-latency bound counts clock edges from the edge at which the bank
SRAM takes the read address of the step that completes a vertical window
(end of ``T``) to the edge at which the buffer SRAM takes the blended word
(end of ``T + 13``). That is 13 edges against the limit of 16.

Buffer ports
~~~~~~~~~~~~

Each buffer SRAM has one port. A blend reads its word at the end of ``T + 8``
and writes it at the end of ``T + 13``, five edges apart, an odd number. Steps
issue only on even cycles when ``LANES`` is 2 or 4. At ``LANES`` = 8 a step
that blends into luma SRAM ``s`` issues only on cycles of parity ``s``, and a
chroma step only on even cycles. Every blend read of one SRAM then falls on one
parity of edges and every blend write on the other, so blends never collide.
The input writer and output reader take the cycles that no blend uses, in
turn.

Corner dependency
~~~~~~~~~~~~~~~~~

A blend reads its word five edges before the previous blend of that word
writes it back only if the two steps issue less than six cycles apart. Every
strip starts with seven steps that only fetch, so the first blend of any job
comes at least 14 cycles (seven at ``LANES`` = 8) after the last blend of the
job before it. The drain between the above and left passes is therefore part
of the strip walk, and the sequencer carries an assertion that no blend issues
within five cycles of an earlier blend of the same word.

Internal interfaces
-------------------

Widths use ``LANES`` and ``SW`` as above. Every signal between units is driven
from a flop, except where a row says combinational.

Scanner to sequencer: record queue
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The scanner's queue holds up to three entries, each a block list or a frame
marker. ``nq_valid`` is high while the head is valid, and the sequencer pops it
with ``nq_pop`` for one cycle.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Field
     - Meaning
   * - ``nq_frame``
     - 1 for a frame marker
   * - ``nq_width_m1[12:0]``, ``nq_height_m1[12:0]``
     - frame size, for a frame marker
   * - ``nq_size[4:0]``, ``nq_mi_row[10:0]``, ``nq_mi_col_tile[9:0]``
     - the block, as in its record
   * - ``nq_mi_col[10:0]``
     - ``MiCol`` in the frame
   * - ``nq_above[3:0]``, ``nq_left[3:0]``
     - which of the four above and four left entries are present
   * - ``nq_nb[8]``
     - entries 0 to 3 above, 4 to 7 left, each of type ``obmc_pkg::neighbor_t``

``neighbor_t`` holds ``offset[4:0]`` (``x4 - MiCol`` or ``y4 - MiRow``, in MI),
``step[4:0]`` (``step4``, 2 to 16), ``ref[2:0]``, ``mv_row[14:0]``,
``mv_col[14:0]``, ``filter_x[1:0]`` and ``filter_y[1:0]``. Only inter
neighbors are listed, so the counts of AV1 section 7.11.3.9 are already applied.

Sequencer to reference cache
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Lookup. The sequencer drives ``lk_valid``, ``lk_probe`` and
``lk_key[25:0]`` = {reference - 1 (3), plane (2), row (13), line column (8)}
from its key register in cycle ``c``. The cache compares the four ways of set
{row[3:0], line column[1:0]} in cycle ``c`` and registers the answer, valid in
cycle ``c + 1``:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Answer
     - Meaning
   * - ``lk_hit``, ``lk_way[1:0]``
     - the line is valid in that way
   * - ``lk_miss``
     - the line was absent: a way has been allocated and a fill started
   * - (none of them)
     - the line is being filled, or no way or fill slot is free: look it up again later

A miss allocates a way that is not pending (an invalid one first, else by a
round-robin pointer of the set), and only when a fill slot is free and the
block is not halted. The line's data stays readable for two cycles after a hit,
because a fill into its way writes no earlier than the fourth cycle after the
allocation.

Bank read. In the issue cycle the sequencer drives, combinationally from its
lookup registers, ``rd_en[3:0]`` and ``rd_addr[4][7:0]`` = {set, way} for each
bank. A fill write takes a bank only in a cycle in which ``rd_en`` of that bank
is low.

Aligner control, in cycle ``T + 2``: ``al_valid``, ``al_word[1:0]`` (the bank
of the step's first word), ``al_pos[SW][7:0]`` (position of tap 0 of each
strip column, relative to sample 0 of the first word, signed, already limited
to -8 to 40), and ``al_last[4:0]`` (the highest sample index of the four words
inside the frame). Tap ``t`` of column ``k`` is sample
``min(max(al_pos[k] + t, 0), al_last)`` of the four words in order. The aligner
delivers beat ``b`` (columns ``b * LANES`` to ``b * LANES + LANES - 1``) as
``tap_valid`` and ``tap_data[LANES][8][9:0]`` in cycle ``T + 3 + b``.

Frame start and halt: ``inv_req`` asks the cache to clear every line once no
fill is outstanding, and ``inv_done`` pulses when it has. ``fills_idle`` is high
while no fill is outstanding and no read address waits. ``halt`` stops
allocation.

Sequencer to interpolator
~~~~~~~~~~~~~~~~~~~~~~~~~

In cycle ``T + 3`` (with beat 0 of the taps): ``st_valid``, ``st_fetch``,
``st_emit``, ``st_hfilter[2:0]`` and ``st_hphase[SW][3:0]`` for the horizontal
stage, ``st_vfilter[2:0]`` and ``st_vphase[3:0]`` for the vertical stage. The
filter index is 0 regular, 1 smooth, 2 sharp, 3 bilinear, 4 regular four-tap,
5 smooth four-tap, as in ``Subpel_Filters``. A step with ``st_fetch`` low has no
taps and leaves the window as it is. The interpolator delivers ``ob_valid`` and
``ob_data[LANES][9:0]`` for beat ``b`` in cycle ``T + 10 + b`` for every step
with ``st_emit`` high.

Sequencer to blender
~~~~~~~~~~~~~~~~~~~~

In cycle ``T + 8``: ``bl_valid`` (an emitting step), ``bl_plane[1:0]``,
``bl_row[5:0]``, ``bl_word[2:0]``, ``bl_first[2:0]`` (sample of the word that
strip column 0 lands on), ``bl_count[3:0]`` (strip columns inside the job),
``bl_left`` (left pass), ``bl_len_log2[2:0]`` (overlap length: 1 for 2 to 5
for 32) and ``bl_dist[4:0]`` (row within the overlap for the above pass,
column of strip column 0 within the overlap for the left pass). The weight of
strip column ``k`` is ``Obmc_Mask_len[bl_left ? bl_dist + k : bl_dist]``.

Blender to prediction buffer: ``hr_valid``, ``hr_plane``, ``hr_row``,
``hr_word`` in cycle ``T + 8``, answered by ``hr_data[127:0]`` straight from the
SRAM in cycle ``T + 9``; ``hw_valid``, ``hw_plane``, ``hw_row``, ``hw_word``,
``hw_data[127:0]`` in cycle ``T + 13``.

Sequencer and prediction buffer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sequencer's pairing stage splits each command into units and pushes each
unit's geometry into two queues of four entries, one read by the input writer
and one by the output reader (``wu_*``, ``ru_*``: ``uw[6:0]``, ``uh[6:0]``,
``last`` for the last unit of a block). The buffer pops them with ``wu_pop`` and
``ru_pop`` when the unit is written or sent.

Every buffer row (64 luma, 32 Cb, 32 Cr) has a flag: free, held or final. The
writer waits for a free row, writes it and marks it held. The sequencer issues
an emitting step only when the row it blends is held (``row_held[127:0]``, luma
rows 0 to 63, Cb 64 to 95, Cr 96 to 127). It marks a held row final with
``fin_valid`` and ``fin_index[6:0]``, one row a cycle, once no job of the unit
will write it. The reader sends final rows in order and marks them free.

Luma row ``r`` is in luma SRAM ``r mod 2`` at word ``(r >> 1) * 8 + column / 8``.
Cb row ``r`` is at word ``r * 4 + column / 8`` of the chroma SRAM, and Cr row
``r`` at word ``128 + r * 4 + column / 8``.

Clocks, resets and test
-----------------------

Every flop of the core takes its reset synchronously from ``obmc_reset_sync``,
and every flop of the register slave takes ``hresetn`` synchronously, because
the kit's scan flops have no asynchronous reset. Only control state is reset.
Datapath registers, SRAM contents and the tag array's keys are not.

The configuration set crosses by a four-phase handshake. At a frame marker the
core raises ``cfg_req``. The slave answers ``cfg_ack`` once ``CFG_READY`` is 1,
and ignores writes to the set from then on. The core captures the set from the
slave's registers on the synchronized ``cfg_ack`` and drops ``cfg_req``. The
slave then clears ``CFG_READY`` and drops ``cfg_ack``. The status counters
cross the other way by the same scheme, in a loop, with the request on the
slave side. ``CTRL.halt`` and ``STATUS.halted`` cross each through its own
``obmc_sync``.

A register group of eight bits or more that has an enable is clocked through
``obmc_clock_gate``, whose test enable is ``scan_en | test_mode``. Smaller
groups hold their value through a multiplexer.
