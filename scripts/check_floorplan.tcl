# [DESIGN=torun_iq64] [DEF=placed.def] [FLOORPLAN_DEF=floorplan.def] [RELEASE=1.0] [USED_SPARES=used_spares.txt] openroad -exit -no_init scripts/check_floorplan.tcl

set root [file dirname [file dirname [file normalize [info script]]]]
set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/asap7"}]
set config [expr {[info exists ::env(CONFIG)] ? $::env(CONFIG) : "flow/config.mk"}]
set sensor_lef [expr {[info exists ::env(SENSOR_LEF)] ? $::env(SENSOR_LEF) : "$root/views/droop_sensor.lef"}]
set design [expr {[info exists ::env(DESIGN)] ? $::env(DESIGN) : "torun_iq"}]
set results_of {
    torun_iq build/flow/results/asap7/torun_iq/base
    torun_iq64 build/iq64/flow/results/asap7/torun_iq64/base
}
if {![dict exists $results_of $design]} {
    puts [format "%-4s %-22s %s" FAIL run "no design $design, only [join [dict keys $results_of] " and "]"]
    exit 1
}
set results [dict get $results_of $design]
set def [expr {[info exists ::env(DEF)] ? $::env(DEF) : "$results/3_place.def"}]
set floorplan_def [expr {[info exists ::env(FLOORPLAN_DEF)] ? $::env(FLOORPLAN_DEF) : "$results/2_floorplan.def"}]
set release [expr {[info exists ::env(RELEASE)] ? $::env(RELEASE) : "1.0"}]

# targets
set utilization_target 48.0
set utilization_tolerance 1.0
set aspect_target 1.6
set aspect_tolerance 0.02
set halo_um 2.0
set south_band_share 0.4
set payload_count 16
set top_signal_layer M7
set keepout_layers {M1 M2 M3 M4}
set edges {
    north {{disp_* credit_* flush_* clk rst_n} {M5 M7}}
    south {{issue_* load_* issued_tag*} {M5 M7}}
    west {{ring_* scan_*} {M4 M6}}
}
set chain_clocks {0 clk 1 clk 2 clk 3 clk 4 clk 5 clk 6 clk 7 clk 8 ring_clk}
# the core-domain registers, the CONTROL flop of release 1.1 among them, take clk with no clock gate
set ungated_registers {u_regs.* clk}
set control_flop u_regs.quota_hold*
set control_flops {1.0 0 1.1 1}

# derivative torun_iq64: release 1.1's function in its own outline, with eleven core chains
if {$design eq "torun_iq64"} {
    set chain_clocks {0 clk 1 clk 2 clk 3 clk 4 clk 5 clk 6 clk 7 clk 8 clk 9 clk 10 clk 11 ring_clk}
    set release torun_iq64
    set control_flops {torun_iq64 1}
}

# payload group centres of release 1.0's floorplan (2_floorplan.def), in um. Same-net bumps
# repeat every 80 um from the block's lower left corner, so the derivative's groups must keep
# these centres modulo 80 um to keep their supply feed.
set release_group_centres {0 {18.673 10.560} 1 {51.721 10.560} 2 {129.373 10.560} 3 {162.421 10.560}}
set bump_repeat 80.0
set bump_tolerance 0.1

