Interface of the OBMC blender
=============================

The block ``obmc`` takes the prediction of every block that the bitstream marks
for overlapped motion compensation, applies the above pass and then the left
pass of AV1 section 7.11.3.9 (overlapped motion compensation process), and
sends the blended prediction on to reconstruction. It learns the neighbors of
each block from a stream of mode-info records, and it fetches the neighbors'
reference samples itself over an AXI4 read master. Software sets the reference
frame addresses and sizes over an AHB-Lite register slave.

This document gives everything that is seen at the ports: signals, beat
formats, ordering rules, registers, resets and what happens when requests meet
on one resource. It is written so that a testbench can be built from it alone.

Conventions
-----------

Samples are 10-bit, carried in 16-bit containers. Sample ``k`` of a 128-bit
beat is in bits ``[16k+15:16k]``, with the value in the low ten bits. On inputs
the upper six bits of each container are ignored, and on outputs they are zero.

The video format is 4:2:0. Positions and sizes in mode-info units (MI) count
4x4 luma blocks, as in the AV1 specification. Block sizes use the AV1
``BLOCK_SIZE`` enumeration (0 = ``BLOCK_4X4`` to 21 = ``BLOCK_64X16``).

A transfer on a valid/ready stream happens at a rising edge of ``clk`` where
both ``valid`` and ``ready`` are high. Once ``valid`` is high, the sender
keeps it high and the data stable until the transfer. The block does the same
on its outputs. The block never makes ``ready`` depend on ``valid`` within a
cycle, because every ready output comes from a flop.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Clock
     - Use
   * - ``clk``
     - in
     - 
     - core clock, 1.125 GHz
   * - ``rst_n``
     - in
     - clk
     - core reset, active low
   * - ``hclk``
     - in
     - 
     - register slave clock, 400 MHz, asynchronous to ``clk``
   * - ``hresetn``
     - in
     - hclk
     - register slave reset, active low
   * - ``cmd_valid``, ``cmd_ready``, ``cmd_data[63:0]``
     - in, out, in
     - clk
     - one command per OBMC block
   * - ``mi_valid``, ``mi_ready``, ``mi_data[63:0]``
     - in, out, in
     - clk
     - mode-info records in decode order
   * - ``pred_valid``, ``pred_ready``, ``pred_data[127:0]``
     - in, out, in
     - clk
     - prediction of each OBMC block, in command order
   * - ``out_valid``, ``out_ready``, ``out_data[127:0]``
     - out, in, out
     - clk
     - blended prediction, in command order
   * - ``axi_ar*``, ``axi_r*``
     - 
     - clk
     - AXI4 read master, see below
   * - ``ahb_h*``
     - 
     - hclk
     - AHB-Lite slave, see below
   * - ``scan_en``
     - in
     - both
     - scan shift enable
   * - ``test_mode``
     - in
     - both
     - test mode: clock gates open
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, out
     - both
     - scan chains 0 to 14 on ``clk``, chain 15 on ``hclk``

``scan_en`` and ``test_mode`` are held low in functional operation. The scan
outputs are driven low until the chains are stitched in the layout.

Streams from the inter predictor
--------------------------------

Mode-info records
~~~~~~~~~~~~~~~~~

The mode-info stream carries one record for every coded block of every tile,
intra blocks included, in decode order, with a tile-start record before the
first block of each tile and a frame-start record before the first tile of each
frame. The record kind is in bits ``[63:59]``.

.. list-table:: Block record (kind 0 to 21, the block size)
   :header-rows: 1
   :widths: 14 20 66

   * - Bits
     - Field
     - Meaning
   * - 63:59
     - ``size``
     - ``MiSize``
   * - 58
     - ``obmc``
     - 1 when ``motion_mode`` is ``OBMC``
   * - 57:55
     - ``ref``
     - ``RefFrame[0]``: 0 for an intra block, 1 to 7 for ``LAST_FRAME`` to ``ALTREF_FRAME``
   * - 54:53
     - ``filter_x``
     - ``InterpFilter[1]``: 0 regular, 1 smooth, 2 sharp, 3 bilinear
   * - 52:51
     - ``filter_y``
     - ``InterpFilter[0]``, coded alike
   * - 50:36
     - ``mv_col``
     - ``Mv[0][1]``, two's complement, in 1/8 luma sample
   * - 35:21
     - ``mv_row``
     - ``Mv[0][0]``, two's complement, in 1/8 luma sample
   * - 20:10
     - ``mi_row``
     - ``MiRow``, in the frame
   * - 9:0
     - ``mi_col``
     - ``MiCol - MiColStart``, relative to the tile

