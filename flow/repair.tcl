set timing_corners {slow fast}
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] report.tcl]

source [file join [file dirname [info script]] modes.tcl]
source $::env(PLATFORM_RC)
set_routing_layers -signal $routing_layers -clock $trunk_layers
foreach {layer share} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $share
}

set block [ord::get_db_block]
set started [clock seconds]

# TIE NETS
# The timer propagates no slew behind a tie cell, so the buffer trees that repair built on constant nets are
# never checked by it, while sign-off times them. Each tie is taken off its net while limits are checked and
# repaired, and put back before the database is written. The spares' own ties are dont_touch and stay, as they
# tie only the inputs of their group.
set ties {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni {sg13g2_tiehi sg13g2_tielo} || [$inst isDoNotTouch]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend ties $iterm [$iterm getNet]
    }
  }
}

# In C0 the test enables of its clock gates load scan_en too, and the buffers that repair strings on its tree
# carry no slew under the case analysis of either mode, while sign-off read 2.81 ns there (run c03). The ports
# named here leave the case analysis in both modes while limits are checked and repaired, like the ties.
set uncased_ports {}
if {[info exists ::env(REPAIR_UNCASED_PORTS)]} {
  set uncased_ports $::env(REPAIR_UNCASED_PORTS)
}

proc detach_ties {} {
  foreach {iterm net} $::ties {
    odb::dbITerm_disconnect $iterm
  }
  if {[llength $::uncased_ports]} {
    foreach mode {func shift} {
      set_mode $mode
      foreach port $::uncased_ports {
        unset_case_analysis [get_ports $port]
      }
    }
    set_mode func
  }
}

proc attach_ties {} {
  foreach {iterm net} $::ties {
    odb::dbITerm_connect $iterm $net
  }
  if {[llength $::uncased_ports]} {
    foreach {mode value} {func 0 shift 1} {
      set_mode $mode
      foreach port $::uncased_ports {
        set_case_analysis $value [get_ports $port]
      }
    }
    set_mode func
  }
}

# An SRAM's read data goes straight into a register under its pins, with little room for a buffer on the read path
# (Rashtel-PXE tile encoder specification, section Read path of the state banks). Its nets are repaired only in a
# round after the extracted layout showed them over a limit.
proc macro_output_nets {} {
  set nets {}
  foreach inst [$::block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL" && ![$net isDoNotTouch]
          && [$net getName] ni $::macro_nets_to_repair} {
        lappend nets $net
      }
    }
  }
  return $nets
}

# A macro output net that broke a limit after routing has its register moved under the macro's pin, where the
# placement flow meant it to be, ahead of the next round's repair
proc move_under_pin {net_name} {
  set net [$::block findNet $net_name]
  set pin_box ""
  set registers {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getInst] getMaster] isBlock} {
      if {[$iterm isOutputSignal]} { set pin_box [$iterm getBBox] }
    } elseif {[$iterm isInputSignal]} {
      lappend registers [$iterm getInst]
    }
  }
  if {$pin_box eq "" || [llength $registers] != 1} return
  set macro_box [[[lindex [$net getITerms] 0] getInst] getBBox]
  foreach iterm [$net getITerms] {
    if {[[$iterm getInst] getMaster] isBlock} { set macro_box [[$iterm getInst] getBBox] }
  }
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set y [expr {[$macro_box yMin] - 2 * [[[lindex $registers 0] getMaster] getHeight]}]
  if {[$pin_box yMin] > [$macro_box yMin] + 1000} {
    set y [expr {[$macro_box yMax] + [[[lindex $registers 0] getMaster] getHeight]}]
  }
  [lindex $registers 0] setLocation $x $y
  [lindex $registers 0] setPlacementStatus PLACED
  puts "repair: [[lindex $registers 0] getName] moved under its macro pin on $net_name"
}

# Macro output nets that broke a limit after routing, from the report of a round
set macro_nets_to_repair {}
proc note_macro_violators {file_name} {
  set report [open $file_name]
  foreach line [split [read $report] "\n"] {
    if {![string match "*(VIOLATED)*" $line]} continue
    set pin [lindex $line 0]
    set slash [string last / $pin]
    set inst_name [string range $pin 0 [expr {$slash - 1}]]
    set inst [$::block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$::block findInst [string map {[ \\[ ] \\]} $inst_name]]
    }
    if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} continue
    set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
    if {$net ne "NULL" && [$net getName] ni $::macro_nets_to_repair} {
      lappend ::macro_nets_to_repair [$net getName]
    }
  }
  close $report
}

# LIMIT CHECKS
# Violators in each mode at each corner, against the limits themselves. Returns the number of failing pins.
proc report_limits {file_name} {
  set count 0
  set report [open $file_name w]
  foreach {mode scene} {func slow func fast shift shift_slow shift shift_fast} {
    set_mode $mode
    report_check_types -scenes $scene -max_slew -max_capacitance -max_fanout -violators -digits 3 > $file_name.$scene
    set part [open $file_name.$scene]
    set lines [read $part]
    close $part
    file delete $file_name.$scene
    puts $report "scene $scene\n$lines"
    foreach line [split $lines "\n"] {
      if {[string match "*(VIOLATED)*" $line]} { incr count }
    }
  }
  set_mode func
  puts $report "violators $count"
  close $report
  return $count
}

# EXTRACTED PARASITICS
proc extract {spef} {
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
}

