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
sample boundary. The overlap sizes are those of AV1 section 7.11.3.9
(overlapped motion compensation process) and the weights those of section
7.11.3.10 (overlap blending process).

Within a pass each neighbor is one job. A job is cut into column strips of
``SW`` samples, where ``SW`` is 8 when ``LANES`` is 4 or more and 4 when it is
2. A strip is walked as a sequence of steps. Every step reads one reference
row and emits at most one output row. A step that fetches reads the next row
and shifts it into the vertical window. An output row whose window needs no
new row, which happens only with a reference smaller than the frame, reads the
newest row of its window again and writes it over that row. We call this a
refresh step. The window is then unchanged, and every emitting step has a read
of its own. An unscaled strip has ``predH + 7`` steps: seven that only fetch,
then ``predH`` that fetch and emit. A scaled strip has one step for each
fetched row, plus one refresh step for each output row that needs no new row.
A step takes ``BEATS = SW / LANES`` beats, so a row never takes more than two
beats.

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

With a reference smaller than the frame, several output rows can use one
window. Each of them is a refresh step, whose own read completes its window,
so it is written 13 edges after that read like any other emitting step. A
refresh step costs a lookup and a bank read. It needs no more issue slots
than before at ``LANES`` = 2 and 4, because every step takes a slot pair
there. At ``LANES`` = 8 a luma refresh step on the wrong parity waits a cycle
in the lookup stage, like a fetching step.

Earlier, such a row emitted from the window as it stood, with no read. With
references 4 and 8 times smaller than the frame, up to eight rows used one
window two cycles apart, and the last was written 27 edges after the read
that completed it (run 016).

Buffer ports
~~~~~~~~~~~~

Each buffer SRAM has one port. A blend reads its word at the end of ``T + 8``
and writes it at the end of ``T + 13``, five edges apart, an odd number.

A step is looked up in the two cycles before its issue, one line in each, so
steps issue at least two cycles apart. When ``LANES`` is 2 or 4
every step is attempted on an even cycle. At ``LANES`` = 8 a step that blends
into luma SRAM ``s`` issues only on cycles of parity ``s``. Consecutive luma
rows are in different SRAMs, so each luma output row needs the other parity
from the one before it. The sequencer judges a luma step's parity when the step
enters the issue stage, two cycles before its attempt. If that attempt would
fall on the wrong parity, the step (a fetch or a refresh) stays in the lookup
stage for one more cycle and looks up its line A again, so it issues three
cycles after the step before it. The parity
is still checked at the attempt, where a miss moves the next attempt by one
cycle instead of two, but in the bench runs of run 016 no step missed it
there. Chroma steps have no parity rule of their own. Only a luma step moves
the attempts, so all chroma steps between two luma jobs issue on one parity.
Every blend read of one SRAM then falls on one parity of edges and every blend
write on the other, so blends never collide. The
prediction buffer asserts this for every access. The input writer and output
reader take the cycles that no blend uses, in turn.

Corner dependency
~~~~~~~~~~~~~~~~~

A blend reads its word five edges before the previous blend of that word
writes it back only if the two steps issue less than six cycles apart. Every
strip starts with seven steps that only fetch, and steps issue at
least two cycles apart, so the first blend of any job comes at least 16 cycles after the
last blend of the job before it, for every ``LANES`` value. The drain between the above and left passes is therefore part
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
``step[4:0]`` (``step4``, 2 to 16), ``ref_frame[2:0]``, ``mv_row[14:0]``,
``mv_col[14:0]``, ``filter_x[1:0]`` and ``filter_y[1:0]``. Only inter
neighbors are listed, so the counts of AV1 section 7.11.3.9 are already applied.

Sequencer to reference cache
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Lookup. The sequencer drives ``lk_valid`` and ``lk_key[27:0]``
= {reference - 1 (3), plane (2), row (14), line column (9)} from its key
register in cycle ``c``. The row, 0 to 16,383, and the line column, 0 to 511,
reach every sample of the largest reference that AV1's limits allow against an
8,192 x 8,192 frame (interface, Registers), which is 16,384 samples wide and
high. A fetching step's row is ``Clip3(0, lastY, baseY +
fetched)``, where ``baseY`` is the top tap row of the strip's first output
row, ``lastY`` the reference's last row and ``fetched`` the count of rows the
strip fetched before the step, and a refresh step's row is that of the step before it, ``Clip3(0, lastY,
baseY + fetched - 1)``. Line A of a step is looked up in ``T - 2`` and line B, if the step
needs one, in ``T - 1``. Misses are fetched on demand. The lookup that finds
a line absent starts its fill, and no probe runs ahead of the steps. The cache compares the
four ways of set {row[3:0], line column[1:0]} in cycle ``c`` and registers the
answer, valid in cycle ``c + 1``. Each way holds the other 22 bits of the key
as its tag, {reference - 1, plane, row[13:4], line column[8:2]}. The key
register also drives ``lk_set``, 32 copies of the set index, one for each tag
group of eight sets and each way, because the six index bits of ``lk_key``
alone would drive the tag keys of every set. Each group compares the key of its own set with the lookup tag and
answers with one bit a way, so only those bits cross the tag array and not
the tags themselves (with the tags crossing it, the lookup missed setup by
132.7 ps in run 014):

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Answer
     - Meaning
   * - ``lk_hit``, ``lk_way[1:0]``
     - the line is valid in that way
   * - ``lk_miss``
     - the line was absent: a way has been allocated and a fill slot taken
   * - (none of them)
     - the line is being filled, no way or fill slot is free, ``halt`` is high or an invalidation is requested: look it up again later

A miss allocates the lowest way that is neither valid nor pending, else the
first way from the set's round-robin pointer that is not pending, and in
either case moves the pointer past the allocated way. It needs a free fill
slot (the lowest one is taken), and it is refused while ``halt`` or
``inv_req`` is high. The slot is chosen from registered state: a slot is free
when it is not busy in the fill table and not held by the registered
allocation of the cycle before.

Tag updates. Neither the lookup nor a fill write changes the tag array or the
fill table in its own cycle. Both updates are registered first, so the lookup
key and ``rd_en`` never reach the state of the 64 sets or of the fill slots in
one cycle:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Event in cycle ``c``
     - Tag array
   * - miss (allocation)
     - the set, way, tag and fill slot are registered and written in ``c + 1``.
       The way is invalid and pending, with its new tag and the pointer past
       it, and the slot is busy and waits for its AR, from ``c + 2``
   * - last beat of a fill written
     - the set and way are registered and written in ``c + 1``. The line is
       valid and no longer pending from ``c + 2``, and its fill slot is free
       from ``c + 2``

A lookup in ``c + 1`` of the set allocated in ``c`` compares against the
registered allocation as well as the array. It sees that way as pending with
the registered tag and the pointer already past it, so it answers none for the
same line and allocates another way for a different one. Without this bypass
the lookup would see the way still free and allocate it a second time. A
lookup in the cycle after a fill's last write still sees the line as pending
and answers none, never a miss.

Tag groups. The 64 sets are built as eight groups of eight (set index bits
5:3 select the group). The state of each set and each tag key are clocked
through clock gates of their own, and an enable is timed against the gate's
clock pin, which arrives ahead of the flops' clock pins. So the enables of a
group come only from registers of that group: its own reset copy, and copies
of the registered allocation and completion that are loaded from the same
inputs on the same edge as the shared registers. A group's invalidation is
``inv_req`` with the group's copies of ``inv_done`` and of the registered
allocation and a flag of busy fill slots, in the same cycle as the shared
invalidation. In run 013, with shared registers driving the enables of all 64
sets, the paths from the cache's reset copy to these enables missed setup at
SS by 165.0 ps.

Fill timing. The slot waits for the address pipeline, which takes one request
at a time through four registers (key, base and stride, row product and base
plus column, AR register). The AR therefore goes out at least six cycles
after the lookup that allocated the line, and a new request can start at most
every five cycles. R beats pass a two-entry skid buffer, so the first fill
write comes at least eight cycles after that lookup. A line that hit in ``c``
is read in ``c + 1`` or ``c + 2``. If a lookup in ``c + 1`` allocates its way
again, the tag array changes at the end of ``c + 2`` and the first fill write
comes in ``c + 9`` at the earliest, so the way still holds the old line when
it is read.

