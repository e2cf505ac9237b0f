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
