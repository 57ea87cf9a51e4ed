set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set lib_db [ord::get_db]

# scan flops replace the flops after this stage, so count their area now
proc scan_twin_name {master_name} {
  if {[regsub {^DFF([HL])QNx([0-9])_} $master_name {SDF\1x\2_} twin]} {
    return $twin
  }
  return ""
}

set cell_area 0.0
set scan_area 0.0
set macro_area 0.0
set sensor_area 0.0

# 2 um hard halo round the sensor
set sensor_halo 2.0

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    if {[$master getName] eq "droop_sensor"} {
      set w [expr {double([$master getWidth]) / $dbu + 2 * $sensor_halo}]
      set h [expr {double([$master getHeight]) / $dbu + 2 * $sensor_halo}]
      set sensor_area [expr {$sensor_area + $w * $h}]
    } else {
      set macro_area [expr {$macro_area + $area}]
    }
    continue
  }
  set twin [scan_twin_name [$master getName]]
  if {$twin ne ""} {
    set twin_master [$lib_db findMaster $twin]
    set twin_area [expr {double([$twin_master getWidth]) * [$twin_master getHeight] / ($dbu * $dbu)}]
    set scan_area [expr {$scan_area + $twin_area - $area}]
  }
  set cell_area [expr {$cell_area + $area}]
}

if {$sensor_area == 0.0} {
  error "floorplan: no droop_sensor instance in the netlist"
}

# 48% starting utilization, 1.6:1 with the long edges north and south
set utilization 0.48
set aspect 1.6
set core_area [expr {($cell_area + $scan_area + $macro_area + $sensor_area) / $utilization}]

# margins of 2.16 um keep the core corner on the row (0.27) and M4 track (0.048) grids
set margin 2.16
set site_width 0.054
set row_height 0.27

# core (aspect h - 2m)(h - 2m) = area, solved for the die height h
set b [expr {-(2 * $margin * $aspect + 2 * $margin)}]
set c [expr {4 * $margin * $margin - $core_area}]
set die_height [expr {(-$b + sqrt($b * $b - 4 * $aspect * $c)) / (2 * $aspect)}]
set die_width [expr {$aspect * $die_height}]

# An outline is frozen at its level's RTL freeze: 181.116 x 113.400 um for torun_iq and
# 204.174 x 127.710 um for torun_iq64. Later RTL changes keep it, so the computed size is only
# reported beside the frozen one. A level without a frozen outline takes the computed one, on
# the site and row grid.
set planned_width $die_width
set planned_height $die_height
set frozen [dict create torun_iq {3274 404} torun_iq64 {3701 457}]
if {[dict exists $frozen $::env(DESIGN_NAME)]} {
  lassign [dict get $frozen $::env(DESIGN_NAME)] sites rows
} else {
  set sites [expr {int(round(($planned_width - 2 * $margin) / $site_width))}]
  set rows [expr {int(round(($planned_height - 2 * $margin) / $row_height))}]
}
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

set report [open $::env(REPORTS_DIR)/2_outline.rpt w]
foreach {label value} [list \
    "standard cells (um2)" $cell_area \
    "scan flop increase (um2)" $scan_area \
    "payload macros (um2)" $macro_area \
    "sensor with halo (um2)" $sensor_area \
    "utilization" $utilization \
    "core width (um)" $core_width \
    "core height (um)" $core_height \
    "core area (um2)" [expr {$core_width * $core_height}] \
    "planned die width (um)" $planned_width \
    "planned die height (um)" $planned_height \
    "utilization in the frozen core" [expr {($cell_area + $scan_area + $macro_area + $sensor_area) / ($core_width * $core_height)}] \
    "die width (um)" $die_width \
    "die height (um)" $die_height \
    "die aspect" [expr {$die_width / $die_height}]] {
  puts $report [format "%-28s %10.3f" $label $value]
}
close $report
puts "outline: die $::env(DIE_AREA), core $::env(CORE_AREA)"
