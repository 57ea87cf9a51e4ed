set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set m6 [[ord::get_db_tech] findLayer M6]

# payload band: from the lowest to the highest payload macro
set band_low {}
set band_high {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_32x46"} {
    continue
  }
  set box [$inst getBBox]
  if {$band_low eq "" || [$box yMin] < $band_low} {
    set band_low [$box yMin]
  }
  if {$band_high eq "" || [$box yMax] > $band_high} {
    set band_high [$box yMax]
  }
}

# M6 bridges across the payload band
# The payload grids' M6 straps are collinear from macro to macro but stop at each macro's
# edge, so the band's current had only the M8 straps to travel east and west to the bumps.
# Each gap of up to 5.5 um between two straps of a net, that is the 0.5 um between the
# macros of a pair and the 4.3 um pin channels, is closed on M6 at the straps' width.
set max_gap [expr {round(5.5 * $dbu)}]
set bridges 0
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set rows [dict create]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $m6} {
        continue
      }
      if {[$box yMin] < $band_low || [$box yMax] > $band_high} {
        continue
      }
      dict lappend rows "[$box yMin] [$box yMax]" [list [$box xMin] [$box xMax]]
    }
  }
  set wire [odb::dbSWire_create $net ROUTED]
  dict for {row spans} $rows {
    set spans [lsort -integer -index 0 $spans]
    for {set i 1} {$i < [llength $spans]} {incr i} {
      set left [lindex $spans [expr {$i - 1}] 1]
      set right [lindex $spans $i 0]
      if {$right > $left && $right - $left <= $max_gap} {
        odb::dbSBox_create $wire $m6 $left [lindex $row 0] $right [lindex $row 1] STRIPE
        incr bridges
      }
    }
  }
}
puts "pdn: $bridges M6 bridges across the payload band"
if {$bridges == 0} {
  error "pdn: no M6 bridge across the payload band"
}

source [file join [file dirname [info script]] check_supply.tcl]