For an intra block the fields ``filter_x`` to ``mv_row`` are ignored. A block
record with ``obmc`` set whose width or height is below 8 samples is treated as
if ``obmc`` were clear.

.. list-table:: Tile-start record (kind 30)
   :header-rows: 1
   :widths: 14 20 66

   * - Bits
     - Field
     - Meaning
   * - 10:0
     - ``mi_col_start``
     - ``MiColStart`` of the tile
   * - 21:11
     - ``mi_row_start``
     - ``MiRowStart`` of the tile

.. list-table:: Frame-start record (kind 31)
   :header-rows: 1
   :widths: 14 20 66

   * - Bits
     - Field
     - Meaning
   * - 12:0
     - ``width_m1``
     - ``FrameWidth - 1``, in luma samples
   * - 25:13
     - ``height_m1``
     - ``FrameHeight - 1``, in luma samples

All other bits of tile-start and frame-start records, and records of kinds 22
to 29, are reserved. Records of reserved kinds are accepted and dropped.

Tiles are at most 4,096 luma samples wide, and frames at most 8,192 x 8,192.
When an OBMC block's record arrives, the block lists the block's neighbors
from the records seen before it, as AV1 section 7.11.3.9 does, with ``AvailU`` and
``AvailL`` taken from the current tile. A frame-start record clears the
neighbor stores and takes effect for the blocks after it. A tile-start record
clears the neighbor stores.

After a core reset the block drops every record until the first frame-start
record.

Commands
~~~~~~~~

There is one command per OBMC block, in decode order. It names the block.

.. list-table:: Command
   :header-rows: 1
   :widths: 14 20 66

   * - Bits
     - Field
     - Meaning
   * - 63:59
     - ``size``
     - ``MiSize``
   * - 58:21
     - 
     - reserved, ignored
   * - 20:10
     - ``mi_row``
     - ``MiRow``
   * - 9:0
     - ``mi_col``
     - ``MiCol - MiColStart``

The block pairs each command with the oldest OBMC block record that has not
been paired yet. When the command's ``size``, ``mi_row`` and ``mi_col`` equal
that record's, the block is blended. When they differ, both are consumed, the
block's prediction is passed to the output unchanged, the sticky bit
``STATUS.mismatch`` is set and ``MISMATCH_COUNT`` counts one. The command's
``size`` then gives the number of prediction beats.

Prediction and output
~~~~~~~~~~~~~~~~~~~~~

The prediction of a block is sent in units of at most 64x64 luma samples. A
block of width ``w`` and height ``h`` has units of ``uw = min(w, 64)`` by
``uh = min(h, 64)`` in raster order. Each unit is sent as its luma rows from
top to bottom, then its Cb rows, then its Cr rows. A luma row takes
``ceil(uw / 8)`` beats and a chroma row ``ceil(uw / 16)`` beats, each beat
holding eight samples from left to right. A row of fewer than eight samples
uses the first samples of its beat, and the others are ignored on input and
zero on output.

.. list-table:: Beats per unit
   :header-rows: 1

   * - Block
     - Units
     - Luma beats
     - Chroma beats
     - Total per unit
   * - 8x8
     - 1
     - 8
     - 2 x 4
     - 16
   * - 16x16
     - 1
     - 32
     - 2 x 8
     - 48
   * - 64x64
     - 1
     - 512
     - 2 x 128
     - 768
   * - 128x128
     - 4
     - 512
     - 2 x 128
     - 768

The output stream carries exactly the same beats in the same order, with
blended values. Blocks leave in command order. The three input streams are
independent: the block may accept any of them ahead of the others, up to its
buffering, and the sender must not make one stream wait for the acceptance of
another.

Blending
~~~~~~~~