set failures 0
set items 0
proc item {name passed text} {
    incr ::items
    if {!$passed} { incr ::failures }
    puts [format "%-4s %-22s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $text]
}

proc some {names {most 5}} {
    set shown [join [lrange $names 0 [expr {$most - 1}]] ", "]
    if {[llength $names] > $most} { append shown " and [expr {[llength $names] - $most}] more" }
    return $shown
}

proc load_layout {def} {
    global platform sensor_lef
    set db [odb::dbDatabase_create]
    set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
    foreach vt {R L SL} { lappend lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
    lappend lefs $platform/lef/fakeregfile_32x46.lef $sensor_lef
    if {[info exists ::env(EXTRA_LEFS)]} { lappend lefs {*}$::env(EXTRA_LEFS) }
    foreach lef $lefs {
        if {![file readable $lef]} { error "cannot read $lef" }
        odb::read_lef $db $lef
    }
    if {![file readable $def]} { error "cannot read $def" }
    set chip [odb::read_def [$db getTech] $def]
    if {$chip eq "NULL"} { error "cannot read $def" }
    return [$chip getBlock]
}

# make variables: the design's assignments win over the platform's defaults
proc read_settings {path {defaults_only 0}} {
    if {![file readable $path]} { error "cannot read $path" }
    set file [open $path]
    set text [string map [list "\\\n" " "] [read $file]]
    close $file
    set settings {}
    foreach line [split $text "\n"] {
        regsub {#.*$} $line {} line
        if {![regexp {^\s*(?:export\s+)?([A-Za-z_]\w*)\s*([:?+]?=)\s*(.*?)\s*$} $line -> name operator value]} continue
        if {$defaults_only && $operator ne "?="} continue
        if {$operator eq "?=" && [dict exists $settings $name]} continue
        if {$operator eq "+=" && [dict exists $settings $name]} { set value "[dict get $settings $name] $value" }
        dict set settings $name $value
    }
    return $settings
}

proc setting {name} {
    if {[dict exists $::settings $name]} { return [list [dict get $::settings $name] $::config] }
    if {[dict exists $::platform_settings $name]} { return [list [dict get $::platform_settings $name] "platform default"] }
    return {}
}

proc um {dbu} { expr {double($dbu) / $::dbu} }

proc overlaps {a b} {
    expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2] && [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}
}

proc box_of {object} { list [$object xMin] [$object yMin] [$object xMax] [$object yMax] }

# a master's rectangle placed by the instance's bounding box; rotated orientations are not expected here
proc placed_box {inst box} {
    lassign [box_of [$inst getBBox]] left bottom right top
    lassign $box x1 y1 x2 y2
    switch [$inst getOrient] {
        R0 { list [expr {$left + $x1}] [expr {$bottom + $y1}] [expr {$left + $x2}] [expr {$bottom + $y2}] }
        MY { list [expr {$right - $x2}] [expr {$bottom + $y1}] [expr {$right - $x1}] [expr {$bottom + $y2}] }
        MX { list [expr {$left + $x1}] [expr {$top - $y2}] [expr {$left + $x2}] [expr {$top - $y1}] }
        R180 { list [expr {$right - $x2}] [expr {$top - $y2}] [expr {$right - $x1}] [expr {$top - $y1}] }
        default { error "[$inst getName] is turned [$inst getOrient]" }
    }
}

# whether the rectangles cover the area exactly, by cutting it at every rectangle edge
proc covers {area boxes} {
    lassign $area left bottom right top
    set xs [list $left $right]
    set ys [list $bottom $top]
    foreach box $boxes {
        lassign $box x1 y1 x2 y2
        foreach x [list $x1 $x2] { if {$x > $left && $x < $right} { lappend xs $x } }
        foreach y [list $y1 $y2] { if {$y > $bottom && $y < $top} { lappend ys $y } }
    }
    set xs [lsort -integer -unique $xs]
    set ys [lsort -integer -unique $ys]
    for {set i 1} {$i < [llength $xs]} {incr i} {
        set x [expr {([lindex $xs $i-1] + [lindex $xs $i]) / 2.0}]
        for {set j 1} {$j < [llength $ys]} {incr j} {
            set y [expr {([lindex $ys $j-1] + [lindex $ys $j]) / 2.0}]
            set hit 0
            foreach box $boxes {
                lassign $box x1 y1 x2 y2
                if {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} { set hit 1; break }
            }
            if {!$hit} { return [list [um $x] [um $y]] }
        }
    }
    return {}
}

proc logic_cell {master} {
    expr {[$master getType] ni {CORE_SPACER CORE_ANTENNACELL} && ![string match DECAP* [$master getName]] && ![string match FILLER* [$master getName]]}
}

proc utilization {block} {
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[logic_cell $master]} { set area [expr {$area + double([$master getWidth]) * [$master getHeight]}] }
    }
    set core [$block getCoreArea]
    expr {100.0 * $area / ([$core dx] * double([$core dy]))}
}

