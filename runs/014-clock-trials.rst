Clock tree trials on one placement
==================================

Six trees were built on one placed database: the RTL of run 013 with the
flow of commit 720d1c1 (scan enable cut from placement on, stacked SRAMs
apart), placed with 8 threads. Each trial ran flow/cts.tcl with a few settings
changed through a ``FLOW_TRIAL`` file, 4 or 8 threads, and was stopped once
the tree, the SRAM clocks and the port register trims were done and the tree
report was written, before any timing repair. Figures are at SS and FF on
placement parasitics, leaf wires on M3, for the 17,662 register clock pins of
``clk``. Reports: ``runs/014/trial-*.clocks.txt``.

.. list-table::
   :header-rows: 1

   * - Trial
     - Tree
     - Mean insertion SS (ps)
     - Skew SS / FF (ps)
     - Clock pin slew SS (ps)
     - Port registers from the mean, SS (ps)
   * - t1
     - as in run 013: one gate per enable, wire repair in and after the tree
     - 474.1
     - 190.0 / 118.9
     - 49.4
     - 62.4
   * - t2
     - t1 with ``-balance_levels``, which the builder reports as obsolete
     - 474.1
     - 190.0 / 118.9
     - 49.4
     - 62.4
   * - t3
     - a copy of each gate for each cluster of at most 12 of its registers
       within 20 um, wire repair kept
     - 507.3
     - 126.7 / 79.6
     - 48.3
     - 52.2
   * - t4
     - gate copies, no tree below the copies (``-clk_nets``), no wire repair
     - 352.8
     - 185.7 / 141.4
     - 123.8
     - 115.4
   * - t5
     - gate copies, the gates clustered like registers (12 within 20 um), no
       wire repair
     - 458.6
     - 108.4 / 84.3
     - 49.6
     - 50.1
   * - t6
     - t4 with four-drive copies and the gates clustered like registers
     - 354.0
     - 174.1 / 135.2
     - 66.8
     - 102.5
   * - t7
     - t5 with four-drive copies
     - 458.7
     - 118.4 / 82.1
     - 49.6
     - 49.8

What the paths showed
---------------------

In t1 the latest registers were tag keys at 622 to 626 ps
(``runs/014/trial-t1.latest_path.txt``): the path passed nine delay buffers
at the root (``delaybuf_*``, about 20 ps each) that the builder's latency
balancing added, the key gate at 492 ps, then five levels below the gate, two
of them wire repair buffers (``wire*``, ``max_length*``, SLVT BUFx3 to x6)
over a leaf 53 x 12 um wide. The 20 keys of one tag way sit with the 20
compare trees of their bits, spread over the tag array, so each key gate had a
wide tree of its own, and the rest of the tree was delayed to match it. The
earliest registers were keys of other ways, at 431 ps, behind eight delay
buffers.

Copying the gates per cluster of registers (t3) took skew from 190 to 127 ps,
but the wire repair buffers stayed in the trunk (a BUFx2 SLVT right after the
root buffer), and mean insertion rose. Without wire repair and with the gates
clustered like registers (t5) skew fell to 108 ps. Without any tree below the
copies (t4, t6) insertion fell by about 105 ps, but the gated registers came
about 39 ps after the ungated ones, one trunk buffer drove nine loads spread
over 105 x 43 um, and the copies' own leaf nets broke the slew bar. A trial of
three delay buffers ahead of the ungated tree on t6 evened the two means but
raised skew to 209.8 ps and the mean to 391.7 ps, and was dropped.

Decision
--------

Run 014 takes t5: gate copies, gates clustered like registers, no wire repair
on the tree (commit b3a2768). Its mean insertion (about 459 ps) is above the
``rst_n`` bound's limit of about 356 ps at SS, so that bound stays open; only
the trees without a tree below the copies came under it, and they broke the
slew and port bars. Neither meets the aim of 80 ps of skew at SS.
