set timing_corners {slow fast}
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] report.tcl]

source [file join [file dirname [info script]] modes.tcl]
source $::env(PLATFORM_RC)
set_routing_layers -signal $routing_layers -clock $trunk_layers
foreach {layer share} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $share
}

# SKEW TAIL ON THE ROUTED DATABASE
# The tree is built on estimated wires. Once routed and extracted, a leaf whose registers lie in two groups far
# apart can bring its far group in later than every other sink, so that the core clock's skew, SRAM clock pins
# included, exceeds its limit (run r36: three registers of one leaf 0.12 ns behind its buffer, 0.2 ps over the
# 0.6 ns). Each register that arrives later than the earliest sink plus the limit less a margin moves to the
# nearest leaf of the same tree root whose sinks all arrive before that bound and that has room under the
# Liberty's fanout limit of 8. Only clock pins change nets, so the logic and every placement stay as they were,
# and the two nets of each move are routed again. With no such register the stage writes the database unchanged.

set block [ord::get_db_block]
set started [clock seconds]
set skew_repair_margin 0.05
set leaf_fanout_limit 8

proc extract {spef} {
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
}

# Root of a leaf net of the tree builder, clknet_leaf_<n>_<root>, or nothing for any other net
proc leaf_root {net_name} {
  if {[regexp {^clknet_leaf_\d+_(.+)$} $net_name -> root]} { return $root }
  return ""
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return "NULL"
}

proc iterm_centre {iterm} {
  set box [[$iterm getInst] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

extract $build_dir/11_skew_before.spef
set arrivals [core_clock_arrivals]
set times [lsort -real [dict values $arrivals]]
set earliest [lindex $times 0]
set skew_before [expr {[lindex $times end] - $earliest}]
set bound [expr {$earliest + $clock_skew_limit - $skew_repair_margin}]

# Timer name of a pin: the database escapes the brackets of instance names
proc timer_pin_name {iterm} {
  return "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
}

# Leaves of each root with their load count and latest sink, and the registers behind the bound
set leaves [dict create]
set late {}
foreach net [$block getNets] {
  set root [leaf_root [$net getName]]
  if {$root eq "" || [net_driver $net] eq "NULL"} continue
  set loads 0
  set latest -1e30
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    incr loads
    set pin_name [timer_pin_name $iterm]
    if {![dict exists $arrivals $pin_name]} continue
    set arrival [dict get $arrivals $pin_name]
    set latest [expr {max($latest, $arrival)}]
    if {$arrival > $bound && ![[[$iterm getInst] getMaster] isBlock]} {
      lappend late $iterm $arrival
    }
  }
  dict set leaves [$net getName] [list $root $loads $latest]
}
set behind 0
dict for {pin_name arrival} $arrivals {
  if {$arrival > $bound} { incr behind }
}
if {$behind != [llength $late] / 2} {
  puts "skew: [expr {$behind - [llength $late] / 2}] sinks behind the bound are no registers on a leaf; left"
}

set moves {}
set changed [dict create]
global_route -start_incremental
foreach {iterm arrival} $late {
  set pin_name [timer_pin_name $iterm]
  set net [$iterm getNet]
  set root [leaf_root [$net getName]]
  lassign [iterm_centre $iterm] x y
  set best ""
  set best_distance 1e30
  dict for {name leaf} $leaves {
    lassign $leaf leaf_root loads latest
    if {$leaf_root ne $root || $name eq [$net getName] || $loads >= $leaf_fanout_limit || $latest > $bound} continue
    lassign [iterm_centre [net_driver [$block findNet $name]]] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$distance < $best_distance} {
      set best $name
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    puts "skew: $pin_name at [format %.3f $arrival] ns has no leaf with room before the bound; left"
    continue
  }
  set target [$block findNet $best]
  odb::dbITerm_disconnect $iterm
  odb::dbITerm_connect $iterm $target
  lassign [dict get $leaves $best] leaf_root loads latest
  dict set leaves $best [list $leaf_root [expr {$loads + 1}] $latest]
  dict set changed [$net getName] $net
  dict set changed $best $target
  set microns [format %.0f [expr {$best_distance / 1000.0}]]
  lappend moves [list $pin_name [$net getName] $best [format %.3f $arrival] $microns]
  puts "skew: $pin_name at [format %.3f $arrival] ns moved from [$net getName] to $best, $microns um from its buffer"
}

dict for {name net} $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
if {[dict size $changed]} {
  detailed_route -output_drc $build_dir/skew_drc.rpt -verbose 1
}
drt::check_drc -output_file $build_dir/skew_drc_checked.rpt
set violations [count_violations $build_dir/skew_drc_checked.rpt]

extract $build_dir/11_skew_after.spef
lassign [report_clock_figures $build_dir/clock_tree_skew.rpt] insertion skew lead

report_stage 11_skew
set report [open $build_dir/11_skew.rpt a]
puts $report [format "skew_before %.3f" $skew_before]
puts $report [format "skew_after %.3f" $skew]
puts $report [format "bound %.3f" $bound]
puts $report "registers_moved [llength $moves]"
foreach move $moves {
  puts $report "moved [join $move { }]"
}
puts $report "nets_rerouted [dict size $changed]"
puts $report "router_violations $violations"
puts $report "stage_seconds [expr {[clock seconds] - $started}]"
close $report

write_db $build_dir/11_skew.odb

set misses {}
if {$violations} { lappend misses "$violations router violations" }
if {[sta::worst_slack -max] < 0} { lappend misses "setup slack" }
if {[sta::worst_slack -min] < 0} { lappend misses "hold slack" }
if {[llength $misses]} {
  error "skew: [join $misses {, }], see $build_dir/11_skew.rpt"
}
