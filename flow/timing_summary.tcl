source [file join [file dirname [info script]] settings.tcl]
if {[info exists ::env(LAYOUT_HOOKS)]} {
  source $::env(LAYOUT_HOOKS)
}
set corner $::env(SUMMARY_CORNER)
if {$corner ni {slow fast}} {
  error "timing summary: unknown corner $corner"
}

# One corner a session, with the final SPEF and the functional constraints
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
  read_lef $lef
}
foreach lib [set ${corner}_libs] {
  read_liberty $lib
}
set_thread_count $threads
read_db $::env(FROM_DB)
read_spef $::env(SUMMARY_SPEF)
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]

# PATH GROUPS
# Register-to-register paths keep the clock groups. Each interface gets a group for its inputs and one for its
# outputs, named after its ports.
set groups {clk_core clk_net clk_reg asynchronous}
foreach interface {m_axi budget stream reg} {
  set inputs [get_ports -quiet ${interface}_* -filter "direction == input"]
  set outputs [get_ports -quiet ${interface}_* -filter "direction == output"]
  if {[llength $inputs]} {
    group_path -name ${interface}_in -from $inputs
    lappend groups ${interface}_in
  }
  if {[llength $outputs]} {
    group_path -name ${interface}_out -to $outputs
    lappend groups ${interface}_out
  }
}

set report [open $::env(SUMMARY_REPORT) w]
set details $::env(SUMMARY_REPORT).paths
set side [expr {$corner eq "slow" ? "max" : "min"}]
set check [expr {$corner eq "slow" ? "setup" : "hold"}]
puts $report "corner $corner, worst $check path of each path group"
puts $report [format "%-14s %8s  %-60s %s" group slack_ns startpoint endpoint]

set missing {}
foreach group $groups {
  set ends [sta::find_timing_paths -path_delay $side -group_path_count 1 -path_group $group]
  if {![llength $ends]} {
    lappend missing $group
    continue
  }
  set end [lindex $ends 0]
  set start_pin [get_full_name [get_property $end startpoint]]
  set end_pin [get_full_name [get_property $end endpoint]]
  puts $report [format "%-14s %8.3f  %-60s %s" $group [get_property $end slack] $start_pin $end_pin]
}
close $report
report_checks -path_delay $side -group_path_count 1 -fields {slew cap fanout} -digits 3 > $details

# CLOCK INSERTION
# Late arrivals at the register and macro clock pins that each clock port reaches, as the clock figures count them
set insertion [open $::env(SUMMARY_REPORT) a]
puts $insertion "\ncorner $corner, clock insertion at the sinks (late arrival)"
puts $insertion [format "%-9s %6s %11s %9s" clock sinks earliest_ns latest_ns]
foreach clock {clk_core clk_net clk_reg} {
  set arrivals {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    if {$clock ni [lmap found [get_property $pin clocks] { get_name $found }]} continue
    set value [get_property $pin arrival_max_rise]
    if {$value ne "" && abs($value) < 1e10} {
      lappend arrivals $value
    }
  }
  if {![llength $arrivals]} {
    lappend missing "insertion of $clock"
    continue
  }
  set arrivals [lsort -real $arrivals]
  puts $insertion [format "%-9s %6d %11.3f %9.3f" $clock [llength $arrivals] [lindex $arrivals 0] [lindex $arrivals end]]
}
close $insertion

if {[llength $missing]} {
  error "timing summary: no path or arrival for [join $missing {, }]"
}
