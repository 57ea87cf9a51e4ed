# slow and fast corners
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}

read_db $::env(SPARE_INPUT_ODB)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set started [clock seconds]

proc um {value} {
  return [expr {round($value * $::dbu)}]
}

# the cluster's cells, in the order of placement
set cluster {}
set file [open $::env(SPARE_CLUSTER)]
foreach line [split [read $file] \n] {
  if {[string trim $line] eq "" || [string match "#*" $line]} {
    continue
  }
  lassign [split $line \t] role master ties
  set cell [$db findMaster $master]
  if {$cell eq "NULL"} {
    error "spares: no master $master"
  }
  set pins {}
  if {$ties ne "-"} {
    foreach tie [split $ties " "] {
      lassign [split $tie =] pin level
      if {$level ni {lo hi leaf} || [$cell findMTerm $pin] eq "NULL"} {
        error "spares: $role cannot tie '$tie'"
      }
      lappend pins $pin $level
    }
  }
  lappend cluster [list $role $cell $pins]
}
close $file
set tie_role(lo) ""
set tie_role(hi) ""
foreach entry $cluster {
  lassign $entry role cell pins
  if {[string match TIELO* [$cell getName]]} {
    set tie_role(lo) $role
  } elseif {[string match TIEHI* [$cell getName]]} {
    set tie_role(hi) $role
  }
}
if {$tie_role(lo) eq "" || $tie_role(hi) eq ""} {
  error "spares: the cluster needs its own tie-low and tie-high cells"
}

