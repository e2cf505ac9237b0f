set timing_corners {slow fast}
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] report.tcl]

read_sdc $func_sdc
source $::env(PLATFORM_RC)
set_routing_layers -signal $routing_layers -clock $routing_layers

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

# A point inside a macro or its halo goes to the nearest edge of that halo, so the legalizer does not carry a
# buffer far away.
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

# Splits {x y payload} items at the median of their wider extent until no group holds more than limit.
proc partition {items limit} {
  if {[llength $items] <= $limit} { return [list $items] }
  set xs [lmap item $items { lindex $item 0 }]
  set ys [lmap item $items { lindex $item 1 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$width >= $height ? 0 : 1}] $items]
  set half [expr {[llength $sorted] / 2}]
  concat [partition [lrange $sorted 0 [expr {$half - 1}]] $limit] [partition [lrange $sorted $half end] $limit]
}

proc add_buffer {name master_name x y output} {
  global block db
  set inst [odb::dbInst_create $block [$db findMaster $master_name] $name]
  lassign [clear_of_macros $x $y] x y
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus PLACED
  odb::dbITerm_connect [$inst findITerm X] $output
  return $inst
}

# ROOT
lassign [reset_root $reset_sync] select root
puts "reset tree: root net [$root getName], driven by [$select getName] ([[$select getMaster] getName])"

# SINKS
# Repair buffers are taken off the net and every load below them comes back to the root. An inverter on the way
# would change the polarity of the loads behind it, so it stops the stage.
set sinks {}
set old_buffers {}
set old_nets {}
set front [list $root]
while {[llength $front]} {
  set next {}
  foreach net $front {
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} continue
      set inst [$term getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_inv_* $master]} {
        error "reset tree: inverter [$inst getName] on the reset net"
      }
      if {[regexp {^sg13g2_(buf|dlygate\w+)_} $master]} {
        lappend old_buffers $inst
        set output [[$inst findITerm X] getNet]
        lappend old_nets $output
        lappend next $output
      } else {
        lappend sinks $term
      }
    }
  }
  set front $next
}
if {[llength $sinks] < 2} {
  error "reset tree: [llength $sinks] loads on [$root getName]"
}
set old_depth [lindex [reset_tree_depths $root] 1]
foreach term $sinks {
  $term disconnect
}
foreach inst $old_buffers {
  odb::dbInst_destroy $inst
}
foreach net $old_nets {
  odb::dbNet_destroy $net
}
puts "reset tree: [llength $sinks] loads, [llength $old_buffers] repair buffers removed"

# LEVELS
# Loads are grouped by location under a buffer at each group's centre, and those buffers again, until one
# group is left. Every load then sits behind the same number of buffers.
set items [lmap term $sinks { concat [pin_xy $term] [list $term] }]
set level 0
set tree_cells {}
set tree_nets [list $root]
while {[llength $items] > 1} {
  incr level
  set master [lindex $reset_buffers [expr {min($level, [llength $reset_buffers]) - 1}]]
  set groups [partition $items $reset_fanout]
  set items {}
  set index 0
  foreach group $groups {
    set x [expr {[tcl::mathop::+ 0.0 {*}[lmap item $group { lindex $item 0 }]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ 0.0 {*}[lmap item $group { lindex $item 1 }]] / [llength $group]}]
    set name reset_tree_${level}_$index
    set output [odb::dbNet_create $block ${name}_net]
    foreach item $group {
      odb::dbITerm_connect [lindex $item 2] $output
    }
    set buffer [add_buffer $name $master $x $y $output]
    lappend items [list $x $y [$buffer findITerm A]]
    lappend tree_cells $buffer
    lappend tree_nets $output
    incr index
  }
  puts "reset tree: level $level, [llength $groups] $master"
}

# The last buffer stands beside the mux, so the mux drives a short net and the buffer the long ones.
set top [lindex $tree_cells end]
odb::dbITerm_connect [$top findITerm A] $root
set select_box [$select getBBox]
$top setLocation [$select_box xMin] [$select_box yMin]
global_connect
detailed_placement
check_placement -verbose

# Repair must leave the tree as it stands, so its buffers and nets are marked.
foreach inst $tree_cells {
  $inst setDoNotTouch 1
}
foreach net $tree_nets {
  $net setDoNotTouch 1
}

estimate_parasitics -placement
report_reset_tree $root $build_dir/reset_tree.rpt $timing_corners
set report [open $build_dir/reset_tree.rpt a]
puts $report "repair_buffers_removed [llength $old_buffers]"
puts $report "repair_depth_before $old_depth"
close $report

write_db $build_dir/7_reset.odb
