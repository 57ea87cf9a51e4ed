# one line per figure, shared by the stages after placement
proc stage_summary {stage} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cells 0
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      continue
    }
    incr cells
    set cell_area [expr {$cell_area + $area}]
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]

  set file [open $::env(REPORTS_DIR)/${stage}_summary.rpt w]
  foreach {label value} [list \
      "cells" $cells \
      "cell area (um2)" [format %.1f $cell_area] \
      "utilization, cells and macros (%)" [format %.1f [expr {100 * ($cell_area + $macro_area) / $core_area}]] \
      "setup WNS, slow (ps)" [format %.1f [worst_slack -max -corner slow]] \
      "setup TNS, slow (ps)" [format %.1f [total_negative_slack -max -corner slow]] \
      "hold WNS, fast (ps)" [format %.1f [worst_slack -min -corner fast]] \
      "hold TNS, fast (ps)" [format %.1f [total_negative_slack -min -corner fast]] \
      "setup WNS, fast (ps)" [format %.1f [worst_slack -max -corner fast]] \
      "hold WNS, slow (ps)" [format %.1f [worst_slack -min -corner slow]]] {
    puts $file [format "%-36s %s" $label $value]
  }
  close $file
  puts [exec cat $::env(REPORTS_DIR)/${stage}_summary.rpt]
}
