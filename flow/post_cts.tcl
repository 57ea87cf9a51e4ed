source $::env(FLOW_DIR)/summary.tcl

# port budgets count from the mean arrival of the built tree, so the constraints are read again
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# setup at the slow corner and hold at the fast one, in one repair
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# macro clock pins on the register tree. Each payload macro pin hangs behind its own clock
# gate, and every macro and sensor clock pin must arrive within 5% of the period of the
# registers' mean.
proc mid_arrival {pin corner} {
  sta::redirect_string_begin
  report_arrival -scene $corner -digits 3 $pin
  set text [sta::redirect_string_end]
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "clock: no rising arrival of clk at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2}]
}

set reach [expr {0.05 * [get_property [get_clocks clk] period]}]
set file [open $::env(REPORTS_DIR)/4_macro_clocks.rpt w]
set far {}
foreach corner {slow fast} {
  set mean [mean_clock_arrival clk $corner]
  puts $file [format "%-6s registers' mean %.1f ps" $corner $mean]
  foreach master {fakeregfile_32x46 droop_sensor} {
    set pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == $master"] -filter "is_clock == 1"]
    if {[llength $pins] == 0} {
      error "clock: no clock pins found on $master"
    }
    foreach pin $pins {
      set arrival [mid_arrival $pin $corner]
      puts $file [format "%-6s %-60s %7.1f %+7.1f" $corner [get_full_name $pin] $arrival [expr {$arrival - $mean}]]
      if {abs($arrival - $mean) > $reach} {
        lappend far "[get_full_name $pin] ($corner, [format %+.1f [expr {$arrival - $mean}]] ps)"
      }
    }
  }
}
close $file
if {[llength $far]} {
  error "clock: [llength $far] macro clock pins more than [format %.1f $reach] ps off the registers' mean, such as [lrange $far 0 2]"
}

stage_summary 4_cts
