set block [ord::get_db_block]
set db [ord::get_db]
set report_dir $::env(REPORTS_DIR)

proc is_scan_flop {inst} {
  return [string match SDF* [[$inst getMaster] getName]]
}

proc is_register {inst} {
  return [regexp {^(DFF|SDF|DHL|DLL|ICG)} [[$inst getMaster] getName]]
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# swap after the floorplan, stitch once the cells have a first placement
set placed 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst isPlaced]} {
    incr placed
  }
}

if {$placed == 0} {
  set scan_en [port_net $block scan_en]
  set swapped 0
  set kept {}
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[regsub {^DFF([HL])QNx([0-9])_} $name {SDF\1x\2_} twin]} {
      set master [$db findMaster $twin]
      if {$master eq "NULL"} {
        error "scan: no $twin for [$inst getName]"
      }

      # the scan twin has two more pins, so the flop is made anew under its own name
      set flop_name [$inst getName]
      set nets {}
      foreach pin {D CLK QN} {
        lappend nets $pin [[$inst findITerm $pin] getNet]
      }
      odb::dbInst_destroy $inst
      set flop [odb::dbInst_create $block $master $flop_name]
      foreach {pin net} $nets {
        if {$net ne "NULL"} {
          [$flop findITerm $pin] connect $net
        }
      }
      [$flop findITerm SE] connect $scan_en
      incr swapped
    } elseif {[is_register $inst] && ![string match ICG* $name]} {
      lappend kept "[$inst getName] $name"
    }
  }

  set report [open $report_dir/2_scan_swap.rpt w]
  puts $report "instances after swap [llength [$block getInsts]]"
  puts $report "scan flops $swapped"
  puts $report "flops without a scan twin [llength $kept]"
  foreach line $kept {
    puts $report "  $line"
  }
  close $report
  puts "scan: $swapped flops swapped for scan flops, [llength $kept] without a twin"
  return
}

# clock port behind a clock pin, through clock gates, buffers and inverters
proc clock_port {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set iterm [$inst findITerm CLK]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set iterm [$inst findITerm A]
    } else {
      return ""
    }
  }
  return ""
}

set domain [dict create]
# the last scan port carries the ring's chain, every other one a core chain
set ports 0
while {[$block findBTerm "scan_in\[$ports\]"] ne "NULL"} {
  incr ports
}
if {$ports < 2} {
  error "scan: $ports scan ports, at least two are needed"
}
set chains_of [dict create clk [expr {$ports - 1}] ring_clk 1]
foreach inst [$block getInsts] {
  if {![is_scan_flop $inst]} {
    continue
  }
  if {[string match SDFL* [[$inst getMaster] getName]]} {
    error "scan: [$inst getName] captures on the falling edge and needs a lockup latch"
  }
  set clock [clock_port [$inst findITerm CLK]]
  if {![dict exists $chains_of $clock]} {
    error "scan: [$inst getName] is clocked from '$clock'"
  }
  dict set domain $inst $clock
}

# inputs without a delay, such as the resets, are asynchronous
sta::redirect_string_begin
check_setup -verbose -no_input_delay
set asynchronous {}
foreach line [lrange [split [string trim [sta::redirect_string_end]] "\n"] 1 end] {
  lappend asynchronous [string trim $line]
}

