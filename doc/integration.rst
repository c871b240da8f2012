Integration of the OBMC blender
===============================

``obmc`` is one hard macro of 424.152 x 109.080 um on ASAP7, clocked at
1.125 GHz, and the decoder places two copies of it, one for each pipe. Both
copies use the same views. The ports and their behaviour are specified in the
Interface of the OBMC blender, and the inside of the block in the OBMC blender
specification. Timing, drop and power figures and the views are from run
019, the ``make signoff`` of both levels from a clean checkout (with ``make
views`` and ``make views-check`` on the recovered database).

Views
-----

``make views`` writes every view from the block's final database, by default
the leakage-recovered one (``VIEWS_ODB`` names another). Each Liberty file is
written in an OpenROAD session that loads only its own corner, with that
corner's extracted parasitics, from the mode's SDC without the inputs' driving
cell.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Kept
   * - abstract
     - ``views/obmc.lef``
     - committed
   * - timing, mode func, at SS and FF
     - ``views/obmc_ss.lib``, ``views/obmc_ff.lib``
     - committed
   * - netlist
     - ``build/views/obmc.v``
     - built
   * - parasitics at SS, TT and FF
     - ``build/views/SS.spef``, ``TT.spef``, ``FF.spef``
     - built
   * - constraints of modes func and shift, as each session read them at SS and FF
     - ``build/views/obmc_func_ss.sdc``, ``obmc_func_ff.sdc``, ``obmc_shift_ss.sdc``, ``obmc_shift_ff.sdc``
     - built
   * - layout
     - the GDS of the same database
     - built

``make views-release`` copies the three committed views into ``views/``, and
sign-off checks that they equal the ones the checkout builds. ``make
views-check`` compares every port arc of both Liberty files with the block's
own timing at that corner (OpenSTA on the final database with the corner's
SPEF). It fails on a difference above 0.5 ps in setup or hold or above 5 ps in
clock to output, on a missing arc and on a line it cannot read.

Outline and pins
----------------

The die is 424.152 x 109.080 um with its origin at the lower left corner, and
the core is inset by 1.08 um on every side. Signal pins lie on the die edge, on
M4 and M5 as 24 nm by 0.24 um and on M6 and M7 as 32 nm by 0.32 um. The east
edge has no pins. Positions below are pin centres along the edge (x on the
south and north edges, y on the west edge).

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins by layer
     - From (um)
     - To (um)
   * - south
     - ``cmd_*``
     - 33 M7, 33 M5
     - 40.140
     - 102.540
   * - south
     - ``mi_*``
     - 33 M7, 33 M5
     - 103.500
     - 165.900
   * - south
     - ``clk`` (M7), ``rst_n`` (M5)
     - 1 M7, 1 M5
     - 210.252
     - 212.076
   * - south
     - ``pred_*``
     - 65 M7, 65 M5
     - 286.092
     - 409.932
   * - north
     - ``out_*``
     - 65 M7, 65 M5
     - 385.356
     - 397.740
   * - west
     - ``axi_ar*``
     - 35 M6, 34 M4
     - 2.124
     - 15.180
   * - west
     - ``axi_r*``
     - 67 M6, 68 M4
     - 15.372
     - 41.100
   * - west
     - ``ahb_*``, ``hclk`` (M6), ``hresetn`` (M4)
     - 44 M6, 44 M4
     - 50.124
     - 66.828
   * - west
     - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - 17 M6, 17 M4
     - 76.044
     - 85.548

Placement
---------

A copy may be placed in R0, MX, MY or R180 (``SYMMETRY X Y``). The other
orientations would turn the cells' poly and are not allowed. Its lower left
corner goes on a multiple of 192 nm in x and in y, and the top's tracks must
start at 12 nm on M4 to M7, with a pitch of 48 nm on M4 and M5 and 64 nm on M6
and M7. Note that the platform starts M6 and M7 at 16 nm, so the top moves them
as the block's floorplan does. Every pin then lies on a track in each allowed
orientation, because each side of the die is 24 nm plus a multiple of 192 nm
(OBMC blender specification, Outline).

The top keeps its standard cells 1.08 um (four rows) away from the outline on
every side, the halo that the block keeps around its own SRAMs. The abstract
obstructs M1 to M7 over the whole outline except a notch of one track pitch
around each pin, and gives the M8 and M9 straps as supply pins. No top signal
wire may cross the block on any layer, because the block was extracted and
timed with no metal above M7 other than its own straps.

