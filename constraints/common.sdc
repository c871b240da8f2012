# Ports, derates and clock-domain crossings shared by both modes of obmc (ps, fF)
# Sourced after each mode has created its clocks, set its case analysis and named its budgets.

# Derates
# The SRAMs have only a typical view, so their cells take twice the margin of the kit's cells.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]

# Drivers and loads
# The sessions that write the timing views set ::timing_views first. write_timing_model would count the
# driving cell of the clock port into every arc of the view.
if {![info exists ::timing_views]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set stream_outputs [get_ports {cmd_ready mi_ready pred_ready out_valid out_data*}]
set other_outputs [get_ports {axi_ar* axi_rready ahb_hreadyout ahb_hrdata* ahb_hresp scan_out*}]
set_load $load(stream) $stream_outputs
set_load $load(other) $other_outputs

# Port groups
set stream_inputs [get_ports {cmd_valid cmd_data* mi_valid mi_data* pred_valid pred_data* out_ready}]
set axi_inputs [get_ports {axi_arready axi_rvalid axi_rdata* axi_rid* axi_rresp* axi_rlast}]
set axi_outputs [get_ports {axi_arvalid axi_araddr* axi_arid* axi_arlen* axi_arsize* axi_arburst* axi_arlock axi_arcache* axi_arprot* axi_arqos* axi_rready}]
set ahb_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready hresetn}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hrdata* ahb_hresp}]
set core_test_inputs [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]

# Budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set at_clk [at_mean_arrival clk]
set at_hclk [at_mean_arrival hclk]

set_input_delay {*}$at_clk -max $budget(stream) $stream_inputs
set_input_delay {*}$at_clk -min 0 $stream_inputs
set_output_delay {*}$at_clk -max $budget(stream) $stream_outputs
set_output_delay {*}$at_clk -min 0 $stream_outputs

set_input_delay {*}$at_clk -max $budget(axi) $axi_inputs
set_input_delay {*}$at_clk -min 0 $axi_inputs
set_output_delay {*}$at_clk -max $budget(axi) $axi_outputs
set_output_delay {*}$at_clk -min 0 $axi_outputs

set_input_delay {*}$at_hclk -max $budget(ahb) $ahb_inputs
set_input_delay {*}$at_hclk -min 0 $ahb_inputs
set_output_delay {*}$at_hclk -max $budget(ahb) $ahb_outputs
set_output_delay {*}$at_hclk -min 0 $ahb_outputs

set_input_delay {*}$at_clk -max $budget(test) $core_test_inputs
set_input_delay {*}$at_clk -min 0 $core_test_inputs
set_input_delay {*}$at_hclk -max $budget(test) [get_ports {scan_in[15]}]
set_input_delay {*}$at_hclk -min 0 [get_ports {scan_in[15]}]
set_input_delay {*}$at_clk -max $budget(test) [get_ports rst_n]
set_input_delay {*}$at_clk -min 0 [get_ports rst_n]
set_output_delay {*}$at_clk -max $budget(test) $core_scan_out
set_output_delay {*}$at_clk -min 0 $core_scan_out
set_output_delay {*}$at_hclk -max $budget(test) [get_ports {scan_out[15]}]
set_output_delay {*}$at_hclk -min 0 [get_ports {scan_out[15]}]

# Clock-domain crossings
# Each crossing below is bounded to one core clock period and has no hold check, because its capture
# waits for a synchronized handshake. Levels that cross are caught by a two-stage synchronizer.
# Registers clocked by a gate and its copies, found through the clock buffers that the tree puts
# after them. The clock tree stage copies a gate once for each cluster of its registers
# (NAME_1, NAME_2 and so on).
proc registers_behind {gate} {
    set registers {}
    set copies {}
    foreach cell [get_cells -filter "ref_name =~ ICG*" *] {
        set name [get_full_name $cell]
        if {$name eq $gate || [string match $gate\_* $name]} { lappend copies $cell }
    }
    set frontier [get_pins -of_objects $copies -filter "lib_pin_name == GCLK"]
    while {[llength $frontier]} {
        set next {}
        foreach driver $frontier {
            foreach load [get_pins -of_objects [get_nets -of_objects $driver] -filter "direction == input"] {
                set cell [get_cells -of_objects $load]
                if {[string match BUF* [get_property $cell ref_name]]} {
                    lappend next {*}[get_pins -of_objects $cell -filter "direction == output"]
                } else {
                    lappend registers $cell
                }
            }
        }
        set frontier $next
    }
    return $registers
}
# The bounds below end at the data pins. The scan enable reaches the same registers from a port on clk,
# and is timed at the shift period in mode shift like every other scan enable.
set capture_registers [get_pins -of_objects [registers_behind u_regs.u_capture_gate.u_icg] -filter "lib_pin_name == D"]
set status_registers [get_pins -of_objects [registers_behind u_regs.u_status_gate.u_icg] -filter "lib_pin_name == D"]