# where no spare may stand: each macro with its halo (the channels between the payload macros
# lie in their halos), and every placement blockage (the sensor's halo)
set halo [um $::env(MACRO_ROWS_HALO_X)]
set barred {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend barred [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend barred [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc overlaps {box boxes} {
  lassign $box x0 y0 x1 y1
  foreach other $boxes {
    lassign $other a0 b0 a1 b1
    if {$x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1} {
      return 1
    }
  }
  return 0
}

# every cell of release 2.0 as it stands, and the runs of abutting filler cells in each row
set places {}
set fill_cells {}
foreach inst [$block getInsts] {
  dict set places [$inst getName] [list [$inst getLocation] [$inst getOrient]]
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    lassign [$inst getLocation] x y
    dict lappend fill_cells $y [list $x [expr {$x + [[$inst getMaster] getWidth]}] $inst [$inst getName]]
  }
}
set row_orient {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict set row_orient [$box yMin] [$row getOrient]
}
set row_height [[lindex [$block getRows] 0] getBBox]
set row_height [$row_height dy]

# the free sites of each row: runs of abutting filler cells
set free {}
dict for {y cells} $fill_cells {
  set start ""
  foreach cell [lsort -integer -index 0 $cells] {
    lassign $cell x0 x1
    if {$start ne "" && $x0 == $end} {
      set end $x1
    } else {
      if {$start ne ""} {
        dict lappend free $y [list $start $end]
      }
      set start $x0
      set end $x1
    }
  }
  dict lappend free $y [list $start $end]
}
set first_row [lindex [$block getRows] 0]
set site_width [[$first_row getSite] getWidth]
set row_ys [lsort -integer [dict keys $free]]

# the free sites nearest to (x, y) by x plus y that hold a cell of the given width, within
# reach, or nothing: {cost row x}
proc nearest {width x y reach} {
  set best ""
  foreach row_y $::row_ys {
    set dy [expr {abs($row_y + $::row_height / 2 - $y)}]
    if {$dy > $reach || ($best ne "" && $dy >= [lindex $best 0])} {
      continue
    }
    foreach run [dict get $::free $row_y] {
      lassign $run start end
      if {$end - $start < $width} {
        continue
      }
      set left [expr {$start + round(double($x - $width / 2 - $start) / $::site_width) * $::site_width}]
      set left [expr {max($start, min($left, $end - $width))}]
      set cost [expr {abs($left + $width / 2 - $x) + $dy}]
      if {$cost > $reach || ($best ne "" && $cost >= [lindex $best 0])} {
        continue
      }
      if {[overlaps [list $left $row_y [expr {$left + $width}] [expr {$row_y + $::row_height}]] $::barred]} {
        continue
      }
      set best [list $cost $row_y $left]
    }
  }
  return $best
}

# takes the sites of a placed cell out of its row's free runs
proc take {row_y left width} {
  set runs {}
  foreach run [dict get $::free $row_y] {
    lassign $run start end
    if {$left >= $start && $left + $width <= $end} {
      if {$left > $start} {
        lappend runs [list $start $left]
      }
      if {$left + $width < $end} {
        lappend runs [list [expr {$left + $width}] $end]
      }
    } else {
      lappend runs $run
    }
  }
  dict set ::free $row_y $runs
}

# the grid: the core's width and height are each split into the whole number of pitches nearest
# to them, and a point stands in the middle of each part. Each cluster's flop takes the free sites
# nearest to its point, and the cluster's other cells those nearest to the flop.
set core [$block getCoreArea]
set columns [expr {max(1, round([$core dx] / double([um $::env(SPARE_PITCH_X)])))}]
set grid_rows [expr {max(1, round([$core dy] / double([um $::env(SPARE_PITCH_Y)])))}]
set pitch_x [expr {[$core dx] / double($columns)}]
set pitch_y [expr {[$core dy] / double($grid_rows)}]
set search [um $::env(SPARE_SEARCH)]
set clusters {}
for {set r 0} {$r < $grid_rows} {incr r} {
  for {set c 0} {$c < $columns} {incr c} {
    set name [format "c%02d_r%02d" $c $r]
    set tx [expr {round([$core xMin] + ($c + 0.5) * $pitch_x)}]
    set ty [expr {round([$core yMin] + ($r + 0.5) * $pitch_y)}]
    set ax $tx
    set ay $ty
    set cells {}
    foreach entry $cluster {
      lassign $entry role cell pins
      set width [$cell getWidth]
      # a point in the macro band finds no free sites near it, and its search widens: its
      # cluster then stands on the nearest rows beside the macros
      set spot ""
      for {set reach $search} {$spot eq "" && $reach <= 4 * $search} {set reach [expr {2 * $reach}]} {
        set spot [nearest $width $ax $ay $reach]
      }
      if {$spot eq ""} {
        error "spares: no free sites for $role of cluster $name within [expr {4 * $search / double($dbu)}] um\
          of ([expr {$ax / double($dbu)}], [expr {$ay / double($dbu)}]) um"
      }
      lassign $spot cost row_y left
      take $row_y $left $width
      lappend cells [list $role $row_y $left]
      if {$role eq [lindex $cluster 0 0]} {
        set ax [expr {$left + $width / 2}]
        set ay [expr {$row_y + $row_height / 2}]
      }
    }
    lappend clusters [list $name $tx $ty $cells]
  }
}

# filler cells come out only where a spare will stand
set widths {}
foreach entry $cluster {
  dict set widths [lindex $entry 0] [[lindex $entry 1] getWidth]
}
set removed {}
foreach entry $clusters {
  lassign $entry name tx ty cells
  foreach spot $cells {
    lassign $spot role row_y left
    set right [expr {$left + [dict get $widths $role]}]
    foreach cell [dict get $fill_cells $row_y] {
      lassign $cell x0 x1 inst fill_name
      if {$x0 < $right && $left < $x1 && $fill_name ni $removed} {
        lappend removed $fill_name
        odb::dbInst_destroy $inst
      }
    }
  }
}

# a clock pin marked leaf joins the nearest ungated leaf of clk: the clock net of the nearest
# register or clock gate whose clock comes from the port clk through buffers and inverters alone
proc ungated_leaf {net} {
  if {[dict exists $::leaf_of [$net getName]]} {
    return [dict get $::leaf_of [$net getName]]
  }
  set found 0
  set current $net
  for {set level 0} {$level < 32} {incr level} {
    set ports [lmap bterm [$current getBTerms] { $bterm getName }]
    if {[llength $ports]} {
      set found [expr {$ports eq "clk"}]
      break
    }
    set source ""
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        set source [$iterm getInst]
      }
    }
    if {$source eq "" || ![regexp {^(BUF|CKINV|INV|HB)} [[$source getMaster] getName]]} {
      break
    }
    set current [[$source findITerm A] getNet]
  }
  dict set ::leaf_of [$net getName] $found
  return $found
}
set leaf_of {}
set leaf_sinks {}
foreach inst [$block getInsts] {
  if {[regexp {^(SDF|ICG)} [[$inst getMaster] getName]]} {
    set net [[$inst findITerm CLK] getNet]
    if {$net ne "NULL" && [ungated_leaf $net]} {
      lassign [$inst getLocation] x y
      lappend leaf_sinks [list $x $y $net]
    }
  }
}
if {![llength $leaf_sinks]} {
  error "spares: no register or clock gate on an ungated leaf of clk"
}

