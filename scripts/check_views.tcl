set views $::env(VIEWS_DIR)
set platform $::env(PLATFORM_DIR)
set design [expr {[info exists ::env(DESIGN)] ? $::env(DESIGN) : "torun_iq"}]
set failed 0

# each level's signal ports, die in um and scan chains
set levels {
  torun_iq {ports 745 width 181.116 height 113.400 chains 9}
  torun_iq64 {ports 751 width 204.174 height 127.710 chains 12}
}
if {![dict exists $levels $design]} {
  puts "FAIL level: no figures for $design"
  exit 1
}
set expected [dict get $levels $design]

proc report {item ok detail} {
  if {$ok} {
    puts "PASS $item: $detail"
  } else {
    puts "FAIL $item: $detail"
    incr ::failed
  }
}

# runs one read and fails its item on an error or on any warning not listed as allowed
proc quiet_read {item command {allowed {}}} {
  sta::redirect_string_begin
  set status [catch {uplevel #0 $command} message]
  set text [sta::redirect_string_end]
  set warnings {}
  foreach line [regexp -all -inline -line {^\[(?:WARNING|ERROR) [^\]]+\].*$} $text] {
    regexp {^\[\S+ ([^\]]+)\]} $line -> id
    if {$id ni $allowed} {
      lappend warnings $line
    }
  }
  if {$status} {
    set first [lindex [regexp -all -inline -line {^\[ERROR.*$} $text] 0]
    report $item 0 "[lindex $command 0] stopped: [expr {$first ne "" ? $first : $message}]"
    return 0
  }
  if {[llength $warnings]} {
    foreach line [lrange $warnings 0 9] {
      puts "  $line"
    }
    set count [llength $warnings]
    report $item 0 "$count [expr {$count == 1 ? "warning" : "warnings"}] from [lindex $command 0], first [lindex $warnings 0]"
    return 0
  }
  return 1
}

proc compare {item reference other} {
  set missing {}
  set extra {}
  set turned {}
  dict for {name direction} $reference {
    if {![dict exists $other $name]} {
      lappend missing $name
    } elseif {[dict get $other $name] ne $direction} {
      lappend turned "$name ($direction, [dict get $other $name])"
    }
  }
  dict for {name direction} $other {
    if {![dict exists $reference $name]} {
      lappend extra $name
    }
  }
  set faults {}
  foreach {label names} [list missing $missing extra $extra "other direction" $turned] {
    if {[llength $names]} {
      lappend faults "[llength $names] $label: [join [lrange $names 0 4] {, }]"
    }
  }
  if {[llength $faults]} {
    report $item 0 [join $faults {; }]
  } else {
    report $item 1 "[dict size $other] pins agree with the netlist"
  }
}

# every view present
set files [list $design.gds $design.lef $design.v $design.spef ${design}_ss.lib ${design}_tt.lib \
  ${design}_ff.lib ${design}_func.sdc ${design}_shift.sdc droop_sensor.lef droop_sensor_ss.lib \
  droop_sensor_tt.lib droop_sensor_ff.lib droop_sensor.sv]
set absent {}
foreach name $files {
  set path [file join $views $name]
  if {![file exists $path] || [file size $path] == 0} {
    lappend absent $name
  }
}
report files [expr {![llength $absent]}] [expr {[llength $absent] ? "missing or empty: [join $absent {, }]" : "[llength $files] views in $views"}]
if {[llength $absent]} {
  puts "views check: $failed failed"
  exit 1
}

# kit views
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_32x46.lef
suppress_message STA 1212
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    set found [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*]
    if {[llength $found] != 1} {
      error "expected one slow Liberty of $group $vt, found [llength $found]"
    }
    read_liberty [lindex $found 0]
  }
}
read_liberty $platform/lib/NLDM/fakeregfile_32x46.lib

# sensor views
set sensor [expr {[quiet_read "sensor lef" [list read_lef $views/droop_sensor.lef]]
  && [quiet_read "sensor liberty" [list read_liberty $views/droop_sensor_ss.lib]]}]
if {!$sensor} {
  puts "views check: $failed failed"
  exit 1
}

# netlist
# the kit's slow SEQ library holds flops that have no LEF, which link_design reports (ORD-2056)
if {![quiet_read netlist [list read_verilog $views/$design.v]]
    || ![quiet_read netlist [list link_design $design] {ORD-2056}]} {
  puts "views check: $failed failed"
  exit 1
}
set netlist_pins {}
foreach bterm [[ord::get_db_block] getBTerms] {
  dict set netlist_pins [$bterm getName] [string tolower [$bterm getIoType]]
}
set ports [dict size $netlist_pins]
set match [expr {$ports == [dict get $expected ports]}]
set detail "top module $design with $ports ports"
report netlist $match [expr {$match ? $detail : "$detail, expected [dict get $expected ports]"}]

# one scan_in and scan_out bit for each chain, and scan_en
set chains [dict get $expected chains]
set scan [dict filter $netlist_pins key scan_*]
set wanted [dict create scan_en input]
for {set chain 0} {$chain < $chains} {incr chain} {
  dict set wanted "scan_in\[$chain\]" input
  dict set wanted "scan_out\[$chain\]" output
}
set last [expr {$chains - 1}]
set names "scan_in\[$last:0\], scan_out\[$last:0\] and scan_en"
set match [expr {[lsort -stride 2 $scan] eq [lsort -stride 2 $wanted]}]
report "scan ports" $match [expr {$match ? $names : "[dict size $scan] scan ports, expected $names"}]

