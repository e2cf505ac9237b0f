source [file join [file dirname [info script]] load.tcl]

# CONSTRAINTS AS READ
# A name in the SDC that matches nothing is only a warning to the timer, so the queries are made to stop the
# stage instead.
foreach query {get_ports get_pins get_cells get_nets get_clocks} {
  rename $query ${query}_unchecked
  proc $query {args} [format {
    set found [%s_unchecked {*}$args]
    if {![llength $found] && "-quiet" ni $args} {
      error "timing: %s $args matches nothing"
    }
    return $found
  } $query $query]
}
set mode $::env(TIMING_MODE)
read_sdc [dict get $mode_sdc $mode]
source $::env(PLATFORM_RC)
set_routing_layers -signal $routing_layers -clock $routing_layers
estimate_parasitics -placement

set report [open $build_dir/timing_$mode.rpt w]
set failures 0

# SUPPLIES
set open_supplies 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_supplies
    }
  }
}
puts $report "open_supply_pins $open_supplies"
if {$open_supplies} { incr failures }
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    puts $report "power_grid $net broken: $message"
    incr failures
  }
}

# CONSTRAINTS
with_output_to_variable setup_issues { check_setup -verbose }
set issue_lines [llength [lsearch -all -regexp [split $setup_issues "\n"] {\S}]]
puts $report "check_setup_lines $issue_lines"
if {$issue_lines} {
  puts $report $setup_issues
  incr failures
}

# SLACK BY CLOCK
# Ideal clocks before the tree, slow corner, the SDC's derates and uncertainty.
foreach clock {clk_core clk_net clk_reg} {
  foreach {check delay} {setup max hold min} {
    set worst 1e30
    set total 0.0
    foreach path [find_timing_paths -path_group $clock -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1] {
      set slack [get_property $path slack]
      set worst [expr {min($worst, $slack)}]
      if {$slack < 0} { set total [expr {$total + $slack}] }
    }
    puts $report [format "%s %s wns %.3f tns %.3f" $check $clock $worst $total]
  }
}
report_checks -path_delay max -group_path_count 1 -format full_clock_expanded > $build_dir/timing_paths_$mode.rpt

# A1 ELIGIBILITY PATH
# The metal-only change detours the text slot's low-watermark term through spare cells, so A0 keeps
# at least 0.4 ns of setup slack through the kept cell. RTL read with the A1 define ties the cell's output
# high, and no path is timed through it.
if {$mode eq "func"} {
  set a1_paths [find_timing_paths -through [get_pins {u_governor.u_text_low_term/X}] -path_delay max]
  if {[llength $a1_paths]} {
    set a1_slack [get_property [lindex $a1_paths 0] slack]
    puts $report [format "a1_path slack %.3f" $a1_slack]
    if {$a1_slack < 0.4} { incr failures }
  } else {
    set a1_value [sta::pin_sim_logic_value [get_pins {u_governor.u_text_low_term/X}]]
    puts $report "a1_path constant $a1_value"
    if {$a1_value ni {0 1}} { incr failures }
  }
  report_checks -through [get_pins {u_governor.u_text_low_term/X}] -path_delay max -format full_clock_expanded \
    > $build_dir/timing_a1_path.rpt
}
close $report

if {$mode eq "func"} {
  write_def $build_dir/8_stitch.def
  write_verilog $build_dir/8_stitch.v
}
if {$failures} {
  error "timing: $failures checks failed in $mode mode, see $build_dir/timing_$mode.rpt"
}