Supply
------

``VDD`` and ``VSS`` are pins on M9 and M8, 1.6 um wide. The M9 straps are
vertical and run from y = 1.071 to 108.009 um, and the M8 straps are
horizontal. Positions are the straps' lower left edges.

.. list-table::
   :header-rows: 1

   * - Net
     - M9 straps
     - M8 straps
   * - ``VDD``
     - 21, at x = 8.28 + 20 k um (k = 0 to 20)
     - 6, at y = 6.28 + 20 k um (k = 0 to 5), x from 3.608 to 414.552 um
   * - ``VSS``
     - 21, at x = 6.28 + 20 k um
     - 6, at y = 4.28 + 20 k um, x from 2.808 to 413.752 um

The top must hold every M9 strap of both nets at the supply, since sign-off
measured the block's drop with the supply entering there (OBMC blender
specification, Power grid). The M8 straps are joined to M9 inside the block,
and the abstract gives them as pins so that the top can join them too and keeps
its own wires off them. The block's share of the static drop budget is 2% of
0.7 V, 14 mV on each rail, measured from the M9 straps inward, and sign-off of
run 019 measured 1.09% (7.66 mV) on VDD and 1.04% (7.28 mV) on VSS for the
recovered block. The drop of the top's own grid up to the M9 straps comes on
top of the block's share. The same run put the recovered block's power on the
workload at TT at 75.10 mW (12.30 mW of it clock and 1.27 mW leakage), so two
copies draw about 150 mW.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Frequency
     - Use
   * - ``clk``
     - 1.125 GHz (889 ps)
     - core, every register but the register slave's
   * - ``hclk``
     - 400 MHz (2,500 ps)
     - AHB register slave, asynchronous to ``clk``

The block's constraints allow 27 ps of setup and 8 ps of hold uncertainty on
both clocks. ``clk`` must run while ``rst_n`` is low. The insertion delay from
each clock pin to the registers, as the views give it (rising edge, min to
max), is:

.. list-table::
   :header-rows: 1

   * - Clock
     - SS
     - FF
   * - ``clk``
     - 290.5 to 406.6 ps
     - 188.8 to 255.9 ps
   * - ``hclk``
     - 168.8 to 206.5 ps
     - 99.4 to 123.8 ps

The two resets are independent (Interface of the OBMC blender, Resets).

* ``rst_n`` is sampled by ``clk`` through a two-stage synchronizer, so it need
  not be aligned to ``clk``. It must stay low for at least 4 ``clk`` cycles.
* ``hresetn`` is sampled by ``hclk`` without a synchronizer, so it must be
  released in step with ``hclk``, as AHB does. It must stay low for at least
  2 ``hclk`` cycles.
* A core reset must not come while AXI reads are outstanding. Software writes
  ``CTRL.halt`` = 1, waits until ``STATUS.halted`` reads 1, asserts ``rst_n``,
  and clears ``CTRL.halt`` after the reset.
* A core reset during a configuration copy can clear ``CFG_READY`` without
  the core keeping the set. So, while ``rst_n`` is still low and at least 8
  ``clk`` and 4 ``hclk`` cycles after asserting it, software reads
  ``CFG_READY``. If it reads 0, software writes the set of the frame that the
  streams restart with and then ``CFG_READY``, and only then releases
  ``rst_n``. If it reads 1, the offered set is kept for the first frame-start
  after the reset.
* A slave reset alone may come only while ``CFG_READY`` reads 0,
  ``STATUS.halted`` reads 1 or the core is in reset. After it, software offers
  the same set again if ``CFG_READY`` read 1 before the reset, and otherwise
  the set of the next frame, writing every register of the set in both cases
  (Interface of the OBMC blender, Resets).
* The inter predictor and reconstruction are reset with the block, or restart
  their streams at a frame-start record and a block boundary. After a core
  reset the block drops every mode-info record until the first frame-start
  record (Interface of the OBMC blender, Mode-info records).
* ``scan_en`` and ``test_mode`` are held low in functional operation.

