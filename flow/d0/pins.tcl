set die_y1 [ord::dbu_to_microns [$die yMax]]

# A0'S DIE
set a0_die_width [expr {[lindex $frozen_core 0] + 2 * $site_width * ceil($core_margin / $site_width)}]
set a0_die_height [expr {[lindex $frozen_core 1] + 2 * $row_height * ceil($core_margin / $row_height)}]

proc on_track {value pitch} {
  expr {$pitch * round($value / $pitch)}
}

# A0'S PINS
# Each pin keeps A0's edge, layer and size, and its place in A0's order along that edge.
set a0_pins {}
set list_file [open [file join [file dirname [info script]] .. pins_a0.tcl]]
foreach line [split [read $list_file] "\n"] {
  if {![regexp {^place_pin -pin_name \{(\S+)\} -layer (\S+) -location \{(\S+) (\S+)\} -pin_size \{(\S+) (\S+)\}} \
        $line -> name layer x y width height]} continue
  if {$x < 1.0} {
    set edge west
  } elseif {$x > $a0_die_width - 1.0} {
    set edge east
  } elseif {$y < 1.0} {
    set edge south
  } else {
    error "pins: A0 pin $name is on no edge that this plan keeps"
  }
  lappend a0_pins [list $name $layer $x $y $width $height $edge]
}
close $list_file

# EAST EDGE
# The budget and stream group moves with the output FIFO, so that its lowest pin is level with the FIFO's lower
# edge as in A0.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $fifo_master} {
    set fifo_y0 [ord::dbu_to_microns [[$inst getBBox] yMin]]
  }
}
set east_low 1e9
foreach pin $a0_pins {
  if {[lindex $pin 6] eq "east"} { set east_low [expr {min($east_low, [lindex $pin 3])}] }
}
set east_shift [on_track [expr {$fifo_y0 - $east_low}] 0.42]

# PLACEMENT
# West pins spread over the taller edge in proportion, on the Metal3 tracks. South pins keep A0's places, which
# lie west of the south banks, with clk_core at the southwest corner.
set west_scale [expr {$die_y1 / $a0_die_height}]
foreach pin $a0_pins {
  lassign $pin name layer x y width height edge
  switch -- $edge {
    west  { set y [on_track [expr {$y * $west_scale}] 0.42] }
    east  {
      set x [expr {$die_x1 - $width / 2}]
      set y [expr {$y + $east_shift}]
    }
    south {}
  }
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
}
puts [format "pins: %d placed in A0's order, west edge scaled by %.4f, east group moved by %.2f um" \
  [llength $a0_pins] $west_scale $east_shift]
