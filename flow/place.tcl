source [file join [file dirname [info script]] load.tcl]

read_sdc $func_sdc
source $::env(PLATFORM_RC)
set_routing_layers -signal $routing_layers -clock $routing_layers

# A1 HOOK
# The low-watermark term of the text slot stays one cell through every repair, for the metal-only change.
foreach name $keep_cells {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "place: no instance $name"
  }
  $inst setDoNotTouch 1
}

# The routability-driven placer judges congestion against the same reserve as the global router.
foreach {layer share} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $share
}

# MACRO CHANNELS
# A channel is the gap between two macros that face each other across rows, over the span that they share. The
# blockages steer global placement only: spare groups already stand in the channels, so they are taken off
# before legalization.
set channel_blockages {}
set macro_boxes {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend macro_boxes [list [$inst getName] [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
                         [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}
foreach lower $macro_boxes {
  lassign $lower lower_name lx0 ly0 lx1 ly1
  foreach upper $macro_boxes {
    lassign $upper upper_name ux0 uy0 ux1 uy1
    set x0 [expr {max($lx0, $ux0)}]
    set x1 [expr {min($lx1, $ux1)}]
    set gap [expr {$uy0 - $ly1}]
    if {$x1 <= $x0 || $gap <= 0 || $gap > $channel_max_gap} continue
    lappend channel_blockages [create_blockage -region [list $x0 $ly1 $x1 $uy0] -max_density $channel_density]
    puts [format "channel %s / %s: %.2f %.2f %.2f %.2f at %d%%" $lower_name $upper_name $x0 $ly1 $x1 $uy0 \
      $channel_density]
  }
}

# GLOBAL PLACEMENT
# The target density lies above the cells' share of the free area, so each unit clusters near its macros and
# pins instead of spreading over the core.
global_placement -timing_driven -routability_driven -density $place_density
foreach blockage $channel_blockages {
  odb::dbBlockage_destroy $blockage
}

# READ REGISTERS
# In B0 the placer left some SRAM read registers far from their pins, and a load buffer on the read path then cost
# up to 0.8 ns of the 1.2 ns that the read leaves. Each register that alone loads a macro output is moved beside
# its pin, on the macro's pin side, before legalization.
if {[info exists ::env(READ_REGISTERS_AT_PINS)]} {
  set moved 0
  foreach macro [[ord::get_db_block] getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    set macro_box [$macro getBBox]
    foreach iterm [$macro getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net eq "NULL"} continue
      set loads [lmap load [$net getITerms] { if {$load eq $iterm} continue; set load }]
      if {[llength $loads] != 1 || ![[[[lindex $loads 0] getInst] getMaster] isSequential]} continue
      set register [[lindex $loads 0] getInst]
      if {[$register isFixed]} continue
      set pin_box [$iterm getBBox]
      set height [[$register getMaster] getHeight]
      set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2 - [[$register getMaster] getWidth] / 2}]
      if {[$pin_box yMin] - [$macro_box yMin] < [$macro_box yMax] - [$pin_box yMax]} {
        set y [expr {[$macro_box yMin] - 2 * $height}]
      } else {
        set y [expr {[$macro_box yMax] + $height}]
      }
      $register setLocation $x $y
      incr moved
    }
  }
  puts "read registers: $moved moved beside their macro pins"
}

# CLOCK GATES
# In C0 each clock gate goes to the centre of the registers on its gated clock before legalization, so that the
# tree below the gate stays short and the free tree reaches the gate instead of every register.
if {[info exists ::env(GATES_BY_LOADS)]} {
  set moved 0
  set farthest 0
  foreach gate [[ord::get_db_block] getInsts] {
    set output [$gate findITerm GCLK]
    if {$output eq "NULL" || [$output getNet] eq "NULL" || [$gate isFixed]} continue
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach term [[$output getNet] getITerms] {
      if {![$term isInputSignal]} continue
      set box [[$term getInst] getBBox]
      set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
      set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
      incr count
    }
    if {!$count} continue

    # A centre on a macro goes to the nearest edge of its row halo, where the legalizer finds rows.
    set x [ord::dbu_to_microns [expr {int($sum_x / $count)}]]
    set y [ord::dbu_to_microns [expr {int($sum_y / $count)}]]
    foreach macro $macro_boxes {
      lassign $macro name x0 y0 x1 y1
      set x0 [expr {$x0 - $row_halo - 1.0}]
      set y0 [expr {$y0 - $row_halo - 1.0}]
      set x1 [expr {$x1 + $row_halo + 1.0}]
      set y1 [expr {$y1 + $row_halo + 1.0}]
      if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} continue
      set exits [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
                      [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
      lassign [lindex [lsort -real -index 0 $exits] 0] distance x y
    }
    set master [$gate getMaster]
    set x [expr {int([ord::microns_to_dbu $x]) - [$master getWidth] / 2}]
    set y [expr {int([ord::microns_to_dbu $y]) - [$master getHeight] / 2}]
    lassign [$gate getLocation] old_x old_y
    set farthest [expr {max($farthest, abs($x - $old_x) + abs($y - $old_y))}]
    $gate setLocation $x $y
    incr moved

    # A tie cell that holds only this gate's enable goes with it
    set enable [$gate findITerm GATE]
    if {$enable eq "NULL" || [$enable getNet] eq "NULL" || [llength [[$enable getNet] getITerms]] != 2} continue
    foreach term [[$enable getNet] getITerms] {
      if {[$term isOutputSignal] && [string match sg13g2_tie* [[[$term getInst] getMaster] getName]]} {
        [$term getInst] setLocation $x $y
      }
    }
  }
  puts [format "clock gates: %d moved to the centre of their registers, the farthest by %.0f um" $moved \
    [ord::dbu_to_microns $farthest]]
}

# ELECTRICAL REPAIR
# Slew, capacitance and the kit's fanout limit of 8 are repaired before legalization, because the high-fanout
# register outputs otherwise dominate the placed timing.
estimate_parasitics -placement
repair_design

# LEGALIZATION
# Rows, macros and spare groups are legal from here on, so the chains can be stitched by final location.
detailed_placement
check_placement -verbose

write_db $build_dir/7_place.odb