# parasitics
if {[quiet_read spef [list read_spef $views/$design.spef]]} {
  report spef 1 "read without a warning"
}
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set text [sta::redirect_string_end]
set open {}
foreach line [split $text \n] {
  if {[regexp {^\s+(\S+/\S+)\s*$} $line -> name]} {
    set iterm [[ord::get_db_block] findITerm $name]
    if {$iterm eq "NULL"} {
      lappend open $name
    } elseif {[set net [$iterm getNet]] ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend open $name
    }
  }
}
if {![regexp {Found (\d+) unannotated drivers} $text -> count]} {
  report "spef coverage" 0 "no count of unannotated drivers in the annotation report"
} else {
  report "spef coverage" [expr {![llength $open]}] [expr {[llength $open]
    ? "[llength $open] drivers of loaded nets without parasitics: [join [lrange $open 0 4] {, }]"
    : "every loaded net annotated ($count drivers without a load have none)"}]
}

# constraints of both modes
foreach mode {func shift} {
  set sdc $views/${design}_$mode.sdc
  set file [open $sdc]
  set text [read $file]
  close $file
  set sourced [regexp -all -line {^\s*source\s} $text]
  if {$sourced || [string match */opt/signoff* $text]} {
    report "sdc $mode" 0 "sources another file or names /opt/signoff"
    continue
  }
  set command [list read_sdc $sdc]
  if {$mode ne "func"} {
    set command [list read_sdc -mode $mode $sdc]
  }
  if {[quiet_read "sdc $mode" $command]} {
    report "sdc $mode" 1 "every object matched, [regexp -all -line {^\S} $text] commands"
  }
}

# abstract
set master NULL
if {[quiet_read lef [list read_lef -library $views/$design.lef]]} {
  set master [[ord::get_db] findMaster $design]
  if {$master eq "NULL"} {
    report lef 0 "no macro $design in $design.lef"
  }
}
if {$master ne "NULL"} {
  set width [$master getWidth]
  set height [$master getHeight]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set outline [format "%.3f x %.3f um" [expr {double($width) / $dbu}] [expr {double($height) / $dbu}]]
  set target [format "%.3f x %.3f um" [dict get $expected width] [dict get $expected height]]
  set match [expr {$outline eq $target}]
  report "lef outline" $match [expr {$match ? $outline : "$outline, expected $target"}]
  set pins {}
  set supplies {}
  set inside {}
  set layers {}
  foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    if {[$mterm getSigType] in {POWER GROUND}} {
      set shapes {}
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          lappend shapes [[$box getTechLayer] getName]
        }
      }
      dict set supplies $name [list [$mterm getSigType] [lsort -unique $shapes] [llength $shapes]]
      continue
    }
    dict set pins $name [string tolower [$mterm getIoType]]
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        dict incr layers [[$box getTechLayer] getName]
        if {[$box xMin] > 0 && [$box yMin] > 0 && [$box xMax] < $width && [$box yMax] < $height} {
          lappend inside $name
        }
      }
    }
  }
  compare "pins lef" $netlist_pins $pins
  report "lef edge" [expr {![llength $inside]}] [expr {[llength $inside]
    ? "[llength $inside] pins off the edge: [join [lrange $inside 0 4] {, }]"
    : "every signal pin on the edge, layers $layers"}]
  set wrong {}
  foreach {net type} {VDD POWER VSS GROUND} {
    if {![dict exists $supplies $net]} {
      lappend wrong "no $net"
      continue
    }
    lassign [dict get $supplies $net] found shapes count
    if {$found ne $type || $shapes ne "M9"} {
      lappend wrong "$net is $found on $shapes"
    }
  }
  report "lef supply" [expr {![llength $wrong]}] [expr {[llength $wrong] ? [join $wrong {; }]
    : "VDD and VSS on M9 alone, [lindex [dict get $supplies VDD] 2] and [lindex [dict get $supplies VSS] 2] straps"}]
  set blocked {}
  foreach box [$master getObstructions] {
    if {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= $width && [$box yMax] >= $height} {
      lappend blocked [[$box getTechLayer] getName]
    }
  }
  set open [lmap layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} { expr {$layer in $blocked ? [continue] : $layer} }]
  report "lef obstruction" [expr {![llength $open]}] [expr {[llength $open]
    ? "not blocked over the die: [join $open {, }]" : "M1 to M9 blocked over the die"}]
}

# timing models
foreach corner {ss tt ff} {
  set item "pins liberty $corner"
  if {![quiet_read $item [list read_liberty $views/${design}_$corner.lib]]} {
    continue
  }
  set library [sta::find_liberty ${design}_$corner]
  if {$library eq "NULL" || [set cell [$library find_liberty_cell $design]] eq "NULL"} {
    report $item 0 "no cell $design in library ${design}_$corner"
    continue
  }
  set pins {}
  set supplies {}
  set iterator [$cell liberty_port_iterator]
  while {[$iterator has_next]} {
    set port [$iterator next]
    set direction [get_property $port direction]
    if {$direction in {power ground}} {
      lappend supplies "[get_name $port] $direction"
    } elseif {[$port is_bus]} {
      set members [$port member_iterator]
      while {[$members has_next]} {
        set member [$members next]
        dict set pins [get_name $member] [get_property $member direction]
      }
      $members finish
    } else {
      dict set pins [get_name $port] $direction
    }
  }
  $iterator finish
  compare $item $netlist_pins $pins
  report "supply liberty $corner" [expr {[lsort $supplies] eq {{VDD power} {VSS ground}}}] \
    "pg pins [join [lsort $supplies] {, }]"
}

puts "views check: $failed failed"
exit [expr {$failed > 0}]
