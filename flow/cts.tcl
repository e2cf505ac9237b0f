set timing_corners {slow fast}
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] report.tcl]

read_sdc $func_sdc
source $::env(PLATFORM_RC)
set_routing_layers -signal $routing_layers -clock $trunk_layers

set block [ord::get_db_block]
set db [ord::get_db]

proc um {dbu} { ord::dbu_to_microns $dbu }
proc dbu {um} { ord::microns_to_dbu $um }

proc pin_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  list [um $x] [um $y]
}

# Registers behind a sink: its own one, or all those behind a clock gate.
proc sink_weight {iterm} {
  set inst [$iterm getInst]
  set gated [$inst findITerm GCLK]
  if {$gated eq "NULL" || [$gated getNet] eq "NULL"} { return 1 }
  expr {max(1, [llength [[$gated getNet] getITerms]] - 1)}
}

# A point inside a macro or its halo goes to the nearest edge of that halo, so the legalizer does not carry a
# trunk buffer far away.
proc clear_of_macros {x y} {
  global block row_halo
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set x0 [expr {[um [$box xMin]] - $row_halo - 1.0}]
    set y0 [expr {[um [$box yMin]] - $row_halo - 1.0}]
    set x1 [expr {[um [$box xMax]] + $row_halo + 1.0}]
    set y1 [expr {[um [$box yMax]] + $row_halo + 1.0}]
    if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} continue
    set moves [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
                    [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
    lassign [lindex [lsort -real -index 0 $moves] 0] distance x y
  }
  list $x $y
}

proc add_buffer {name master_name x y} {
  global block db
  set inst [odb::dbInst_create $block [$db findMaster $master_name] $name]
  lassign [clear_of_macros $x $y] x y
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus PLACED
  return $inst
}

# A net never takes its driver's name, since a netlist cannot hold a cell and a wire of one name.
proc add_net {name} {
  odb::dbNet_create [ord::get_db_block] $name
}

# PORT BUFFERS
# Every switching port gets a buffer of its own, between the pin and its register, so the port's drive and load
# stay the buffer's. Clock ports are left to the trees, and scan_en and test_mode, which are constant in both
# modes, are left out too.
buffer_ports -inputs -outputs
detailed_placement

# CORE CLOCK SINKS
set root [[$block findBTerm clk_core] getNet]
set sinks [$root getITerms]
set total 0
set sum_x 0.0
set sum_y 0.0
foreach iterm $sinks {
  lassign [pin_xy $iterm] x y
  set weight [sink_weight $iterm]
  set sum_x [expr {$sum_x + $weight * $x}]
  set sum_y [expr {$sum_y + $weight * $y}]
  incr total $weight
}
set centre_x [expr {$sum_x / $total}]
set centre_y [expr {$sum_y / $total}]
puts [format "clock: %d sinks, %d registers, centroid %.1f %.1f" [llength $sinks] $total $centre_x $centre_y]

# TRUNK
# Buffers stand evenly on the line from the clock pin to the centroid, the first just inside the core. The last
# one is the tap, and every core-clock sink moves onto its net.
set core [$block getCoreArea]
set pin_box [lindex [[lindex [[$block findBTerm clk_core] getBPins] 0] getBoxes] 0]
set start_x [um [$pin_box xMin]]
set start_y [expr {[um [$core yMin]] + $row_height}]
set length [expr {abs($centre_x - $start_x) + abs($centre_y - $start_y)}]
set hops [expr {max(1, int(ceil($length / $trunk_step)))}]
set trunk_nets {}
set trunk_cells {}
set driver_net $root
for {set index 0} {$index <= $hops} {incr index} {
  set share [expr {double($index) / $hops}]
  set x [expr {$start_x + $share * ($centre_x - $start_x)}]
  set y [expr {$start_y + $share * ($centre_y - $start_y)}]
  set name [expr {$index == $hops ? "clock_tap" : "clock_trunk_$index"}]
  set buffer [add_buffer $name $trunk_buffer $x $y]
  set output [add_net ${name}_net]
  odb::dbITerm_connect [$buffer findITerm A] $driver_net
  odb::dbITerm_connect [$buffer findITerm X] $output
  lappend trunk_cells $name
  lappend trunk_nets $output
  set driver_net $output
}
set tap_net $driver_net
foreach iterm $sinks {
  $iterm disconnect
  odb::dbITerm_connect $iterm $tap_net
}
global_connect
puts [format "clock: trunk of %d buffers over %.0f um" [llength $trunk_cells] $length]

