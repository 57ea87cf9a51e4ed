# slow and fast corners
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}

# release 1.0, routed
read_db $::env(ECO1_INPUT_ODB)
set block [ord::get_db_block]
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set started [clock seconds]
source $::env(ECO1_POINTS)

# registers by their name in the RTL, without the escapes of the database
set registers {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    dict set registers [string map {\\ {}} [lindex [split [$inst getName] $] 0]] $inst
  }
}

proc register {name} {
  if {![dict exists $::registers $name]} {
    error "eco1: no register $name"
  }
  return [dict get $::registers $name]
}

proc output_of {name} {
  return [[[register $name] findITerm QN] getNet]
}

proc net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "eco1: no net $name"
  }
  return $net
}

# new cells and nets, and every net whose pins change
set added {}
set touched {}

# scan enable and clock nets are kept from repair, so their hold is lifted while a pin joins
proc join_net {iterm net} {
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $kept
  dict set ::touched [$net getName] 1
}

proc add_cell {name master pins} {
  set cell [[ord::get_db] findMaster $master]
  set inst [odb::dbInst_create $::block $cell $name]
  foreach {pin net} $pins {
    join_net [$inst findITerm $pin] $net
  }
  dict set ::added $name $inst
  return $inst
}

proc add_net {name} {
  return [odb::dbNet_create $::block $name]
}

proc move_pin {iterm net} {
  set old [$iterm getNet]
  set kept [$old isDoNotTouch]
  $old setDoNotTouch 0
  $iterm disconnect
  $old setDoNotTouch $kept
  dict set ::touched [$old getName] 1
  join_net $iterm $net
}

# a gate in front of every load of a net, scan inputs left where they are
proc gate_loads {net name master pins} {
  set gated [add_net ${name}_out]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] eq "SI"} {
      continue
    }
    move_pin $iterm $gated
  }
  add_cell $name $master [concat $pins [list Y $gated]]
  return $gated
}

proc bits {prefix first last} {
  set nets {}
  for {set bit $first} {$bit <= $last} {incr bit} {
    lappend nets [output_of "$prefix\[$bit\]"]
  }
  return $nets
}

set places {}
foreach inst [$block getInsts] {
  dict set places [$inst getName] [list [$inst getLocation] [$inst getOrient]]
}

set fillers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER" || [string match FILLER_* [$inst getName]]} {
    lappend fillers [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
}
remove_fillers
foreach inst [$block getInsts] {
  if {[string match FILLER_* [$inst getName]]} {
    odb::dbInst_destroy $inst
  }
}
global_route -start_incremental

# ring node: address 0x07 passes the read check
# register outputs are inverted, so a bit of 1 reads 0 here
set age [bits u_ring_node.decode_age 0 2]
set no_write [output_of u_ring_node.decode_write]
set address [bits u_ring_node.line_data 0 7]
add_cell eco1_ring_read_low NOR3x1_ASAP7_75t_R [list A [lindex $address 0] B [lindex $address 1] C [lindex $address 2] \
  Y [add_net eco1_ring_read_low_out]]
add_cell eco1_ring_read_high AND5x1_ASAP7_75t_R [list A [lindex $address 3] B [lindex $address 4] C [lindex $address 5] \
  D [lindex $address 6] E [lindex $address 7] Y [add_net eco1_ring_read_high_out]]
add_cell eco1_ring_age_1 INVx1_ASAP7_75t_R [list A [lindex $age 1] Y [add_net eco1_ring_age_1_out]]
add_cell eco1_ring_read_age AND4x1_ASAP7_75t_R [list A [lindex $age 0] B [net eco1_ring_age_1_out] C [lindex $age 2] \
  D $no_write Y [add_net eco1_ring_read_age_out]]
add_cell eco1_ring_read_07 AND3x1_ASAP7_75t_R [list A [net eco1_ring_read_low_out] B [net eco1_ring_read_high_out] \
  C [net eco1_ring_read_age_out] Y [add_net eco1_ring_read_07_out]]
gate_loads [net $eco_point(read_first)] eco1_read_first OR2x2_ASAP7_75t_R [list A [net $eco_point(read_first)] \
  B [net eco1_ring_read_07_out]]

# ring node: address 0x07 passes the write check
set address [bits u_ring_node.decode_address 0 7]
add_cell eco1_ring_write_low NOR3x1_ASAP7_75t_R [list A [lindex $address 0] B [lindex $address 1] C [lindex $address 2] \
  Y [add_net eco1_ring_write_low_out]]
add_cell eco1_ring_write_high AND5x1_ASAP7_75t_R [list A [lindex $address 3] B [lindex $address 4] C [lindex $address 5] \
  D [lindex $address 6] E [lindex $address 7] Y [add_net eco1_ring_write_high_out]]
add_cell eco1_ring_write_age NOR3x1_ASAP7_75t_R [list A [lindex $age 1] B [lindex $age 2] C $no_write \
  Y [add_net eco1_ring_write_age_out]]
