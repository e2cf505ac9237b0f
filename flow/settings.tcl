set design pxe_encoder
set kit_refs $::env(KIT_REFS)
set build_dir $::env(BUILD_DIR)
set netlist $::env(NETLIST)
set func_sdc $::env(FUNC_SDC)
set mode_sdc [dict create func $func_sdc shift $::env(SHIFT_SDC)]

set platform_dir $::env(PLATFORM_DIR)
set threads $::env(THREADS)

# Views come from the flow platform where it has them, as sign-off reads them, else from the kit. The platform's
# technology LEF has other via rules than the kit's, and a DEF written with one does not load with the other.
# The SRAMs' Liberty is the exception: the platform's copy gives the output pins a max_capacitance of 6.4e-14 in a
# library whose unit is 1 pF, where the kit's gives 0.064, and the two differ in that line alone. Repair would
# otherwise chase every SRAM output.
proc view {platform_file kit_file} {
  if {[file exists $platform_file]} { return $platform_file }
  return $kit_file
}
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
set sram_masters {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
set sram_lefs {}
set slow_libs [list $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
set fast_libs [list $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]
foreach master $sram_masters {
  lappend sram_lefs [view $platform_dir/lef/$master.lef $kit_refs/sg13g2_sram/lef/$master.lef]
  lappend slow_libs $kit_refs/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
  lappend fast_libs $kit_refs/sg13g2_sram/lib/${master}_fast_1p32V_m55C.lib
}

# FLOORPLAN
set keep_cells {u_governor.u_text_low_term}
set core_aspect 1.5                  ;# width over height
set start_utilization 0.53           ;# synthesized cell area plus macro area over the core
set core_margin 20.0
set frozen_core {2352.96 1568.70}    ;# A0's core, width and height, kept by B0
set site CoreSite
set site_width 0.48
set row_height 3.78

# MACROS
set bank_master RM_IHPSG13_1P_512x64_c2_bm_bist
set coef_master RM_IHPSG13_1P_256x48_c2_bm_bist
set fifo_master RM_IHPSG13_2P_256x32_c2_bm_bist
set macro_halo 40.0                  ;# least space between a macro and its neighbour
set coef_channel 90.0                ;# shared channel between the coefficient buffers, 80 at least
set fifo_channel 90.0                ;# between the south banks' pin edge and the FIFO above them
# Rows stop this far from a macro. At 2.0 um the cells' NWell came 1.76 um from the output FIFO's own, under the
# 1.8 um that rule NW.b1 asks for between wells of different nets.
set row_halo 3.0
set row_min_width 50.0               ;# narrower row pieces between macros are dropped
set manufacturing_grid 0.005
set southwest_clear 150.0            ;# corner left to the clock entry, register port, resets and scan

# PINS
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal2
set clock_corner_offset 10.0         ;# clk_core east of the southwest corner of the core
set clock_corner_reach 50.0

# POWER
set rail_width 0.44
set metal5_width 1.6                 ;# 1.8 and wider block the rail via stacks beside macros (PDN-0178)
set metal5_pitch 37.8
# Two and a half rows up, so each Metal5 strap lies midway between two rails, 0.78 um from their via stacks.
# At 10.0 the stacks of one rail stood 0.23 um from a strap of the other net, which broke the Metal5 spacing
# rule 1765 times after routing. Straps centred on rails (7.56) left the rails unconnected (PDN-0179).
set metal5_offset 9.45
set topmetal1_width 2.2
set topmetal1_pitch 75.6
set topmetal1_offset 13.6
set sram_strap_width 2.0
set sram_strap_pitch 20.0
set sram_strap_offset 10.0           ;# the first strap crosses the short VDD! pins near the pin edge

# SCAN
set scan_chains {clk_core 14 clk_net 1 clk_reg 1}
set scan_swap {
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set sync_first_stage {*stage1*}      ;# first stages of the synchronizers and reset synchronizers

# SPARES
set spare_masters {
  sg13g2_sdfrbp_1 sg13g2_mux2_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_inv_1 sg13g2_antennanp sg13g2_tiehi sg13g2_tielo
}
set spare_pitch 80.0                 ;# square grid, so every site is within 57 um of a group centre
set spare_reach 60.0
set spare_min_share 0.03

# PLACEMENT
set routing_layers Metal1-Metal5
set place_density 0.62
# The placer filled the channels between facing macros to the target density, and global routing overflowed at
# their mouths (run g05). Cells in a channel narrower than channel_max_gap are held to channel_density percent.
set channel_max_gap 100.0
set channel_density 45

# RESET TREE
set reset_sync u_rst_core_sync       ;# synchronizer whose reset gets a planned buffer tree
set reset_fanout 8                   ;# the kit's Liberty limit
set reset_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}  ;# by level from the loads, the last for all above

# CLOCK TREE
set trunk_buffer sg13g2_buf_16
set trunk_step 700.0                 ;# longest Manhattan hop between trunk buffers
set trunk_layers Metal4-Metal5
set trunk_width_factor 2             ;# width and spacing of the trunk rule, times the layer's own
set clock_max_fanout 8               ;# the kit's Liberty limit, which binds clock nets too
set clock_max_skew 0.30              ;# tree bound, inside the 0.45 left after the SRAM clock lead
set tree_options {}                  ;# options of the tree builder's own, from the tool layer's hooks
set clock_insertion_limit 2.7
set clock_skew_limit 0.6             ;# over every core-clock sink, SRAM clock pins included
set sram_clock_lead 0.15             ;# most an SRAM clock pin may run ahead of its registers
# The tree stage delays an SRAM clock pin that leads by more than this, because extraction read up to 0.04 ns
# more lead than the placement estimate.
set sram_clock_lead_aim 0.08
set sram_clock_buffer sg13g2_buf_1

# REPAIR
# Sign-off read up to 0.08 ns less hold at the fast corner than the flow's own extraction, on short scan paths,
# so hold is repaired to 0.10 ns.
set hold_margin 0.10
set sram_hold_margin 0.10            ;# extra hold margin at the SRAM pins only
set setup_margin 0.05
set routed_repair_setup {}           ;# command run ahead of repair on the routed database, from the tool layer
set routed_hold_margin 0.03          ;# on the routed database, where the stage margin would buffer every thin path
set port_buffer sg13g2_buf_1
set unbuffered_ports {clk_core clk_net clk_reg scan_en test_mode}  ;# clocks and ports constant in both modes

# ROUTING
set layer_adjustments {Metal1 0.80 Metal2 0.65 Metal3 0.50 Metal4 0.15 Metal5 0.15}
set antenna_margin 10
set macro_metal1_keepout 0.5         ;# Metal1 kept clear along every macro edge
set fill_masters {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# REVISION SETTINGS
# A revision with an outline and macros of its own (D0) changes the settings above from a file of its own.
if {[info exists ::env(REVISION_SETTINGS)]} {
  source $::env(REVISION_SETTINGS)
}
