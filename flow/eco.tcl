set timing_corners {slow fast}
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] report.tcl]

source [file join [file dirname [info script]] modes.tcl]
source $::env(PLATFORM_RC)
set_routing_layers -signal $routing_layers -clock $trunk_layers
foreach {layer share} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $share
}

source $::env(ECO_PLAN)
set block [ord::get_db_block]
set report_lines {}
set cell_count [llength [$block getInsts]]

# Options of the router's own come from the tool layer
set eco_route_options {}
if {[info exists ::env(ECO_ROUTE_OPTIONS)]} {
  set eco_route_options $::env(ECO_ROUTE_OPTIONS)
}

proc note {line} {
  puts "eco: $line"
  lappend ::report_lines $line
}

# INSTANCES BY NAME
# The plan names instances as the netlist writes them, without the database's escapes before brackets.
set instances [dict create]
foreach inst [$block getInsts] {
  dict set instances [string map {\\ {}} [$inst getName]] $inst
}

proc instance {name} {
  if {![dict exists $::instances $name]} {
    error "eco: no instance $name"
  }
  dict get $::instances $name
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {from to} {
  expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}
}

proc mean_point {points} {
  set x 0
  set y 0
  foreach point $points {
    incr x [lindex $point 0]
    incr y [lindex $point 1]
  }
  list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
}

# SPARE POOLS
set spare_kinds {flop sg13g2_sdfrbp_1 inv sg13g2_inv_1 nand2 sg13g2_nand2_1 nor2 sg13g2_nor2_1
                 tiehigh sg13g2_tiehi diode sg13g2_antennanp}
set pools [dict create]
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} continue
  dict lappend pools [[$inst getMaster] getName] $inst
}
set used [dict create]

proc nearest_spare {kind point} {
  set master [dict get $::spare_kinds $kind]
  set best ""
  foreach inst [dict get $::pools $master] {
    if {[dict exists $::used [$inst getName]]} continue
    set reach [distance $point [centre $inst]]
    if {$best eq "" || $reach < $best_reach} {
      set best $inst
      set best_reach $reach
    }
  }
  if {$best eq ""} {
    error "eco: no unused $master left"
  }
  return $best
}

# NET EDITS
# Every net whose pins change is collected, so that only these lose their wires.
set touched [dict create]
set loads_before [dict create]

proc load_count {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr count }
  }
  return $count
}

proc touch {net} {
  if {$net ne "NULL" && ![dict exists $::touched [$net getName]]} {
    dict set ::touched [$net getName] $net
    dict set ::loads_before [$net getName] [load_count $net]
  }
}

proc connect {iterm net} {
  set inst [$iterm getInst]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  touch [$iterm getNet]
  touch $net
  if {[$iterm getNet] ne "NULL"} {
    odb::dbITerm_disconnect $iterm
  }
  odb::dbITerm_connect $iterm $net
  $inst setDoNotTouch $kept
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set name eco_[$inst getName]_$pin
    set net [odb::dbNet_create $::block $name]
    connect $iterm $net
  }
  return $net
}

# The reset net of the nearest register of the unit that still has room for one more load
proc register_reset {prefix point} {
  set best ""
  foreach inst [$::block getInsts] {
    if {![string match $prefix* [$inst getName]]} continue
    set iterm [$inst findITerm RESET_B]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    if {[load_count [$iterm getNet]] + 1 > $::eco_max_fanout} continue
    set reach [distance $point [centre $inst]]
    if {$best eq "" || $reach < $best_reach} {
      set best [$iterm getNet]
      set best_reach $reach
    }
  }
  if {$best eq ""} {
    error "eco: no register under $prefix with a reset"
  }
  return $best
}

# A0 TIMING
# Slack of the starved-rule path and of the status paths on A0's own parasitics, before any edit.
proc setup_slack_through {pin} {
  set paths [find_timing_paths -through $pin -path_delay max]
  if {![llength $paths]} { return none }
  format %.3f [get_property [lindex $paths 0] slack]
}

proc setup_slack_to {pin} {
  set paths [find_timing_paths -to $pin -path_delay max]
  if {![llength $paths]} { return none }
  format %.3f [get_property [lindex $paths 0] slack]
}

proc status_pins {} {
  set pins {}
  foreach gate $::eco_gates {
    lassign $gate change name kind
    if {$kind eq "flop" && [dict exists $::chosen $name]} {
      lappend pins $name [sta::db_to_sta_pin [[dict get $::chosen $name] findITerm D]]
    }
  }
  foreach rewire $::eco_rewires {
    lassign $rewire change target pin
    if {$change eq "b"} {
      lappend pins $target [sta::db_to_sta_pin [[instance $target] findITerm $pin]]
    }
  }
  return $pins
}

