# Stage figures, a name and a value on each line
proc report_stage {stage} {
  global build_dir
  set report [open $build_dir/$stage.rpt w]
  puts $report [format "setup_wns %.3f" [sta::worst_slack -max]]
  puts $report [format "setup_tns %.3f" [sta::total_negative_slack -max]]
  puts $report [format "hold_wns %.3f" [sta::worst_slack -min]]
  puts $report [format "hold_tns %.3f" [sta::total_negative_slack -min]]
  foreach corner [sta::corners] {
    set name [$corner name]
    puts $report [format "hold_wns_%s %.3f" $name [sta::worst_slack -min -corner $name]]
  }
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} continue
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  puts $report [format "cell_area_um2 %.0f" $area]
  close $report
}

# Insertion and skew over every core-clock sink, SRAM clock pins included, and the lead of each SRAM clock pin
# over the registers that feed and read its macro. Late arrivals at the first corner, which is the slow one.
proc core_clock_arrivals {} {
  set arrivals {}
  foreach pin [all_registers -rise_clock clk_core -edge_triggered -clock_pins] {
    if {"clk_core" ni [lmap clock [get_property $pin clocks] { get_name $clock }]} continue
    set late [get_property $pin arrival_max_rise]
    if {$late eq "" || $late > 1e10} {
      error "clock: no arrival at [get_full_name $pin]"
    }
    dict set arrivals [get_full_name $pin] $late
  }
  return $arrivals
}

proc sram_clock_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend pins {*}[get_pins -of_objects [get_cells [$inst getName]] -filter "is_clock == 1 && direction == input"]
    }
  }
  return $pins
}

# A port whose net lost its own buffer to a repair, an input with more than one load or an output driven by
# logic, gets a new one. Clocks and the ports held constant in both modes are left out.
proc buffer_bare_ports {buffer_cell} {
  global unbuffered_ports
  set added 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getName] in $unbuffered_ports || [$bterm getSigType] in {POWER GROUND}} continue
    set terms [$net getITerms]
    if {![llength $terms]} continue
    set bare [expr {[llength $terms] != 1}]
    if {!$bare && [$bterm getIoType] eq "OUTPUT"} {
      set driver [[[lindex $terms 0] getInst] getMaster]
      set bare [expr {![string match sg13g2_buf_* [$driver getName]]}]
    }
    if {!$bare} continue
    puts "ports: [$bterm getName] has [llength $terms] pins on its net"
    insert_buffer -buffer_cell $buffer_cell -net [$net getName] -buffer_name port_buffer -net_name port_net
    incr added
  }
  puts "ports: $added given a buffer again"
}

# Entries of a report of the router or its checker, one "violation type:" line each.
proc count_violations {file_name} {
  set count 0
  set report [open $file_name]
  foreach line [split [read $report] "\n"] {
    if {[string match "violation type:*" [string trim $line]]} { incr count }
  }
  close $report
  return $count
}

# Clock pin of the register that owns a data pin, or nothing for a port or a tied pin.
proc register_clock {pin} {
  if {[catch {get_cells -of_objects $pin} cell] || ![llength $cell]} { return "" }
  get_pins -of_objects $cell -filter "is_register_clock == 1"
}

# {clock_pin lead} for each SRAM clock pin on clk_core.
proc sram_clock_leads {arrivals} {
  set leads {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set macro [get_cells [$inst getName]]
    set inputs [get_pins -of_objects $macro -filter "direction == input && is_clock == 0"]
    set outputs [get_pins -of_objects $macro -filter "direction == output"]
    set neighbours [concat [get_fanin -to $inputs -startpoints_only -flat] \
                           [get_fanout -from $outputs -endpoints_only -flat]]
    foreach pin [get_pins -of_objects $macro -filter "is_clock == 1 && direction == input"] {
      set name [get_full_name $pin]
      if {![dict exists $arrivals $name]} continue
      set latencies {}
      foreach neighbour $neighbours {
        set clock [register_clock $neighbour]
        if {[llength $clock] == 1 && [dict exists $arrivals [get_full_name $clock]]} {
          lappend latencies [dict get $arrivals [get_full_name $clock]]
        }
      }
      if {![llength $latencies]} {
        error "clock: no registers found around $name"
      }
      set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
      dict set leads $name [expr {$mean - [dict get $arrivals $name]}]
    }
  }
  return $leads
}

