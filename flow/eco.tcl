# slow and fast corners
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}

# routed design
read_db $::env(ECO_INPUT_ODB)
set block [ord::get_db_block]
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $::env(DONT_USE_CELLS)
set started [clock seconds]

# extracted wires
proc extract_corners {} {
  set spef $::env(OBJECTS_DIR)/6_0_eco.spef
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}
extract_corners

# constraints
# the wires come first, because the port budgets take their reference register from the
# extracted clock arrivals, as sign-off does
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]

# setup is judged with scan_en at 0, as in the functional mode. The constraints leave it free,
# and its paths into the clock gates at the core period are no real paths, since shift runs at
# 10 ns. Hold is judged with scan_en free, which covers both modes.
proc timing_figures {} {
  set scan_en [get_ports scan_en]
  set_case_analysis 0 $scan_en
  set figures {}
  foreach corner {slow fast} {
    dict set figures "setup WNS, $corner" [worst_slack -max -corner $corner]
    dict set figures "setup TNS, $corner" [total_negative_slack -max -corner $corner]
  }
  unset_case_analysis $scan_en
  foreach corner {fast slow} {
    dict set figures "hold WNS, $corner" [worst_slack -min -corner $corner]
    dict set figures "hold TNS, $corner" [total_negative_slack -min -corner $corner]
  }
  return $figures
}

proc cell_places {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
      continue
    }
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $cells
}

proc net_pins {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
    dict set nets [$net getName] [lsort $pins]
  }
  return $nets
}

set before [timing_figures]
set after $before

# repair in rounds
# the sign-off extraction read up to 1.5 ps worse than this one on the load-wakeup ends, and
# about 2 ps better on most others, so setup is repaired to 5 ps. A round repairs on extracted
# wires, and the new wires can take back some of its gain, so rounds go on while they change
# cells and setup stays under the margin. Hold keeps the flow's margin, which also covers the
# up to 5 ps by which sign-off reads hold worse at the fast corner. Cells keep their threshold
# flavour, so that the SLVT share does not grow.
set setup_margin 5
set hold_margin $::env(HOLD_SLACK_MARGIN)

# first-level scan-enable drivers, sized for the wire of their cluster. The clusters are formed
# at the first global placement and spread as later steps move their flops, and their buffers
# are kept from repair. A driver whose worst load sees more than 270 ps of slew at SS (the
# specification's 320 less a margin for the sign-off extraction) steps up in size until it
# sees less. The don't-touch mark that keeps repair off the buffer is lifted for the swap.
proc worst_load_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set slew [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slew_max]
      set worst [expr {max($worst, $slew)}]
    }
  }
  return $worst
}

proc size_scan_enable {limit} {
  set sizes {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx10_ASAP7_75t_R BUFx12f_ASAP7_75t_R
    BUFx16f_ASAP7_75t_R}
  set resized {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match scan_en_l0_*_buf [$inst getName]]} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    set before [worst_load_slew $net]
    set master [[$inst getMaster] getName]
    while {[worst_load_slew $net] > $limit} {
      set next [lindex $sizes [expr {[lsearch -exact $sizes [[$inst getMaster] getName]] + 1}]]
      if {$next eq ""} {
        break
      }
      $inst setDoNotTouch 0
      $inst swapMaster [[ord::get_db] findMaster $next]
      $inst setDoNotTouch 1
    }
    if {[[$inst getMaster] getName] ne $master} {
      lappend resized [format "%s %s -> %s, %.1f -> %.1f ps" [$inst getName] $master \
        [[$inst getMaster] getName] $before [worst_load_slew $net]]
    }
  }
  return $resized
}

source $::env(FASTROUTE_TCL)
set cells_before [cell_places]
set drc_report $::env(REPORTS_DIR)/6_0_eco_drc.rpt
set route_faults 0
set touched {}