# clock tracing through buffers, inverters and clock gates, counting the gates passed
proc clock_root {iterm {gates_name ""}} {
    if {$gates_name ne ""} {
        upvar 1 $gates_name gates
        set gates 0
    }
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "none" }
        foreach bterm [$net getBTerms] { if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] } }
        set driver ""
        foreach other [$net getITerms] { if {[$other isOutputSignal]} { set driver $other } }
        if {$driver eq ""} { return "none" }
        set inst [$driver getInst]
        set name [[$inst getMaster] getName]
        if {[regexp {^(BUF|HB|INV|CKINV)} $name]} {
            set iterm [$inst findITerm A]
        } elseif {[regexp {^ICG} $name]} {
            set iterm [$inst findITerm CLK]
            incr gates
        } else {
            return "[$inst getName] ($name)"
        }
    }
    return "too deep"
}

proc scan_flop {inst} { string match SDF* [[$inst getMaster] getName] }

# a spare flop whose clock pin is on its cluster's tie net is in no chain and no clock tree
proc tied_spare {inst} {
    if {![string match spare_* [$inst getName]]} { return 0 }
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} { return 0 }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} { return 1 }
    }
    return 0
}

# the scan inputs and output ports that a net reaches through buffers and inverters
proc scan_sinks {net} {
    set found {}
    set waiting [list $net]
    set seen {}
    while {[llength $waiting]} {
        set net [lindex $waiting 0]
        set waiting [lrange $waiting 1 end]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} { lappend found [list port [$bterm getName]] }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[scan_flop $inst] && [[$iterm getMTerm] getName] eq "SI"} {
                lappend found [list flop $inst]
            } elseif {[regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} {
                foreach out [$inst getITerms] { if {[$out isOutputSignal]} { lappend waiting [$out getNet] } }
            }
        }
    }
    return $found
}

proc check_chains {block} {
    set flops {}
    set spares 0
    foreach inst [$block getInsts] {
        if {![scan_flop $inst]} continue
        if {[tied_spare $inst]} {
            incr spares
        } else {
            lappend flops $inst
        }
    }
    if {![llength $flops]} {
        item chains 0 "no scan flops in the layout, so no chain is stitched"
        return
    }
    set inputs [lsort -dictionary [lmap bterm [$block getBTerms] { expr {[string match {scan_in\[*\]} [$bterm getName]] ? [$bterm getName] : [continue]} }]]
    if {![llength $inputs]} {
        item chains 0 "no scan_in ports"
        return
    }
    set on_chain {}
    foreach input $inputs {
        regexp {\[(\d+)\]} $input -> index
        set expected [string map {in out} $input]
        set wanted [expr {[dict exists $::chain_clocks $index] ? [dict get $::chain_clocks $index] : "no planned clock"}]
        set net [[$block findBTerm $input] getNet]
        set length 0
        set domains {}
        set fault ""
        while {$fault eq ""} {
            set sinks [scan_sinks $net]
            if {[llength $sinks] != 1} {
                set fault [expr {[llength $sinks] ? "forks to [some [lmap sink $sinks { expr {[lindex $sink 0] eq "port" ? [lindex $sink 1] : [[lindex $sink 1] getName]} }] 3]" : "ends at no scan input or scan_out after $length flops"}]
                break
            }
            lassign [lindex $sinks 0] kind thing
            if {$kind eq "port"} {
                if {$thing ne $expected} { set fault "ends at $thing" }
                break
            }
            set name [$thing getName]
            if {[dict exists $on_chain $name]} {
                set fault "meets $name a second time"
                break
            }
            dict set on_chain $name $input
            incr length
            dict set domains [clock_root [$thing findITerm CLK]] 1
            set outputs [lmap iterm [$thing getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }]
            set net [[lindex $outputs 0] getNet]
        }
        set domains [dict keys $domains]
        if {$fault eq "" && $domains ne [list $wanted]} { set fault "clocked by [some $domains 3], not $wanted alone" }
        item "chain $index" [expr {$fault eq ""}] [expr {$fault eq "" ? "$input to $expected through $length scan flops on $wanted" : "$input $fault"}]
    }
    set off [lmap inst $flops { expr {[dict exists $on_chain [$inst getName]] ? [continue] : [$inst getName]} }]
    set used [lmap inst $flops { expr {[string match spare_* [$inst getName]] ? [$inst getName] : [continue]} }]
    set details [expr {[llength $used] ? ", spare flops in use among them: [some $used 3]" : ""}]
    if {$spares} { append details ", $spares spare flops with their clock tied left out" }
    item "chain coverage" [expr {![llength $off]}] "[dict size $on_chain] of [llength $flops] scan flops on a chain[expr {[llength $off] ? ", off: [some $off 3]" : ""}]$details"
}