# Writes the figures to a file and returns {insertion skew largest_lead}.
proc report_clock_figures {file_name} {
  set arrivals [core_clock_arrivals]
  set times [lsort -real [dict values $arrivals]]
  set insertion [lindex $times end]
  set skew [expr {$insertion - [lindex $times 0]}]
  set report [open $file_name w]
  puts $report [format "core_sinks %d" [dict size $arrivals]]
  puts $report [format "core_insertion_ns %.3f" $insertion]
  puts $report [format "core_earliest_ns %.3f" [lindex $times 0]]
  puts $report [format "core_skew_ns %.3f" $skew]
  set largest -1e30
  dict for {pin lead} [sram_clock_leads $arrivals] {
    puts $report [format "sram_lead_ns %s %.3f" $pin $lead]
    set largest [expr {max($largest, $lead)}]
  }
  close $report
  list $insertion $skew $largest
}

# The synchronized reset of a reset synchronizer: the net behind the test-mode mux that its second stage feeds.
# Returns {mux net}.
proc reset_root {sync_name} {
  set block [ord::get_db_block]
  set stages [lsearch -all -inline -glob [lmap inst [$block getInsts] { $inst getName }] "${sync_name}.stage2*"]
  if {[llength $stages] != 1} {
    error "reset tree: [llength $stages] second stages of $sync_name"
  }
  set selects {}
  foreach term [[[[$block findInst [lindex $stages 0]] findITerm Q] getNet] getITerms] {
    set inst [$term getInst]
    if {[$term isInputSignal] && [string match *mux* [[$inst getMaster] getName]]} {
      lappend selects $inst
    }
  }
  if {[llength $selects] != 1} {
    error "reset tree: $sync_name feeds [llength $selects] multiplexers, one expected"
  }
  set select [lindex $selects 0]
  foreach term [$select getITerms] {
    if {[$term isOutputSignal]} { return [list $select [$term getNet]] }
  }
  error "reset tree: [$select getName] drives no net"
}

# Buffers below a net and the loads behind them, as {buffers {load depth ...}}, where depth counts the buffers
# between the net and the load.
proc reset_tree_loads {root} {
  set buffers 0
  set loads {}
  set front [list $root 0]
  while {[llength $front]} {
    set next {}
    foreach {net depth} $front {
      foreach term [$net getITerms] {
        if {![$term isInputSignal]} continue
        set inst [$term getInst]
        if {[regexp {^sg13g2_(buf|dlygate\w+)_} [[$inst getMaster] getName]]} {
          incr buffers
          lappend next [[$inst findITerm X] getNet] [expr {$depth + 1}]
        } else {
          lappend loads $term $depth
        }
      }
    }
    set front $next
  }
  list $buffers $loads
}

# {shallowest deepest} load of a net, in buffers
proc reset_tree_depths {root} {
  set depths [lsort -integer [dict values [lindex [reset_tree_loads $root] 1]]]
  list [lindex $depths 0] [lindex $depths end]
}

# Depth, loads and timing of a reset net: the latest arrival at its loads and the worst recovery and removal
# slack in each scene given. Returns the figures as a dict, with the slack under CHECK_SCENE and the number of
# timed loads under timed_CHECK_SCENE.
proc report_reset_tree {root file_name scenes} {
  lassign [reset_tree_loads $root] buffers loads
  set depths [lsort -integer [dict values $loads]]
  set figures [dict create loads [dict size $loads] buffers $buffers depth_min [lindex $depths 0] \
                 depth_max [lindex $depths end]]
  set report [open $file_name w]
  puts $report "root_net [$root getName]"
  dict for {name value} $figures {
    puts $report "$name $value"
  }

  # Load pins by the nets that hold them, since the tree's nets have plain names
  set pins {}
  foreach net [lsort -unique [lmap term [dict keys $loads] { [$term getNet] getName }]] {
    foreach pin [get_pins -of_objects [get_nets $net] -filter "direction == input"] {
      if {![regexp {^sg13g2_(buf|dlygate\w+)_} [get_property [get_cells -of_objects $pin] ref_name]]} { lappend pins $pin }
    }
  }
  if {[llength $pins] != [dict size $loads]} {
    close $report
    error "reset tree: [llength $pins] load pins found by the timer, [dict size $loads] in the database"
  }
  foreach scene $scenes {
    foreach {check delay} {recovery max removal min} {
      set worst 1e30
      set latest -1e30
      set endpoint ""
      set timed 0
      foreach path [find_timing_paths -to $pins -path_delay $delay -scenes $scene -group_path_count 100000 \
                      -endpoint_path_count 1] {
        incr timed
        set slack [get_property $path slack]
        set latest [expr {max($latest, [get_property $path arrival])}]
        if {$slack < $worst} {
          set worst $slack
          set endpoint [get_full_name [get_property $path endpoint]]
        }
      }
      puts $report [format "%s_%s timed %d slack_ns %.3f arrival_ns %.3f at %s" $check $scene $timed $worst $latest \
                      $endpoint]
      dict set figures ${check}_$scene $worst
      dict set figures timed_${check}_$scene $timed
    }
  }
  close $report
  return $figures
}