.. list-table:: Ports during and after each reset
   :header-rows: 1

   * - Ports
     - ``rst_n`` low
     - ``hresetn`` low
   * - ``cmd_ready``, ``mi_ready``, ``pred_ready``, ``out_valid``, ``axi_arvalid``, ``axi_rready``
     - low from the second rising ``clk`` edge at which ``rst_n`` is sampled low. ``cmd_ready``, ``mi_ready`` and ``pred_ready`` rise on the third rising edge at which ``rst_n`` is sampled high, when the core leaves reset, so the first transfer can happen on the fourth. ``axi_rready`` rises on the fourth
     - as before the reset
   * - ``ahb_hreadyout``, ``ahb_hresp``
     - high and low, at all times
     - high and low, at all times
   * - AHB transfers
     - served, and status reads show the last copy
     - none taken, and every register returns to its reset value. A transfer may start in the first cycle after ``hresetn`` is sampled high
   * - ``out_data``, ``axi_araddr``, ``axi_arid``, ``ahb_hrdata``
     - not reset, so valid only with their handshake (OBMC blender specification, Clocks, resets and test)
     - not reset

The core's control state is held in reset from the third edge at which
``rst_n`` is sampled low, and the core leaves reset on the third rising edge
at which ``rst_n`` is sampled high.

Port budgets
------------

The block's constraints in mode func give each port group the budgets below,
and hold every minimum at 0. Input is the latest arrival at the pin and output
the time the receiver needs after the pin. Both count from the mean arrival of
the port's clock at the block's own registers, not from the clock pin. In run
014 that mean for ``clk`` was 379.4 ps after the pin at SS, 286.3 ps at TT and
234.8 ps at FF. A top that budgets by these figures therefore balances the
registers that face the block to the block's mean insertion.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input (ps)
     - Output (ps)
     - Output load (fF)
   * - ``cmd_*``, ``mi_*``, ``pred_*``, ``out_*``
     - ``clk``
     - 360
     - 360
     - 5
   * - ``axi_*``
     - ``clk``
     - 470
     - 470
     - 10
   * - ``ahb_*``, ``hresetn``
     - ``hclk``
     - 1,000
     - 1,000
     - 10
   * - ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in[14:0]``, ``scan_out[14:0]``
     - ``clk``
     - 445
     - 445
     - 10
   * - ``scan_in[15]``, ``scan_out[15]``
     - ``hclk``
     - 445
     - 445
     - 10

In mode shift every clock has a 5 ns period and every port a budget of
1,500 ps. The block's sign-off drives every input from a ``BUFx2_ASAP7_75t_R``.

The timing views give each arc against the clock pin, with the block's
insertion inside, so a top timed with them needs no latency setting for the
macro. ``rst_n`` has only a setup arc, because the block cuts its hold check
into the synchronizer. The views differ from the block's own sign-off in these
ways:

* They carry no derate. write_timing_model sets the SDC's derates aside, so the
  block's 5% on cells and nets and the 10% on the SRAMs are left out, and the
  top applies its own derate to the macro.
* Setup and hold are single values for an ideal input transition, since the
  views are written without a driving cell.
* A clock-to-output table takes the load on the output driver alone and leaves
  out the output net's own wire. Against the block's own timing it read up to
  1.5 ps early at SS and 1.0 ps early at FF (run 019, ``ahb_hrdata``).
* The FF view gives the fast corner's clock to output, so hold at the top is
  checked with it.

The SRAMs have only a typical view. In run 019 no port arc's worst path passes
an SRAM (``make views-check`` counts them), so the SS and FF views do not rest
on it. The power and drop figures above and the block's internal timing of
SRAM paths do, and are estimates.

Status
------

Both levels pass sign-off in run 019, the closed block ``obmc`` and the
recovered ``obmc_eco`` that these views come from, and every check of the
project's own passes with them, so the block is signed off. Setup and hold are
met in both modes at SS, TT and FF, and the electrical checks, clocks,
routing, DRC, LVS and IR drop pass. Release 1.0 (Release notes, OBMC blender
1.0) came before changes that leave the ports as they were. Every output row
now has its own window read, so rows of upscaled references meet the 16-cycle
limit. The SRAM clocks lead their drivers by 24.7 to 53.7 ps at SS. References
up to 16,384 samples wide or high are read right. A halted core gives no
configuration acknowledge, so a frame-start's copy waits while the core is
halted, and software follows the interface's rules for a reset of the register
slave (Interface, Resets and Configuration set). The views of this checkout
replace those of 1.0.
