set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc ports_matching {block pattern} {
  set names {}
  foreach bterm [$block getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return $names
}

# x extent of each issue port's macro group
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_32x46"} {
    continue
  }
  regexp {port\\?\[(\d+)} [$inst getName] -> port
  set box [$inst getBBox]
  lappend group_lx($port) [expr {double([$box xMin]) / $dbu}]
  lappend group_ux($port) [expr {double([$box xMax]) / $dbu}]
}
foreach port {0 1 2 3} {
  set lx($port) [tcl::mathfunc::min {*}$group_lx($port)]
  set ux($port) [tcl::mathfunc::max {*}$group_ux($port)]
}

# north: dispatch, credits, flush, clock and reset
set north {}
foreach pattern {disp_* credit_* flush_* clk rst_n} {
  lappend north {*}[ports_matching $block $pattern]
}
set_io_pin_constraint -pin_names $north -region top:*

# south: each issue port's bits under its own macro group
foreach port {0 1 2 3} {
  set bits {}
  foreach {pattern width} {issue_valid 1 issue_thread 2 issue_dest_tag 8 issue_src1_tag 8 \
                           issue_src2_tag 8 issue_payload 46} {
    for {set i [expr {$port * $width}]} {$i < ($port + 1) * $width} {incr i} {
      lappend bits "$pattern\[$i\]"
    }
  }
  set_io_pin_constraint -pin_names $bits \
    -region [format "bottom:%.3f-%.3f" $lx($port) $ux($port)]
}

# south centre gap: load wakeup in, issued tags out
set centre {}
foreach pattern {load_* issued_tag*} {
  lappend centre {*}[ports_matching $block $pattern]
}
set_io_pin_constraint -pin_names $centre -region [format "bottom:%.3f-%.3f" $ux(1) $lx(2)]

# west: register ring and scan
set west {}
foreach pattern {ring_* scan_*} {
  lappend west {*}[ports_matching $block $pattern]
}
set_io_pin_constraint -pin_names $west -region left:*

set signals 0
foreach bterm [$block getBTerms] {
  if {[lsearch -exact {POWER GROUND} [$bterm getSigType]] < 0} {
    incr signals
  }
}
set placed [expr {[llength $north] + 4 * 73 + [llength $centre] + [llength $west]}]
if {$placed != $signals} {
  error "pins: $placed of $signals ports have an edge"
}
