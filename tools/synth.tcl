# SETUP
set kit $env(KIT_REFS)
set platform $env(PLATFORM_DIR)
set out $env(SYNTH_OUT)
set_thread_count $env(THREADS)

# Views as the layout reads them: the flow platform's cells, and the SRAMs' Liberty from the kit, whose output
# capacitance limit is in the library's unit.
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist
    RM_IHPSG13_2P_256x32_c2_bm_bist} {
  read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
read_lef -tech $platform/lef/sg13g2_tech.lef

# Scan flops come from the swap after the floorplan, and clock gates only from the RTL wrapper.
set_dont_use {sg13g2_sdf* sg13g2_slgcp_1 sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_ebufn_* sg13g2_einvn_*}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# REGISTERS
# Every register keeps its RTL name and its cell, so the rtl check of sign-off and the scan chains see them all.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Logic is optimized across module borders and then grouped back into its units, so that flat cell names carry
# their unit's path.
set_keep_hierarchy -all -across

# READ
read_rtl -top $env(TOP) {*}[split [string trim [read [open $env(RTL_LIST)]]]]
read_sdc -read_dir /opt/signoff $env(SDC)

# A1 hook: the text slot's low-watermark term stays one cell for the metal-only change.
set_dont_touch [get_cells $env(KEEP_CELL)]

# BUILD
synthesize -effort medium -stages $out/stages
report_results
write_netlist -flat -paths $out/$env(TOP).v
report_cell_usage
report_design_area
