set block [ord::get_db_block]

# every supply pin on its net
set open {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} {
      continue
    }
    set net [$iterm getNet]
    set want [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $want} {
      lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $open]} {
  error "supply: [llength $open] supply pins off their net, such as [lrange $open 0 4]"
}

# the grid in one piece from the M9 pins down to every pin, or to the rows before placement
set stage_args -floorplanning
set prefix 2
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst isPlaced] && ![string match TAPCELL* [[$inst getMaster] getName]]} {
    set stage_args {}
    set prefix 3
    break
  }
}
foreach net {VDD VSS} {
  check_power_grid -net $net {*}$stage_args -error_file $::env(REPORTS_DIR)/${prefix}_grid_$net.rpt
}

# M4 to M5 vias over each macro's supply pins, counted by strap position
proc strap_positions {block net_name box} {
  set positions [dict create]
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach via [$swire getWires] {
      if {![$via isVia]} {
        continue
      }
      set cut [$via getTechVia]
      if {$cut eq "NULL"} {
        set cut [$via getBlockVia]
      }
      if {[[$cut getBottomLayer] getName] ne "M4"} {
        continue
      }
      set x [expr {([$via xMin] + [$via xMax]) / 2}]
      set y [expr {([$via yMin] + [$via yMax]) / 2}]
      if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
        dict set positions $x 1
      }
    }
  }
  return [dict size $positions]
}

set thin {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  # straps over the whole width of a payload macro (eleven per rail at 0.54 um), a stub
  # about every 0.5 um along the sensor
  set least [expr {int(([$box xMax] - [$box xMin]) / ([$block getDbUnitsPerMicron] * 0.54)) - 1}]
  if {[$master getName] eq "droop_sensor"} {
    set least [expr {int(([$box xMax] - [$box xMin]) / ([$block getDbUnitsPerMicron] * 0.5)) - 2}]
  }
  foreach net {VDD VSS} {
    set count [strap_positions $block $net $box]
    if {$count < $least} {
      lappend thin "[$inst getName] $net $count"
    }
  }
}
if {[llength $thin]} {
  error "supply: too few M5 straps over [join $thin {, }]"
}
puts "supply: every supply pin connected, M5 straps over every macro and the sensor"