Outstanding reads and stray beats. A fill is outstanding from its AR
handshake to the handshake of its fourth beat, and its slot stays busy until
the cycle after that beat is written. Each beat is judged at its R handshake: a beat whose ID
has no read outstanding is marked stray there, counted, kept so in its skid
entry, and dropped when it leaves the skid buffer. A beat is never judged
again later, because its ID may have been given to a new fill while it
waited.

Bank read. In the issue cycle the sequencer drives ``rd_en[3:0]`` and
``rd_addr[4][7:0]`` = {set, way} for each bank, combinationally from its issue
decision, its own registered way of line A and the cache's registered
``lk_way`` of line B. A fill write takes a bank only in a cycle in which
``rd_en`` of that bank is low, and otherwise waits at the head of the skid
buffer while ``axi_rready`` falls. Beats of one ID arrive in order, so each
skid entry keeps its bank (the number of beats of its fill taken before it)
from the R handshake. The write request of the head entry therefore comes
from registers, and ``rd_en`` only gates the SRAM write and the skid buffer's
pop. It never reaches the fill table, whose beat count advances at the R
handshake.

Aligner control, in cycle ``T + 2``: ``al_valid``, ``al_word[1:0]`` (the bank
of the step's first word), ``al_pos[SW][7:0]`` (position of tap 0 of each
strip column, relative to sample 0 of the first word, signed, already limited
to -8 to 40), and ``al_last[4:0]`` (the highest sample index of the four words
inside the frame). Tap ``t`` of column ``k`` is sample
``min(max(al_pos[k] + t, 0), al_last)`` of the four words in order. The aligner
delivers beat ``b`` (columns ``b * LANES`` to ``b * LANES + LANES - 1``) as
``tap_valid`` and ``tap_data[LANES][8][9:0]`` in cycle ``T + 3 + b``.

Frame start and halt. ``inv_req`` asks the cache to clear every line. The
cache does so once no fill slot is busy, counting slots that still wait to
send their AR and the slot of a registered allocation, and pulses ``inv_done`` in the next cycle. Nothing is allocated
while ``inv_req`` is high. ``fills_idle`` is high while no fill slot is busy,
counting the slot of a registered allocation; it is taken from the slot state
alone, not from the lookup, because a register of the lookup's allocation set
the worst path of the routed trial layout (run 012). ``halt`` stops allocation, and the core reports
``halt`` and ``fills_idle`` together as ``halted``, from which the slave forms ``STATUS.halted`` (see
Clocks, resets and test).

Sequencer to interpolator
~~~~~~~~~~~~~~~~~~~~~~~~~

In cycle ``T + 3`` (with beat 0 of the taps): ``st_valid``, ``st_fetch``,
``st_emit``, ``st_hfilter[2:0]`` and ``st_hphase[SW][3:0]`` for the horizontal
stage, ``st_vfilter[2:0]`` and ``st_vphase[3:0]`` for the vertical stage. The
filter index is 0 regular, 1 smooth, 2 sharp, 3 bilinear, 4 regular four-tap,
5 smooth four-tap, as in ``Subpel_Filters``. Every step has taps. A step with
``st_fetch`` high shifts its row into the window. A step with ``st_fetch`` low
is a refresh step, and its row replaces the newest row of the window. The interpolator delivers ``ob_valid`` and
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

Reference cache protocol
------------------------

The cache keeps a table of four fills that the AXI read channel answers out
of order, and its lookup reads the tag table in one cycle while fills change it
in later ones. We checked both with two Murphi models before the cache RTL was
written, using the Rumur model checker. The message model is the line protocol
as messages: lines, fill table, AR register and a memory side that accepts
reads and returns their beats one at a time, of any ID and in any
interleaving, with error responses and stray beats on IDs it holds no read
for. It also has frame starts that change the memory at once, invalidation,
halt, and a core reset that clears the core but not the memory. The pipeline
model is the lookup, fill and bank-read path cycle by cycle. One rule firing is
one clock, and its parameters are that cycle's lookup, bank read, AR handshake
and offered R beat. It holds the tags with their round-robin pointers, the
fill table, the banks, the two-entry skid buffer with ``rready`` from a flop,
the registered allocation and completion that reach the tags one cycle late,
and the answers of the last two cycles, which a bank read may use one at a
time or both together. Its lookup compares against the registered allocation
as the RTL does, and its properties hold for the tags with that allocation
applied.

.. list-table:: Model sizes
   :header-rows: 1

   * - Model
     - Sets x ways
     - Keys
     - Fill IDs
     - Beats a line (banks)
   * - messages
     - 2 x 2
     - 3 per set
     - 2
     - 2
   * - pipeline
     - 1 x 3
     - 4
     - 2
     - 2 (2)
   * - RTL
     - 64 x 4
     - 2\ :sup:`26`
     - 4
     - 4 (4)

Sets, ways, keys and IDs are scalarsets, so symmetric states are counted once.
Three keys per set is the least that makes a set evict. At two keys and two
ways no line is ever replaced, and our first message runs at that size passed
without checking eviction at all.

The models check these properties:

* ownership: a busy fill owns one pending line of its key, a pending line has
  exactly one fill, and a key is in at most one way of its set
* data: outside an invalidation every valid line holds its key's data of the
  current frame, beat by beat, and a valid line is completely written
* order: the beats of a fill are written in order
* bank reads: a read after a hit returns the data of the line that hit, never
  a half-written or replaced way
* allocation: a pending line is never a victim, counting the allocation
  registered in the cycle before, and a line whose completion is registered is
  still pending and completely written
* halt: with ``halt`` set and the fills idle, the memory holds no read of the
  core
* progress: no state is stuck, and from every state the fills can drain and a
  pending invalidation can complete

Three variants must fail, and the model target checks that each fails with
the expected error.

