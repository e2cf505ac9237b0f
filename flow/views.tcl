source [file join [file dirname [info script]] settings.tcl]
if {[info exists ::env(LAYOUT_HOOKS)]} {
  source $::env(LAYOUT_HOOKS)
}
set views_dir $::env(VIEWS_DIR)
set step $::env(VIEW_STEP)
if {$step ni {slow fast func shift abstract}} {
  error "views: unknown step $step"
}

# LIBRARIES
# One corner a session, so that the fast timing model cannot take the slow corner's clock-to-output, which would
# hide hold misses at the next level up. The mode constraints and the abstract are written at the slow corner.
if {$step in {slow fast}} {
  set corner $step
} else {
  set corner slow
}
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
  read_lef $lef
}
foreach lib [set ${corner}_libs] {
  read_liberty $lib
}
set_thread_count $threads
read_db $::env(FROM_DB)
source $::env(PLATFORM_RC)

# The extraction rules of the flow platform are nominal only, so the slow and fast SPEF carry the same RC and
# only the cells differ between corners.
if {$step in {slow fast}} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $views_dir/${design}_$corner.spef
  read_spef $views_dir/${design}_$corner.spef
} elseif {$step in {func shift}} {
  read_spef $::env(VIEW_SPEF)
}
set ::clock_tree_built 1

# TIMING MODEL
# The constraints are the functional ones without set_driving_cell, because the timing model would count the
# clock port's driver into every arc.
if {$step in {slow fast}} {
  read_sdc $::env(VIEW_SDC)
  set_propagated_clock [all_clocks]
  write_timing_model -library_name ${design}_$corner -cell_name $design $views_dir/${design}_$corner.lib
}

# MODE CONSTRAINTS
# Port budgets follow the extracted tree, so each mode is read after the slow corner's parasitics.
if {$step in {func shift}} {
  read_sdc [dict get $mode_sdc $step]
  write_sdc -digits 4 $views_dir/${design}_$step.sdc
}

# ABSTRACT
if {$step eq "abstract"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
}