add_cell eco1_ring_write_07 AND4x1_ASAP7_75t_R [list A [net eco1_ring_write_low_out] B [net eco1_ring_write_high_out] \
  C [net eco1_ring_write_age_out] D [lindex $age 0] Y [add_net eco1_ring_write_07_out]]
gate_loads [net $eco_point(write_wanted)] eco1_write_wanted OR2x2_ASAP7_75t_R [list A [net $eco_point(write_wanted)] \
  B [net eco1_ring_write_07_out]]

# core side: an access to 0x07
set address [bits u_ring_node.request_address 0 7]
set read_request [output_of u_ring_node.request_write]
add_cell eco1_handshake NOR2x1_ASAP7_75t_R [list A [output_of u_regs.u_request_sync.data_out] \
  B [output_of u_regs.accepting] Y [add_net eco1_handshake_out]]
add_cell eco1_address_low NOR3x1_ASAP7_75t_R [list A [lindex $address 0] B [lindex $address 1] C [lindex $address 2] \
  Y [add_net eco1_address_low_out]]
add_cell eco1_address_high AND5x1_ASAP7_75t_R [list A [lindex $address 3] B [lindex $address 4] C [lindex $address 5] \
  D [lindex $address 6] E [lindex $address 7] Y [add_net eco1_address_high_out]]
add_cell eco1_perform_07 AND4x1_ASAP7_75t_R [list A [net eco1_handshake_out] B [output_of u_regs.acknowledge] \
  C [net eco1_address_low_out] D [net eco1_address_high_out] Y [add_net eco1_perform_07_out]]
add_cell eco1_write_request INVx1_ASAP7_75t_R [list A $read_request Y [add_net eco1_write_request_out]]
add_cell eco1_control_write AND2x2_ASAP7_75t_R [list A [net eco1_perform_07_out] B [net eco1_write_request_out] \
  Y [add_net eco1_control_write_out]]
add_cell eco1_control_keep INVx1_ASAP7_75t_R [list A [net eco1_control_write_out] Y [add_net eco1_control_keep_out]]
add_cell eco1_read_07 AND2x2_ASAP7_75t_R [list A [net eco1_perform_07_out] B $read_request Y [add_net eco1_read_07_out]]
add_cell eco1_read_other INVx3_ASAP7_75t_R [list A [net eco1_read_07_out] Y [add_net eco1_read_other_out]]

# CONTROL, before INTERVAL[4] in its scan chain and on its clock leaf
set neighbour [register {u_regs.interval[4]}]
set control_name {u_regs.quota_hold$_SDFFE_PP0P_}
set control_output [add_net eco1_quota_hold_n]
set control [add_cell $control_name SDFHx1_ASAP7_75t_R [list \
  CLK [[$neighbour findITerm CLK] getNet] SE [[$neighbour findITerm SE] getNet] \
  SI [[$neighbour findITerm SI] getNet] D [add_net eco1_quota_hold_d] QN $control_output]]
add_cell eco1_scan_inverter INVx1_ASAP7_75t_R [list A $control_output Y [add_net eco1_scan_inverter_out]]
move_pin [$neighbour findITerm SI] [net eco1_scan_inverter_out]
add_cell eco1_quota_hold INVx1_ASAP7_75t_R [list A $control_output Y [add_net eco1_quota_hold_out]]

# next state: reset to 0 by the core reset, written from data bit 0
add_cell eco1_control_next AOI22x1_ASAP7_75t_R [list A1 [net eco1_control_write_out] \
  A2 [output_of {u_ring_node.write_data[0]}] B1 [net eco1_control_keep_out] B2 $control_output \
  Y [add_net eco1_control_next_out]]
add_cell eco1_control_d AND2x2_ASAP7_75t_R [list A [output_of u_core_reset_sync.reset] B [net eco1_control_next_out] \
  Y [net eco1_quota_hold_d]]

# read data at 0x07: CONTROL in bit 0, zero above
for {set bit 0} {$bit < 16} {incr bit} {
  set flop [register "u_regs.read_value\[$bit\]"]
  set data [[$flop findITerm D] getNet]
  set gated [add_net "eco1_read_value_${bit}_out"]
  move_pin [$flop findITerm D] $gated
  if {$bit == 0} {
    add_cell eco1_read_value_$bit AO22x1_ASAP7_75t_R [list A1 [net eco1_read_07_out] A2 [net eco1_quota_hold_out] \
      B1 [net eco1_read_other_out] B2 $data Y $gated]
  } else {
    add_cell eco1_read_value_$bit AND2x2_ASAP7_75t_R [list A $data B [net eco1_read_other_out] Y $gated]
  }
}

# quota unit: the hold stops the move, whose due bit reads inverted
gate_loads [output_of u_quota.move_due] eco1_move_due OR2x2_ASAP7_75t_R [list A [output_of u_quota.move_due] \
  B [net eco1_quota_hold_out]]