extract $build_dir/11_repair_before.spef
set setup_before [sta::worst_slack -max]
set hold_before [sta::worst_slack -min]
detach_ties
set violators_before [report_limits $build_dir/repair_limits_before.rpt]
attach_ties
remove_fillers

proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
}

proc snapshot {} {
  set ::masters [dict create]
  set ::places [dict create]
  foreach inst [$::block getInsts] {
    dict set ::masters [$inst getName] [[$inst getMaster] getName]
    dict set ::places [$inst getName] [$inst getLocation]
  }
  set ::pins_before [dict create]
  foreach net [$::block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set ::pins_before [$net getName] [net_pins $net]
  }
}

snapshot
set first_masters $masters

# REPAIR ROUNDS
# The margins allow for sign-off's extraction, which read up to 0.3 ns more slew and 30 fF more load than the
# flow's on the detoured nets of the scheduler. Timing is repaired with the ties in place, because without them
# logic that is constant in both modes would be timed. A round's new buffers and resized drivers get their own
# routes, which can leave a new limit or hold miss (an upsized driver at an SRAM input), so the rounds repeat on
# fresh extraction until none is left. A wider margin in later rounds moved more cells and made new detours.
set rounds 0
set changed_nets [dict create]

set clock_nets 0
set violators_after $violators_before
while {$rounds < 4} {
  incr rounds
  set margin 20
  global_route -start_incremental
  if {[llength $routed_repair_setup]} {
    {*}$routed_repair_setup
  }
  foreach name $macro_nets_to_repair {
    move_under_pin $name
  }
  detach_ties
  set macro_nets [macro_output_nets]
  foreach net $macro_nets {
    $net setDoNotTouch 1
  }
  repair_design -slew_margin $margin -cap_margin $margin
  foreach net $macro_nets {
    $net setDoNotTouch 0
  }
  attach_ties

  if {[sta::worst_slack -max] < 0} {
    repair_timing -setup -setup_margin $setup_margin
  }
  if {[sta::worst_slack -min] < 0} {
    set sram_clock_pins [sram_clock_pins]
    set_clock_uncertainty -hold [expr {0.05 + $sram_hold_margin}] $sram_clock_pins
    repair_timing -hold -hold_margin $routed_hold_margin
    set_clock_uncertainty -hold 0.05 $sram_clock_pins
  }

  # LEGALIZATION
  # Only new and resized cells may move, so every other placed cell is locked around the placer.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # The reset tree, the clock trunk and the spares are dont_touch and must stand as they were
  foreach inst [$block getInsts] {
    if {![$inst isDoNotTouch]} continue
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]
        || [dict get $places $name] ne [$inst getLocation]} {
      error "repair: dont_touch cell $name was changed"
    }
  }

  # REROUTE
  # A net loses its wires if its pins changed, or if one of its cells was added, resized or moved.
  set changed [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]
        && [dict get $places $name] eq [$inst getLocation]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set changed [$net getName] $net
      }
    }
  }
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
      dict set changed $name $net
    }
  }
  dict for {name net} $changed {
    if {[$net getSigType] eq "CLOCK"} { incr clock_nets }
    dict set changed_nets $name 1
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "repair: round $rounds at a margin of $margin%, [dict size $changed] nets rerouted"

  global_route -end_incremental
  detailed_route -output_drc $build_dir/repair_drc.rpt -verbose 1

  # CHECKS AFTER THE ROUND
  extract $build_dir/11_repair_after.spef
  detach_ties
  set violators_after [report_limits $build_dir/repair_limits_after.rpt]
  note_macro_violators $build_dir/repair_limits_after.rpt
  attach_ties
  if {!$violators_after && [sta::worst_slack -max] >= 0 && [sta::worst_slack -min] >= 0} break
  snapshot
}

# FILL
filler_placement $fill_masters
global_connect
check_placement -verbose
drt::check_drc -output_file $build_dir/repair_drc_filled.rpt
set violations [count_violations $build_dir/repair_drc_filled.rpt]

set added 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] getName] in $fill_masters} continue
  if {![dict exists $first_masters $name]} {
    incr added
  } elseif {[dict get $first_masters $name] ne [[$inst getMaster] getName]} {
    incr resized
  }
}
set removed 0
dict for {name master} $first_masters {
  if {[$block findInst $name] eq "NULL"} { incr removed }
}
puts "repair: $added cells added, $resized resized, $removed removed, [dict size $changed_nets] nets rerouted in $rounds rounds"

report_stage 11_repair
set report [open $build_dir/11_repair.rpt a]
puts $report "limit_violators_before $violators_before"
puts $report "limit_violators_after $violators_after"
puts $report [format "setup_wns_before %.3f" $setup_before]
puts $report [format "hold_wns_before %.3f" $hold_before]
puts $report "cells_added $added"
puts $report "cells_resized $resized"
puts $report "cells_removed $removed"
puts $report "nets_rerouted [dict size $changed_nets]"
puts $report "rounds $rounds"
puts $report "clock_nets_rerouted $clock_nets"
puts $report "router_violations $violations"
puts $report "stage_seconds [expr {[clock seconds] - $started}]"
close $report

write_db $build_dir/11_repair.odb

set misses {}
if {$violators_after} { lappend misses "$violators_after limit violators" }
if {$violations} { lappend misses "$violations router violations" }
if {[sta::worst_slack -max] < 0} { lappend misses "setup slack" }
if {[sta::worst_slack -min] < 0} { lappend misses "hold slack" }
if {[llength $misses]} {
  error "repair: [join $misses {, }], see $build_dir/11_repair.rpt and repair_limits_after.rpt"
}
