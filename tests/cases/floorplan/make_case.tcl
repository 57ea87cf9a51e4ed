# DEF=good.def CASE=name OUT=folder openroad -exit -no_init tests/cases/floorplan/make_case.tcl
# writes OUT/CASE.def (and OUT/CASE.lef, OUT/CASE.mk or OUT/CASE.used where the fault is in those) with one fault.

set root [file dirname [file dirname [file dirname [file dirname [file normalize [info script]]]]]]
set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/asap7"}]
set case $::env(CASE)
set out $::env(OUT)
file mkdir $out

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
read_lef $platform/lef/fakeregfile_32x46.lef
read_lef $root/views/droop_sensor.lef
read_def $::env(DEF)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
proc first {pattern} {
    foreach inst [$::block getInsts] { if {[string match $pattern [[$inst getMaster] getName]]} { return $inst } }
    error "no instance of $pattern"
}
# a FIRM instance can't be moved or turned until it is released
proc release {inst} {
    $inst setPlacementStatus PLACED
    return $inst
}
proc logic {} {
    lmap inst [$::block getInsts] { expr {[[$inst getMaster] getType] eq "CORE" ? $inst : [continue]} }
}

switch $case {
    macro_r180 {
        set macro [release [first fakeregfile_32x46]]
        $macro setOrient R180
    }
    macro_north {
        set macro [release [first fakeregfile_32x46]]
        set core [$block getCoreArea]
        $macro setLocation [[$macro getBBox] xMin] [expr {[$core yMin] + [$core dy] / 2}]
    }
    sensor_east {
        set sensor [release [first droop_sensor]]
        $sensor setLocation [expr {[[$sensor getBBox] xMin] + $dbu}] [[$sensor getBBox] yMin]
    }
    halo_cell {
        set sensor [first droop_sensor]
        set cell [lindex [logic] 0]
        $cell setLocation [expr {[[$sensor getBBox] xMax] + $dbu}] [[$sensor getBBox] yMin]
    }
    pin_south {
        set bterm [$block findBTerm {disp_valid[0]}]
        set pin [lindex [$bterm getBPins] 0]
        set shape [lindex [$pin getBoxes] 0]
        set layer [$shape getTechLayer]
        set x1 [$shape xMin]
        set x2 [$shape xMax]
        set height [expr {[$shape yMax] - [$shape yMin]}]
        odb::dbBPin_destroy $pin
        set pin [odb::dbBPin_create $bterm]
        set bottom [[$block getDieArea] yMin]
        odb::dbBox_create $pin $layer $x1 $bottom $x2 [expr {$bottom + $height}]
        $pin setPlacementStatus PLACED
    }
    pin_unplanned {
        set bterm [odb::dbBTerm_create [odb::dbNet_create $block spare_in] spare_in]
        $bterm setIoType INPUT
        set pin [odb::dbBPin_create $bterm]
        set die [$block getDieArea]
        odb::dbBox_create $pin [[ord::get_db_tech] findLayer M4] [$die xMin] [$die yMin] [expr {[$die xMin] + 100}] [expr {[$die yMin] + 24}]
        $pin setPlacementStatus PLACED
    }
    outline_square {
        set die [$block getDieArea]
        $block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMin] + [$die dx]}]]
    }
    utilization_high {
        set core [$block getCoreArea]
        set buffer [$db findMaster BUFx24_ASAP7_75t_R]
        set count [expr {int(0.6 * [$core dx] * double([$core dy]) / ([$buffer getWidth] * double([$buffer getHeight])))}]
        for {set i 0} {$i < $count} {incr i} { odb::dbInst_create $block $buffer extra_$i }
    }
    chain_cut {
        set flops [lmap inst [$block getInsts] { expr {[string match SDF* [[$inst getMaster] getName]] ? $inst : [continue]} }]
        set pin [[lindex $flops [expr {[llength $flops] / 2}]] findITerm SI]
        $pin disconnect
        $pin connect [odb::dbNet_create $block scan_cut]
    }
    sensor_release {
        # the body of release 1.0's sensor, from (55.404, 52.650) um
        set sensor [release [first droop_sensor]]
        $sensor setLocation [expr {round(55.404 * $dbu)}] [expr {round(52.650 * $dbu)}]
    }
    group_shifted {
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getName] ne "fakeregfile_32x46" || ![regexp {port\\?\[3} [$inst getName]]} continue
            release $inst
            set box [$inst getBBox]
            $inst setLocation [expr {[$box xMin] + 20 * $dbu}] [$box yMin]
        }
    }
    issue_pin_gap {
        set groups {}
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getName] ne "fakeregfile_32x46"} continue
            regexp {port\\?\[(\d+)} [$inst getName] -> port
            dict lappend groups $port [[$inst getBBox] xMin] [[$inst getBBox] xMax]
        }
        set middle [expr {([tcl::mathfunc::max {*}[dict get $groups 1]] + [tcl::mathfunc::min {*}[dict get $groups 2]]) / 2}]
        set bterm [$block findBTerm {issue_valid[0]}]
        set pin [lindex [$bterm getBPins] 0]
        set shape [lindex [$pin getBoxes] 0]
        set layer [$shape getTechLayer]
        set width [expr {[$shape xMax] - [$shape xMin]}]
        set y1 [$shape yMin]
        set y2 [$shape yMax]
        odb::dbBPin_destroy $pin
        set pin [odb::dbBPin_create $bterm]
        odb::dbBox_create $pin $layer $middle $y1 [expr {$middle + $width}] $y2
        $pin setPlacementStatus PLACED
    }
    chain_mixed -
    ring_chain_mixed {
        # the first core chain onto ring_clk, or the ring's chain (the last) onto clk
        if {$case eq "chain_mixed"} {
            set port {scan_in[0]}
            set wrong_clock ring_clk
        } else {
            set last [expr {[llength [lmap bterm [$block getBTerms] { expr {[string match {scan_in\[*\]} [$bterm getName]] ? 1 : [continue]} }]] - 1}]
            set port "scan_in\[$last\]"
            set wrong_clock clk
        }
        set net [[$block findBTerm $port] getNet]
        set flop ""
        while {$flop eq ""} {
            set next ""
            foreach pin [$net getITerms] {
                set inst [$pin getInst]
                if {[[$pin getMTerm] getName] eq "SI"} {
                    set flop $inst
                } elseif {[$pin isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
                    set next [[$inst findITerm Y] getNet]
                }
            }
            if {$flop eq "" && $next eq ""} { error "no scan flop behind $port" }
            set net $next
        }
        set clock [$flop findITerm CLK]
        $clock disconnect
        $clock connect [[$block findBTerm $wrong_clock] getNet]
    }
    register_gated {
        set flops [lmap inst [$block getInsts] { expr {[string match u_regs.* [$inst getName]] && [string match SDF* [[$inst getMaster] getName]] ? $inst : [continue]} }]
        if {![llength $flops]} { error "no scan flop of u_regs" }
        set clock [[lindex $flops 0] findITerm CLK]
        $clock disconnect
        $clock connect [[[first ICG*] findITerm GCLK] getNet]
    }
    spare_stitched -
    spare_unstitched -
    spare_gated -
    spare_unlisted {
        # release 2.1 with a spare flop wired as release 2.2 wires THROTTLE_FORCE: on the leaf of
        # quota_hold, just before it in chain 4, its QN through a spare inverter
        set flop [$block findInst spare_c00_r03_flop]
        set inverter [$block findInst spare_c00_r03_inv_a]
        set register [lindex [lmap inst [$block getInsts] { expr {[string match u_regs.quota_hold* [$inst getName]] ? $inst : [continue]} }] 0]
        if {$flop eq "NULL" || $inverter eq "NULL" || $register eq ""} { error "no spare flop, spare inverter or quota_hold" }
        set scan_in [[$register findITerm SI] getNet]
        foreach pin {CLK SE SI} {
            set net [[$register findITerm $pin] getNet]
            [$flop findITerm $pin] disconnect
            [$flop findITerm $pin] connect $net
        }
        set flop_out [odb::dbNet_create $block scan_case_q]
        set inverter_out [odb::dbNet_create $block scan_case_si]
        [$flop findITerm QN] connect $flop_out
        [$inverter findITerm A] disconnect
        [$inverter findITerm A] connect $flop_out
        [$inverter findITerm Y] connect $inverter_out
        [$register findITerm SI] disconnect
        [$register findITerm SI] connect $inverter_out
        set listed "spare_c00_r03_flop\tTHROTTLE_FORCE\nspare_c00_r03_inv_a\tchain 4 polarity"

        # out of the chain with its scan input tied again, on a gated clock, or missing from the list
        if {$case eq "spare_unstitched"} {
            [$register findITerm SI] disconnect
            [$register findITerm SI] connect $scan_in
            [$flop findITerm SI] disconnect
            [$flop findITerm SI] connect [$block findNet spare_c00_r03_lo]
        } elseif {$case eq "spare_gated"} {
            [$flop findITerm CLK] disconnect
            [$flop findITerm CLK] connect [[[first ICG*] findITerm GCLK] getNet]
        } elseif {$case eq "spare_unlisted"} {
            set listed "spare_c00_r03_inv_a\tchain 4 polarity"
        }
        set file [open $out/$case.used w]
        puts $file "# spare\trole\n$listed"
        close $file
    }
    slvt_heavy {
        set cells [logic]
        foreach inst [lrange $cells 0 [expr {[llength $cells] * 2 / 5}]] {
            set name [regsub {_R$} [[$inst getMaster] getName] _SL]
            if {[$db findMaster $name] ne "NULL"} { $inst swapMaster [$db findMaster $name] }
        }
    }
    sensor_open_m2 {
        set file [open $root/views/droop_sensor.lef]
        set text [read $file]
        close $file
        regsub {(OBS.*?)LAYER M2 ;\s*RECT[^;]*;} $text {\1} text
        set file [open $out/$case.lef w]
        puts -nonewline $file $text
        close $file
    }
    top_layer_m8 {
        set file [open $out/$case.mk w]
        puts $file "export MAX_ROUTING_LAYER = M8"
        close $file
    }
    default { error "no case $case" }
}

write_def $out/$case.def