# Double width and spacing on the trunk, which runs on Metal4 and Metal5 (the clock layers of the router). The
# tap net is left to the tree builder, which splits it.
set factor "*$trunk_width_factor"
set layers [string map {- :} $trunk_layers]
create_ndr -name clock_trunk -width [list $layers $factor] -spacing [list $layers $factor]
foreach net [lrange $trunk_nets 0 end-1] {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
set_dont_touch [get_cells $trunk_cells]
detailed_placement

# TREES
# The gated branches are built first, so that the tree below the tap sees the delay behind each clock gate and
# balances it against the registers it drives directly. In one pass the gated registers came out 0.9 ns later.
set gated_nets {}
foreach inst [$block getInsts] {
  set gated [$inst findITerm GCLK]
  if {$gated ne "NULL" && [$gated getNet] ne "NULL"} {
    lappend gated_nets [[$gated getNet] getName]
  }
}
set root_nets [list [$tap_net getName]]
foreach port {clk_net clk_reg} {
  lappend root_nets [[[$block findBTerm $port] getNet] getName]
}
estimate_parasitics -placement

# The functional constraints hold scan_en low, so C0's spare clock gate passes no clock there, and the tree builder
# took it for a plain register and hung the spare tree a whole tree late, which cost hold cells on the spare
# chains. Its test enable is held high while the trees are built. The modes below read the constraints afresh.
# D0 has one such gate a region (spare_clock_gate_0 and on).
if {[info exists ::env(SPARE_CLOCK_GATE)]} {
  foreach gate [get_cells spare_clock_gate*] {
    set_case_analysis 1 [get_pins [get_full_name $gate]/SCE]
  }
}

set earlier [dict create]
if {[info exists ::env(KEEP_GATED_TREES)]} {
  foreach inst [$block getInsts] {
    dict set earlier [$inst getName] 1
  }
}
clock_tree_synthesis -clk_nets $gated_nets -sink_clustering_size $clock_max_fanout {*}$tree_options

# Building below the tap, the tree builder resized most cells of the gated trees to sixteen times drive to shorten
# their branches, at much clock power. C0 keeps the gated trees as built, and the tree below the tap balances them
# by where it clocks each gate.
set gated_cells {}
if {[info exists ::env(KEEP_GATED_TREES)]} {
  foreach inst [$block getInsts] {
    if {![dict exists $earlier [$inst getName]]} { lappend gated_cells [$inst getName] }
  }
  set_dont_touch [get_cells $gated_cells]
}
clock_tree_synthesis -clk_nets $root_nets -sink_clustering_size $clock_max_fanout {*}$tree_options
if {[llength $gated_cells]} {
  unset_dont_touch [get_cells $gated_cells]
}

# The tree builder can leave more loads than the fanout limit on a clock's pin net, or none of a small clock's
# registers behind a buffer. Such loads are split by position into groups under buffers of their own.
foreach port {clk_net clk_reg} {
  set net [[$block findBTerm $port] getNet]
  set loads {}
  foreach term [$net getITerms] {
    if {[$term isInputSignal]} { lappend loads [concat [pin_xy $term] [list $term]] }
  }
  if {[llength $loads] <= $clock_max_fanout} continue
  set loads [lsort -real -index 0 $loads]
  set groups [expr {int(ceil(double([llength $loads]) / $clock_max_fanout))}]
  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $loads [expr {$group * [llength $loads] / $groups}] \
                               [expr {($group + 1) * [llength $loads] / $groups - 1}]]
    set x [expr {[tcl::mathop::+ {*}[lmap member $members { lindex $member 0 }]] / [llength $members]}]
    set y [expr {[tcl::mathop::+ {*}[lmap member $members { lindex $member 1 }]] / [llength $members]}]
    set buffer [add_buffer ${port}_root_$group $trunk_buffer $x $y]
    set output [add_net ${port}_root_${group}_net]
    foreach member $members {
      set term [lindex $member 2]
      $term disconnect
      odb::dbITerm_connect $term $output
    }
    odb::dbITerm_connect [$buffer findITerm A] $net
    odb::dbITerm_connect [$buffer findITerm X] $output
  }
  puts "clock: $port pin net split into $groups groups"
}
global_connect
detailed_placement

