Placement of the real block: the cache's one-cycle tag updates
==============================================================

The first placement of the real netlist (93,683 cells, outline of run 003)
used the flow as it stood: timing-driven global placement at a density of 0.62,
then ``repair_design``. Global placement took 791 s on 8 threads, most of it in
the two timing-driven rounds of resizing, which run on one thread. The design
came out at 58% utilization and missed badly::

    global:   wns max -310.1   tns max -233964.3
    repaired: wns max -352.8   tns max -256444.8   (1,542 endpoints below zero)

Cause
-----

Almost every failing endpoint lies in the cache's tag array, and the paths
start in the sequencer's walk or at the lookup key::

    552 endpoints  -352.8 ps  u_sequencer.u_walk.*  ->  u_refcache.g_set[*].pending/valid
    482 endpoints  -288.2 ps  lk_key[*]             ->  u_refcache.g_set[*] (pointer, pending, key gates)
     97 endpoints  -106.4 ps  u_blender.*           ->  u_blender.weight_q[*]
     36 endpoints   -85.7 ps  reset                 ->  the cache's counters and the buffer

The worst path runs from ``u_sequencer.u_walk.is_tag`` through the walk's issue
logic to ``rd_en``, into the fill arbitration of ``obmc_refcache``
(``head_write``, ``pop``, ``complete``), through the decode of
``complete_set`` and ends on ``u_refcache.g_set[41].pending[1]``. Its cells
lie at x = 124, 241, 300, 151, 75 and 114 um, with 12 wire buffers on the
way, since the 6,080 tag registers spread over some 130 um of the strip
and the path crosses the array twice. Before placement the same logic had
42 ps to spare. The second group is the lookup itself: the key selects one of
64 tag rows, the compare decides ``allocate``, and ``allocate`` writes the
pending bit, the pointer and the key gate of the selected set, all in one cycle.

What was tried
--------------

.. list-table::
   :header-rows: 1

   * - Change
     - Global WNS (ps)
     - After repair (ps)
     - Note
   * - plan's floorplan, timing-driven, ``repair_design`` only
     - -310.1
     - -352.8
     - first run
   * - the same, ``repair_timing -repair_tns 0`` (122 s)
     - -310.1
     - -124.0
     - TNS -97.0 ns
   * - the same, then ``repair_timing -repair_tns 100`` (225 s)
     - -310.1
     - -105.2
     - TNS -62.4 ns, 1,419 endpoints
   * - soft blockages over the three wide channels, columns reweighted (interface 1.5, sequencer 3.5)
     - -393.6
     - -267.7 (WNS repair only)
     - placer diverged (GPL-0323) and fell back to a snapshot at overflow 0.194
   * - a placement region for the lookup's registers between banks 1 and 2
     - -393.6
     - 
     - no effect: the placer honours group fences only, and its iterations were identical
   * - ``-timing_driven_net_weight_max 5``
     - -393.6
     - 
     - no effect: every round reported ``Timing-driven: worst slack -1e-09``
   * - no timing-driven placement
     - -591.8
     - 
     - placer diverged as well

The flow therefore keeps the plan's floorplan and the timing-driven placer's
defaults, and ``flow/place_global.tcl`` now runs ``repair_timing -setup`` over
every violating endpoint after ``repair_design``. Setup repair gets stuck on
the tag updates (``RSZ-0062 Unable to repair all setup violations``) with the
worst endpoint unchanged, ``u_refcache.g_set[15].pending[3]`` from
``u_sequencer.u_walk.held_index[0]``, at -105 ps.

After full repair, 763 endpoints are still below -44 ps::

    569 endpoints  -105.2 ps  u_sequencer.u_walk.*  ->  u_refcache.g_set[*].pending
    170 endpoints   -61.4 ps  lk_key[*]             ->  u_refcache.g_set[*] key gates and pointers
     15 endpoints   -74.0 ps  u_blender.left_9      ->  u_blender.weight_q[*]
      1 endpoint    -73.2 ps  u_sequencer.*         ->  fills_idle

Registered tag updates
----------------------

While this run was open, ``rtl/obmc_refcache.sv`` changed in the working tree:
an allocation now reaches the tag array in the cycle after its lookup, and a
line turns valid in the cycle after its last beat is written, with a bypass
for a lookup of the same set. The flow was run again on that RTL (95,369
cells, 18,905 flops) with the outline unchanged::

    global:   wns max -244.4   tns max -21028.0
    repaired: wns max -293.3   tns max -27488.2   (339 endpoints below zero)
    timing:   wns max -89.7    tns max -1571.8    (37 endpoints)

The placed database then failed in mode ``func`` on the scan outputs, whose
445 ps budget holds in functional mode too. Chains were cut by 10 um columns,
so chain 14 ended 390 um east of its port on the west edge::

    Startpoint: u_blender.g_four_lanes.first_results[21]$_DFF_P_
    Endpoint: scan_out[14] (output port clocked by clk)
                                -124.9   slack (VIOLATED)

``flow/scan_stitch.tcl`` now gives each chain a band of rows, balanced by
register count, and runs it east along the band's upper half and back west
along its lower half, so that both ends lie near the ports. The chains keep
1,175 or 1,176 registers on ``clk`` and 1,277 on ``hclk``.

.. list-table::
   :header-rows: 1

   * - Placed, mode ``func``
     - Column chains
     - Band chains
   * - WNS (ps)
     - -124.9
     - -106.1
   * - TNS (ps)
     - -3,747.1
     - -2,753.9
   * - Worst hold before the tree (ps)
     - 14.6
     - 9.4

The worst paths that remain are the lookup's writes to the fill table, which
still close in the cycle of the lookup::

    Startpoint: lk_key[1]$_DFF_P_   Endpoint: u_refcache.fill_busy[3]$_SDFFE_PP0P_      -106.1
    Startpoint: lk_key[1]$_DFF_P_   Endpoint: u_refcache.fill_waiting[3]$_SDFFE_PP0P_   -105.1
    Startpoint: lk_key[1]$_DFF_P_   Endpoint: u_refcache.g_fill[3].u_entry_gate.u_icg   -101.8

and the walk's bank reads (32 endpoints to ``u_refcache``, worst -101.4 ps).
Registering ``allocate`` with its slot before the fill table takes it, as was
done for the tags, would remove the first group. The second needs ``rd_en``
registered at the walk or the fill write decided from the previous cycle's
``rd_en``.

Not checked here: hold after the tree, congestion and routing. The blender's
``left_9`` register and the reset buffer chain met after full repair on this
RTL and were not looked at again.
