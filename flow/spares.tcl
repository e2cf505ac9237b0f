source [file join [file dirname [info script]] load.tcl]

set block [ord::get_db_block]
set db [ord::get_db]

proc um {dbu} { ord::dbu_to_microns $dbu }
proc dbu {um} { ord::microns_to_dbu $um }

# ROWS AND MACROS
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [$row getOrient]]
}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macros [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  }
}

# GROUP CONTENTS
set group_width 0.0
foreach name $spare_masters {
  set group_width [expr {$group_width + [um [[$db findMaster $name] getWidth]]}]
}
set clock_net [[$block findBTerm clk_core] getNet]
set scan_enable [$block findNet scan_en]

# C0 hangs the spare flops on a gated clock, whose gate is added once the groups stand. D0 gives each region of the
# core a gated clock of its own, so a metal change that uses a spare flop clocks only the spares of its region.
if {[info exists ::env(SPARE_CLOCK_GATE)]} {
  set core_clock $clock_net
  if {[info exists ::env(SPARE_CLOCK_REGIONS)]} {
    lassign $spare_regions region_columns region_rows
    set region_nets {}
    for {set region 0} {$region < $region_columns * $region_rows} {incr region} {
      lappend region_nets [odb::dbNet_create $block spare_clock_$region]
    }
  } else {
    set clock_net [odb::dbNet_create $block spare_clock]
  }
}

# Clock net of a spare flop at a point, by region where the core has them, counted by rows from the southwest
proc spare_clock_at {x y} {
  global clock_net region_nets region_columns region_rows core_x0 core_y0 core_x1 core_y1
  if {![info exists region_nets]} { return $clock_net }
  set column [expr {min($region_columns - 1, int(($x - $core_x0) * $region_columns / ($core_x1 - $core_x0)))}]
  set row [expr {min($region_rows - 1, int(($y - $core_y0) * $region_rows / ($core_y1 - $core_y0)))}]
  lindex $region_nets [expr {$row * $region_columns + $column}]
}

proc box_distance {x y box} {
  lassign $box x0 y0 x1 y1
  set dx [expr {max($x0 - $x, 0.0, $x - $x1)}]
  set dy [expr {max($y0 - $y, 0.0, $y - $y1)}]
  expr {hypot($dx, $dy)}
}

proc inside_macro {x y} {
  foreach box $::macros {
    if {[box_distance $x $y $box] == 0.0} { return 1 }
  }
  return 0
}

# Nearest free spot for a group to a point, as {x y orientation distance}, or {} if none lies within the reach.
proc free_spot {x y} {
  set best {}
  foreach row $::rows {
    lassign $row row_x0 row_y row_x1 orientation
    if {abs($row_y - $y) > $::spare_reach || $row_x1 - $row_x0 < $::group_width} continue
    set spot_x [expr {min(max($x - $::group_width / 2, $row_x0), $row_x1 - $::group_width)}]
    set spot_x [expr {$row_x0 + $::site_width * floor(($spot_x - $row_x0) / $::site_width + 1e-6)}]
    set box [list $spot_x $row_y [expr {$spot_x + $::group_width}] [expr {$row_y + $::row_height}]]
    set clear 1
    foreach group $::groups {
      lassign $group gx0 gy0 gx1 gy1
      if {$gy0 == $row_y && $spot_x < $gx1 + $::site_width && $gx0 < [lindex $box 2] + $::site_width} {
        set clear 0
        break
      }
    }
    if {!$clear} continue
    set distance [box_distance $x $y $box]
    if {$distance <= $::spare_reach && ($best eq "" || $distance < [lindex $best 3])} {
      set best [list $spot_x $row_y $orientation $distance]
    }
  }
  return $best
}

proc add_group {spot} {
  global block db spare_masters group_width groups clock_net scan_enable
  lassign $spot x y orientation
  set index [llength $groups]
  set low [odb::dbNet_create $block spare_${index}_low]
  set high [odb::dbNet_create $block spare_${index}_high]
  set count 0
  foreach name $spare_masters {
    set master [$db findMaster $name]
    set inst [odb::dbInst_create $block $master spare_${index}_[incr count]_[string map {sg13g2_ {}} $name]]
    $inst setOrient $orientation
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus FIRM
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} continue
      set pin [[$iterm getMTerm] getName]
      switch -- $pin {
        L_LO    { odb::dbITerm_connect $iterm $low }
        L_HI    { odb::dbITerm_connect $iterm $high }
        CLK     { odb::dbITerm_connect $iterm [spare_clock_at $x $y] }
        RESET_B { odb::dbITerm_connect $iterm $high }
        SCE     { odb::dbITerm_connect $iterm $scan_enable }
        SCD     {}
        default {
          if {[$iterm isInputSignal]} { odb::dbITerm_connect $iterm $low }
        }
      }
    }
    set x [expr {$x + [um [$master getWidth]]}]
  }
  lappend groups [list [lindex $spot 0] $y $x [expr {$y + $::row_height}]]
}

set groups {}
set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]

