source [file join [file dirname [info script]] load.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "scan: no net scan_en"
}

# SWAP
# The scan flop has two pins more, so each flop is rebuilt under its own name with the same connections, and
# its scan enable goes to scan_en. The scan data pins stay open until the chains are stitched after global
# placement.
array set swap $scan_swap
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![info exists swap($name)]} continue
  set scan_master [$db findMaster $swap($name)]
  set inst_name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  $inst rename "${inst_name}.unswapped"
  set scan_inst [odb::dbInst_create $block $scan_master $inst_name]
  odb::dbInst_destroy $inst
  foreach {pin net} $connections {
    odb::dbITerm_connect [$scan_inst findITerm $pin] $net
  }
  odb::dbITerm_connect [$scan_inst findITerm SCE] $scan_enable
  incr swapped
}
puts "scan: $swapped flops swapped"

set left 0
foreach inst [$block getInsts] {
  if {[info exists swap([[$inst getMaster] getName])]} {
    incr left
  }
}
if {$left} {
  error "scan: $left flops were not swapped"
}

write_db $build_dir/4_scan.odb
