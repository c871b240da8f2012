# Flow settings for obmc, by stage

# Design
set design obmc
set rtl_files [concat rtl/obmc_pkg.sv [lsort [lsearch -all -inline -not [glob rtl/*.sv] rtl/obmc_pkg.sv]]]
if {[info exists ::env(RTL_FILES)] && $::env(RTL_FILES) ne ""} { set rtl_files $::env(RTL_FILES) }
set build_dir build/obmc
set report_dir build/flow/reports
set threads 8

# Kit
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set vt_tags {R L SL}
set macro_masters {fakeram_256x128 fakeram_256x64}
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach tag $vt_tags { lappend cell_lefs $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef }
set macro_lefs {}
set macro_libs {}
foreach macro $macro_masters {
    lappend macro_lefs $platform/lef/$macro.lef
    lappend macro_libs $lib_dir/$macro.lib
}

# Slow corner Liberty: combinational cells of every Vt, flops of one
proc vt_libs {tag corner} {
    global lib_dir
    set vt [expr {$tag eq "SL" ? "SLVT" : "${tag}VT"}]
    set files {}
    foreach family {AO INVBUF OA SIMPLE} {
        lappend files {*}[glob $lib_dir/asap7sc7p5t_${family}_${vt}_${corner}_nldm_2*.lib*]
    }
    lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    return $files
}
set logic_libs_ss {}
foreach tag $vt_tags { lappend logic_libs_ss {*}[vt_libs $tag SS] }
set flop_lib_ss $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib

# Synthesis
set clock_period_ps 889
# DFFHQx4 has no scan twin, and SDF and ICG cells are placed by the flow, never by ABC.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* DFFLQN* DFFASRHQNx1*}
set abc_script $::env(FLOW_HOME)/scripts/abc_area.script
set tie_high {TIEHIx1_ASAP7_75t_R H}
set tie_low {TIELOx1_ASAP7_75t_R L}

# Floorplan
set site asap7sc7p5t
set row_height 0.27
set target_utilization 0.54
set aspect_ratio 4.0
# Frozen outline in um. It was sized from the synthesized cells (12,773 um2) and macros (11,236 um2)
# at 54% on a 4:1 strip. Empty lists let the floorplan size it again and print the numbers to freeze.
set die_size {424.152 109.080}
set core_size {421.848 106.920}
set core_margin 1.08
set macro_halo 1.08
set min_row_width 14.0
set tap_distance 25
set tap_master TAPCELL_ASAP7_75t_R

# Stacked SRAMs stand apart by this gap. Abutted, the wire to the upper SRAM's lowest M4 pin ran
# along the lower SRAM's edge and left an M4 spacing marker there (runs 012 and 013). It is a whole
# number of rows and of the 48 nm pin grid, and the macro halos cover it, so no row is cut into it.
set stack_gap 2.16

# Macro columns, west to east. Logic regions share the width that macros and channels leave, by weight.
# A macro is found by name, and a bar separates alternative patterns.
set macro_plan {
    {logic interface 2}
    {logic scanner 1}
    {stack above {*g_bank*0*u_above.u_ram|*u_above*0*u_ram *g_bank*1*u_above.u_ram|*u_above*1*u_ram} R0}
        {macro bank0 {*g_bank*0*u_bank.u_ram} MY}
    {channel bank01 16.2}
    {macro bank1 {*g_bank*1*u_bank.u_ram} MY}
    {logic sequencer 3}
    {macro bank2 {*g_bank*2*u_bank.u_ram} R0}
    {channel bank23 16.2}
    {macro bank3 {*g_bank*3*u_bank.u_ram} R0}
    {logic filters 3}
    {macro luma0 {*g_sram*0*u_sram.u_ram|*luma*0*u_ram} R0}
    {channel luma01 1.08}
    {macro luma1 {*g_sram*1*u_sram.u_ram|*luma*1*u_ram} MY}
    {channel out 21.6}
    {macro chroma {*g_sram*2*u_sram.u_ram|*chroma*u_ram} R0}
}

# Pins: south and north on M5 and M7, west on M4 and M6, on a shared 96 nm slot grid
set pin_slot 0.096
set pin_offset 0.012
set pin_layers_vertical {M7 M5}
set pin_layers_horizontal {M6 M4}
set pin_groups {
    {south {cmd_valid cmd_ready cmd_data* mi_valid mi_ready mi_data*} 40.0 170.0}
    {south {clk rst_n} center 2.0}
    {south {pred_valid pred_ready pred_data*} east 135.0}
    {north {out_valid out_ready out_data*} channel:out 0.0}
    {west {axi_*} 2.0 48.0}
    {west {hclk hresetn ahb_*} 50.0 74.0}
    {west {scan_en test_mode scan_in* scan_out*} 76.0 88.0}
}

# Power grid
set pdn_rail_width 0.018
set pdn_m5 {-width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3}
set pdn_m6 {-width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513}
# M7 joins the M6 mesh to the M8 straps everywhere, over the SRAMs too. Without it M8 reached the
# grid only through single-cut stacks onto the M5 straps between the macros, whose tall M6 landing
# pads also broke the deck's M6 width rule (run 012).
set pdn_m7 {-width 0.544 -spacing 0.256 -pitch 10.8 -offset 2.0}
set pdn_m8 {-width 1.6 -spacing 0.4 -pitch 20.0 -offset 4.0}
set pdn_m9 {-width 1.6 -spacing 0.4 -pitch 20.0 -offset 6.0}
set pdn_macro_m5 {-width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.54}
# Via arrays: pdngen's default cut spacing breaks the deck between M6 and M7 and between M8 and M9;
# V7 takes the wider pitch of V8.
set pdn_cut_pitch_m6_m7 0.078
set pdn_cut_pitch_m7_m8 0.114
set pdn_cut_pitch_m8_m9 0.114

# Scan
set scan_chains_clk 15
set scan_chain_hclk 15
set sync_first_stage {*first_stage*}

# Placement
set place_density 0.62
set max_utilization 0.62
# Setup repair at placement covers every violating endpoint, not only the worst.
set repair_tns_percent 100
# Setup margin of the scan enable's tree in mode shift, ps
set shift_setup_margin 300
# Scan enable tree: at most 24 scan enable pins on a leaf buffer, four children on every other
set scan_enable_leaf 24
set scan_enable_leaf_master BUFx4f_ASAP7_75t_R
set scan_enable_node_master BUFx8_ASAP7_75t_R
set min_routing_layer M2
set max_routing_layer M7

proc name_matches {patterns name} {
    foreach pattern [split $patterns |] {
        if {[string match $pattern $name]} { return 1 }
    }
    return 0
}

# Clock tree
# The tree builder estimates its wires on M5, whose resistance is about a third of the platform's
# clock default: global route keeps the trunk nets on M4 and above.
set cts_wire_layer M5
# Global route takes the clock layers only for nets that drive no register, so the leaf nets route
# on the signal layers, mostly M2 and M3: one leaf of 12 registers ran 182 um, 167 of them on M2
# and M3, with 320 ps of slew (run 012). Once the tree is built, every clock wire is estimated on M3.
set clock_estimate_layer M3
set cts_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set cts_root_buffer BUFx16f_ASAP7_75t_L
# Each copy of a clock gate drives its cluster of registers directly.
set cts_gate_master ICGx2_ASAP7_75t_R
# Leaf clusters small enough for a leaf net on M2 and M3
set cts_cluster_size 12
set cts_cluster_diameter 20
# SRAM clock pins are taken off the tree while it is built, then fed about 40 ps ahead of the flops
# that drive the SRAM inputs, so the early clock covers most of their hold need at FF.
set sram_clock_lead 40
set sram_clock_buffer BUFx8_ASAP7_75t_L
set sram_tap_reach 100
# Registers at the ports are kept within 30 ps of the mean arrival, against sign-off's 44 ps.
set port_trim 30
set port_trim_buffer BUFx2_ASAP7_75t_L
set hold_margin 10
# Hold repair may use the kit's delay cells, which the synthesis list bars with every *xp* cell.
set hold_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
# Hold margin of the timing ECO on the routed database, whose parasitics are extracted
set eco_hold_margin 5
# Setup margin of the timing ECO's swaps: sign-off read 3.2 ps less than the ECO's own extraction at
# SS in run 016, and the ECO without a margin left +0.02 ps at sign-off in run 017.
set eco_setup_margin 3
# Setup margin of the repairs before routing: global-route slack read 2.4 ps better than the
# extracted routed layout at SS (run 014).
set setup_margin 5
set route_dir build/flow/route

# Slew margin of electrical repair from the clock tree on, in percent. Repaired on estimated
# parasitics, three scan-enable nets to the clock gates (fanout 36 to 89, BUFx24 and BUFx16f drivers)
# reached 330 ps at SS and 351 ps at FF against 320 at sign-off (run 018).
set slew_margin 15

# Global route
set clock_min_routing_layer M4
set grt_layer_adjustment 0.25
set grt_congestion_iterations 50
# Hold repair at global route only where the misses are few
set grt_hold_repair_limit 1500

# Detailed route and finish
# At most 16 iterations of the detailed router: in run 012 it reached its last marker in the 6th
# and held it through the 58 more that the flow's limit of 64 allowed.
set drt_route_iterations 16
set fill_masters {}
foreach tag $vt_tags { lappend fill_masters FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag }

# A trial outside make may run the stage scripts into another build folder with some settings changed.
if {[info exists ::env(FLOW_TRIAL)]} { source $::env(FLOW_TRIAL) }