# GRID
for {set y [expr {$core_y0 + $spare_pitch / 2}]} {$y < $core_y1} {set y [expr {$y + $spare_pitch}]} {
  for {set x [expr {$core_x0 + $spare_pitch / 2}]} {$x < $core_x1} {set x [expr {$x + $spare_pitch}]} {
    if {[inside_macro $x $y]} continue
    set spot [free_spot $x $y]
    if {$spot ne ""} {
      add_group $spot
    }
  }
}
set grid_groups [llength $groups]

# GAPS
# Sites beside macros can be out of reach of the grid, so a group is added at each such site found.
set step 10.0
foreach row $rows {
  lassign $row row_x0 row_y row_x1
  for {set x $row_x0} {$x <= $row_x1} {set x [expr {$x + $step}]} {
    set reached 0
    foreach group $groups {
      if {[box_distance $x $row_y $group] <= $spare_reach - $step} {
        set reached 1
        break
      }
    }
    if {$reached} continue
    set spot [free_spot $x $row_y]
    if {$spot eq ""} {
      error "spares: no room for a group near ($x, $row_y)"
    }
    add_group $spot
  }
}

# SPARE CLOCK GATE
# The gate's enable comes from a register that loads 0 at every clock, so the spare flops draw no clock power in
# functional mode, and its test enable is scan_en, so they still shift on their chains. A tie cell on the enable
# would stop the clock in the timer, which then leaves the spare flops and their chain neighbours unclocked. The
# register is a scan flop on the free clock, so stitching puts it on a chain like any other. A metal-only change
# that uses a spare flop ties the enable high. The cells start at the centre of the spare flops, and placement
# moves the gate to its loads like every clock gate. In D0 each region's gate has an enable register and ties of its
# own.
proc add_spare_clock_gate {suffix gated_net} {
  global block db core_clock scan_enable
  set sum_x 0.0
  set sum_y 0.0
  set loads [$gated_net getITerms]
  if {![llength $loads]} {
    error "spares: no spare flop on [$gated_net getName]"
  }
  foreach term $loads {
    set box [[$term getInst] getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  set gate [odb::dbInst_create $block [$db findMaster sg13g2_slgcp_1] spare_clock_gate$suffix]
  set hold [odb::dbInst_create $block [$db findMaster sg13g2_sdfrbp_1] spare_clock_hold$suffix]
  set low [odb::dbInst_create $block [$db findMaster sg13g2_tielo] spare_clock_tie$suffix]
  set high [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] spare_clock_tie_high$suffix]
  set enable [odb::dbNet_create $block spare_clock_enable$suffix]
  set zero [odb::dbNet_create $block spare_clock_zero$suffix]
  set one [odb::dbNet_create $block spare_clock_one$suffix]
  odb::dbITerm_connect [$gate findITerm CLK] $core_clock
  odb::dbITerm_connect [$gate findITerm GATE] $enable
  odb::dbITerm_connect [$gate findITerm SCE] $scan_enable
  odb::dbITerm_connect [$gate findITerm GCLK] $gated_net
  odb::dbITerm_connect [$hold findITerm CLK] $core_clock
  odb::dbITerm_connect [$hold findITerm D] $zero
  odb::dbITerm_connect [$hold findITerm RESET_B] $one
  odb::dbITerm_connect [$hold findITerm Q] $enable
  odb::dbITerm_connect [$hold findITerm SCE] $scan_enable
  odb::dbITerm_connect [$low findITerm L_LO] $zero
  odb::dbITerm_connect [$high findITerm L_HI] $one
  foreach inst [list $gate $hold $low $high] {
    $inst setLocation [expr {int($sum_x / [llength $loads])}] [expr {int($sum_y / [llength $loads])}]
    $inst setPlacementStatus PLACED
  }
  puts [format "spares: %d flops behind %s" [llength $loads] [$gate getName]]
  list $gate $hold
}

if {[info exists ::env(SPARE_CLOCK_GATE)]} {
  if {[info exists region_nets]} {
    set spare_gates {}
    foreach net $region_nets {
      lappend spare_gates {*}[add_spare_clock_gate _[lindex [split [$net getName] _] end] $net]
    }
  } else {
    set spare_gates [add_spare_clock_gate "" $clock_net]
  }
}

global_connect

# Spare gates keep their place and form for the metal-only change. They are marked only now, because
# global_connect passes over dont_touch cells. The spare flops stay free, as the clock tree builder stops at a
# dont_touch flop.
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && ![string match *sdf* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
  }
}

# The tree builder moves the clock pins of the spare clock gates and of their enable registers, which a dont_touch
# cell refuses, so the tree stage marks them once the tree is built.
if {[info exists ::env(SPARE_CLOCK_GATE)]} {
  foreach inst $spare_gates {
    $inst setDoNotTouch 0
  }
}

set spare_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[string match spare_* [$inst getName]]} {
    set spare_area [expr {$spare_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set share [expr {$spare_area / $cell_area}]
puts [format "spares: %d groups (%d on the grid), %.0f um2, %.2f%% of cell area" \
  [llength $groups] $grid_groups $spare_area [expr {100 * $share}]]
if {$share < $spare_min_share} {
  error "spares: share below [expr {100 * $spare_min_share}]%"
}

write_db $build_dir/6_spares.odb