# a flop whose data comes straight from the other clock domain or an asynchronous input,
# through buffers and inverters alone, is a synchronizer's first stage
proc first_stage {inst domain asynchronous} {
  set own [dict get $domain $inst]
  set frontier [list [[$inst findITerm D] getNet]]
  set seen [dict create]
  for {set depth 0} {$depth < 16 && [llength $frontier]} {incr depth} {
    set next {}
    foreach net $frontier {
      if {$net eq "NULL" || [dict exists $seen $net]} {
        continue
      }
      dict set seen $net 1
      foreach bterm [$net getBTerms] {
        if {[lsearch -exact $asynchronous [$bterm getName]] >= 0} {
          return 1
        }
      }
      set driver [driver_of $net]
      if {$driver eq "NULL"} {
        continue
      }
      set source [$driver getInst]
      if {[dict exists $domain $source]} {
        if {[dict get $domain $source] ne $own} {
          return 1
        }
        continue
      }
      if {![regexp {^(BUF|INV|HB)} [[$source getMaster] getName]]} {
        continue
      }
      foreach input [$source getITerms] {
        if {[$input isInputSignal]} {
          lappend next [$input getNet]
        }
      }
    }
    set frontier $next
  }
  return 0
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# bands of equal count from south to north; each runs east on its lower half and back west
proc serpentine {flops count} {
  set by_y {}
  foreach inst $flops {
    lassign [centre $inst] x y
    lappend by_y [list $inst $x $y]
  }
  set by_y [lsort -integer -index 2 $by_y]
  set total [llength $by_y]
  set chains {}
  for {set k 0} {$k < $count} {incr k} {
    set band [lrange $by_y [expr {$k * $total / $count}] [expr {($k + 1) * $total / $count - 1}]]
    set half [expr {[llength $band] / 2}]
    set east [lsort -integer -index 1 [lrange $band 0 [expr {$half - 1}]]]
    set west [lsort -integer -decreasing -index 1 [lrange $band $half end]]
    set chain {}
    foreach entry [concat $east $west] {
      lappend chain [lindex $entry 0]
    }
    lappend chains $chain
  }
  return $chains
}

set chains {}
foreach clock {clk ring_clk} {
  set flops {}
  dict for {inst clock_name} $domain {
    if {$clock_name eq $clock} {
      lappend flops $inst
    }
  }
  foreach chain [serpentine $flops [dict get $chains_of $clock]] {
    set last [expr {[llength $chain] - 1}]
    for {set i $last} {$i >= 0 && [first_stage [lindex $chain $i] $domain $asynchronous]} {incr i -1} {}
    if {$i < 0} {
      error "scan: a $clock chain holds synchronizer first stages alone"
    }
    set chain [concat [lreplace $chain $i $i] [list [lindex $chain $i]]]
    lappend chains [list $clock $chain]
  }
}

# stitch: scan_in, QN to SI along the chain, the last QN to scan_out
proc remove_dangling {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" &&
        [llength [[$iterm getNet] getITerms]] + [llength [[$iterm getNet] getBTerms]] > 1} {
      return
    }
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isOutputSignal]} {
      $iterm disconnect
      odb::dbNet_destroy $net
    }
  }
  odb::dbInst_destroy $inst
  foreach net $inputs {
    set driver [driver_of $net]
    if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0 && $driver ne "NULL"} {
      remove_dangling [$driver getInst]
    }
  }
}

set report [open $report_dir/3_scan_chains.rpt w]
set index 0
foreach entry $chains {
  lassign $entry clock chain
  set net [port_net $block "scan_in\[$index\]"]
  set length 0
  set previous ""
  foreach inst $chain {
    [$inst findITerm SI] connect $net
    set qn [$inst findITerm QN]
    set net [$qn getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_q_[$inst getId]"]
      $qn connect $net
    }
    if {$previous ne ""} {
      lassign [centre $previous] px py
      lassign [centre $inst] x y
      incr length [expr {abs($x - $px) + abs($y - $py)}]
    }
    set previous $inst
  }

  # every flop's QN inverts, so a chain of odd length ends in an inverter
  set inverted [expr {[llength $chain] % 2}]
  if {$inverted} {
    set inverter [odb::dbInst_create $block [$db findMaster INVx1_ASAP7_75t_R] "scan_out_inv_$index"]
    [$inverter findITerm A] connect $net
    set net [odb::dbNet_create $block "scan_inverted_$index"]
    [$inverter findITerm Y] connect $net
    lassign [centre [lindex $chain end]] x y
    $inverter setLocation $x $y
    $inverter setPlacementStatus PLACED
  }

  set out [$block findBTerm "scan_out\[$index\]"]
  set old [$out getNet]
  $out disconnect
  $out connect $net
  if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
    set driver [driver_of $old]
    if {$driver ne "NULL" && [llength [$old getITerms]] == 1} {
      remove_dangling [$driver getInst]
    } elseif {[llength [$old getITerms]] == 0} {
      odb::dbNet_destroy $old
    }
  }

  puts $report [format "chain %d %-8s flops %5d length %8.1f um first %s last %s%s" $index $clock \
    [llength $chain] [expr {$length / double([$block getDbUnitsPerMicron])}] \
    [[lindex $chain 0] getName] [[lindex $chain end] getName] [expr {$inverted ? " inverter" : ""}]]
  incr index
}
close $report