.. list-table:: Model runs (Rumur with the model target's options, two threads)
   :header-rows: 1

   * - Run
     - Result
     - States
     - Time
   * - message model
     - no error
     - 196,776
     - 7 s
   * - pipeline model
     - no error
     - 12,467
     - 20 s
   * - message model without the halt rule
     - fails: "stale beat taken as fill data"
     - 20,377 to the error
     - below 1 s
   * - pipeline model, victim chosen by the pointer alone
     - fails: "a pending line is never a victim"
     - 2,515 to the error
     - 2 s
   * - pipeline model, lookup blind to the registered allocation
     - fails: "a pending line is never a victim"
     - 2 to the error
     - below 1 s

The number of states before an error depends on the search order, so it
changes with the thread count.

What the models leave out. Both run below the RTL's sizes: two beats and two
banks instead of four, and two fill IDs instead of four. The counters are not
modelled, only the sticky bits. The message model takes a beat off the channel
and handles it in one step, so the skid buffer appears only as the point where
a beat is judged. The pipeline model has no strays, error responses,
invalidation, halt or reset, which the message model covers. It has one set,
so both lines of a step share it, which includes the real case of adjacent
line columns in different sets. A run of the pipeline model at 2 sets of 2
ways and 3 keys reached 210,000 states in 230 s and did not finish its
progress check within the five-minute limit, so that size was cut to one set.
Progress in Rumur means that a good state can be reached from every state, not
that it is reached under fairness. A sequencer that read one bank in every
cycle would hold a fill beat at the head of the skid buffer forever. The real
sequencer reads a bank only to issue a step whose lines hit, and every strip
ends, but the models do not prove this.

What the models found, and what we decided:

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Finding
     - Decision in the RTL
   * - A stray beat judged when it left the skid buffer was written into a new
       line, because its ID had been given to a new fill while it waited
     - A beat is judged at its R handshake, and the skid entry keeps the
       verdict
   * - A stray beat taken between a slot's allocation and its AR handshake was
       written as data
     - A fill is outstanding from its AR handshake to the handshake of its
       fourth beat. The slot stays busy until that beat is written
   * - A stray beat offered before an AR and taken after it cannot be told from
       the first beat of the new read
     - Nothing in the RTL. Testbenches offer a stray beat only on an ID with no
       read outstanding and accept no AR while it waits
   * - With the core reset allowed at any time, an old read's beat was taken as
       data of a new read of the same ID (ten steps). It needs a memory that
       accepts a second read of an ID before answering the first, which AXI
       allows, so the memory side now holds two reads per ID
     - A core reset must follow ``CTRL.halt`` and ``STATUS.halted``, as the
       interface states
   * - Clearing the lines with a fill outstanding let the late fill validate a
       line with the previous frame's data
     - Invalidation waits until no slot is busy, including slots still waiting
       to send their AR, and nothing is allocated while ``inv_req`` is high
   * - A way read one cycle after it is allocated again
     - Safe without margin, because reads win the bank port. In the RTL the
       first fill write comes at least seven cycles after the allocation anyway
   * - A line set valid when its last beat is taken from the channel fails "a
       valid line is completely written", because the beat can still wait for
       its bank
     - A line turns valid when its last beat is written
   * - With the allocation written into the tags one cycle after the lookup,
       a lookup of the same set in that cycle took the same way again, in the
       second cycle of the run
     - The lookup compares against the registered allocation and its pointer

The cache unit test drives random traffic that can produce each of these
situations (strays on idle IDs with the AR channel held, error beats,
interleaved IDs, invalidation with fills in flight, banks held by reads, and a
core reset after halt). It does not yet drive them one by one as directed
tests. It fails for RTL variants that judge a beat by its slot instead of its
AR handshake, let a fill write override a read, set a line valid one beat
early, or invalidate with fills in flight. As each allocation enters the tag
array, it checks that the way is not pending and that no other way of the set
holds the same tag, and it passes only if some lookup allocated in the cycle
after an allocation of its set. In every cycle it also checks that each tag
group's copies of the allocation, the completion and the invalidation equal
the shared ones. An RTL variant without the bypass fails there
and in the taps.

Clocks, resets and test
-----------------------

Every flop of the core takes its reset synchronously from ``obmc_reset_sync``,
and every flop of the register slave takes ``hresetn`` synchronously, because
the kit's scan flops have no asynchronous reset. Only control state is reset.
Datapath registers, SRAM contents and the tag array's keys are not.

The synchronizer has two stages, and each stage but the last feeds only the
next. The second stage closes the six ready and valid outputs directly, so the
ports still shut on the second edge at which ``rst_n`` is sampled low. A
distribution stage of twenty flops follows, which all take the second stage's
output on the same edge, so the units are reset from the third edge and leave
reset together on the third rising edge at which ``rst_n`` is sampled high.
Twelve of
the copies drive one group each: the three input
skids, the AXI port handshakes, the output skid, and the resets of the register
slave's core side, the scanner, the sequencer, the cache, the interpolator,
the blender and the prediction buffer. The other eight reset the cache's tag
array, one copy for each group of eight sets. A single second-stage flop drove the
whole tree of about 19,000 flops and the port gates behind it, and missed
timing at placement (runs 007 and 008); twelve copies in the second stage
itself broke the synchronizer's structure, since its first stage then fed
twelve flops (run 012). Synthesis keeps the copies apart (registers named
``*replica*``), because it would merge equal registers.

The configuration set crosses by a four-phase handshake. At a frame marker the
core raises ``cfg_req``. The slave answers ``cfg_ack`` once ``CFG_READY`` is 1
and ``CTRL.halt`` is 0, and ignores writes to the set from then on. The core
captures the set from the slave's registers on the synchronized ``cfg_ack``
(``cfg_ack_clk``), holds ``cfg_req`` for four more cycles in which
``cfg_ack_clk`` must stay high, and then drops ``cfg_req`` and pulses
``copy_done``. The slave then clears ``CFG_READY`` and drops ``cfg_ack``. The
status counters cross the other way by the same scheme, in a loop, with the
request on the slave side and without the hold. ``CTRL.halt`` and the core's
``halted`` cross each through its own ``obmc_sync``. ``STATUS.halted`` reads
the synchronized ``halted`` while ``CTRL.halt`` is set and ``cfg_ack`` is low.
No acknowledge starts while ``CTRL.halt`` is set, so once ``STATUS.halted``
reads 1 no copy is under way and ``CFG_READY`` stays as it is until software
writes it, clears the halt or resets the slave.

A reset of the register slave alone returns the staging registers to their
reset values and drops ``cfg_ack`` on the same ``hclk`` edge, and the core's
configuration is left as it is. A capture is spoiled when that edge comes at
or before the capture edge. The drop then reaches the first stage of
``u_cfg_ack_sync`` within one ``clk`` period of the capture, which is the
crossing's bound of 889 ps, so the first stage holds it from the second edge
after the capture at the latest and ``cfg_ack_clk`` is low from the third.
The four cycles of the hold cover that edge.
``make unit-front-regs-reset-delay`` checks this margin, and fails with a hold
of three cycles. It runs the slave reset test with each synchronizer of the
slave replaced by a model in which a change reaches the first stage up to its
crossing's bound late, and is taken at that edge or the next when it arrives
less than 40 ps before an edge. When ``cfg_ack_clk`` falls during the hold,
the core gives no ``copy_done``, keeps ``cfg_req`` up and captures again on
the next acknowledge, which the slave gives only after software has
written the set and ``CFG_READY`` again. The blocks of the frame wait for
``copy_done``, so they never use a discarded capture. A slave reset after the
hold but before the slave has seen ``cfg_req`` fall comes after a complete
copy, yet ``CFG_READY`` then reads 0 just as after a reset that spoiled the
capture. Software cannot tell the two apart, which is why the interface allows
a slave reset only while ``CFG_READY`` reads 0, ``STATUS.halted`` reads 1 or
the core is in reset. The hold makes a copy four ``clk`` cycles longer.

A register group of eight bits or more that has an enable is clocked through
``obmc_clock_gate``, whose test enable is ``scan_en | test_mode``. Smaller
groups hold their value through a multiplexer.

``scan_en`` reaches about 19,300 scan flops. The flow builds its tree at
placement by location: the pins are split four ways, level by level, with one
buffer at the centre of each group and at most 24 pins on a leaf, so every
flop is eight buffers from the pin. Left to slew repair, the net became a
chain of over 100 buffers that missed the 5 ns shift period by 194.3 ps at SS
after routing (run 014).

Clock tree
~~~~~~~~~~

The ``clk`` pin is at the middle of the south edge. The tree is built by the
flow's tree builder with clock wires estimated on M5, from a first buffer
beside the pin, so its trunk reaches both ends of the strip over about the
same 210 um (flow/cts.tcl).

Flat synthesis gives one clock gate to each enable, 494 in all, and a
gate's registers are placed with their logic, not with their gate: the 22 key
registers of one tag way sit beside 22 compare trees spread over about 50 um
of the tag array. Built as it stood, the tree put up to five buffer levels
below such a gate and balanced every other branch against it with chains of
delay buffers at the root. So before the tree is built every gate is copied
once for each cluster of at most 12 of its registers within 20 um, each copy
with the gate's clock, enable and test enable, placed at its cluster's
centre. In run 014, 2,481 gate cells then each fed one cluster, and the builder
clusters them as it clusters registers. Trials at the clock tree stage on one
placement, with placement parasitics, gave:

.. list-table::
   :header-rows: 1

   * - Tree
     - Mean insertion at SS
     - Skew at SS
     - Skew at FF
     - Clock pin slew at SS
   * - one gate per enable
     - 474.1 ps
     - 190.0 ps
     - 118.9 ps
     - 49.4 ps
   * - gate copies, no tree below them
     - 352.8 ps
     - 185.7 ps
     - 141.4 ps
     - 123.8 ps
   * - gate copies clustered like registers, tree below them (kept)
     - 458.6 ps
     - 108.4 ps
     - 84.3 ps
     - 49.6 ps

Without a tree below the copies, the gated registers came 39 ps after the
ungated ones and a copy driving 12 registers had 124 ps of slew. Skew is
counted over register clock pins. The rest of the tree stage:

* Global route gives the clock layers (M4 to M7) only to nets that drive no
  register pin, so leaf nets route on the signal layers. With the default
  layer assignment they stayed mostly on M2 and M3 and detoured through the
  congested middle of the strip (up to three times their pin span), and clk
  skew grew from about 100 ps at the tree stage to 188.9 ps at global route
  (run 014). Resistance-aware layer assignment moves long nets up to M5 to M7
  and kept the skew at 101.5 ps with no clock pin over 60 ps. Once the tree is
  built every clock wire is estimated on M3, and no wire repair runs on the
  tree, since it put small buffers on trunk nets that never route on M3.
* The SRAM clock pins are taken off the tree while it is built. Each then gets
  a buffer of its own beside its pin, fed from the tree net whose arrival puts
  the SRAM clock about 40 ps ahead of the mean arrival of the flops that drive
  its inputs at SS (23 to 54 ps in the trials). At FF the lead shrinks to
  about 0.55 of that, so about two hold buffers an SRAM input remain. The
  tree stage picks the tap on placement parasitics, and global route then
  changed three leads to 2.2, -7.4 and -17.3 ps (run 016). So the global
  route stage first routes the block once, measures every lead, moves each
  SRAM more than 15 ps off the plan to the tap nearest 40 ps, and writes the
  database. Global route and repair then run in a session of their own,
  because repair stopped on EST-0104 after the moves in the same session. In
  run 017 the nine leads were 27.3 to 42.3 ps at SS.
* Port registers whose gate or leaf buffer arrives more than 30 ps late are
  fed one level earlier, and a move is kept only where it brings the group
  nearer the mean. The port budgets count from the mean arrival at the
  registers, so sign-off allows 44 ps (5% of the period) on either side.
* Hold repair may use the kit's HB delay cells.

The ``rst_n`` bound keeps the clock latency of the register nearest the mean
arrival, derated by 5% at SS like the 33 ps from the pin to the first stage.
It holds only while the mean insertion at SS stays under
(889 - 445 - 34.7 - 35) / 1.05 = 356.5 ps, or 330.8 ps counting the setup
uncertainty. On the routed layout of run 014 the mean is 379.4 ps at SS and
the bound misses by 35.5 ps. Run 015 took the inverter ahead of the first
stage out of the RTL and put the port buffer beside the pin at the route
stage; with a mean of 349.6 ps at SS the bound holds by 9.7 ps. The route
stage also puts the first stage beside that buffer, because placement left it
42 um from the pin in run 017 and the bound missed by 31.9 ps at global route.
With the move, sign-off read +21.6 ps at a mean of 347.8 ps.

After the tree the mode's SDC is read again with the tree marked built, so the
port budgets follow the tree, then setup is repaired at SS and hold at FF. The
``hclk`` tree serves only the register slave at the west end.

Sizes and margins
-----------------

The figures below are derived from the RTL, the interface document and the
flow as they stand at commit 868e1af. Where a figure comes from a setting of
the flow, the stage is named. Power and drop figures rest on the SRAMs'
typical-only model and are estimates.

Outline
~~~~~~~

The nine SRAMs take a fixed area. The ``fakeram_256x128`` abstract is 16.72 x
84 um and the ``fakeram_256x64`` abstract 16.72 x 42 um.

.. list-table::
   :header-rows: 1

   * - Macros
     - Count
     - Area (um\ :sup:`2`)
   * - 256x128 (four cache banks, three buffer SRAMs)
     - 7
     - 7 x 1,404.48 = 9,831.36
   * - 256x64 (above-row store)
     - 2
     - 2 x 702.24 = 1,404.48
   * - Total
     - 9
     - 11,235.84

The floorplan stage sizes the core from the synthesized cell area ``A_cells``
and the macro area ``A_macros`` at the target utilization ``u`` = 0.54 and the
aspect ratio ``r`` = 4.0 of the flow settings::

    A_core = (A_cells + A_macros) / u
    H      = sqrt(A_core / r),   W = A_core / H

It then rounds ``H`` up to whole rows of 0.27 um until the core's top edge
falls on the 48 nm grid of the SRAMs' M4 pins, ``W`` up to 0.216 um, and each
die side, with the 1.08 um core margin on both sides, up to 24 nm plus a
multiple of 192 nm, so that a mirrored copy keeps its pins on tracks.

The plan's estimate was a core of 368.064 x 91.8 um (33,788.28 um\ :sup:`2`),
which holds 33,788.28 x 0.54 - 11,235.84 = 7,009.8 um\ :sup:`2` of cells, the
plan's 50,000 cells at 0.140 um\ :sup:`2` a cell. The first synthesis of the
real RTL (run 003) gave 12,773 um\ :sup:`2` of cells, so::

    A_core = (12,773 + 11,236) / 0.54 = 44,461 um2
    H      = sqrt(44,461 / 4)         = 105.4 um  (396 rows, 106.920 um)
    W      = 4 x 105.4                = 421.7 um  (421.848 um)

and the flow settings hold a core of 421.848 x 106.920 um (45,104 um\ :sup:`2`)
and a die of 424.152 x 109.080 um. The outline is fixed in the flow settings when the
RTL is frozen, and from then on only the utilization may change.

Utilization is the standard-cell area (logic, buffers, clock tree and hold
cells, without taps, fill and decap) plus the macro area, over the core area.
It is 54% at the first floorplan by construction and 58% at placement
(run 009). The clock tree, hold repair and routing add cells, and the final
database must stay at or below 70%, so that the router keeps free tracks on M2
to M4 in the band below the macros and in the channels. The
floorplan's fixed columns (eight macro columns of 16.848 um and channels of
16.2, 16.2, 1.08 and 21.6 um) take 189.864 um of the width, which leaves about
232 um for the logic columns.