# C0's spare clock gate and its enable register stay whole from here on, for the metal-only change that ties the
# enable high, and so do D0's gates and registers of each region.
if {[info exists ::env(SPARE_CLOCK_GATE)]} {
  set_dont_touch [get_cells {spare_clock_gate* spare_clock_hold*}]
}

# PORT BUDGETS AFTER THE TREE
source [file join [file dirname [info script]] modes.tcl]
estimate_parasitics -placement

# SCAN ENABLE TREE
# Placement buffered scan_en for the fanout limit. Its widest net is recorded with the clock figures.
set widest 0
set front [list [[$block findBTerm scan_en] getNet]]
while {[llength $front]} {
  set next {}
  foreach net $front {
    set loads [llength [lmap term [$net getITerms] { if {[$term isInputSignal]} { set term } else continue }]]
    set widest [expr {max($widest, $loads)}]
    foreach term [$net getITerms] {
      set master [[$term getInst] getMaster]
      if {[$term isInputSignal] && [regexp {^sg13g2_(buf|inv)_} [$master getName]]} {
        foreach output [[$term getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
        }
      }
    }
  }
  set front $next
}

# SRAM CLOCK LEAD
# The tree builder clocks the macros early by their own insertion delay. A pin that leads its registers by more
# than sram_clock_lead_aim gets a small buffer in front, at most three in turn.
set sram_clock_pins [sram_clock_pins]
for {set round 0} {$round < 3} {incr round} {
  set late_pins {}
  dict for {pin lead} [sram_clock_leads [core_clock_arrivals]] {
    if {$lead > $sram_clock_lead_aim} { lappend late_pins $pin }
  }
  if {![llength $late_pins]} break
  foreach pin $late_pins {
    set delay [insert_buffer -buffer_cell $sram_clock_buffer -load_pins [get_pins [string map {[ \\[ ] \\]} $pin]] \
      -buffer_name sram_clock_delay -net_name sram_clock_delay]
    set_dont_touch $delay
  }
  detailed_placement
  estimate_parasitics -placement
}
report_clock_figures $build_dir/clock_tree.rpt
set report [open $build_dir/clock_tree.rpt a]
puts $report "scan_en_widest_net $widest"
close $report

# SETUP AND HOLD REPAIR
# The SRAM inputs get an extra hold margin through uncertainty on their clock pins, so the delay cells go in
# front of the macros and the flop paths keep their own margin.
repair_design
repair_timing -setup -setup_margin $setup_margin
set_clock_uncertainty -hold [expr {0.05 + $sram_hold_margin}] $sram_clock_pins
repair_timing -hold -hold_margin $hold_margin
set_clock_uncertainty -hold 0.05 $sram_clock_pins
buffer_bare_ports $port_buffer
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_figures $build_dir/clock_tree_repaired.rpt

set hold_cells 0
foreach inst [$block getInsts] {
  if {[string match hold* [$inst getName]]} { incr hold_cells }
}
set report [open $build_dir/clock_tree_repaired.rpt a]
puts $report "hold_cells $hold_cells"
close $report
report_stage 9_cts
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $build_dir/cts_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $build_dir/cts_hold.rpt
report_clock_skew > $build_dir/cts_skew.rpt

write_db $build_dir/9_cts.odb