Every output sample equals the sample that AV1 sections 7.11.3.9 and 7.11.3.10 (overlap blending process) leave in
``CurrFrame`` after the above pass and then the left pass, for each plane,
when the received prediction is taken as the block's own prediction. The
neighbors' predictions follow AV1 7.11.3.4 (block inter prediction process),
with the positions, steps and phases of AV1 7.11.3.3 (motion vector scaling
process), using the neighbor's ``RefFrame[0]``, ``Mv[0]`` and interpolation
filters, the reference sizes from the registers and the frame size from the
frame-start record. Samples of the reference outside the frame are taken at
the nearest edge sample. The reference model in ``model/`` is the executable
form of this rule.

AXI4 read master
----------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Signal
     - Use
   * - ``axi_arvalid``, ``axi_arready``
     - address handshake
   * - ``axi_araddr[39:0]``
     - line address, 64-byte aligned
   * - ``axi_arid[1:0]``
     - fill slot, 0 to 3
   * - ``axi_arlen[7:0]``
     - always 3 (four beats)
   * - ``axi_arsize[2:0]``
     - always 4 (16 bytes)
   * - ``axi_arburst[1:0]``
     - always 1 (INCR)
   * - ``axi_arlock``
     - always 0
   * - ``axi_arcache[3:0]``, ``axi_arprot[2:0]``, ``axi_arqos[3:0]``
     - from ``AXI_ATTR``
   * - ``axi_rvalid``, ``axi_rready``
     - data handshake
   * - ``axi_rdata[127:0]``, ``axi_rid[1:0]``, ``axi_rresp[1:0]``, ``axi_rlast``
     - read data

Every read is one line: 32 samples of one row of one plane of one reference
frame, 64 bytes, four beats. Beat ``k`` carries samples ``8k`` to ``8k+7`` of
the line. The line with line column ``c`` (samples ``32c`` to ``32c+31``) of
row ``y`` of plane ``p`` of reference ``r`` is read at

``BASE[r][p] + y * STRIDE[r][p] + 64 * c``

with the sum taken modulo 2\ :sup:`40`. The block reads only lines that hold
samples inside the reference frame, because it clamps every window to the
frame before it forms line addresses.

At most four reads are outstanding, one for each ID. Responses of different
IDs may come in any order and may interleave beat by beat. The beats of one ID
come in order. ``axi_rlast`` is not used, because the block counts beats. The
block lowers ``axi_rready`` for a cycle or more while a received beat waits
for its cache bank.

An error response (``SLVERR`` or ``DECERR``) on any beat is used as data. It
sets the sticky bit ``STATUS.axi_error`` and counts one in
``AXI_ERROR_COUNT`` for each such beat. A beat whose ID has no read
outstanding is accepted, dropped, and counted in ``STRAY_COUNT``, and it sets
``STATUS.stray``. A stray beat with an error response counts in both
``AXI_ERROR_COUNT`` and ``STRAY_COUNT`` and sets both sticky bits.

Register slave
--------------

The slave follows AHB-Lite with ``ahb_hsel``, ``ahb_haddr[11:0]``,
``ahb_htrans[1:0]``, ``ahb_hwrite``, ``ahb_hsize[2:0]``,
``ahb_hwdata[31:0]``, ``ahb_hready`` in, and ``ahb_hreadyout``,
``ahb_hrdata[31:0]``, ``ahb_hresp`` out. It has no wait states and always
answers OKAY, so ``ahb_hreadyout`` is high and ``ahb_hresp`` is low at all
times, in reset too. A transfer is taken when ``ahb_hsel``, ``ahb_hready`` and
``ahb_htrans[1]`` are high. Only word transfers (``ahb_hsize`` = 2) write a
register. Other writes are ignored. Reads of unmapped addresses return zero,
and writes to them or to read-only registers are ignored.

Configuration set
~~~~~~~~~~~~~~~~~