# the clock of CONTROL must be an ungated leaf of clk
set clock_net [[$control findITerm CLK] getNet]
for {set level 0} {$level < 32} {incr level} {
  if {[$clock_net getBTerms] ne ""} {
    break
  }
  set source ""
  foreach iterm [$clock_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set source [$iterm getInst]
    }
  }
  if {$source eq "" || ![regexp {^(BUF|CKINV|INV|HB)} [[$source getMaster] getName]]} {
    error "eco1: the clock of CONTROL passes [expr {$source eq {} ? {no driver} : [[$source getMaster] getName]}]"
  }
  set clock_net [[$source findITerm A] getNet]
}
set root [lindex [$clock_net getBTerms] 0]
if {$root eq "" || [$root getName] ne "clk"} {
  error "eco1: the clock of CONTROL does not come from clk"
}

# places: each new cell starts at the middle of the cells that it joins
set targets {}
for {set pass 0} {$pass < 4} {incr pass} {
  dict for {name inst} $added {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getITermCount] > 40} {
        continue
      }
      foreach other [$net getITerms] {
        set peer [$other getInst]
        if {$peer eq $inst} {
          continue
        }
        if {[dict exists $added [$peer getName]]} {
          if {![dict exists $targets [$peer getName]]} {
            continue
          }
          lassign [dict get $targets [$peer getName]] x y
        } else {
          lassign [$peer getLocation] x y
        }
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $xs]} {
      dict set targets $name [list [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
        [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]]
    }
  }
}
dict for {name inst} $added {
  if {![dict exists $targets $name]} {
    error "eco1: no place for $name"
  }
  $inst setLocation {*}[dict get $targets $name]
  $inst setPlacementStatus PLACED
}

# legalize the new cells alone
set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $added [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# route the touched nets
foreach name [dict keys $touched] {
  set wire [[net $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
set drc_report $::env(REPORTS_DIR)/6_0_eco1_drc.rpt
file delete $drc_report
detailed_route -output_drc $drc_report -verbose 1 \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)
if {![file exists $drc_report]} {
  error "eco1: the router wrote no report of its violations"
}
set route_faults 0
set file [open $drc_report]
foreach line [split [read $file] \n] {
  if {[string match "violation type:*" [string trim $line]]} {
    incr route_faults
  }
}
close $file

# fillers back, but where a new cell stands
set boxes {}
dict for {name inst} $added {
  set box [$inst getBBox]
  lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set refilled 0
set dropped {}
foreach filler $fillers {
  lassign $filler name master location orient
  set cell [[ord::get_db] findMaster $master]
  lassign $location x0 y0
  set x1 [expr {$x0 + [$cell getWidth]}]
  set y1 [expr {$y0 + [$cell getHeight]}]
  set covered 0
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    if {$x0 < $bx1 && $bx0 < $x1 && $y0 < $by1 && $by0 < $y1} {
      set covered 1
      break
    }
  }
  if {$covered} {
    lappend dropped $name
    continue
  }
  set inst [odb::dbInst_create $block $cell $name]
  $inst setOrient $orient
  $inst setLocation $x0 $y0
  $inst setPlacementStatus PLACED
  incr refilled
}
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

# no cell of release 1.0 moves
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $places $name] && [dict get $places $name] ne [list [$inst getLocation] [$inst getOrient]]} {
    lappend moved $name
  }
}
if {[llength $moved]} {
  error "eco1: [llength $moved] cells of release 1.0 moved: [lrange $moved 0 9]"
}

set unrouted {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} {
    lappend unrouted [$net getName]
  }
}

if {$route_faults != 0 || [llength $unrouted] > 0} {
  error "eco1: the route has $route_faults violations and [llength $unrouted] unrouted nets, see $drc_report"
}

# extracted timing
set spef $::env(OBJECTS_DIR)/6_0_eco1.spef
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

# report
set file [open $::env(REPORTS_DIR)/6_0_eco1.rpt w]
puts $file "read_first $eco_point(read_first), write_wanted $eco_point(write_wanted)"
dict for {name inst} $added {
  lassign [$inst getLocation] x y
  puts $file [format "added    %-36s %-22s %8.3f %8.3f" $name [[$inst getMaster] getName] \
    [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}
foreach name $dropped {
  puts $file "filler   $name removed under a new cell"
}
puts $file "cells added [dict size $added], fillers removed [llength $dropped], fillers placed again $refilled"
puts $file "touched nets [dict size $touched], router violations $route_faults, unrouted nets [llength $unrouted]"
puts $file [format "setup WNS slow %.2f ps, hold WNS fast %.2f ps, slow %.2f ps" $setup_slow $hold_fast $hold_slow]
puts $file "time [expr {[clock seconds] - $started}] s"
close $file
puts [exec cat $::env(REPORTS_DIR)/6_0_eco1.rpt]

write_db $::env(RESULTS_DIR)/6_0_eco1.odb
write_sdc $::env(RESULTS_DIR)/6_0_eco1.sdc