for {set round 1} {$round <= 5} {incr round} {
  set rounds $round
  remove_fillers
  set cells_start [cell_places]
  set nets_start [net_pins]
  global_route -start_incremental

  set_case_analysis 0 [get_ports scan_en]
  repair_timing -setup -setup_margin $setup_margin -skip_vt_swap {*}$::env(ECO_SETUP_ARGS)
  unset_case_analysis [get_ports scan_en]
  if {$round == 1} {
    set scan_enable_sized [size_scan_enable 270]
  }
  repair_timing -hold -hold_margin $hold_margin {*}$::env(ECO_HOLD_ARGS)

  # legalize new, resized and moved cells
  set changed {}
  dict for {name place} [cell_places] {
    if {![dict exists $cells_start $name] || [dict get $cells_start $name] ne $place} {
      dict set changed $name 1
    }
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  set cells_after [cell_places]

  # wires of every net whose cells changed, moved or lost a pin
  set nets {}
  dict for {name place} $cells_after {
    if {![dict exists $cells_start $name] || [dict get $cells_start $name] ne $place} {
      foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set nets [$net getName] 1
        }
      }
    }
  }
  dict for {name pins} [net_pins] {
    if {![dict exists $nets_start $name] || [dict get $nets_start $name] ne $pins} {
      dict set nets $name 1
    }
  }
  foreach name [dict keys $nets] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    dict set touched $name $round
  }

  # route
  global_route -end_incremental
  file delete $drc_report
  detailed_route -output_drc $drc_report -verbose 1 \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)

  if {![file exists $drc_report]} {
    error "eco: the router wrote no report of its violations"
  }
  set file [open $drc_report]
  foreach line [split [read $file] \n] {
    if {[string match "violation type:*" [string trim $line]]} {
      incr route_faults
    }
  }
  close $file
  if {$route_faults != 0} {
    break
  }

  # fill
  filler_placement $::env(FILL_CELLS)
  check_placement -verbose

  extract_corners
  set after [timing_figures]
  puts "eco: round $round changed [dict size $changed] cells and [dict size $nets] nets,\
    setup WNS [format %.2f [dict get $after {setup WNS, slow}]] ps"
  if {[dict size $changed] == 0 || [dict get $after {setup WNS, slow}] >= $setup_margin} {
    break
  }
}

set unrouted {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} {
    lappend unrouted [$net getName]
  }
}

global_connect

# report
set file [open $::env(REPORTS_DIR)/6_0_eco.rpt w]
puts $file [format "%-20s %10s %10s" "" before after]
# a fresh extraction of an unchanged layout moves the totals by hundredths of a ps
set tolerance 0.1
set worse {}
dict for {label value} $before {
  set result [dict get $after $label]
  puts $file [format "%-20s %10.2f %10.2f" "$label (ps)" $value $result]
  set target [expr {[string match setup* $label] ? $setup_margin : $hold_margin}]
  if {[string match *WNS* $label] && $result < $value - $tolerance && $result < $target} {
    lappend worse $label
  }
  if {[string match *TNS* $label] && $result < $value - $tolerance} {
    lappend worse $label
  }
}
puts $file ""
puts $file "setup margin $setup_margin ps, hold margin $hold_margin ps"
puts $file "router violations $route_faults, unrouted nets [llength $unrouted]"
puts $file "rounds $rounds, touched nets [dict size $touched], time [expr {[clock seconds] - $started}] s"
puts $file "scan enable drivers resized [llength $scan_enable_sized]"
foreach line $scan_enable_sized {
  puts $file "  $line"
}
puts $file ""
set added 0
set resized 0
set moved 0
dict for {name place} $cells_after {
  if {![dict exists $cells_before $name]} {
    puts $file "added    $name [lindex $place 0]"
    incr added
  } elseif {[lindex [dict get $cells_before $name] 0] ne [lindex $place 0]} {
    puts $file "resized  $name [lindex [dict get $cells_before $name] 0] -> [lindex $place 0]"
    incr resized
  } elseif {[dict get $cells_before $name] ne $place} {
    puts $file "moved    $name [lindex $place 0]"
    incr moved
  }
}
set removed 0
dict for {name place} $cells_before {
  if {![dict exists $cells_after $name]} {
    puts $file "removed  $name [lindex $place 0]"
    incr removed
  }
}
puts $file "cells added $added, resized $resized, moved $moved, removed $removed"
close $file
puts [exec cat $::env(REPORTS_DIR)/6_0_eco.rpt]

# checks
if {$route_faults != 0 || [llength $unrouted] > 0} {
  error "eco: the route has $route_faults violations and [llength $unrouted] unrouted nets, see $drc_report"
}
if {[llength $worse]} {
  error "eco: timing is worse than before the change: [join $worse {, }]"
}

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