Pins
~~~~

The ports are counted from the top module's port list. East has no pins.

.. list-table::
   :header-rows: 1
   :widths: 10 36 8 46

   * - Edge
     - Ports
     - Pins
     - Count
   * - south
     - ``cmd_*``, ``mi_*``
     - 132
     - 2 x (valid, ready, 64 data)
   * - south
     - ``clk``, ``rst_n``
     - 2
     -
   * - south
     - ``pred_*``
     - 130
     - valid, ready, 128 data
   * - north
     - ``out_*``
     - 130
     - valid, ready, 128 data
   * - west
     - ``axi_*``
     - 204
     - AR 69 (valid, ready, address 40, ID 2, length 8, size 3, burst 2, lock, cache 4, protection 3, QoS 4), R 135 (valid, ready, data 128, ID 2, response 2, last)
   * - west
     - ``ahb_*``, ``hclk``, ``hresetn``
     - 88
     - AHB 86 (select, address 12, transfer 2, write, size 3, write data 32, ready, ready out, read data 32, response), two clock and reset
   * - west
     - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - 34
     - 2 + 16 + 16

That is 264 pins south, 130 north and 326 west. The pin stage of the
floorplan places each group on a 96 nm slot grid that starts at 12 nm. Every
slot lies on an M4 and M5 track (48 nm pitch, offset 12 nm), and every second
slot on an M6 and M7 track (64 nm pitch, offset 12 nm in the flow's own track
settings, which replace the platform's 16 nm for M6 and M7). The upper layer
(M7 on the north and south edges, M6 on the west) takes only even slots, and
the two layers alternate.

.. list-table:: Pin pitch by group (floorplan settings, die 370.392 x 94.104 um)
   :header-rows: 1

   * - Group
     - Range (um)
     - Pitch
     - Layers
     - Pitch per layer
   * - ``cmd_*``, ``mi_*``
     - 40.0 to 170.0
     - 960 nm
     - M7, M5
     - 1,920 nm (30 M7 or 40 M5 tracks)
   * - ``clk``, ``rst_n``
     - centre, 183.2 to 187.2
     - 1,824 nm
     - M7, M5
     -
   * - ``pred_*``
     - 232.1 to 367.1
     - 960 nm
     - M7, M5
     - 1,920 nm
   * - ``out_*``
     - 331.5 to 351.1 (channel east of luma 1)
     - 96 nm
     - M7, M5
     - 192 nm (3 M7 or 4 M5 tracks)
   * - ``axi_*``
     - 2.0 to 48.0
     - 192 nm
     - M6, M4
     - 384 nm (6 M6 or 8 M4 tracks)
   * - AHB, ``hclk``, ``hresetn``
     - 50.0 to 74.0
     - 192 nm
     - M6, M4
     - 384 nm
   * - scan and test
     - 76.0 to 88.0
     - 288 nm
     - M6, M4
     - 576 nm

The south pins take 125.8 + 1.8 + 123.8 um of the 370.392 um edge and the
north pins 12.4 um. The west pins lie between 2 and 88 um of the 94.104 um
edge. The tightest group
is ``out_*``, with a pin every three M7 tracks and every four M5 tracks, which
leaves two free M7 tracks and three free M5 tracks between neighbors. The groups are placed by absolute
ranges except ``pred_*`` (from the core's east end) and ``out_*`` (the output
channel), so the pitches stay the same when the outline grows. Note that the
``cmd_*`` pins come first along the south edge (40 to 102 um) and the
``mi_*`` pins second (103 to 166 um), while the scanner that takes ``mi_*``
lies west of the sequencer that takes ``cmd_*``. Both groups lie under the
macro columns and run in the strip of rows below them.

SRAM channels
~~~~~~~~~~~~~

Every SRAM has all its signal pins on one vertical edge, on M4. A 256x128
macro has 267: 128 read data, 128 write data, 8 address, write enable, chip
enable and clock. Only 10 bits of every 16-bit sample are used, so 80 read
outputs carry data and 48 are left open, and 48 write inputs are tied low next
to the macro. That leaves 171 routed nets a macro: 80 read, 80 write, 8
address, two enables and the clock.

Beside the pins sit the registers and cells that serve one macro. For a cache
bank these are the aligner's 80 capture flops, the address multiplexer
between the sequencer's read and the fill write, and the hold buffers. The
SRAMs need 55 ps of hold at the fast corner, which takes up to five buffers on
each of the 90 driven inputs if the clock pins get no early arrival.

.. list-table:: Cells at the pin edge of one cache bank (upper bound)
   :header-rows: 1

   * - Cells
     - Count
     - Area (um\ :sup:`2`)
   * - capture flops (``SDFHx1``, 0.36 um\ :sup:`2`)
     - 80
     - 29
   * - hold buffers (``BUFx2``, 0.073 um\ :sup:`2`), five on each driven input
     - 450
     - 33
   * - address multiplexer, enables, tie cells
     - about 60
     - 5
   * - Total
     -
     - 67

At the placement density of 0.62 these cells take 67 / 0.62 = 108 um\
:sup:`2`, a strip 1.3 um wide along the 84 um edge. The routing takes more.
Each of the 171 nets turns from its M4 pin onto a vertical M5 track in the
channel before it runs along the strip, which is at most 171 x 48 nm = 8.2 um
of M5 if no two turns share a track. The M5 power straps (one pair every 5.4
um, 0.12 um wide) take about another 1.5 um. So a channel that serves one pin
edge needs about 1.3 + 8.2 + 1.5 = 11 um, and one that serves two needs about
20 um.

.. list-table:: Channels as the floorplan builds them (floorplan settings and log of the placed stand-in)
   :header-rows: 1

   * - Channel
     - Pin edges served
     - Gap between macros
     - Rows (less 1.08 um halos)
     - Need
   * - west of the above-row SRAMs
     - 2 x 256x64 (139 pins each)
     - scanner column, 19.7 um
     - 18.5 um
     - 11 um
   * - ``bank01``
     - bank 0
     - 16.328 um
     - 14.168 um
     - 11 um
   * - sequencer column
     - bank 1, bank 2
     - 59.528 um
     - 57.4 um
     - 20 um plus the sequencer
   * - ``bank23``
     - bank 3
     - 16.328 um
     - 14.168 um
     - 11 um
   * - filters column
     - luma 0
     - 59.528 um
     - 57.4 um
     - 11 um plus the filters
   * - ``luma01``
     - none
     - 1.208 um
     - none
     - 0
   * - ``out``
     - luma 1, chroma, and the ``out_*`` pins
     - 21.728 um
     - 19.568 um
     - 20 um plus the output register

The ``out`` channel is the tight one. It serves two pin edges and the 130
north pins, whose M5 half takes every fourth M5 track over 12.4 um. The count
of turns assumes that no two share an M5 track, and turns at different heights
can share one, so the real need is lower. The ``bank01`` and ``bank23``
channels keep 14.168 um of rows against the 14.0 um minimum row width of the
settings, so a column snap that narrows them by one site would remove their
rows. The global-route congestion map is the check of both.

Nets across the macro columns
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every macro column covers the full 84 um height above the strip of rows at the
bottom of the core. M1 to M4 are blocked over a macro, M5 and M7 run north to
south and M8 and M9 carry only power, so M6 is the only layer that crosses a
column from west to east. Over 84 um it has 84 / 0.064 = 1,312 tracks. The
power-grid stage puts a VDD and VSS pair of 0.288 um M6 straps every 5.4 um, 15
pairs over a macro in the placed stand-in. A strap with 40 nm spacing on each
side blocks six or seven tracks, 183 in all, which leaves 1,312 - 183 = 1,129
tracks for signals. The strip of rows below the macros (7.8 um at the frozen
outline) adds about 100 M6 and 160 M4 tracks for the whole width.

The counts below assume the placement that the columns are named for: the
register slave, the AXI address pipeline, the input skids and the scanner west
of the above-row SRAMs. The sequencer, the cache's tags and fill table, the R
skid buffer and the aligner are between banks 1 and 2. The interpolator,
blender and buffer control are in the filters column, and the output register
is in the ``out`` channel. Counters are placed next to the register slave, so
only their increments cross. Only the bits that carry data count, for example
80 of the 128 bits of a sample word.

.. list-table:: Interfaces and the columns they cross, at LANES = 4
   :header-rows: 1
   :widths: 44 8 48

   * - Nets
     - Count
     - Columns crossed
   * - record queue (``nq_*``, eight 47-bit neighbor entries)
     - 450
     - above, bank 0, bank 1
   * - frame sizes of the configuration set and the copy handshake
     - 198
     - above, bank 0, bank 1
   * - fill request to the AXI address pipeline, AR handshake and ID
     - 33
     - above, bank 0, bank 1
   * - AXI R channel (valid, ready, 80 data, ID, error bit)
     - 85
     - above, bank 0, bank 1
   * - command skid output (``size``, ``mi_row``, ``mi_col``, valid, ready)
     - 28
     - above, bank 0, bank 1
   * - five counter increments, three sticky bits, halt, idle, reset, test enable
     - 12
     - above, bank 0, bank 1
   * - scan chains (15, at most twice each)
     - 30
     - every column
   * - bank 0 or bank 3 bus (80 read, 80 write, address, two enables)
     - 170 each
     - bank 1 or bank 2
   * - taps to the interpolator (``1 + LANES x 80``)
     - 321
     - bank 2, bank 3
   * - step fields to the interpolator (``st_*``)
     - 45
     - bank 2, bank 3
   * - step fields to the blender (``bl_*``)
     - 28
     - bank 2, bank 3
   * - row flags, final marks and unit queues (``row_held``, ``fin_*``, ``wu_*``, ``ru_*``)
     - 169
     - bank 2, bank 3
   * - block counter increment, reset, test enable
     - 3
     - bank 2, bank 3
   * - luma 1 and chroma buses
     - 340
     - luma 0, luma 1
   * - luma 0 read data, output valid and ready, read select, reset, test enable
     - 85
     - luma 0, luma 1

.. list-table:: Crossings against the 1,129 free M6 tracks of one column
   :header-rows: 1

   * - Column
     - LANES = 2
     - LANES = 4
     - LANES = 8
   * - above-row SRAMs, bank 0
     - 836 (74%)
     - 836 (74%)
     - 836 (74%)
   * - bank 1
     - 1,006 (89%)
     - 1,006 (89%)
     - 1,006 (89%)
   * - bank 2
     - 590 (52%)
     - 766 (68%)
     - 1,086 (96%)
   * - bank 3
     - 420 (37%)
     - 596 (53%)
     - 916 (81%)
   * - luma 0, luma 1
     - 455 (40%)
     - 455 (40%)
     - 455 (40%)

At ``LANES`` = 2 the taps are 161 nets and the horizontal phases 16, and at
``LANES`` = 8 the taps are 641. Bank 1 is the tight column at the planned
size. The record queue alone is 450 of its nets, and the strip of rows below
the macros carries the overflow. Moving the R skid buffer into the ``bank01``
channel takes the 85 R nets off bank 1 and adds the 80 write nets of banks 1
to 3 and a few control nets, so it gains little. The taller outline of the
Outline section widens the strip below the macros from 7.8 to about 21 um,
which adds about 170 M6 and 270 M4 tracks. At ``LANES`` = 8 bank 2 would be close to full.

Pipeline stage budget
~~~~~~~~~~~~~~~~~~~~~

The window-latency bound is 16 clock edges from the edge at which a bank SRAM
takes the read address of the step that completes a vertical window to the
edge at which the buffer SRAM takes the blended word. The Pipeline timing
section gives the stages.

.. list-table::
   :header-rows: 1

   * - Stage
     - Edges
   * - bank read (end of ``T``) to bank data registered (end of ``T + 1``)
     - 1
   * - aligner (``T + 2``)
     - 1
   * - horizontal filter (``T + 3`` to ``T + 5``)
     - 3
   * - vertical filter (``T + 6`` to ``T + 9``)
     - 4
   * - blend (``T + 10`` to ``T + 12``, beat 1 one cycle after beat 0)
     - 3
   * - buffer write (end of ``T + 13``)
     - 1
   * - Total
     - 13

.. list-table::
   :header-rows: 1

   * - LANES
     - SW
     - Beats a step
     - Edges
     - Margin to 16
   * - 2
     - 4
     - 2
     - 13
     - 3
   * - 4
     - 8
     - 2
     - 13
     - 3
   * - 8
     - 8
     - 1
     - 13, with one extra register after the blend
     - 3

The two-beat cases end their blend of beat 1 in ``T + 12``. At ``LANES`` = 8
the word is complete at the end of ``T + 11`` and waits one register, so the
read and write stay five edges apart.

The lookup must fit in one cycle, because the answer of cycle ``c`` is used in
``c + 1`` and the issue in ``T`` uses the answer of ``T - 1``. Its path runs
from the sequencer's key register through the selection of one set's four
22-bit tags out of 64 sets (5,632 key flops), the four compares, the hit and
allocation terms, and on to the answer register and the clock-gate enables of
the set's state. Counted in gates: a 64-to-1 selection of about six levels,
one or two buffer levels for the fan-out of the set bits over 88 key bits of
each set, a 22-bit compare of four levels, two levels for hit and allocation
and one for the set's enable. That is about 14 to 15 levels against the 10 to
14 that fit in 889 ps at the slow corner, so the lookup is at the limit. The
issue path is the other one to watch. It goes from the cache's ``lk_hit``
register through the issue decision to ``rd_en`` and the bank address
multiplexer, and for banks 0 and 3 across a macro column. Neither path has
been timed on the real RTL yet.

Throughput and latency
~~~~~~~~~~~~~~~~~~~~~~

The target is 2,400 cycles for the worst 64x64 unit: a 64x64 OBMC block with
four 16x16 neighbors above and four on the left, all unscaled. At ``LANES`` =
4 the strips are 8 samples wide and a step takes two cycles.

.. list-table:: Steps of the worst 64x64 unit at LANES = 4
   :header-rows: 1

   * - Pass
     - Jobs
     - Job size (w x h)
     - Strips a job
     - Steps a strip
     - Steps
   * - luma above
     - 4
     - 16 x 32
     - 2
     - 32 + 7 = 39
     - 312
   * - luma left
     - 4
     - 32 x 16
     - 4
     - 16 + 7 = 23
     - 368
   * - Cb above
     - 4
     - 8 x 16
     - 1
     - 16 + 7 = 23
     - 92
   * - Cb left
     - 4
     - 16 x 8
     - 2
     - 8 + 7 = 15
     - 120
   * - Cr above, Cr left
     - 8
     - as Cb
     -
     -
     - 212
   * - Total
     -
     -
     -
     -
     - 1,104

That is 1,104 x 8 = 8,832 samples of horizontal filtering and 1,104 x 2 =
2,208 cycles of steps, which leaves 192 cycles (8%) for everything else.

.. list-table:: Measured cycles per unit
   :header-rows: 1
   :widths: 46 14 40

   * - Run
     - Cycles
     - Note
   * - bench workload run, sustained (commit 868e1af)
     - 2,237.5
     - mean of the four intervals from the end of unit 0 to the end of unit 4, units counted from 0, of six, every line resident after the first unit
   * - sequencer unit test, LANES = 4 (commit 868e1af)
     - 2,248
     - 1,104 steps a unit, ideal 2,208
   * - bench workload run, lone unit (commit 868e1af)
     - 2,519
     - last unit, from its first prediction beat, offered once every earlier output beat has left, to its last output beat
   * - sequencer unit test, LANES = 2 (commit 868e1af)
     - 4,456
     - 2,208 steps a unit, ideal 4,416
   * - sequencer unit test, LANES = 8 (run 016)
     - 2,760
     - 1,104 steps a unit, 512 of them luma output rows

The sustained figure is 29.5 cycles (1.3%) above the steps alone, and 162.5
cycles inside the target. In the sustained case the next unit's luma rows are
written into the buffer while the current unit's chroma passes run, so the
sequencer never waits for its input. A lone unit does. The above pass walks
its first strip one row every two cycles, but the writer brings a luma row of
eight beats only every eight cycles at best, so row 31 is held about 32 x 8 =
256 cycles after the first beat, while the strip alone would take 39 x 2 = 78
cycles. The remaining part of the 281.5 cycles between the two figures is the
pipeline fill and the output of the last final rows.

Below four lanes the target cannot be met: the same unit needs 8,832 / 2 =
4,416 cycles of filtering. At ``LANES`` = 8 the RTL as built gains nothing,
because a step still takes two cycles of lookup slots, and a luma output row
takes a third to reach the issue parity of its SRAM (see Buffer ports). That
is 2,208 + 512 cycles of steps, and the sequencer unit test measures 2,760 (3,784 at commit 868e1af, when a row found its parity only at
the attempt). ``LANES`` = 4 is therefore the only size that meets the target.

Cell count
~~~~~~~~~~

The plan counted about 50,000 placed cells. The units as built synthesize to
the counts below (each unit synthesized alone at ``LANES`` = 4).

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Note
   * - reference cache
     - about 30,700
     - measured with 20-bit tags: 7,070 flops, of which 5,100 are tag keys. The tags are now 22 bits
       (64 sets x 4 ways x 22 bits = 5,632 key flops), and the whole block's synthesis went from
       98,036 cells (run 017) to 99,506 (run 018)
   * - interpolator
     - about 23,000
     -
   * - sequencer
     - about 15,000
     -
   * - mode-info scanner
     - about 5,500
     -
   * - register slave
     - about 4,500
     -
   * - blender
     - about 5,500
     -
   * - prediction buffer
     - not yet measured alone
     -
   * - Total
     - about 84,200 plus the buffer
     -

So at ``LANES`` = 4 the block is well over 50,000 cells, and ``LANES`` below 4
cannot meet the throughput target, so no smaller size is open. The planned size
is corrected here to the synthesized count::

    N_block = N_cache + N_interpolator + N_sequencer + N_scanner
              + N_regs + N_blender + N_buffer + N_top

where ``N_top`` holds the input skids and the reset synchronizer. The flow's
synthesis of the whole block (the clean-checkout CI run at commit a4fbd35,
run 008 of the runs table) gives 95,343 cells, 23,800 um2 with the macros,
and 98,404 cells are placed with 6,036 taps. The planned size of the block is
therefore about 95,000 cells at ``LANES`` = 4. The outline of the flow
settings, a 421.848 x 106.920 um core, was sized from the first synthesis of
the real RTL (run 003) and gives 58% utilization at placement.

Power grid
~~~~~~~~~~

The power-grid stage builds this grid:

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width
     - Pitch (pair)
     - Use
   * - M1, M2
     - east to west
     - 0.018 um
     - every row (0.27 um)
     - rails under the cells
   * - M5
     - north to south
     - 0.12 um, 0.072 um apart
     - 5.4 um, offset 0.3 um
     - lower mesh
   * - M6
     - east to west
     - 0.288 um, 0.096 um apart
     - 5.4 um, offset 0.513 um
     - lower mesh
   * - M7
     - north to south
     - 0.544 um, 0.256 um apart
     - 10.8 um, offset 2 um
     - joins the M6 mesh to M8, over the SRAMs too
   * - M8
     - east to west
     - 1.6 um, 0.4 um apart
     - 20 um, offset 4 um
     - top straps, joined to M7
   * - M9
     - north to south
     - 1.6 um, 0.4 um apart
     - 20 um, offset 6 um
     - top straps and supply pins
   * - M5 over each SRAM
     - north to south
     - 0.12 um, 0.072 um apart
     - 2.16 um, offset 0.54 um
     - reaches the SRAMs' M4 supply pins

The supply enters at the M9 pins, which we take as ideal. The current is
estimated as follows.

.. list-table:: Power estimate at 1.125 GHz and 0.7 V
   :header-rows: 1
   :widths: 40 30 30

   * - Part
     - Basis
     - Power
   * - seven 256x128 SRAMs
     - 2.0 mW each
     - 14.0 mW
   * - two 256x64 SRAMs
     - 1.2 mW each
     - 2.4 mW
   * - logic
     - 90,000 cells x 0.3 fF x 0.7\ :sup:`2` V\ :sup:`2` x 1.125 GHz
     - 15 mW
   * - Total
     -
     - 31 mW, 45 mA

The logic figure takes a mean of 0.3 fF switched by each cell in each cycle
(about 1.5 fF of pin and wire load at an activity of 0.2, clock pins
included). It is an estimate, to be replaced by the sign-off power figure. The
SRAM figures rest on their typical-only model.

The static drop is taken along the worst path of each level of the grid. The
sheet resistances are those of the flow's RC table for M1 to M7. That table
has no values for M8 and M9, so we take M7's 0.40 ohm per square for them,
which is high for the two thicker layers. The logic draws 15 mW / 0.7 V = 21
mA from about 12,000 um\ :sup:`2` of cells, or 1.1 uA per um\ :sup:`2` of row
at the placement density of 0.62. A 256x128 SRAM draws 2.9 mA over 1,404 um\
:sup:`2`, or 2.0 uA per um\ :sup:`2`.

.. list-table:: Static drop per rail (estimate)
   :header-rows: 1
   :widths: 34 46 20

   * - Segment
     - Arithmetic (distributed load fed from both ends: I x R / 8)
     - Drop
   * - M1 and M2 rails between M5 straps
     - 1.6 uA (5.4 x 0.27 um) x 151 ohm (5.4 um at 70 and 46 ohm/um in parallel) / 8
     - 0.03 mV
   * - M5 strap between M8 straps
     - 119 uA (5.4 x 20 um) x 77 ohm (20 um of 0.12 um M5) / 8
     - 1.1 mV
   * - M5 to M8 via stack (first grid; the built stacks had one cut a level)
     - 119 uA x 1.4 ohm (about 20 cuts on each of V5, V6, V7)
     - 0.2 mV
   * - M8 strap between M9 straps
     - 440 uA (20 x 20 um) x 5 ohm (12.5 squares) / 8
     - 0.3 mV
   * - Logic, total
     -
     - 1.6 mV
   * - over a 256x128 SRAM: the SRAM grid's M5 straps (seven a net)
     - 97 uA (16.72 x 20 um / 7) x 77 ohm / 8
     - 0.9 mV
   * - over a 256x128 SRAM: M8 strap
     - 680 uA (16.72 x 20 um) x 5 ohm / 8
     - 0.4 mV
   * - SRAM, total with vias
     -
     - 1.4 mV

The limit is 2% of 0.7 V, 14 mV on each rail. The estimate above was made for
a first grid without M7, whose M8 straps were joined to the M5 straps directly,
and it was wrong on two counts. Over the SRAM columns, which cover most of the
strip, there are no core M5 straps, so M8 reached the mesh only between the
macros, through 150 via stacks for each net; and those stacks had one cut on
each level, not twenty. The whole sign-off run on the first routed layout
(run 012) measured 4.70% on VDD and 4.06% on VSS at 70.2 mW, with the drop
spread over the whole strip (10.9 mV on average), and its deck also flagged the
stacks' tall M6 landing pads (rule M6.W.2, 105 markers). The grid now has the
M7 straps of the table, joined to M6 and M8 by via arrays (V6 at a 78 nm cut
pitch, V7 and V8 at 114 nm), which gives 780 M6-M7 and 234 M7-M8 arrays a net
in place of the 150 single-cut stacks. With them the whole sign-off run of
run 013 measured 0.85% (5.96 mV) on VDD and 0.93% (6.52 mV) on VSS at
71.3 mW, and its deck judged no marker.

Repair margins
~~~~~~~~~~~~~~

Timing repair before routing works on estimated parasitics, so its margins
come from how far the estimate stands from the extracted layout. In run 014
the global-route estimate and the extraction of the routed layout, on the
same cells, read:

.. list-table::
   :header-rows: 1

   * - Figure
     - Global route
     - Extracted
     - Difference
   * - setup at SS
     - -130.3 ps
     - -132.7 ps
     - -2.4 ps
   * - hold at SS
     - -19.8 ps
     - -24.9 ps
     - -5.1 ps
   * - hold at FF
     - -16.0 ps
     - -19.8 ps
     - -3.8 ps
   * - clk skew at SS
     - 101.3 ps
     - 103.8 ps
     - +2.5 ps

So the 10 ps hold margin of the repairs before routing covers the shift to
the extracted layout twice over, and a setup margin of 5 ps at global route
covers it. In run 014 hold was not met at global route itself: repair left
-15.9 ps at FF where it would have cost setup. Every endpoint that repair
leaves under the 10 ps margin (in run 015 the AXI read IDs into the R skid
buffer and a few others, 9 in all) takes a delay cell at its pin before
detailed routing, since a cell added after routing needs a route that this
design does not keep. The margin does not cover every scan shift hop: three
hops into SI pins held more than 10 ps on the global-route estimate and
missed by up to 3.1 ps at FF after routing (run 015c).

The post-route ECO works on the extraction itself and changes cells only to
another Vt of the same layout, so every wire stays and the layout needs no
new route. It swaps the cells of each path that misses setup at SS to SLVT,
takes back the swaps on any path that then misses hold at FF, and repeats for
up to eight rounds. A hold miss that is left gets the clock instead. The ECO
walks both clock paths of the miss back to the port and tries each buffer
that only one side passes through, RVT on the launch side and SLVT on the
capture side. It keeps the one swap that helps the miss most, as long as the
worst hold and the hold TNS of the whole block get no worse and setup stays
above 2 ps, and repeats until the miss is met or no swap helps. It times SS,
TT and FF. A buffer above an SRAM clock is never a candidate, because it
would move the SRAM's lead on its drivers (a leaf buffer to RVT took two
buffer SRAMs from 37 to 20 ps in run 016). The three scan hops of run 015c
are a bare wire from QN to SI between RVT flops, with 613 ps of setup to
spare, and their capture leaves hang on a 46 ps wire at FF. In run 016
``clkbuf_leaf_2_clk`` went to RVT on the launch side of the two hops from the
scanner and ``clkbuf_leaf_83_clk_regs`` to SLVT on the capture side of the
third, which put them at +2.4 and +2.0 ps at FF on the ECO's extraction.

