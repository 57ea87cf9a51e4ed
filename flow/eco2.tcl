# slow and fast corners
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}

read_db $::env(ECO2_INPUT_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set started [clock seconds]
set log {}

proc note {line} {
  lappend ::log $line
  puts "eco2: $line"
}

# names are matched without the escapes that the database keeps before brackets
proc only_inst {pattern} {
  set found [lsearch -all -glob $::plain_names $pattern]
  if {[llength $found] != 1} {
    error "eco2: [llength $found] cells match $pattern"
  }
  return [$::block findInst [lindex $::inst_names [lindex $found 0]]]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco2: [$inst getName]/$pin is open"
  }
  return $net
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "eco2: [$net getName] has no driving cell"
}

proc expect {inst pattern what} {
  if {![string match $pattern [[$inst getMaster] getName]]} {
    error "eco2: [$inst getName] is [[$inst getMaster] getName], expected $pattern as $what"
  }
}

set inst_names [lmap inst [$block getInsts] { $inst getName }]
set plain_names [lmap name $inst_names { string map {\\ {}} $name }]

# the CONTROL write and its reset, from QUOTA_HOLD's next-state gate
set hold [only_inst u_regs.quota_hold*]
set hold_gate [driver [pin_net $hold D]]
expect $hold_gate AO32* "QUOTA_HOLD's next state"
set write_enable [pin_net $hold_gate A1]
set write_enable_n [pin_net $hold_gate B2]
if {[pin_net [driver $write_enable_n] A] ne $write_enable} {
  error "eco2: [$write_enable_n getName] is not the inverse of [$write_enable getName]"
}
set hold_data [driver [pin_net $hold_gate A2]]
expect $hold_data NOR2* "QUOTA_HOLD's data gate"
set reset [pin_net $hold_data B]
set data0 [only_inst {u_ring_node.write_data\[0\]*}]
if {[pin_net $hold_data A] ne [pin_net $data0 QN]} {
  error "eco2: QUOTA_HOLD's data gate does not read write_data\[0\]"
}
set decode [driver $write_enable]
expect $decode AO21* "the CONTROL write decode"
if {[pin_net $decode B] ne $reset} {
  error "eco2: the CONTROL write decode does not take the reset at B"
}
set address_07 [pin_net $decode A1]
set data1_n [pin_net [only_inst {u_ring_node.write_data\[1\]*}] QN]

# read data bit 1, from the read mux ahead of read_value[1]'s enable gate
set read1 [only_inst {u_regs.read_value\[1\]*}]
set read_gate [driver [pin_net $read1 D]]
expect $read_gate AO32* "read_value\[1\]'s enable"
set read_mux [pin_net $read_gate A1]

# the alarm input of the throttle register
set throttle [only_inst u_throttle.throttled*]
set throttle_gate [driver [pin_net $throttle D]]
set alarm [pin_net [only_inst u_droop_sensor] alarm]
set alarm_pin ""
foreach iterm [$throttle_gate getITerms] {
  if {[$iterm getNet] eq $alarm && [$iterm isInputSignal]} {
    set alarm_pin [[$iterm getMTerm] getName]
  }
}
if {$alarm_pin eq ""} {
  error "eco2: [$throttle_gate getName] does not read the sensor's alarm"
}

# the chain and clock that the new register joins: just ahead of QUOTA_HOLD, on its leaf
set clock_net [pin_net $hold CLK]
set current $clock_net
for {set level 0} {[llength [$current getBTerms]] == 0} {incr level} {
  set buffer [driver $current]
  if {$level > 32 || ![regexp {^(BUF|CKINV|INV|HB)} [[$buffer getMaster] getName]]} {
    error "eco2: [$clock_net getName] is no ungated leaf of clk"
  }
  set current [pin_net $buffer A]
}
if {[[lindex [$current getBTerms] 0] getName] ne "clk"} {
  error "eco2: [$clock_net getName] comes from [$current getName], not clk"
}
set scan_before [pin_net $hold SI]
set scan_enable [pin_net $hold SE]

