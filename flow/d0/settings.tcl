# MACROS
set sram_masters {RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
set bank_master RM_IHPSG13_1P_1024x64_c2_bm_bist
set bank_count 4
set sram_lefs {}
set slow_libs [list $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
set fast_libs [list $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]
foreach master $sram_masters {
  lappend sram_lefs [view $platform_dir/lef/$master.lef $kit_refs/sg13g2_sram/lef/$master.lef]
  lappend slow_libs $kit_refs/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
  lappend fast_libs $kit_refs/sg13g2_sram/lib/${master}_fast_1p32V_m55C.lib
}

# SPARES
set spare_regions {2 2}              ;# columns and rows of the core, one spare clock gate each
