source [file join [file dirname [info script]] load.tcl]

read_sdc $func_sdc
source $::env(PLATFORM_RC)
set_routing_layers -signal $routing_layers -clock $routing_layers

# A1 HOOK
# The low-watermark term of the text slot stays one cell through every repair, for the metal-only change.
foreach name $keep_cells {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "place: no instance $name"
  }
  $inst setDoNotTouch 1
}

# The routability-driven placer judges congestion against the same reserve as the global router.
foreach {layer share} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $share
}

# GLOBAL PLACEMENT
# The target density lies above the cells' share of the free area, so each unit clusters near its macros and
# pins instead of spreading over the core.
global_placement -timing_driven -routability_driven -density $place_density

# ELECTRICAL REPAIR
# Slew, capacitance and the kit's fanout limit of 8 are repaired before legalization, because the high-fanout
# register outputs otherwise dominate the placed timing.
estimate_parasitics -placement
repair_design

# LEGALIZATION
# Rows, macros and spare groups are legal from here on, so the chains can be stitched by final location.
detailed_placement
check_placement -verbose

write_db $build_dir/7_place.odb
