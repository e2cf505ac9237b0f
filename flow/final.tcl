set timing_corners {slow fast}
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] report.tcl]

source [file join [file dirname [info script]] modes.tcl]
source $::env(PLATFORM_RC)

# HAND-OFF VIEWS
# Written before extraction, which drops the router's patches from the database.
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

# The metal-only change detours the text slot's low-watermark term through spare cells, so A0 keeps 0.4 ns of
# setup slack through the kept cell. RTL read with the A1 define ties the cell's output high, and no path is
# timed through it.
set a1_pin [get_pins [lindex $keep_cells 0]/X]
set a1_paths [find_timing_paths -through $a1_pin -path_delay max]
set report [open $build_dir/12_final.rpt a]
if {[llength $a1_paths]} {
  set a1_slack [get_property [lindex $a1_paths 0] slack]
  puts $report [format "a1_path_slack %.3f" $a1_slack]
} else {
  set a1_slack none
  set a1_value [sta::pin_sim_logic_value $a1_pin]
  puts $report "a1_path_constant $a1_value"
  if {$a1_value ni {0 1}} {
    close $report
    error "final: no timed path through [get_full_name $a1_pin], which is not constant"
  }
}
close $report

# TARGETS
# The clock targets of the specification and the slack, on the extracted layout. Every view is written first,
# so a miss leaves them for inspection.
set misses {}
if {$insertion > $clock_insertion_limit} { lappend misses [format "core clock insertion %.3f ns" $insertion] }
if {$skew > $clock_skew_limit} { lappend misses [format "core clock skew %.3f ns" $skew] }
if {$lead > $sram_clock_lead} { lappend misses [format "SRAM clock lead %.3f ns" $lead] }
if {[sta::worst_slack -max] < 0} { lappend misses "setup slack" }
if {[sta::worst_slack -min] < 0} { lappend misses "hold slack" }
if {$a1_slack ne "none" && $a1_slack < 0.4} { lappend misses [format "A1 path slack %.3f ns" $a1_slack] }
if {[llength $misses]} {
  error "final: [join $misses {, }] over target, see $build_dir/12_final.rpt and clock_tree_final.rpt"
}
