set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]
set core_lx [expr {double([$core xMin]) / $dbu}]
set core_ly [expr {double([$core yMin]) / $dbu}]
set core_ux [expr {double([$core xMax]) / $dbu}]
set core_uy [expr {double([$core yMax]) / $dbu}]

proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

# payload macros by instance path: the issue port and the bank of each copy
set payload [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_32x46"} {
    continue
  }
  if {![regexp {port\\?\[(\d+)} [$inst getName] -> port] ||
      ![regexp {bank\\?\[(\d+)} [$inst getName] -> bank]} {
    error "macros: [$inst getName] does not name its port and bank"
  }
  dict set payload $port $bank $inst
}
if {[dict size $payload] != 4} {
  error "macros: expected four port groups, found [dict size $payload]"
}

set master [[dict get $payload 0 0] getMaster]
set macro_width [expr {double([$master getWidth]) / $dbu}]
set macro_height [expr {double([$master getHeight]) / $dbu}]

# south band: per port, two back-to-back pairs R0|MY with their pin edges on channels.
# 4.32 um channels stay within the 2.16 um row halo on each side, so they hold no rows.
set site 0.054
set pitch [expr {ceil($macro_width / $site) * $site}]
set channel 4.32
set edge 2.16
set group_width [expr {4 * $pitch + $channel}]
set centre_gap [expr {$core_ux - $core_lx - 2 * $edge - 4 * $group_width - 2 * $channel}]
set least_centre_gap 20.0
if {$centre_gap < $least_centre_gap} {
  error "macros: the south band leaves a centre gap of $centre_gap um, under $least_centre_gap um"
}

set group_x [list \
  [expr {$core_lx + $edge}] \
  [expr {$core_lx + $edge + $group_width + $channel}] \
  [expr {$core_lx + $edge + 2 * $group_width + $channel + $centre_gap}] \
  [expr {$core_lx + $edge + 3 * $group_width + 2 * $channel + $centre_gap}]]

# The bumps stand on a 40 um checkerboard from the block's lower left corner on every level,
# so a group keeps its supply feed only where its offset from the bumps of each net, modulo
# 80 um, is torun_iq's. On a wider die those offsets allow only torun_iq's own positions, so
# every other level keeps them and the band east of the last group holds logic.
if {$::env(DESIGN_NAME) ne "torun_iq"} {
  set group_x {4.32 37.368 115.02 148.068}
  set centre_gap [expr {[lindex $group_x 2] - [lindex $group_x 1] - $group_width}]
  if {[lindex $group_x 3] + $group_width > $core_ux - $edge} {
    error "macros: the last group ends beyond the core"
  }
}

set offsets [list 0 $pitch [expr {2 * $pitch + $channel}] [expr {3 * $pitch + $channel}]]
set orients {R0 MY R0 MY}
set macro_y $core_ly

for {set port 0} {$port < 4} {incr port} {
  set x0 [snap [lindex $group_x $port] $site]
  for {set bank 0} {$bank < 4} {incr bank} {
    set x [expr {$x0 + [lindex $offsets $bank]}]
    place_macro -macro_name [[dict get $payload $port $bank] getName] -location [list $x $macro_y] \
      -orientation [lindex $orients $bank] -exact
  }
}

# sensor centred a third of the die width in from the west edge, at half height
set sensor [$block findInst u_droop_sensor]
if {$sensor eq "NULL"} {
  error "macros: no instance u_droop_sensor"
}
set sensor_master [$sensor getMaster]
set sensor_width [expr {double([$sensor_master getWidth]) / $dbu}]
set sensor_height [expr {double([$sensor_master getHeight]) / $dbu}]
set sensor_x [snap [expr {$die_width / 3.0 - $sensor_width / 2.0}] 0.054]
set sensor_y [snap [expr {$die_height / 2.0 - $sensor_height / 2.0}] 0.27]
place_macro -macro_name u_droop_sensor -location [list $sensor_x $sensor_y] -orientation R0 -exact

set halo 2.0
create_blockage -region [list [expr {$sensor_x - $halo}] [expr {$sensor_y - $halo}] \
  [expr {$sensor_x + $sensor_width + $halo}] [expr {$sensor_y + $sensor_height + $halo}]]

# no signal below M5 over the sensor; the view's obstructions are trusted where they exist
set obstructed {}
foreach obs [$sensor_master getObstructions] {
  lappend obstructed [[$obs getTechLayer] getName]
}
set sensor_box [$sensor getBBox]
foreach layer {M1 M2 M3 M4} {
  if {[lsearch -exact $obstructed $layer] < 0} {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
      [$sensor_box xMin] [$sensor_box yMin] [$sensor_box xMax] [$sensor_box yMax]
  }
}

# legality: inside the core, apart, in an allowed orientation, sensor on its mark
set placed {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "macros: [$inst getName] lies outside the core"
  }
  if {[[$inst getMaster] getName] eq "fakeregfile_32x46" &&
      [lsearch -exact {R0 MY} [$inst getOrient]] < 0} {
    error "macros: [$inst getName] is in orientation [$inst getOrient]"
  }
  foreach other $placed {
    set obox [$other getBBox]
    if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] &&
        [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
      error "macros: [$inst getName] overlaps [$other getName]"
    }
  }
  $inst setPlacementStatus FIRM
  lappend placed $inst
}
set centre_x [expr {([$sensor_box xMin] + [$sensor_box xMax]) / 2.0 / $dbu}]
set centre_y [expr {([$sensor_box yMin] + [$sensor_box yMax]) / 2.0 / $dbu}]
if {abs($centre_x - $die_width / 3.0) > 0.5 || abs($centre_y - $die_height / 2.0) > 0.5} {
  error "macros: sensor centre ($centre_x, $centre_y) is off its mark"
}
puts [format "macros: 16 payload macros, centre gap %.2f um, sensor centre (%.2f, %.2f)" \
  $centre_gap $centre_x $centre_y]