# scan enable: a tree of buffers from the loads up, 24 loads at most on the first level
proc cluster {loads groups} {
  if {$groups <= 1} {
    return [list $loads]
  }
  set xs {}
  set ys {}
  foreach load $loads {
    lassign [centre [$load getInst]] x y
    lappend xs $x
    lappend ys $y
  }
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set keyed {}
  foreach load $loads x $xs y $ys {
    lappend keyed [list $load [expr {$dx >= $dy ? $x : $y}]]
  }
  set keyed [lsort -integer -index 1 $keyed]
  set lower_groups [expr {$groups / 2}]
  set split [expr {[llength $keyed] * $lower_groups / $groups}]
  set lower {}
  set upper {}
  foreach entry [lrange $keyed 0 [expr {$split - 1}]] { lappend lower [lindex $entry 0] }
  foreach entry [lrange $keyed $split end] { lappend upper [lindex $entry 0] }
  return [concat [cluster $lower $lower_groups] [cluster $upper [expr {$groups - $lower_groups}]]]
}

set scan_en [port_net $block scan_en]
set loads [$scan_en getITerms]
set buffer_master [$db findMaster BUFx4_ASAP7_75t_R]
set level_fanout 24
set level 0
set buffers 0
set tree {}
while {[llength $loads] > $level_fanout} {
  set next {}
  set group 0
  foreach group_loads [cluster $loads [expr {([llength $loads] + $level_fanout - 1) / $level_fanout}]] {
    set name "scan_en_l${level}_$group"
    set net [odb::dbNet_create $block $name]
    set buffer [odb::dbInst_create $block $buffer_master "${name}_buf"]
    set sx 0
    set sy 0
    foreach load $group_loads {
      $load disconnect
      $load connect $net
      lassign [centre [$load getInst]] x y
      incr sx $x
      incr sy $y
    }
    [$buffer findITerm Y] connect $net
    $buffer setLocation [expr {$sx / [llength $group_loads]}] [expr {$sy / [llength $group_loads]}]
    $buffer setPlacementStatus PLACED
    lappend tree $buffer $net
    lappend next [$buffer findITerm A]
    incr group
    incr buffers
  }
  foreach input $next {
    $input connect $scan_en
  }
  set loads $next
  incr level

  # upper levels drive buffers spread over the die, so they get fewer loads and stronger
  # buffers. With 24 loads on a BUFx4, level 0 inputs saw 0.38 ns of slew at SS, and with
  # 8 loads on a BUFx12f level 1 inputs still saw 0.34 ns.
  set level_fanout 4
  set buffer_master [$db findMaster BUFx12f_ASAP7_75t_R]
}

# repair and the timing-driven placer keep their hands off the first level, whose clusters
# follow the flops. The upper levels' long nets are left to the repair of slew.
foreach {buffer net} $tree {
  if {[string match scan_en_l0_* [$net getName]]} {
    $buffer setDoNotTouch 1
    $net setDoNotTouch 1
  }
}
global_connect
puts "scan: [llength $chains] chains stitched, scan_en through $buffers buffers in $level levels"