Leakage recovery
~~~~~~~~~~~~~~~~

Closure spends SLVT and LVT wherever timing asks for them, so the closed
block holds about 16% SLVT cells. The recovery ECO (``make recover``) then
moves cells back toward RVT on the closed, routed database and writes the
level ``obmc_eco``. A swap only gives a cell the master of another Vt with the
same size, pin names and pin shapes, so no wire changes and only the GDS is
written again. Every swap is checked for that, and the stage stops on a master
of another footprint.

The stage works in two steps, SLVT to LVT and then LVT to RVT, twice over.
In each step a cell is swapped unless it sits on a path with less than 5 ps of
setup, drives a cell on such a path, or loads a net whose hold slack is under
5 ps, since a slower cell also slows the slew it drives and lightens the load
of its drivers. The block is then timed
again in both modes at SS, TT and FF on the extraction of the routed layout,
and swaps on paths that fell under either margin, or that broke a slew or
capacitance limit, are undone half at a time until nothing is broken. The
clock network (buffers, gates and the registers that they clock) keeps its
cells. Mode ``shift`` is timed in a session of its own with clock gates that
pass edges when held open, as sign-off times them.

On run 016's closed database (round 016b) the recovery gave, on the
stage's own extraction:

.. list-table::
   :header-rows: 1

   * - Figure
     - Closed (``obmc``)
     - Recovered (``obmc_eco``)
   * - SLVT cells
     - 16.20%
     - 2.38%
   * - LVT cells
     - 11.02%
     - 14.79%
   * - RVT cells
     - 72.78%
     - 82.83%
   * - standard-cell leakage at SS
     - 1.753 mW
     - 0.922 mW (-47.4%)
   * - standard-cell leakage at TT
     - 0.232 mW
     - 0.093 mW (-59.9%)
   * - setup at SS, func
     - +6.3 ps
     - +5.1 ps

