source [file join [file dirname [info script]] load.tcl]
source $::env(PLATFORM_RC)
read_spef $::env(CLOCK_SPEF)
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]

# SINKS
# Late arrivals at the slow corner, with the SDC's derates, as the final stage counts them. Every clock pin of an
# edge-triggered register or macro that the clock reaches is a sink.
proc clock_arrivals {clock} {
  set arrivals {}
  foreach {edge property} {rise arrival_max_rise fall arrival_max_fall} {
    foreach pin [all_registers -${edge}_clock $clock -edge_triggered -clock_pins] {
      if {$clock ni [lmap found [get_property $pin clocks] { get_name $found }]} continue
      set late [get_property $pin $property]
      if {$late eq "" || abs($late) > 1e10} {
        error "clock figures: no arrival at [get_full_name $pin] on $clock"
      }
      dict set arrivals [get_full_name $pin] $late
    }
  }
  return $arrivals
}

# Clock pins of the macros that a tie cell holds, the BIST clocks among them, are no sinks
proc macro_clock_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "is_clock == 1 && direction == input"] {
      set net [[$inst findITerm [get_property $pin lib_pin_name]] getNet]
      set tied 0
      if {$net ne "NULL"} {
        foreach term [$net getITerms] {
          if {[$term isOutputSignal] && [string match sg13g2_tie* [[[$term getInst] getMaster] getName]]} {
            set tied 1
          }
        }
      }
      if {!$tied} { lappend pins $pin }
    }
  }
  return $pins
}

# FIGURES
set limits [dict create insertion $clock_insertion_limit skew $clock_skew_limit]
set report [open $::env(CLOCK_REPORT) w]
puts $report [format "%-9s %6s %5s %9s %9s %9s  %s" clock sinks srams latest_ns earliest_ns skew_ns result]
set misses {}
set macro_pins [lmap pin [macro_clock_pins] { get_full_name $pin }]
set reached {}
foreach clock {clk_core clk_net clk_reg} {
  if {![llength [get_clocks -quiet $clock]]} {
    lappend misses "$clock is not defined"
    continue
  }
  set arrivals [clock_arrivals $clock]
  if {![dict size $arrivals]} {
    lappend misses "$clock reaches no sink"
    continue
  }
  set srams {}
  foreach pin $macro_pins {
    if {[dict exists $arrivals $pin]} { lappend srams $pin }
  }
  lappend reached {*}$srams
  set order [lsort -real -stride 2 -index 1 $arrivals]
  lassign [lrange $order 0 1] earliest_pin earliest
  lassign [lrange $order end-1 end] latest_pin latest
  set skew [expr {$latest - $earliest}]
  set result pass
  if {$latest > [dict get $limits insertion]} {
    lappend misses [format "%s insertion %.3f ns over %.1f at %s" $clock $latest [dict get $limits insertion] \
                      $latest_pin]
    set result MISS
  }
  if {$skew > [dict get $limits skew]} {
    lappend misses [format "%s skew %.3f ns over %.1f, %s to %s" $clock $skew [dict get $limits skew] \
                      $earliest_pin $latest_pin]
    set result MISS
  }
  puts $report [format "%-9s %6d %5d %9.3f %9.3f %9.3f  %s" $clock [dict size $arrivals] [llength $srams] \
                  $latest $earliest $skew $result]
  puts $report "  latest   $latest_pin"
  puts $report "  earliest $earliest_pin"
  foreach pin $srams {
    puts $report [format "  sram     %s %.3f" $pin [dict get $arrivals $pin]]
  }
}

# An SRAM clock pin that no clock reaches would drop out of every figure above
foreach pin $macro_pins {
  if {$pin ni $reached} {
    lappend misses "SRAM clock pin $pin is a sink of no clock"
  }
}
puts $report [format "limits insertion %.1f ns, skew %.1f ns" [dict get $limits insertion] [dict get $limits skew]]
foreach miss $misses {
  puts $report "MISS $miss"
}
close $report

if {[llength $misses]} {
  error "clock figures: [join $misses {; }]"
}
