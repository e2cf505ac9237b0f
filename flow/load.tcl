source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty $lib
}
set_thread_count $threads

if {[info exists ::env(FROM_DB)]} {
  read_db $::env(FROM_DB)
}
