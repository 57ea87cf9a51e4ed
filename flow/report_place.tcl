set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)
source $::env(FLOW_DIR)/check_supply.tcl

# every register clocked, no loop
sta::redirect_string_begin
check_setup -verbose -no_clock -loops -multiple_clock -generated_clocks
set findings [string trim [sta::redirect_string_end]]

# every endpoint constrained; a bound by set_max_delay alone counts, which check_setup misses
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set unconstrained {}
foreach line [lrange [split [string trim [sta::redirect_string_end]] "\n"] 1 end] {
  set name [string trim $line]
  if {$name eq ""} {
    continue
  }
  set endpoint [expr {[string first / $name] >= 0 ? [get_pins $name] : [get_ports $name]}]
  if {[llength [find_timing_paths -path_delay max -to $endpoint]] == 0} {
    lappend unconstrained $name
  }
}
if {[llength $unconstrained]} {
  append findings "\nunconstrained endpoints:\n  [join $unconstrained "\n  "]"
}

if {$findings ne ""} {
  set file [open $reports/3_check_setup.rpt w]
  puts $file $findings
  close $file
  error "timing: check_setup is not clean, see $reports/3_check_setup.rpt"
}

# ports without a delay are listed, since a bound by set_max_delay can stand in for one
check_setup -verbose -no_input_delay -no_output_delay > $reports/3_port_delays.rpt

# threshold mix: SLVT on at most 28% of the cells, taps left out
set cells 0
set taps 0
set slvt 0
set scan 0
set gates 0
set std_area 0.0
set macro_area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set std_area [expr {$std_area + $area}]
  set name [$master getName]
  if {[string match TAPCELL* $name]} {
    incr taps
    continue
  }
  incr cells
  if {[string match *_SL $name]} { incr slvt }
  if {[string match SDF* $name]} { incr scan }
  if {[string match ICG* $name]} { incr gates }
}
set slvt_share [expr {double($slvt) / $cells}]
if {$slvt_share > 0.28} {
  error [format "cells: SLVT on %.1f%% of the cells, over 28%%" [expr {100 * $slvt_share}]]
}

# placed timing at the slow corner
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew cap fanout} -digits 1 \
  > $reports/3_place_paths.rpt
report_checks -path_delay max -from [get_ports load_*] -to [all_registers -data_pins] \
  -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/3_load_wakeup.rpt
set load_paths [find_timing_paths -path_delay max -from [get_ports load_*] \
  -to [all_registers -data_pins] -group_path_count 1]
set load_slack [get_property [lindex $load_paths 0] slack]

set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
set file [open $reports/3_place_summary.rpt w]
foreach {label value} [list \
    "cells" $cells \
    "tap cells" $taps \
    "scan flops" $scan \
    "clock gates" $gates \
    "SLVT share (%)" [format %.1f [expr {100 * $slvt_share}]] \
    "standard cell area (um2)" [format %.1f $std_area] \
    "macro area (um2)" [format %.1f $macro_area] \
    "core area (um2)" [format %.1f $core_area] \
    "utilization (%)" [format %.1f [expr {100 * ($std_area + $macro_area) / $core_area}]] \
    "worst slack (ps)" [format %.1f [worst_slack -max]] \
    "total negative slack (ps)" [format %.1f [total_negative_slack -max]] \
    "load wakeup worst slack (ps)" [format %.1f $load_slack]] {
  puts $file [format "%-30s %s" $label $value]
}
close $file
puts [exec cat $reports/3_place_summary.rpt]