read_spef $::env(A0_SPEF)
set keep_pin [get_pins [lindex $keep_cells 0]/X]
set a0_keep_slack [setup_slack_through $keep_pin]

# SOURCES
# Every source is resolved before any edit, because a rewired pin names the net it had in A0.
proc resolve {source point} {
  lassign $source kind first second
  switch -- $kind {
    pin {
      set net [[[instance $first] findITerm $second] getNet]
      if {$net eq "NULL"} { error "eco: $first/$second has no net" }
      return $net
    }
    gate   { return [output_net [dict get $::chosen $first] [dict get $::output_pins [dict get $::kinds $first]]] }
    gate_n { return [output_net [dict get $::chosen $first] Q_N] }
    reset  { return [register_reset $first $point] }
    tiehigh {
      set tie [nearest_spare tiehigh $point]
      dict set ::used [$tie getName] $::current_change
      return [output_net $tie L_HI]
    }
  }
  error "eco: unknown source $source"
}

set output_pins {flop Q inv Y nand2 Y nor2 Y}
set kinds [dict create]
set resolved [dict create]
foreach gate $eco_gates {
  lassign $gate change name kind pins
  dict set kinds $name $kind
  dict for {pin source} $pins {
    if {[lindex $source 0] eq "pin"} {
      dict set resolved $source [resolve $source {0 0}]
    }
  }
}
foreach rewire $eco_rewires {
  lassign $rewire change target pin source
  if {[lindex $source 0] eq "pin"} {
    dict set resolved $source [resolve $source {0 0}]
  }
}

proc source_point {source} {
  lassign $source kind first second
  switch -- $kind {
    pin            { return [centre [instance $first]] }
    gate - gate_n  { if {[dict exists $::chosen $first]} { return [centre [dict get $::chosen $first]] } }
  }
  return ""
}

# SPARE CHOICE
# Flops go nearest the pins that the change joins, and each gate nearest its placed sources and its sink.
set chosen [dict create]
set change_points [dict create]
foreach gate $eco_gates {
  lassign $gate change name kind pins
  dict for {pin source} $pins {
    set point [source_point $source]
    if {$point ne ""} { dict lappend change_points $change $point }
  }
}
foreach rewire $eco_rewires {
  lassign $rewire change target
  dict lappend change_points $change [centre [instance $target]]
}
foreach gate $eco_gates {
  lassign $gate change name kind pins
  if {$kind ne "flop"} continue
  set spare [nearest_spare flop [mean_point [dict get $change_points $change]]]
  dict set chosen $name $spare
  dict set used [$spare getName] $change
}
foreach gate $eco_gates {
  lassign $gate change name kind pins
  if {$kind eq "flop"} continue
  set points {}
  dict for {pin source} $pins {
    set point [source_point $source]
    if {$point ne ""} { lappend points $point }
  }
  foreach rewire $eco_rewires {
    lassign $rewire rewire_change target target_pin source
    if {$source eq [list gate $name]} { lappend points [centre [instance $target]] }
  }
  foreach other $eco_gates {
    lassign $other other_change other_name other_kind other_pins
    if {$other_kind eq "flop" && [lsearch -exact [dict values $other_pins] [list gate $name]] >= 0} {
      lappend points [centre [dict get $chosen $other_name]]
    }
  }
  if {![llength $points]} {
    set points [list [mean_point [dict get $change_points $change]]]
  }
  set spare [nearest_spare $kind [mean_point $points]]
  dict set chosen $name $spare
  dict set used [$spare getName] $change
}

set a0_status_slack [dict create]
foreach {name pin} [status_pins] {
  dict set a0_status_slack $name [setup_slack_to $pin]
}

# EDITS
global_route -start_incremental

foreach gate $eco_gates {
  lassign $gate change name kind pins
  set current_change $change
  set spare [dict get $chosen $name]
  dict for {pin source} $pins {
    if {[dict exists $resolved $source]} {
      set net [dict get $resolved $source]
    } else {
      set net [resolve $source [centre $spare]]
    }
    connect [$spare findITerm $pin] $net
  }
  note "spare $change $name [$spare getName]"
}
foreach rewire $eco_rewires {
  lassign $rewire change target pin source
  set current_change $change
  set inst [instance $target]
  if {[dict exists $resolved $source]} {
    set net [dict get $resolved $source]
  } else {
    set net [resolve $source [centre $inst]]
  }
  connect [$inst findITerm $pin] $net
  note "rewire $change $target/$pin [$net getName]"
}
dict for {name change} $used {
  if {[string match *_tiehi $name]} { note "spare $change tiehigh $name" }
}