Of the 2,662 cells left in SLVT, 2,591 stay because the slower cell broke
setup and 69 are clock cells. Paths that close only on SLVT therefore stay on
it, and the recovered mix meets the limits of at most 32% SLVT and at least
35% RVT by a wide margin.

Timing of a flat block
~~~~~~~~~~~~~~~~~~~~~~

The block is hardened flat, as one macro with no hierarchy in the layout. Flat
timing across a hierarchy, with budgets handed between separately built
parts, therefore does not apply. Every path between units is timed in the one
flat run, and the only budgets are those of the ports in the constraints of
each mode (in mode ``func``: 360 ps for the streams, 470 ps for AXI, 1,000 ps
for AHB and 445 ps for test inputs and ``rst_n``). The internal interfaces in
this document are timing rules for the RTL, not constraints.

Verification
------------

The reference model is the executable form of the interface document's
blending rule: AV1 sections 7.11.3.9 and 7.11.3.10 applied to the received
prediction, with the neighbors predicted as in sections 7.11.3.3 and
7.11.3.4. It has its own self-checks. A case generator with fixed seeds
writes the cases (register writes, reference memory, the three input streams
and the expected output), and the model computes every expected beat.

The top-level testbench drives a case through the ports at ``LANES`` = 4 and
checks every output beat, the register values, and that no read leaves the
reference frames. These are its runs, with the results at commit a00c36b:

