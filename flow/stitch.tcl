source [file join [file dirname [info script]] load.tcl]

set block [ord::get_db_block]

proc um {dbu} { ord::dbu_to_microns $dbu }

# Clock port behind a clock pin, through buffers, inverters and clock gates.
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} { set driver $term }
    }
    if {$driver eq ""} break
    set inst [$driver getInst]
    set next ""
    foreach pin {CLK A} {
      set input [$inst findITerm $pin]
      if {$input ne "NULL"} { set next $input; break }
    }
    if {$next eq ""} break
    set net [$next getNet]
  }
  return ""
}

proc ensure_net {term name} {
  set net [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $term connect $net
  }
  return $net
}

# Removes the tied driver left on a scan output by synthesis, and its tie cell once nothing else reads it.
proc drop_driver {net} {
  foreach term [$net getITerms] {
    if {![$term isOutputSignal]} continue
    set inst [$term getInst]
    set inputs {}
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend inputs [$input getNet] }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      if {[llength [$input getITerms]] == 1 && [llength [$input getBTerms]] == 0} {
        drop_driver $input
      }
    }
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

# FLOPS BY DOMAIN
set flops {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} continue
  set port [clock_port [$inst findITerm CLK]]
  if {![dict exists $scan_chains $port]} {
    error "scan: [$inst getName] is clocked from '$port', which has no chains"
  }
  lassign [$inst getLocation] x y
  dict lappend flops $port [list $inst [um $x] [um $y]]
}

# CHAINS
# Flops are ordered in a serpentine over horizontal bands and cut into chains of nearly equal length, so each
# chain covers one compact strip of its domain.
set core [$block getCoreArea]
set core_height [um [expr {[$core yMax] - [$core yMin]}]]
set report [open $build_dir/scan_chains.rpt w]
set chain 0
dict for {port count} $scan_chains {
  set members [dict get $flops $port]
  set band [expr {$core_height / (4 * $count)}]
  set ordered [lsort -command [list apply {{band a b} {
    set band_a [expr {int([lindex $a 2] / $band)}]
    set band_b [expr {int([lindex $b 2] / $band)}]
    if {$band_a != $band_b} { return [expr {$band_a - $band_b}] }
    set order [expr {[lindex $a 1] < [lindex $b 1] ? -1 : [lindex $a 1] > [lindex $b 1] ? 1 : 0}]
    expr {$band_a % 2 ? -$order : $order}
  }} $band] $members]
  set total [llength $ordered]
  for {set part 0} {$part < $count} {incr part} {
    set first [expr {$part * $total / $count}]
    set last [expr {($part + 1) * $total / $count - 1}]
    set cells [lmap item [lrange $ordered $first $last] { lindex $item 0 }]

    # A chain must not end on the first stage of a synchronizer, whose value is not settled at capture.
    set end [expr {[llength $cells] - 1}]
    for {set index $end} {$index >= 0} {incr index -1} {
      if {![string match $sync_first_stage [[lindex $cells $index] getName]]} break
    }
    if {$index < 0} {
      error "scan: chain $chain holds only synchronizer first stages"
    }
    if {$index != $end} {
      set swap [lindex $cells $index]
      lset cells $index [lindex $cells $end]
      lset cells $end $swap
    }

    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set previous [ensure_net $scan_in "scan_in\[$chain\]"]
    foreach cell $cells {
      set data [$cell findITerm SCD]
      if {[$data getNet] ne "NULL"} {
        error "scan: [$cell getName] is already on a chain"
      }
      odb::dbITerm_connect $data $previous
      set previous [ensure_net [$cell findITerm Q] "[$cell getName]_scan_q"]
    }
    set old [$scan_out getNet]
    if {$old ne "NULL"} {
      $scan_out disconnect
      drop_driver $old
    }
    $scan_out connect $previous

    puts $report [format "chain %d %s %d %s %s" $chain $port [llength $cells] \
      [[lindex $cells 0] getName] [[lindex $cells end] getName]]
    incr chain
  }
}
close $report
puts "scan: $chain chains stitched"

write_db $build_dir/8_stitch.odb