proc nearest_leaf {inst} {
  lassign [$inst getLocation] x y
  set best ""
  foreach sink $::leaf_sinks {
    lassign $sink sx sy net
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $net]
    }
  }
  return [lindex $best 1]
}

global_route -start_incremental

# the spares, each gate's inputs on its cluster's tie nets and its output open
set added {}
set intended {}
set leaves {}
foreach entry $clusters {
  lassign $entry name tx ty cells
  set tie_net(lo) [odb::dbNet_create $block spare_${name}_lo]
  set tie_net(hi) [odb::dbNet_create $block spare_${name}_hi]
  foreach spot $cells entry $cluster {
    lassign $spot role row_y left
    lassign $entry role cell pins
    set inst [odb::dbInst_create $block $cell spare_${name}_$role]
    $inst setOrient [dict get $row_orient $row_y]
    $inst setLocation $left $row_y
    $inst setPlacementStatus PLACED
    foreach {pin level} $pins {
      if {$level eq "leaf"} {
        # clock nets are kept from repair, so the hold is lifted while the pin joins
        set net [nearest_leaf $inst]
        set kept [$net isDoNotTouch]
        $net setDoNotTouch 0
        [$inst findITerm $pin] connect $net
        $net setDoNotTouch $kept
        dict set leaves [$net getName] $net
      } else {
        [$inst findITerm $pin] connect $tie_net($level)
      }
    }
    foreach level {lo hi} {
      if {$role eq $tie_role($level)} {
        [$inst findITerm [expr {$level eq "lo" ? "L" : "H"}]] connect $tie_net($level)
      }
    }
    $inst setDoNotTouch 1
    lappend added $inst
    dict set intended [$inst getName] [list [$inst getLocation] [$inst getOrient]]
  }
}

# the spares must be legal where they stand, with every other cell fixed
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![string match spare_* [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_connect

# filler in what remains of the gaps
filler_placement $::env(FILL_CELLS)
set refilled {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER" && ![dict exists $places [$inst getName]]} {
    lappend refilled [$inst getName]
  }
}
check_placement -verbose
global_connect

# no cell of release 2.0 moved, and every spare stands where it was put
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $places $name] && [dict get $places $name] ne [list [$inst getLocation] [$inst getOrient]]} {
    lappend moved $name
  }
}
if {[llength $moved]} {
  error "spares: [llength $moved] cells of release 2.0 moved: [lrange $moved 0 9]"
}
foreach inst $added {
  if {[dict get $intended [$inst getName]] ne [list [$inst getLocation] [$inst getOrient]]} {
    lappend moved [$inst getName]
  }
}
if {[llength $moved]} {
  error "spares: [llength $moved] spares were moved by legalization: [lrange $moved 0 9]"
}

