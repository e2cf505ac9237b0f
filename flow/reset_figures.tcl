set timing_corners {slow fast}
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] report.tcl]

source [file join [file dirname [info script]] modes.tcl]
source $::env(PLATFORM_RC)
read_spef $::env(RESET_SPEF)

# In shift mode test_mode takes the synchronizer out and rst_core_n drives the same tree through the mux.
# The synchronizer's output also feeds the next flop of its scan chain, and the routed repair may put slew
# buffers on that net ahead of the mux (B0, run r36). The mux is then looked for behind them, and they are
# counted, since they lie outside the tree that the reset stage built.
proc reset_root_behind_buffers {sync_name} {
  if {![catch {reset_root $sync_name} found]} {
    return [concat $found 0]
  }
  set block [ord::get_db_block]
  set stages [lsearch -all -inline -glob [lmap inst [$block getInsts] { $inst getName }] "${sync_name}.stage2*"]
  if {[llength $stages] != 1} {
    error "reset tree: [llength $stages] second stages of $sync_name"
  }
  set front [list [[[$block findInst [lindex $stages 0]] findITerm Q] getNet]]
  set buffers 0
  set selects {}
  while {[llength $front]} {
    set next {}
    foreach net $front {
      foreach term [$net getITerms] {
        if {![$term isInputSignal]} continue
        set inst [$term getInst]
        set master [[$inst getMaster] getName]
        if {[string match *mux* $master]} {
          lappend selects $inst
        } elseif {[string match sg13g2_buf_* $master]} {
          incr buffers
          foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend next [$out getNet] }
          }
        }
      }
    }
    set front $next
  }
  if {[llength $selects] != 1} {
    error "reset tree: $sync_name feeds [llength $selects] multiplexers through $buffers buffers, one expected"
  }
  set select [lindex $selects 0]
  foreach term [$select getITerms] {
    if {[$term isOutputSignal]} { return [list $select [$term getNet] $buffers] }
  }
  error "reset tree: [$select getName] drives no net"
}
lassign [reset_root_behind_buffers $reset_sync] select root buffers_ahead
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
puts $report "buffers_ahead_of_mux $buffers_ahead"
foreach miss $misses {
  puts $report "MISS $miss"
}
close $report
if {[llength $misses]} {
  error "reset figures: [join $misses {; }]"
}