proc check_register_clocks {block} {
    lassign $::ungated_registers pattern wanted
    set count 0
    set control {}
    set faults {}
    foreach inst [$block getInsts] {
        if {![scan_flop $inst] || ![string match $pattern [$inst getName]]} continue
        incr count
        if {[string match $::control_flop [$inst getName]]} { lappend control [$inst getName] }
        set root [clock_root [$inst findITerm CLK] gates]
        if {$root ne $wanted || $gates} { lappend faults "[$inst getName] ($root, [expr {$gates ? "$gates clock gates" : "ungated"}])" }
    }
    if {![dict exists $::control_flops $::release]} { error "no release $::release, only [join [dict keys $::control_flops] " and "]" }
    set expected [dict get $::control_flops $::release]
    set owner [expr {$::design eq "torun_iq" ? "release $::release" : $::design}]

    # spare flops in use, held to an ungated leaf of clk as the core registers are
    set used {}
    set spares 0
    foreach inst [$block getInsts] {
        if {![scan_flop $inst] || ![string match spare_* [$inst getName]]} continue
        incr spares
        if {[tied_spare $inst]} continue
        lappend used [$inst getName]
        set root [clock_root [$inst findITerm CLK] gates]
        if {$root ne $wanted || $gates} { lappend faults "[$inst getName] ($root, [expr {$gates ? "$gates clock gates" : "ungated"}])" }
    }
    set used [lsort $used]
    set spares_text [expr {$spares ? "; no spare flop in use" : ""}]
    if {[llength $used]} { set spares_text "; spare flops in use [some $used 3] on $wanted with no clock gate" }
    if {[info exists ::env(USED_SPARES)]} {
        set listed [used_spare_flops $block $::env(USED_SPARES)]
        if {$listed ne $used} {
            lappend faults "spare flops clocked: [expr {[llength $used] ? [some $used 3] : "none"}], in [file tail $::env(USED_SPARES)]: [expr {[llength $listed] ? [some $listed 3] : "none"}]"
        }
        append spares_text " as [file tail $::env(USED_SPARES)] lists"
    }

    set text "$count flops of $pattern on $wanted with no clock gate, with [llength $control] CONTROL flops[expr {[llength $control] ? " ([some $control 3])" : ""}] where $owner has $expected$spares_text"
    if {[llength $faults]} { set text "not on $wanted alone, or not as listed: [some $faults 3] (of $count flops of $pattern and the spare flops in use)" }
    item "register clocks" [expr {$count && ![llength $faults] && [llength $control] == $expected}] $text
}