# The clock nets must not be among the touched ones, and no net that gained loads may pass the fanout limit
dict for {name net} $touched {
  if {[$net getSigType] eq "CLOCK" || [$net getSigType] in {POWER GROUND}} {
    error "eco: net $name of type [$net getSigType] was touched"
  }
  set loads [load_count $net]
  if {$loads > [dict get $loads_before $name] && $loads > $eco_max_fanout} {
    error "eco: net $name has $loads loads, over the limit of $eco_max_fanout"
  }
}

# REROUTE
proc reroute {nets drc_file} {
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $drc_file {*}$::eco_route_options -verbose 1
  if {[llength [$::block getInsts]] != $::cell_count} {
    error "eco: the router changed the cell count from $::cell_count to [llength [$::block getInsts]]"
  }
}

reroute [dict values $touched] $build_dir/eco_drc.rpt
note "nets_touched [dict size $touched]"

# ANTENNAS
# The router bridges to another layer first. A net still over the rule gets the nearest unused spare diode on
# its first load, and is routed again.
proc antenna_nets {nets} {
  set failing {}
  foreach net $nets {
    if {[check_antennas -net [$net getName]] > 0} { lappend failing $net }
  }
  return $failing
}

set failing [antenna_nets [dict values $touched]]
if {[llength $failing]} {
  global_route -start_incremental
  foreach net $failing {
    set load ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { set load [$iterm getInst]; break }
    }
    set diode [nearest_spare diode [centre $load]]
    dict set used [$diode getName] antenna
    connect [$diode findITerm A] $net
    note "spare antenna [$net getName] [$diode getName]"
  }
  reroute $failing $build_dir/eco_antenna_drc.rpt
  set failing [antenna_nets [dict values $touched]]
}
note "antenna_nets [llength $failing]"

# DRC
drt::check_drc -output_file $build_dir/eco_drc_check.rpt
set violations [count_violations $build_dir/eco_drc_check.rpt]
note "router_violations $violations"

# HAND-OFF VIEWS
write_db $build_dir/12_final.odb
write_def $build_dir/12_final.def
write_verilog -remove_cells $fill_masters $build_dir/12_final.v
write_verilog -include_pwr_gnd -remove_cells $fill_masters $build_dir/12_final_pg.v

# EXTRACTED TIMING
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/12_final.spef
read_spef $build_dir/12_final.spef
report_stage 12_final
lassign [report_clock_figures $build_dir/clock_tree_final.rpt] insertion skew lead
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $build_dir/final_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $build_dir/final_hold.rpt
report_clock_skew > $build_dir/final_skew.rpt

# A1 PATHS
# The starved rule ties the kept cell's output high, so its path may no longer be timed at all.
set a1_keep_slack [setup_slack_through $keep_pin]
set report [open $build_dir/12_final.rpt a]
puts $report "a1_path_slack $a1_keep_slack"
if {$a1_keep_slack eq "none"} {
  puts $report "a1_path_constant [sta::pin_sim_logic_value $keep_pin]"
}
puts $report "a1_path_slack_a0 $a0_keep_slack"
foreach {name pin} [status_pins] {
  puts $report "status_slack [string map {\\ {}} $name] [setup_slack_to $pin] a0 [dict get $a0_status_slack $name]"
}
close $report

set report [open $build_dir/eco.rpt w]
puts $report [join $report_lines "\n"]
close $report

# TARGETS
set misses {}
if {$violations} { lappend misses "$violations router violations" }
if {[llength $failing]} { lappend misses "[llength $failing] antenna nets" }
if {$insertion > $clock_insertion_limit} { lappend misses [format "core clock insertion %.3f ns" $insertion] }
if {$skew > $clock_skew_limit} { lappend misses [format "core clock skew %.3f ns" $skew] }
if {$lead > $sram_clock_lead} { lappend misses [format "SRAM clock lead %.3f ns" $lead] }
if {[sta::worst_slack -max] < 0} { lappend misses "setup slack" }
if {[sta::worst_slack -min] < 0} { lappend misses "hold slack" }
if {[llength $misses]} {
  error "eco: [join $misses {, }] over target, see $build_dir/12_final.rpt and eco.rpt"
}