.. list-table::
   :header-rows: 1
   :widths: 18 56 26

   * - Run (seed)
     - Covers
     - Result
   * - ``workload`` (1)
     - six worst-case 64x64 units, throughput and lone-unit latency, no miss after the first unit
     - pass, 2,240 and 2,514 cycles
   * - ``sizes`` (2)
     - all 17 OBMC block sizes, 128x128 superblocks, every filter, intra and inter neighbors
     - pass, 8,752 beats
   * - ``edges`` (3)
     - windows outside each frame edge, blocks past the frame, an address plane that wraps
     - pass, 2,792 beats
   * - ``tiles`` (4)
     - two tile rows and columns, then a frame on the old tile boundaries
     - pass, 1,272 beats
   * - ``scaled`` (5)
     - references from 2:1 to 1:2 in each direction
     - pass, 736 beats
   * - ``mismatch`` (6)
     - commands that differ from their records, small blocks with the OBMC bit, records before the first frame start
     - pass, 520 beats, then ``thrash`` (240 one-neighbor blocks that evict each other's lines), 3,904 beats
   * - ``smoke`` (7)
     - five small blocks in one frame
     - pass, 432 beats
   * - ``axi_stress`` (8)
     - the ``sizes`` case with stalls, interleaved IDs, 12% error beats and stray beats
     - pass, 1,905 error and 3 stray beats
   * - ``reset_traffic`` (9)
     - halt and core reset in the middle of traffic, register-slave reset
     - pass
   * - ``reset_min`` (10)
     - minimum reset lengths, both resets, each alone, transfers at the reset edges
     - pass
   * - ``reset_sweep`` (11)
     - a core reset at each cycle of a configuration copy
     - pass
   * - ``registers`` (12)
     - register access rules, ``CFG_READY``, writes ignored while it is 1
     - pass

A failing run prints ``BENCH FAIL`` but ends the simulation with exit status
0, so only the text of the log tells a failure.

The sign-off bench takes at most twelve runs, so two more cases run beside
it. ``wide`` and ``tall`` pair frames of 8,192 samples with references of
16,384 samples across and down, a scale of 2:1. Their windows lie below,
across and wholly past reference column (or row) 8,192, and run past the last
one, 16,383. ``make bench-large-reference`` runs both at ``LANES`` = 2, 4 and 8,
and ``make pipeline-check`` runs them again with its checker.

Each unit has its own test:

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Unit test
     - Covers
   * - register slave
     - AHB-Lite access, the configuration copy, the status loop, halt, and each reset alone in every cycle of a crossing. Mutants of the RTL must make it fail
   * - register slave against a slave reset
     - a slave reset at its minimum length on each of the first 24 ``hclk`` edges after a frame-start's request, at 16 phases against ``clk``, with the core halted, with the set not yet offered, and with ``CFG_READY`` at 1 (not allowed). Further trials reset the slave after a finished copy, around a halt, 11 to 16 ``clk`` cycles after a frame-start record and 40 ``hclk`` cycles after the request. Software follows the interface before and after each reset. Every capture around an allowed reset, and every copy that the core keeps after any reset, must be a set that software offered, taken while the staging registers are stable from one ``hclk`` period before the edge to one ``clk`` period after it. After an allowed reset each frame must get its own set, and no copy may hang. A further 64 resets fall at most 48 ps before a capture (``make unit-front-regs-reset``)
   * - the same, with crossing delays
     - the slave reset test with each ``obmc_sync`` of the slave replaced by a model that delays a change by up to the SDC bound of its crossing and takes a change that arrives less than 40 ps before an edge at that edge or the next, over four seeds. It fails with a hold of two or three cycles after a capture (``make unit-front-regs-reset-delay``, and ``make unit-front-mutants``)
   * - mode-info scanner
     - neighbor lists against a frame-level model of the neighbor rules of AV1 section 7.11.3.9, with mutants as for the register slave
   * - sequencer
     - ``LANES`` = 2, 4 and 8, two scenarios each (eight worst-case units, and 15 units of mixed blocks), with behavioural stand-ins of the cache and buffer and the hazard assertions
   * - reference cache
     - ``LANES`` = 2, 4 and 8, random steps, lookups in spare slots and AXI traffic, as described under Reference cache protocol, after a directed walk of every set with pending and valid ways that checks each victim against the replacement rule. ``make unit-refcache-mutant`` runs it on two mutated copies of the cache, which it must fail
   * - interpolator and blender
     - the two units together at ``LANES`` = 2, 4 and 8, driven cycle by cycle with 1,500 random steps from a golden model of the filters and the mask
   * - prediction buffer
     - eight seeds, the ``LANES`` = 8 parity schedule, resets, throughput, and injected schedule faults that the buffer's assertions must catch

The two Murphi models cover the cache's line protocol and lookup pipeline, as
described under Reference cache protocol.

Checks of the pipeline, the netlist and the layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

These run outside the sign-off bench, because they reach inside the design
or read a layout. Each has a run on a damaged input that must fail.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Command
     - Check
   * - ``make pipeline-check``
     - a checker bound into the design, in short bench runs at ``LANES`` = 2, 4 and 8: every step that completes a vertical window (a fetching or refresh step that emits) is written exactly 13 edges after its bank read, and no later than 16; every issued step reads each bank of its pattern at its issue edge, judged at the bank SRAM wrappers, and an emitting step without a read of its own fails; every lookup answer in cycle ``c + 1`` agrees with a shadow of the tag table in cycle ``c``
   * - ``make scan-shift``
     - the final netlist in mode ``shift``: a pseudo-random sequence through all 16 chains at once, each on its own clock, compared at each ``scan_out`` after the chain's length and inversion
   * - ``make xcheck``
     - a four-state simulation (Icarus) of the final netlist from every flop unknown: after both resets at their minimum lengths, no control output is unknown at any clock edge
   * - ``make utilization``, ``clock-tree``, ``vt-mix``
     - utilization against the bound under Outline, clock insertion, skew and slew at the SS, TT and FF corners with the SRAMs' lead on their drivers, and the share of cells at each Vt

Not covered yet:

* the clock-domain crossings, other than by simulation with the two clocks
  unrelated and by the sign-off command's crossing check
* the seven cache scenarios of the Murphi findings as directed tests