# rst_n is asynchronous and reaches only the reset synchronizer.
set_max_delay -ignore_clock_latency 889 -from [get_ports rst_n] -to [get_pins {u_reset_sync.first_stage*/D}]
# rst_n: no hold check into the synchronizer
set_false_path -hold -from [get_ports rst_n] -to [get_pins {u_reset_sync.first_stage*/D}]

# Configuration request, core to slave
set_max_delay -ignore_clock_latency 889 -from [get_clocks clk] -to [get_pins {u_regs.u_cfg_req_sync.first_stage*/D}]
# Configuration request: no hold check
set_false_path -hold -from [get_clocks clk] -to [get_pins {u_regs.u_cfg_req_sync.first_stage*/D}]

# Configuration acknowledge, slave to core. The core's four-cycle hold after a capture relies on this
# bound, because a slave reset's drop of cfg_ack must reach the first stage within one clk period.
set_max_delay -ignore_clock_latency 889 -from [get_clocks hclk] -to [get_pins {u_regs.u_cfg_ack_sync.first_stage*/D}]
# Configuration acknowledge: no hold check
set_false_path -hold -from [get_clocks hclk] -to [get_pins {u_regs.u_cfg_ack_sync.first_stage*/D}]

# Configuration capture: the set is frozen while cfg_ack is up, and the core loads it through the
# capture gate, which the synchronized acknowledge opens. A slave reset is the only other change of the
# set, and it drops cfg_ack on the same hclk edge.
set_max_delay -ignore_clock_latency 889 -from [get_clocks hclk] -to $capture_registers
# Configuration capture: no hold check. A capture whose data a slave reset changes inside its hold
# window is discarded, because cfg_ack_clk falls within the four cycles that the core holds cfg_req.
set_false_path -hold -from [get_clocks hclk] -to $capture_registers

# Status request, slave to core
set_max_delay -ignore_clock_latency 889 -from [get_clocks hclk] -to [get_pins {u_regs.u_stat_req_sync.first_stage*/D}]
# Status request: no hold check
set_false_path -hold -from [get_clocks hclk] -to [get_pins {u_regs.u_stat_req_sync.first_stage*/D}]

# Status acknowledge, core to slave
set_max_delay -ignore_clock_latency 889 -from [get_clocks clk] -to [get_pins {u_regs.u_stat_ack_sync.first_stage*/D}]
# Status acknowledge: no hold check
set_false_path -hold -from [get_clocks clk] -to [get_pins {u_regs.u_stat_ack_sync.first_stage*/D}]

# Status capture: the snapshot is held while the acknowledge is up, and the slave loads it through
# the status gate, which the synchronized acknowledge opens.
set_max_delay -ignore_clock_latency 889 -from [get_clocks clk] -to $status_registers
# Status capture: no hold check
set_false_path -hold -from [get_clocks clk] -to $status_registers

# CTRL.halt, slave to core
set_max_delay -ignore_clock_latency 889 -from [get_clocks hclk] -to [get_pins {u_regs.u_halt_sync.first_stage*/D}]
# CTRL.halt: no hold check
set_false_path -hold -from [get_clocks hclk] -to [get_pins {u_regs.u_halt_sync.first_stage*/D}]

# STATUS.halted, core to slave
set_max_delay -ignore_clock_latency 889 -from [get_clocks clk] -to [get_pins {u_regs.u_halted_sync.first_stage*/D}]
# STATUS.halted: no hold check
set_false_path -hold -from [get_clocks clk] -to [get_pins {u_regs.u_halted_sync.first_stage*/D}]
