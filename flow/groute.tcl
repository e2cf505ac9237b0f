set timing_corners {slow fast}
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] report.tcl]

source [file join [file dirname [info script]] modes.tcl]
source $::env(PLATFORM_RC)
set_routing_layers -signal $routing_layers -clock $trunk_layers

# Capacity kept back on each layer, most on the crowded lower layers, so detailed routing finds room near the pins.
foreach {layer share} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $share
}

set sram_clock_pins [sram_clock_pins]

# MACRO EDGES
# The SRAM abstracts leave out Metal1 that their drawing has at the edge, and a Metal1 wire routed along the edge
# of a coefficient buffer stood 0.19 um from it (rule M1.e). A band of Metal1 blockage around each macro keeps
# the router away.
set block [ord::get_db_block]
set metal1 [[[ord::get_db] getTech] findLayer Metal1]
set band [ord::microns_to_dbu $macro_metal1_keepout]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [$box xMax]
  set y1 [$box yMax]
  odb::dbObstruction_create $block $metal1 [expr {$x0 - $band}] [expr {$y0 - $band}] $x0 [expr {$y1 + $band}]
  odb::dbObstruction_create $block $metal1 $x1 [expr {$y0 - $band}] [expr {$x1 + $band}] [expr {$y1 + $band}]
  odb::dbObstruction_create $block $metal1 $x0 [expr {$y0 - $band}] $x1 $y0
  odb::dbObstruction_create $block $metal1 $x0 $y1 $x1 [expr {$y1 + $band}]
}

# GLOBAL ROUTE
global_route -congestion_report_file $build_dir/groute_congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage 10_groute_before_repair

# TIMING REPAIR ON GLOBAL ROUTES
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
set_clock_uncertainty -hold [expr {0.05 + $sram_hold_margin}] $sram_clock_pins
repair_timing -hold -hold_margin $hold_margin
set_clock_uncertainty -hold 0.05 $sram_clock_pins
buffer_bare_ports $port_buffer
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/groute_congestion_repair.rpt

# ANTENNAS
repair_antennas sg13g2_antennanp -ratio_margin $antenna_margin
check_placement -verbose
set antenna_nets [check_antennas -report_file $build_dir/groute_antennas.rpt]

# The congestion report lists each gcell edge over the adjusted capacity.
estimate_parasitics -global_routing
report_stage 10_groute
set report [open $build_dir/10_groute.rpt a]
puts $report "antenna_violations $antenna_nets"
puts $report "congested_edges [count_violations $build_dir/groute_congestion_repair.rpt]"
close $report
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $build_dir/groute_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $build_dir/groute_hold.rpt

write_db $build_dir/10_groute.odb
