set timing_corners {slow fast}
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] report.tcl]

source [file join [file dirname [info script]] modes.tcl]
source $::env(PLATFORM_RC)
set_routing_layers -signal $routing_layers -clock $trunk_layers

# DETAILED ROUTE
detailed_route -output_drc $build_dir/droute_drc.rpt -verbose 1

# FILL
# Plain fill only: the kit's decap cells break rule M1.b.
filler_placement $fill_masters
global_connect
check_placement -verbose

# The router's checker runs again over the filled rows and the fixed supply wires, and its count is the stage's
# DRC figure. The database is written either way, so markers can be looked at.
drt::check_drc -output_file $build_dir/droute_drc_filled.rpt
set violations [count_violations $build_dir/droute_drc_filled.rpt]

estimate_parasitics -global_routing
report_stage 11_droute
set report [open $build_dir/11_droute.rpt a]
puts $report "router_violations $violations"
close $report

write_db $build_dir/11_droute.odb
if {$violations} {
  error "droute: $violations violations, see $build_dir/droute_drc_filled.rpt"
}