# the tie nets and the clock leaves that gained a spare flop, routed incrementally
dict for {name net} $leaves {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
set drc_report $::env(REPORTS_DIR)/6_0_spares_drc.rpt
file delete $drc_report
detailed_route -output_drc $drc_report -verbose 1 \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)
if {![file exists $drc_report]} {
  error "spares: the router wrote no report of its violations"
}
set route_faults 0
set file [open $drc_report]
foreach line [split [read $file] \n] {
  if {[string match "violation type:*" [string trim $line]]} {
    incr route_faults
  }
}
close $file

set unrouted {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} {
    lappend unrouted [$net getName]
  }
}
if {$route_faults != 0 || [llength $unrouted] > 0} {
  error "spares: the route has $route_faults violations and [llength $unrouted] unrouted nets\
    ([lrange $unrouted 0 9]), see $drc_report"
}

# extracted timing, setup with scan_en at 0 as in the functional mode
set spef $::env(OBJECTS_DIR)/6_0_spares.spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports scan_en]
set setup_slow [worst_slack -max -corner slow]
unset_case_analysis [get_ports scan_en]
set hold_fast [worst_slack -min -corner fast]
set hold_slow [worst_slack -min -corner slow]

# report: one line for each cluster, then each spare, then the counts
set area 0
foreach entry $cluster {
  lassign $entry role cell
  set area [expr {$area + [$cell getWidth] * [$cell getHeight]}]
}
set file [open $::env(REPORTS_DIR)/6_0_spares.rpt w]
puts $file "grid [format %.3f [expr {$pitch_x / $dbu}]] x [format %.3f [expr {$pitch_y / $dbu}]] um,\
  $columns columns by $grid_rows rows, search [format %.1f $::env(SPARE_SEARCH)] um"
foreach entry $clusters {
  lassign $entry name tx ty cells
  set box ""
  foreach spot $cells {
    lassign $spot role row_y left
    set edges [list $left $row_y [expr {$left + [dict get $widths $role]}] [expr {$row_y + $row_height}]]
    if {$box eq ""} {
      set box $edges
    } else {
      set box [list [expr {min([lindex $box 0], [lindex $edges 0])}] [expr {min([lindex $box 1], [lindex $edges 1])}] \
        [expr {max([lindex $box 2], [lindex $edges 2])}] [expr {max([lindex $box 3], [lindex $edges 3])}]]
    }
  }
  lassign $box x0 y0 x1 y1
  puts $file [format "cluster  spare_%s  point %7.3f %7.3f  box %7.3f %7.3f %7.3f %7.3f" $name \
    [expr {$tx / double($dbu)}] [expr {$ty / double($dbu)}] [expr {$x0 / double($dbu)}] \
    [expr {$y0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}]]
}
foreach inst $added {
  lassign [$inst getLocation] x y
  puts $file [format "spare    %-28s %-22s %8.3f %8.3f %s" [$inst getName] [[$inst getMaster] getName] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [$inst getOrient]]
}
foreach name $removed {
  puts $file "filler   $name removed under a spare"
}
puts $file "clusters [llength $clusters], spares [llength $added] ([llength $cluster] a cluster),\
  [format %.3f [expr {$area / double($dbu) / $dbu}]] um2 a cluster"
puts $file "fillers removed [llength $removed], fillers added in the gaps [llength $refilled]"
puts $file "clock leaves that gained a spare flop [dict size $leaves]"
puts $file "router violations $route_faults, unrouted nets [llength $unrouted]"
puts $file [format "setup WNS slow %.2f ps, hold WNS fast %.2f ps, slow %.2f ps" $setup_slow $hold_fast $hold_slow]
puts $file "time [expr {[clock seconds] - $started}] s"
close $file
puts [exec tail -6 $::env(REPORTS_DIR)/6_0_spares.rpt]

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
