set timing_corners {slow fast}
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] report.tcl]

source [file join [file dirname [info script]] modes.tcl]
source $::env(PLATFORM_RC)
read_spef $::env(RESET_SPEF)

# In shift mode test_mode takes the synchronizer out and rst_core_n drives the same tree through the mux.
lassign [reset_root $reset_sync] select root
set scenes {slow fast shift_slow shift_fast}
set figures [report_reset_tree $root $::env(RESET_REPORT) $scenes]

# The tree must still be the one that the reset stage built: every load at one depth and no repair buffer in it.
set misses {}
if {[dict get $figures depth_min] != [dict get $figures depth_max]} {
  lappend misses "loads at depths [dict get $figures depth_min] to [dict get $figures depth_max]"
}
set planned [llength [lsearch -all -glob [lmap inst [[ord::get_db_block] getInsts] { $inst getName }] reset_tree_*]]
if {[dict get $figures buffers] != $planned} {
  lappend misses "[dict get $figures buffers] buffers in the tree, $planned placed by the reset stage"
}
foreach scene $scenes {
  foreach check {recovery removal} {
    if {![dict get $figures timed_${check}_$scene]} {
      lappend misses "no $check check timed in $scene"
    } elseif {[dict get $figures ${check}_$scene] < 0} {
      lappend misses [format "%s slack %.3f ns in %s" $check [dict get $figures ${check}_$scene] $scene]
    }
  }
}
set report [open $::env(RESET_REPORT) a]
foreach miss $misses {
  puts $report "MISS $miss"
}
close $report
if {[llength $misses]} {
  error "reset figures: [join $misses {; }]"
}
