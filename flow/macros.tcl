source [file join [file dirname [info script]] load.tcl]

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y1 [ord::dbu_to_microns [$core yMax]]
set core_center_x [expr {($core_x0 + $core_x1) / 2}]
set core_center_y [expr {($core_y0 + $core_y1) / 2}]

# place_macro moves a macro by up to a track to align its pins, so edges and gaps keep a small allowance.
set inset 1.0
set spacing [expr {$macro_halo + $inset}]
set east_x [expr {$core_x1 - $inset}]
set north_y1 [expr {$core_y1 - $inset}]

proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc master_size {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]
}

proc on_grid {value} {
  expr {$::manufacturing_grid * round($value / $::manufacturing_grid)}
}

proc put_macro {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list [on_grid $x] [on_grid $y]] -orientation $orientation
  puts [format "macro %-40s %-32s %8.2f %8.2f %s" [$inst getName] [[$inst getMaster] getName] $x $y $orientation]
}

# PLAN
# A revision with macros of its own (D0) places them by its own plan, which sets banks, coefs and fifos.
if {[info exists ::env(MACRO_PLAN)]} {
  source $::env(MACRO_PLAN)
} else {
  set banks [macros_of $bank_master]
  set coefs [macros_of $coef_master]
  set fifos [macros_of $fifo_master]
  if {[llength $banks] != 5 || [llength $coefs] != 2 || [llength $fifos] != 1} {
    error "macros: expected 5 banks, 2 coefficient buffers and 1 FIFO, found [llength $banks], [llength $coefs], [llength $fifos]"
  }
  lassign [master_size $bank_master] bank_width bank_height
  lassign [master_size $coef_master] coef_width coef_height
  lassign [master_size $fifo_master] fifo_width fifo_height

  # NORTH BANKS
  # Two banks along the north edge, centred, with their pins facing south into the logic.
  set north_x [expr {$core_center_x - $bank_width - $spacing / 2}]
  set north_y [expr {$north_y1 - $bank_height}]
  put_macro [lindex $banks 0] $north_x $north_y R0
  put_macro [lindex $banks 1] [expr {$north_x + $bank_width + $spacing}] $north_y R0

  # SOUTH BANKS
  # Two banks along the south edge, against the east corner so that the southwest corner stays clear for the
  # clock entry, the register port, the resets and scan. Mirrored so that their pins face north.
  set south_x [expr {$east_x - 2 * $bank_width - $spacing}]
  put_macro [lindex $banks 2] $south_x $core_y0 MX
  put_macro [lindex $banks 3] [expr {$south_x + $bank_width + $spacing}] $core_y0 MX

  # COEFFICIENT BUFFERS
  # Centred one above the other across the shared channel, pins facing into it.
  set coef_x [expr {$core_center_x - $coef_width / 2}]
  put_macro [lindex $coefs 0] $coef_x [expr {$core_center_y + $coef_channel / 2}] R0
  put_macro [lindex $coefs 1] $coef_x [expr {$core_center_y - $coef_channel / 2 - $coef_height}] MX

  # OUTPUT FIFO
  # At the east edge above the south banks, beside the stream pins, pins facing north. The channel below it
  # carries the pins of the bank under it, which span the bank's whole width. At 40 um it overflowed in global
  # routing.
  set fifo_y [expr {$core_y0 + $bank_height + $fifo_channel + $inset}]
  put_macro [lindex $fifos 0] [expr {$east_x - $fifo_width}] $fifo_y MX

  # FIFTH BANK
  # In the middle band at the east edge, under the north banks, where the scheduler and governor sit between the
  # banks and the packer. Pins face south.
  set fifth_y [expr {$north_y - $spacing - $bank_height}]
  put_macro [lindex $banks 4] [expr {$east_x - $bank_width}] $fifth_y R0
}

# LEGALITY
set placed {}
foreach inst [concat $banks $coefs $fifos] {
  set box [$inst getBBox]
  set x0 [ord::dbu_to_microns [$box xMin]]
  set y0 [ord::dbu_to_microns [$box yMin]]
  set x1 [ord::dbu_to_microns [$box xMax]]
  set y1 [ord::dbu_to_microns [$box yMax]]
  if {$x0 < $core_x0 - 1e-6 || $y0 < $core_y0 - 1e-6 || $x1 > $core_x1 + 1e-6 || $y1 > $core_y1 + 1e-6} {
    error "macros: [$inst getName] lies outside the core"
  }
  foreach other $placed {
    lassign $other name ox0 oy0 ox1 oy1
    set gap_x [expr {max($ox0 - $x1, $x0 - $ox1)}]
    set gap_y [expr {max($oy0 - $y1, $y0 - $oy1)}]
    if {max($gap_x, $gap_y) < $macro_halo - 1e-6} {
      error "macros: [$inst getName] is closer than $macro_halo um to $name"
    }
  }
  lappend placed [list [$inst getName] $x0 $y0 $x1 $y1]
  $inst setPlacementStatus FIRM
}

# ROWS
# Row pieces in the narrow channels between neighbouring macros are removed. Such a channel holds only one
# TopMetal1 strap, so its rails could not reach both supplies, and it is kept for routing.
cut_rows -halo_width_x $row_halo -halo_width_y $row_halo -row_min_width $row_min_width

write_db $build_dir/2_macros.odb