# the spare flops named in the change's list of used spares, one spare a line before its role
proc used_spare_flops {block path} {
    if {![file readable $path]} { error "cannot read $path" }
    set file [open $path]
    set lines [split [read $file] "\n"]
    close $file
    set flops {}
    foreach line $lines {
        if {![regexp {^\s*(\S+)} $line -> name] || [string match #* $name]} continue
        set inst [$block findInst $name]
        if {$inst eq "NULL" || ![string match spare_* $name]} { error "$path names $name, which is no spare of the layout" }
        if {[scan_flop $inst]} { lappend flops $name }
    }
    return [lsort $flops]
}

# the extent of each issue port's macro group, in dbu
proc group_boxes {payload} {
    set boxes {}
    foreach inst $payload {
        if {![regexp {port\\?\[(\d+)} [$inst getName] -> port]} { error "[$inst getName] names no port" }
        lassign [box_of [$inst getBBox]] x1 y1 x2 y2
        if {[dict exists $boxes $port]} {
            lassign [dict get $boxes $port] left bottom right top
            set x1 [expr {min($x1, $left)}]
            set y1 [expr {min($y1, $bottom)}]
            set x2 [expr {max($x2, $right)}]
            set y2 [expr {max($y2, $top)}]
        }
        dict set boxes $port [list $x1 $y1 $x2 $y2]
    }
    if {[lsort [dict keys $boxes]] ne {0 1 2 3}} { error "macro groups of ports [lsort [dict keys $boxes]], not 0 to 3" }
    return $boxes
}

proc pin_centre_x {bterm} {
    set xs {}
    foreach pin [$bterm getBPins] {
        foreach shape [$pin getBoxes] { lappend xs [expr {([$shape xMin] + [$shape xMax]) / 2.0}] }
    }
    if {![llength $xs]} { return "" }
    expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}
}

# each group's offset from the bumps, and the south pins under their groups
proc check_groups {block payload} {
    set boxes [group_boxes $payload]
    set faults {}
    set shown {}
    dict for {port box} $boxes {
        lassign $box x1 y1 x2 y2
        set x [um [expr {($x1 + $x2) / 2.0}]]
        set y [um [expr {($y1 + $y2) / 2.0}]]
        lassign [dict get $::release_group_centres $port] release_x release_y
        set off {}
        foreach axis {x y} {
            set shift [expr {fmod(abs([set $axis] - [set release_$axis]), $::bump_repeat)}]
            set shift [expr {min($shift, $::bump_repeat - $shift)}]
            if {$shift > $::bump_tolerance} { lappend off [format "%s off by %.3f" $axis $shift] }
        }
        lappend shown [format "%d at %.3f, %.3f" $port $x $y]
        if {[llength $off]} { lappend faults "group $port at [format "%.3f, %.3f" $x $y] ([join $off ", "])" }
    }
    item "payload bumps" [expr {![llength $faults]}] [expr {[llength $faults] ? "[join $faults "; "] against release 1.0 modulo $::bump_repeat um" : "group centres [join $shown ", "] um, each as in release 1.0 modulo $::bump_repeat um within $::bump_tolerance um"}]

    set wrong {}
    set count 0
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[regexp {^(issue_valid|issue_thread|issue_dest_tag|issue_src1_tag|issue_src2_tag|issue_payload)\[(\d+)\]$} $name -> field bit]} {
            set width [dict get {issue_valid 1 issue_thread 2 issue_dest_tag 8 issue_src1_tag 8 issue_src2_tag 8 issue_payload 46} $field]
            set port [expr {$bit / $width}]
            set left [lindex [dict get $boxes $port] 0]
            set right [lindex [dict get $boxes $port] 2]
            set where "under group $port"
        } elseif {[string match load_* $name] || [string match issued_tag* $name]} {
            set left [lindex [dict get $boxes 1] 2]
            set right [lindex [dict get $boxes 2] 0]
            set where "in the gap between groups 1 and 2"
        } else {
            continue
        }
        incr count
        set x [pin_centre_x $bterm]
        if {$x eq "" || $x < $left || $x > $right} { lappend wrong "$name ([expr {$x eq "" ? "unplaced" : [format "%.3f um" [um $x]]}], not $where)" }
    }
    item "south regions" [expr {$count && ![llength $wrong]}] "$count issue, load and issued-tag pins[expr {[llength $wrong] ? ", misplaced: [some $wrong]" : " each under its port's macro group or in the centre gap"}]"
}