The reference registers and ``AXI_ATTR`` form the configuration set. The core
takes a copy of the whole set at each frame-start record, before it predicts
any block of the frame. Software writes the set for a frame and then writes 1
to ``CFG_READY``. The copy waits until ``CFG_READY`` is 1, and it clears
``CFG_READY`` once it is complete. While ``CFG_READY`` is 1, writes to the
configuration set are ignored, so a copy never takes a mixture of two sets.
Software writes the set of the next frame, and 1 to ``CFG_READY``, only after
it reads ``CFG_READY`` as 0. No copy runs while ``STATUS.halted`` reads 1, so
``CFG_READY`` read in that state tells whether the last offer is still pending
(1) or a copy has taken it (0).

.. list-table:: Registers
   :header-rows: 1
   :widths: 14 20 8 58

   * - Offset
     - Name
     - Access
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x4F424D43
   * - 0x004
     - ``CTRL``
     - RW
     - bit 0 ``halt``
   * - 0x008
     - ``CFG_READY``
     - RW1S
     - bit 0: writing 1 sets it, writing 0 does nothing, the copy clears it
   * - 0x00C
     - ``STATUS``
     - RO
     - bit 0 ``halted``, bit 1 ``axi_error``, bit 2 ``mismatch``, bit 3 ``stray``
   * - 0x010
     - ``MISS_COUNT``
     - RO
     - lines read over AXI, counted at their AR handshake
   * - 0x014
     - ``AXI_ERROR_COUNT``
     - RO
     - beats with an error response
   * - 0x018
     - ``STRAY_COUNT``
     - RO
     - beats with no read outstanding
   * - 0x01C
     - ``MISMATCH_COUNT``
     - RO
     - commands that did not match their record
   * - 0x020
     - ``BLOCK_COUNT``
     - RO
     - blocks whose last output beat has been sent
   * - 0x024
     - ``AXI_ATTR``
     - RW, set
     - bits 3:0 ``arcache``, bits 6:4 ``arprot``, bits 11:8 ``arqos``; reset value 0x002
   * - 0x100 + 0x20 (r - 1)
     - ``Y_BASE_LO[r]``
     - RW, set
     - bits 31:6 of the luma base address of reference ``r`` (1 to 7); bits 5:0 read as 0
   * - 0x104 + 0x20 (r - 1)
     - ``Y_BASE_HI[r]``
     - RW, set
     - bits 7:0: address bits 39:32
   * - 0x108, 0x10C + 0x20 (r - 1)
     - ``CB_BASE_LO[r]``, ``CB_BASE_HI[r]``
     - RW, set
     - Cb base, as for luma
   * - 0x110, 0x114 + 0x20 (r - 1)
     - ``CR_BASE_LO[r]``, ``CR_BASE_HI[r]``
     - RW, set
     - Cr base, as for luma
   * - 0x118 + 0x20 (r - 1)
     - ``STRIDE[r]``
     - RW, set
     - bits 15:6 luma row stride in bytes, bits 31:22 chroma row stride in bytes; other bits read as 0
   * - 0x11C + 0x20 (r - 1)
     - ``SIZE[r]``
     - RW, set
     - bits 13:0 ``RefUpscaledWidth - 1``, bits 29:16 ``RefFrameHeight - 1``

Every register resets to 0 except where a reset value is given. Bits that
the table does not list read as 0, and writes to them are ignored. The status
registers are copies of counters in the core, and the copies of all of them
are taken at one ``clk`` edge. A status read shows every event at the ports
that came 20 or more ``hclk`` cycles before its address phase. The counters
wrap at 2\ :sup:`32` and are cleared only by a core reset. ``STATUS.halted``
is 1 once the core has seen ``CTRL.halt``, has stopped issuing reads, has
received every beat of the reads it issued, and has no configuration copy in
progress.

A reference's width and height must satisfy AV1's limits against the frame
(``2 * FrameWidth >= RefUpscaledWidth``, ``FrameWidth <= 16 * RefUpscaledWidth``
and the same for heights), and its base and stride must give the 64-byte
aligned layout above. The block does not check them.

Resets
------

The two resets are independent.