# spares from the unused cluster nearest to each register
proc nearest_cluster {inst} {
  lassign [$inst getLocation] x y
  set best ""
  foreach name $::inst_names {
    if {[regexp {^(spare_c\d+_r\d+)_flop$} $name -> cluster] && $cluster ni $::used_clusters} {
      lassign [[$::block findInst $name] getLocation] sx sy
      set distance [expr {abs($sx - $x) + abs($sy - $y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $cluster]
      }
    }
  }
  lappend ::used_clusters [lindex $best 1]
  return [lindex $best 1]
}
set used_clusters {}
set register_cluster [nearest_cluster $hold]
# the throttle register's input gate stands by the sensor, far from the register, so the OR is
# taken from the cluster by that gate, which keeps the alarm net short
set or_cluster [nearest_cluster $throttle_gate]
foreach role {flop nor2 ao22 aoi22 inv_b inv_a inv_mux} {
  set spare($role) [only_inst ${register_cluster}_$role]
}
set spare(or2) [only_inst ${or_cluster}_or2]

# connections, each with the mark not to be touched lifted from the cell and net and set again
set changed {}
proc join_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  set marks {}
  foreach object [list $inst $net {*}[expr {$old eq "NULL" ? {} : [list $old]}]] {
    if {[$object isDoNotTouch]} {
      lappend marks $object
      $object setDoNotTouch 0
    }
  }
  if {$old ne "NULL"} {
    $iterm disconnect
    dict set ::changed [$old getName] $old
  }
  $iterm connect $net
  dict set ::changed [$net getName] $net
  foreach object $marks {
    $object setDoNotTouch 1
  }
  set lifted [lmap object $marks { $object getName }]
  note [format "%-28s %-4s %-26s <- %-26s%s" [$inst getName] $pin [$net getName] \
    [expr {$old eq "NULL" ? "open" : [$old getName]}] \
    [expr {[llength $lifted] ? "  (mark lifted and set again: [join $lifted {, }])" : ""}]]
}

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  if {$net eq "NULL"} {
    error "eco2: net $name exists"
  }
  return $net
}

global_route -start_incremental

# THROTTLE_FORCE: loaded on a CONTROL write, cleared with QUOTA_HOLD by the core reset. The flop
# keeps the true bit and the inverter after it gives the bit to the logic.
set force_n [new_net u_regs.throttle_force_n]
set force [new_net u_regs.throttle_force]
set force_data [new_net u_regs.throttle_force_data]
set force_next [new_net u_regs.throttle_force_next]
join_pin $spare(nor2) A $data1_n
join_pin $spare(nor2) B $reset
join_pin $spare(nor2) Y $force_data
join_pin $spare(ao22) A1 $write_enable
join_pin $spare(ao22) A2 $force_data
join_pin $spare(ao22) B1 $write_enable_n
join_pin $spare(ao22) B2 $force
join_pin $spare(ao22) Y $force_next
join_pin $spare(flop) D $force_next
join_pin $spare(flop) CLK $clock_net
join_pin $spare(flop) QN $force_n
join_pin $spare(inv_b) A $force_n
join_pin $spare(inv_b) Y $force

# scan: the flop goes ahead of QUOTA_HOLD, and an inverter after it keeps the chain's polarity
set scan_after [new_net u_regs.throttle_force_scan]
join_pin $spare(flop) SE $scan_enable
join_pin $spare(flop) SI $scan_before
join_pin $spare(inv_a) A $force_n
join_pin $spare(inv_a) Y $scan_after
join_pin $hold SI $scan_after

# read data bit 1 at 0x07; the gate's B2 stays on its cluster's tie-high net
set read_n [new_net u_regs.control_read_1_n]
set read [new_net u_regs.control_read_1]
join_pin $spare(aoi22) A1 $address_07
join_pin $spare(aoi22) A2 $force
join_pin $spare(aoi22) B1 $read_mux
join_pin $spare(aoi22) Y $read_n
join_pin $spare(inv_mux) A $read_n
join_pin $spare(inv_mux) Y $read
join_pin $read_gate A1 $read

