source [file join [file dirname [info script]] load.tcl]

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set die [$block getDieArea]
set die_x1 [ord::dbu_to_microns [$die xMax]]

# B0 keeps every pin where A0's final layout has it. A revision with an outline of its own (D0) places them by
# its own plan.
if {[info exists ::env(FROZEN_OUTLINE)]} {
  source [file join [file dirname [info script]] pins_a0.tcl]
} elseif {[info exists ::env(PIN_PLAN)]} {
  source $::env(PIN_PLAN)
} else {
  proc ports_like {patterns} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      foreach pattern $patterns {
        if {[string match $pattern [$bterm getName]]} {
          lappend names [$bterm getName]
          break
        }
      }
    }
    return $names
  }

  proc macro_box {master_name} {
    set boxes {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {[[$inst getMaster] getName] eq $master_name} {
        set box [$inst getBBox]
        lappend boxes [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
                            [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
      }
    }
    return $boxes
  }

  # CLOCK ENTRY
  # clk_core enters at the west end of the south edge, at the southwest corner next to the DRAM controller.
  place_pin -pin_name clk_core -layer $pin_layer_vertical -location [list [expr {$core_x0 + $clock_corner_offset}] 0] \
    -force_to_die_boundary

  # WEST EDGE
  set_io_pin_constraint -region left:* -pin_names [ports_like {m_axi_*}]

  # EAST EDGE
  # Budget and stream pins face the output FIFO.
  lassign [lindex [macro_box $fifo_master] 0] fifo_x0 fifo_y0 fifo_x1 fifo_y1
  set east_low [expr {$fifo_y0 - $macro_halo}]
  set east_high [expr {$fifo_y1 + 3 * $macro_halo}]
  set_io_pin_constraint -region right:$east_low-$east_high -pin_names [ports_like {budget_* stream_* clk_net}]

  # SOUTH EDGE
  # Register port, resets, scan and clk_reg go west of the south banks.
  set south_high 1e9
  foreach box [macro_box $bank_master] {
    lassign $box x0 y0 x1 y1
    if {$y0 <= $core_y0 + 1.0} {
      set south_high [expr {min($south_high, $x0 - $macro_halo)}]
    }
  }
  set_io_pin_constraint -region bottom:$core_x0-$south_high \
    -pin_names [ports_like {reg_* rst_*_n scan_* test_mode clk_reg}]

  place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 0.96
}

write_db $build_dir/3_pins.odb