proc check {} {
    global block dbu
    set block [load_layout $::def]
    set dbu [$block getDefUnits]
    set ::settings [read_settings $::config]
    set ::platform_settings [read_settings $::platform/config.mk 1]
    set die [$block getDieArea]
    set core [$block getCoreArea]
    set width [um [$die dx]]
    set height [um [$die dy]]
    puts "layout $::def, die $width x $height um"

    # utilization, as planned at the floorplan
    set limit [expr {$::utilization_target + $::utilization_tolerance}]
    if {[catch {utilization [load_layout $::floorplan_def]} share]} {
        item utilization 0 $share
    } else {
        item utilization [expr {$share <= $limit}] [format "%.1f%% of the core in %s (cells, taps and macros), at most %.1f%%" $share [file tail $::floorplan_def] $limit]
    }
    set planned [setting CORE_UTILIZATION]
    if {[llength $planned]} {
        lassign $planned value source
        item "CORE_UTILIZATION" [expr {[string is double -strict $value] && $value <= $::utilization_target}] "$value in $source, at most $::utilization_target"
    }

    # outline
    set ratio [expr {$width / $height}]
    item outline [expr {abs($ratio / $::aspect_target - 1) <= $::aspect_tolerance}] [format "%.3f:1, long edges north and south, aiming at %.1f:1 within %g%%" $ratio $::aspect_target [expr {100 * $::aspect_tolerance}]]
    set aspect [setting CORE_ASPECT_RATIO]
    if {[llength $aspect]} {
        lassign $aspect value source
        item "CORE_ASPECT_RATIO" [expr {[string is double -strict $value] && abs($value * $::aspect_target - 1) <= $::aspect_tolerance}] "$value in $source, height over width [format %.3f [expr {1 / $::aspect_target}]]"
    }

    # sensor place, halo and keep-out
    set sensors [lmap inst [$block getInsts] { expr {[[$inst getMaster] getName] eq "droop_sensor" ? $inst : [continue]} }]
    if {[llength $sensors] != 1} {
        item "sensor place" 0 "[llength $sensors] droop_sensor instances"
    } else {
        set sensor [lindex $sensors 0]
        set body [box_of [$sensor getBBox]]
        set row [lindex [$block getRows] 0]
        set site_width [[$row getSite] getWidth]
        set row_height [[$row getSite] getHeight]
        set x [expr {([lindex $body 0] + [lindex $body 2]) / 2.0 - [$die xMin]}]
        set y [expr {([lindex $body 1] + [lindex $body 3]) / 2.0 - [$die yMin]}]
        set dx [expr {$x - [$die dx] / 3.0}]
        set dy [expr {$y - [$die dy] / 2.0}]
        set placed [expr {[$sensor getPlacementStatus] in {PLACED FIRM LOCKED COVER}}]
        item "sensor place" [expr {$placed && abs($dx) <= $site_width && abs($dy) <= $row_height}] [format "centre %.3f, %.3f um, off a third of the width by %.3f and half the height by %.3f (one site %.3f, one row %.3f)" [um $x] [um $y] [um $dx] [um $dy] [um $site_width] [um $row_height]]

        set margin [expr {round($::halo_um * $dbu)}]
        set halo [list [expr {[lindex $body 0] - $margin}] [expr {[lindex $body 1] - $margin}] [expr {[lindex $body 2] + $margin}] [expr {[lindex $body 3] + $margin}]]
        set inside {}
        foreach inst [$block getInsts] {
            if {$inst ne $sensor && [$inst isPlaced] && [overlaps $halo [box_of [$inst getBBox]]]} { lappend inside [$inst getName] }
        }
        item "sensor halo" [expr {![llength $inside]}] "[llength $inside] cells within $::halo_um um of the sensor[expr {[llength $inside] ? ": [some $inside]" : ""}]"

        set open {}
        foreach layer $::keepout_layers {
            set boxes {}
            foreach shape [[$sensor getMaster] getObstructions] {
                if {[[$shape getTechLayer] getName] eq $layer} { lappend boxes [placed_box $sensor [box_of $shape]] }
            }
            foreach mterm [[$sensor getMaster] getMTerms] {
                foreach mpin [$mterm getMPins] {
                    foreach shape [$mpin getGeometry] {
                        if {[$shape getTechLayer] ne "NULL" && [[$shape getTechLayer] getName] eq $layer} { lappend boxes [placed_box $sensor [box_of $shape]] }
                    }
                }
            }
            foreach blockage [$block getObstructions] {
                set shape [$blockage getBBox]
                if {[$shape getTechLayer] ne "NULL" && [[$shape getTechLayer] getName] eq $layer} { lappend boxes [box_of $shape] }
            }
            set gap [covers $body $boxes]
            if {[llength $gap]} { lappend open "$layer at [format "%.3f, %.3f" {*}$gap]" }
        }
        item "sensor keep-out" [expr {![llength $open]}] [expr {[llength $open] ? "signal routing open over the sensor on [some $open]" : "[join $::keepout_layers ", "] blocked over the whole sensor"}]
    }

    # payload macros
    set payload [lmap inst [$block getInsts] { expr {[[$inst getMaster] getName] eq "fakeregfile_32x46" ? $inst : [continue]} }]
    set turned [lmap inst $payload { expr {[$inst getOrient] in {R0 MY} ? [continue] : "[$inst getName] [$inst getOrient]"} }]
    item "payload orientation" [expr {[llength $payload] == $::payload_count && ![llength $turned]}] "[llength $payload] of $::payload_count macros, [expr {[llength $turned] ? "turned: [some $turned]" : "all R0 or MY"}]"
    set band [expr {[$core yMin] + $::south_band_share * [$core dy]}]
    set outside [lmap inst $payload { expr {[$inst isPlaced] && [[$inst getBBox] yMax] <= $band ? [continue] : [$inst getName]} }]
    item "payload south band" [expr {[llength $payload] && ![llength $outside]}] [format "%d macros below %.2f um (the southern %d%% of the core)%s" [expr {[llength $payload] - [llength $outside]}] [um $band] [expr {round(100 * $::south_band_share)}] [expr {[llength $outside] ? ", outside: [some $outside]" : ""}]]
    if {$::design eq "torun_iq64"} {
        check_groups $block $payload
    }

    # pins by edge
    set sides {}
    set layers {}
    set lost {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set name [$bterm getName]
        set side ""
        foreach pin [$bterm getBPins] {
            foreach shape [$pin getBoxes] {
                dict set layers $name [[$shape getTechLayer] getName]
                if {[$shape yMax] >= [$die yMax]} { set side north }
                if {[$shape yMin] <= [$die yMin]} { set side south }
                if {[$shape xMin] <= [$die xMin]} { set side west }
                if {[$shape xMax] >= [$die xMax]} { set side east }
            }
        }
        dict set sides $name $side
        set wanted ""
        dict for {edge rule} $::edges {
            foreach pattern [lindex $rule 0] { if {[string match $pattern $name]} { set wanted $edge } }
        }
        if {$wanted eq ""} { lappend lost $name }
    }
    item "pins assigned" [expr {![llength $lost]}] [expr {[llength $lost] ? "no edge planned for [some $lost]" : "every signal pin has a planned edge"}]
    dict for {edge rule} $::edges {
        lassign $rule patterns allowed
        set count 0
        set wrong {}
        dict for {name side} $sides {
            if {![llength [lmap pattern $patterns { expr {[string match $pattern $name] ? 1 : [continue]} }]]} continue
            incr count
            set layer [expr {[dict exists $layers $name] ? [dict get $layers $name] : "none"}]
            if {$side ne $edge || $layer ni $allowed} { lappend wrong "$name ([expr {$side eq "" ? "unplaced" : $side}], $layer)" }
        }
        item "pins $edge" [expr {$count && ![llength $wrong]}] "$count pins of [join $patterns " "] on the $edge edge, on [join $allowed " or "][expr {[llength $wrong] ? ", elsewhere: [some $wrong]" : ""}]"
    }

    # routing layers
    set tech [[$block getDb] getTech]
    set top_level [[$tech findLayer $::top_signal_layer] getRoutingLevel]
    set faults {}
    set found {}
    foreach name {MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER MAX_CLK_ROUTING_LAYER} {
        set given [setting $name]
        if {![llength $given]} continue
        lassign $given value source
        lappend found "$name $value ($source)"
        set layer [$tech findLayer $value]
        if {$layer eq "NULL" || [$layer getRoutingLevel] < 1 || [$layer getRoutingLevel] > $top_level} { lappend faults "$name $value" }
    }
    set top [setting MAX_ROUTING_LAYER]
    if {![llength $top] || [lindex $top 0] ne $::top_signal_layer} { lappend faults "MAX_ROUTING_LAYER is not $::top_signal_layer" }
    item "routing layers" [expr {![llength $faults]}] [expr {[llength $faults] ? [join $faults "; "] : "signals on M1 to $::top_signal_layer: [join $found ", "]"}]

    check_chains $block
    check_register_clocks $block
}

if {[catch check message]} {
    item run 0 $message
}
puts "$items items, $failures failed"
exit [expr {$failures ? 1 : 0}]