``rst_n`` is sampled by ``clk`` through a two-stage synchronizer, so it is
asserted and released synchronously. From the second rising edge of ``clk`` at
which ``rst_n`` is sampled low, ``cmd_ready``, ``mi_ready``, ``pred_ready``,
``out_valid``, ``axi_arvalid`` and ``axi_rready`` are low, and from the third
all control state of the core is held in reset. ``cmd_ready``, ``mi_ready`` and
``pred_ready`` rise on the third rising edge at which ``rst_n`` is sampled
high, when the core leaves reset, so the first transfer can happen on the
fourth. ``axi_rready`` rises on the fourth. ``rst_n`` must be low for at least
4 ``clk`` cycles, and ``clk`` must run while it is low. A core reset drops
every block in flight and every queued record and command, clears the reference
cache and the counters, and leaves the register slave as it is. A core reset
during a configuration copy ends that copy, and ``CFG_READY`` may then read 0
although the core has not kept the set. So, while ``rst_n`` is still low and at
least 8 ``clk`` and 4 ``hclk`` cycles after asserting it, software reads
``CFG_READY``. If it reads 0, software writes the set of the frame that the
streams restart with and then ``CFG_READY``, and only then releases ``rst_n``.
If it reads 1, the offered set is kept for the first frame-start after the
reset. The inter predictor and reconstruction are reset with the block, or
restart their streams at a frame-start record and a block boundary.

A core reset must not come while reads are outstanding, because it drops the
table of outstanding reads and a late beat would otherwise be taken as data of
a new read. Software first writes ``CTRL.halt`` = 1, waits until
``STATUS.halted`` reads 1, and only then asserts ``rst_n``. After the reset it
clears ``CTRL.halt``. Beats that arrive after a core reset with no read
outstanding are dropped and counted as stray beats.

``hresetn`` is sampled by ``hclk`` as it comes, without a synchronizer,
because AHB releases it in step with ``hclk``. At every rising edge of
``hclk`` at which ``hresetn`` is low, every register returns to its reset
value and no transfer is taken. A transfer may start in the first cycle after
``hresetn`` is sampled high. ``hresetn`` must be low for at least 2 ``hclk``
cycles.

A reset of the register slave alone leaves the core and the set it holds as
they are. The core keeps no copy that such a reset meets. It asks again, and
the copy waits until software has written the set and ``CFG_READY`` again, so
a frame only ever uses a set that software offered, never reset values or a
mixture. Because the reset clears every register of the set, software writes
all of them again after it, not only those that differ from the last set.
``CTRL.halt`` is cleared too, so the core is no longer halted after the reset.

Software must know at the reset whether its last offer has been taken, so it
resets the slave alone only while one of these holds:

* ``CFG_READY`` reads 0. The last offer has been taken, or none was made, and
  no copy can start.
* ``STATUS.halted`` reads 1. No copy runs, and ``CFG_READY`` read in this state
  shows whether the offer is still pending.
* The core is in reset.

If ``CFG_READY`` read 1 before the reset, that offer was not taken, and
software writes the same set and then ``CFG_READY`` again after the reset. If
it read 0, software goes on with the set of the next frame. A slave reset
while ``CFG_READY`` is 1 and the core is neither halted nor in reset is not
allowed. A copy can then finish just before the reset, and software cannot
tell whether to offer the set again, so the next frame could take the set of
the frame before.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - A command that does not match its record
     - Passed through unblended, counted, see Commands
   * - A command with no record yet
     - Waits for the record
   * - A fill beat and a read on one cache bank
     - The read goes first, the beat waits and ``axi_rready`` falls
   * - Beats of several IDs interleaved
     - Each is taken in arrival order into its own line
   * - An error response
     - Used as data, counted
   * - A beat with no read outstanding
     - Dropped, counted
   * - A frame-start record with reads outstanding
     - The cache is cleared only after every outstanding read has returned, and the frame's first lookups wait for that
   * - A frame-start record before ``CFG_READY``
     - Blocks of the new frame wait for the copy
   * - ``CTRL.halt`` set
     - No new read is issued, and blocks that need no read go on. Blocks that need a read wait until ``halt`` is cleared, and so does a frame-start copy that has not started. A copy under way completes
   * - Back-pressure on ``out_ready``
     - The block holds its output, then stops accepting predictions when its buffer is full
   * - Back-pressure on AXI ``arready``
     - Reads wait, and blocks that need them wait
   * - AHB access during a core reset
     - Served normally; status reads show the values of the last copy
