source [file join [file dirname [info script]] settings.tcl]
if {[info exists ::env(LAYOUT_HOOKS)]} {
  source $::env(LAYOUT_HOOKS)
}

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
  read_lef $lef
}

# Stages from the clock tree on set timing_corners to {slow fast} before sourcing this file, so that hold is
# repaired at both corners.
if {![info exists timing_corners]} {
  set timing_corners slow
}
if {[llength $timing_corners] > 1} {
  define_corners {*}$timing_corners
  foreach corner $timing_corners {
    foreach lib [set ${corner}_libs] {
      read_liberty -corner $corner $lib
    }
  }
} else {
  foreach lib $slow_libs {
    read_liberty $lib
  }
}
set_thread_count $threads

if {[info exists ::env(FROM_DB)]} {
  read_db $::env(FROM_DB)
}