# the OR ahead of the throttle register
set request [new_net u_throttle.throttle_request]
join_pin $spare(or2) A $alarm
join_pin $spare(or2) B $force
join_pin $spare(or2) Y $request
join_pin $throttle_gate $alarm_pin $request

# no input of a used spare left on its ties, but for the read gate's B2
foreach role {flop nor2 ao22 aoi22 inv_b inv_a inv_mux or2} {
  foreach iterm [$spare($role) getITerms] {
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    if {$net ne "NULL" && [$iterm isInputSignal] && [regexp {^spare_.*_(lo|hi)$} [$net getName]]
        && "$role/$pin" ne "aoi22/B2"} {
      error "eco2: [$spare($role) getName]/$pin is still on [$net getName]"
    }
  }
}

# the changed nets, routed again incrementally below the power grid's layers
dict for {name net} $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
set drc_report $::env(REPORTS_DIR)/6_0_eco2_drc.rpt
file delete $drc_report
detailed_route -output_drc $drc_report -verbose 1 \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)
if {![file exists $drc_report]} {
  error "eco2: the router wrote no report of its violations"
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
  error "eco2: the route has $route_faults violations and [llength $unrouted] unrouted nets\
    ([lrange $unrouted 0 9]), see $drc_report"
}

# extracted timing of the new paths
set spef $::env(OBJECTS_DIR)/6_0_eco2.spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]

set file [open $::env(REPORTS_DIR)/6_0_eco2.rpt w]
foreach line $log {
  puts $file "edit     $line"
}
foreach role [lsort [array names spare]] {
  set inst $spare($role)
  lassign [$inst getLocation] x y
  puts $file [format "spare    %-22s %-22s %8.3f %8.3f" [$inst getName] [[$inst getMaster] getName] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
set ends [list [$spare(flop) getName]/D [$spare(flop) getName]/SI [$hold getName]/SI \
  [$read1 getName]/D [$throttle getName]/D]

# scan_en is left free, so that the functional and the shift paths are both timed
foreach end $ends {
  set pin [get_pins $end]
  set slacks {}
  foreach {delay corner} {max slow min slow min fast} {
    set path [lindex [find_timing_paths -to $pin -path_delay $delay -corner $corner] 0]
    lappend slacks [get_property $path slack]
  }
  puts $file [format "path     %-40s setup slow %8.2f  hold slow %8.2f  hold fast %8.2f ps" $end {*}$slacks]
}
set setup_slow [worst_slack -max -corner slow]
set hold_fast [worst_slack -min -corner fast]
set hold_slow [worst_slack -min -corner slow]
foreach name [lsort [dict keys $changed]] {
  set net [dict get $changed $name]
  set slew 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      set slew [expr {max($slew, [get_property $pin slew_max])}]
    }
  }
  set length 0
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set length [$wire getLength]
  }
  puts $file [format "net      %-36s %3d pins  %8.2f um  slew slow %6.1f ps" $name [$net getITermCount] \
    [expr {$length / double($dbu)}] $slew]
}
puts $file "nets routed again by the edit [dict size $changed]"
puts $file "router violations $route_faults, unrouted nets [llength $unrouted]"
puts $file [format "setup WNS slow %.2f ps, hold WNS fast %.2f ps, slow %.2f ps" $setup_slow $hold_fast $hold_slow]
puts $file "time [expr {[clock seconds] - $started}] s"
close $file
puts [exec tail -8 $::env(REPORTS_DIR)/6_0_eco2.rpt]

# the used spares, read by the project's checks
set file [open $::env(RESULTS_DIR)/used_spares.txt w]
set roles {flop "THROTTLE_FORCE register" nor2 "write data gated by the reset" ao22 "load on a CONTROL write"
  inv_b "THROTTLE_FORCE to the logic" inv_a "scan inverter ahead of QUOTA_HOLD" aoi22 "read data bit 1 at 0x07"
  inv_mux "read data bit 1 at 0x07, inverted back" or2 "alarm OR THROTTLE_FORCE"}
foreach {role text} $roles {
  puts $file "[$spare($role) getName]\t$text"
}
close $file

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
