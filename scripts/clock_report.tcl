# [DESIGN=torun_iq64] [RESULTS=layout folder] [DB=final.odb|final.def] [SDC=final.sdc] [SPEF=final.spef] [REPORT=clocks.rpt] [BOUND_PCT=5] openroad -exit -no_init -threads 4 scripts/clock_report.tcl

set root [file dirname [file dirname [file normalize [info script]]]]
set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/asap7"}]
set sensor_views [expr {[info exists ::env(SENSOR_VIEWS)] ? $::env(SENSOR_VIEWS) : "$root/views"}]
set design [expr {[info exists ::env(DESIGN)] ? $::env(DESIGN) : "torun_iq"}]
set results_of {
    torun_iq build/flow/results/asap7/torun_iq/eco
    torun_iq64 build/iq64/flow/results/asap7/torun_iq64/eco
}
if {![dict exists $results_of $design]} {
    puts "FAIL clock report: no design $design, only [join [dict keys $results_of] " and "]"
    exit 1
}
set results [expr {[info exists ::env(RESULTS)] ? $::env(RESULTS) : [dict get $results_of $design]}]
# the flow's own .odb has a newer schema than openroad reads, so its DEF is the default
set db [expr {[info exists ::env(DB)] ? $::env(DB) : "$results/6_final.def"}]
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "$results/6_final.sdc"}]
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : "$results/6_final.spef"}]
set report_of [list torun_iq "[string map {/results/ /reports/} $results/]6_clock_report.rpt" \
    torun_iq64 build/iq64_checks/6_clock_report.rpt]
set report [expr {[info exists ::env(REPORT)] ? $::env(REPORT) : [dict get $report_of $design]}]

# limits
set bound_pct 5.0
set macro_masters {fakeregfile_32x46 droop_sensor}
# scan_en is held at 0 in functional mode. Left in, it would make every scan flop a port register.
set unbudgeted_ports {scan_en}

# corner, kit corner, sensor view
set corners {slow {SS ss} typical {TT tt} fast {FF ff}}
set kit_groups {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}
set kit_flavours {RVT LVT SLVT}

proc readable {path} {
    if {![file readable $path]} { error "cannot read $path" }
    return $path
}

proc read_views {} {
    global platform sensor_views corners kit_groups kit_flavours
    define_corners {*}[dict keys $corners]
    dict for {corner names} $corners {
        lassign $names kit sensor
        foreach flavour $kit_flavours {
            foreach {group date} $kit_groups {
                set found [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${kit}_nldm_${date}.lib*]
                if {[llength $found] != 1} { error "[llength $found] Liberty files for $group $flavour at $kit" }
                read_liberty -corner $corner [lindex $found 0]
            }
        }
        # the payload macro has a typical view alone
        read_liberty -corner $corner [readable $platform/lib/NLDM/fakeregfile_32x46.lib]
        read_liberty -corner $corner [readable $sensor_views/droop_sensor_$sensor.lib]
    }
}

proc read_layout {} {
    global platform sensor_views db
    if {[file extension $db] eq ".odb"} {
        read_db [readable $db]
        return
    }
    set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
    foreach vt {R L SL} { lappend lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
    lappend lefs $platform/lef/fakeregfile_32x46.lef $sensor_views/droop_sensor.lef
    if {[info exists ::env(EXTRA_LEFS)]} { lappend lefs {*}$::env(EXTRA_LEFS) }
    foreach lef $lefs { read_lef [readable $lef] }
    read_def [readable $db]
}

proc capture {command} {
    sta::redirect_string_begin
    if {[catch {uplevel 1 $command} message]} {
        sta::redirect_string_end
        error $message
    }
    return [sta::redirect_string_end]
}

# a net without parasitics would be timed as an ideal wire
proc check_annotation {corner} {
    set text [capture [list report_parasitic_annotation -name $corner -report_unannotated]]
    set drivers {}
    set expected 0
    foreach line [split $text "\n"] {
        if {[string trim $line] eq ""} continue
        if {[regexp {^Found (\d+) (partially )?unannotated drivers\.$} $line -> count]} {
            incr expected $count
        } elseif {[regexp {^ (\S+)$} $line -> name]} {
            lappend drivers $name
        } elseif {![regexp {^  \S+$} $line]} {
            error "unexpected line in the annotation report: $line"
        }
    }
    if {[llength $drivers] != $expected} { error "the annotation report lists [llength $drivers] of $expected drivers" }

    set sources {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] { lappend sources [get_full_name $source] }
    }
    set clock_drivers {}
    foreach name $drivers {
        set pin [get_pins -quiet $name]
        if {[llength $pin] != 1 && ![llength [get_ports -quiet $name]]} { error "no driver $name in the design" }
        if {$name in $sources || ([llength $pin] == 1 && [sta::is_clock $pin])} { lappend clock_drivers $name }
    }
    if {[llength $clock_drivers]} {
        error "[llength $clock_drivers] clock nets lack parasitics at $corner, driven by [lrange $clock_drivers 0 4]"
    }
    return $expected
}

# rising-edge arrival midway between early and late, in ps from the clock's edge
proc arrival {pin clock corner} {
    set text [capture [list report_arrival -scene $corner -digits 3 $pin]]
    set head "([get_name $clock] ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        return ""
    }
    set edge [sta::time_sta_ui [lindex [$clock waveform] 0]]
    return [expr {($early + $late) / 2.0 - $edge}]
}

proc statistics {values} {
    set sum [tcl::mathop::+ {*}$values]
    list [tcl::mathfunc::min {*}$values] [expr {$sum / [llength $values]}] [tcl::mathfunc::max {*}$values]
}

# spare flops with their clock pin on a tie net, which are no register of any clock
proc tied_spares {} {
    set found {}
    foreach pin [get_pins -quiet spare_*/CLK] {
        foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"] {
            if {[string match TIE* [get_property [$driver instance] ref_name]]} { dict set found [get_full_name [$pin instance]] 1 }
        }
    }
    return $found
}

# edge-triggered registers of the clock, without macros and clock gates
proc clock_registers {clock} {
    set found {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [$pin instance]
        if {[get_property $cell ref_name] in $::macro_masters || [dict exists $::tied [get_full_name $cell]]} continue
        set gate 0
        foreach out [get_pins -quiet -of_objects $cell -filter "direction == output"] {
            if {[sta::is_clock $out]} { set gate 1 }
        }
        if {!$gate} { dict set found [get_full_name $cell] $pin }
    }
    return $found
}

proc budgeted {ports} {
    lmap port $ports {
        set name [get_full_name $port]
        foreach pattern $::unbudgeted_ports { if {[string match $pattern $name]} { set port "" } }
        expr {$port eq "" ? [continue] : $port}
    }
}

# registers that reach or are reached from a budgeted port through logic alone
proc port_registers {} {
    set inputs [budgeted [all_inputs -no_clocks]]
    set outputs [budgeted [all_outputs]]
    if {![llength $inputs] || ![llength $outputs]} { error "no budgeted input or output ports" }
    set found {}
    foreach cell [get_fanout -from $inputs -flat -endpoints_only -only_cells] { dict set found [get_full_name $cell] 1 }
    foreach cell [get_fanin -to $outputs -flat -startpoints_only -only_cells] { dict set found [get_full_name $cell] 1 }
    return $found
}

proc report_line {text} {
    puts $text
    puts $::out $text
}

proc measure {} {
    global corners bound_pct
    file mkdir [file dirname $::report]
    set ::out [open $::report w]
    if {[info exists ::env(BOUND_PCT)]} {
        set bound_pct $::env(BOUND_PCT)
        if {![string is double -strict $bound_pct] || $bound_pct <= 0 || $bound_pct > 5.0} {
            error "BOUND_PCT $bound_pct: the bound can only be tightened below 5% of the period"
        }
    }

    read_views
    read_layout
    # the constraints count port budgets from the built tree's mean arrival
    set ::clock_tree_built 1
    read_sdc [readable $::sdc]
    set_propagated_clock [all_clocks]
    set unannotated 0
    foreach corner [dict keys $corners] {
        read_spef -corner $corner [readable $::spef]
        set unannotated [expr {max($unannotated, [check_annotation $corner])}]
    }

    set ports [port_registers]
    set macro_pins {}
    foreach master $::macro_masters {
        set pins [get_pins -quiet -of_objects [get_cells -quiet -hierarchical -filter "ref_name == $master"] -filter "is_clock == 1"]
        if {![llength $pins]} { error "no clock pins on $master" }
        dict set macro_pins $master $pins
    }

    report_line "clock arrivals of [[ord::get_db_block] getName]"
    report_line "layout      $::db"
    report_line "constraints $::sdc"
    report_line "parasitics  $::spef, one extraction for all corners"
    report_line "unannotated $unannotated [expr {$unannotated == 1 ? "driver" : "drivers"}], none on a clock net"
    report_line [format "bound       %.1f%% of the period from the mean of the clock's registers" $bound_pct]
    set ::tied [tied_spares]
    set used [lmap pin [get_pins -quiet spare_*/CLK] {
        set name [get_full_name [$pin instance]]
        expr {[dict exists $::tied $name] ? [continue] : $name}
    }]
    if {[dict size $::tied] || [llength $used]} {
        report_line "spares      [dict size $::tied] spare flops with their clock pin tied left out; in use, and measured as registers: [expr {[llength $used] ? [lrange [lsort $used] 0 2] : "none"}]"
    }
    report_line ""
    report_line [format "%-9s %-8s %-18s %5s %8s %8s %8s %8s %8s %7s" clock corner group pins min mean max skew offset bound]

    set far {}
    set unread {}
    set measured {}
    set sinks {}
    foreach clock [all_clocks] {
        set name [get_name $clock]
        set bound [expr {$bound_pct / 100.0 * [get_property $clock period]}]
        if {[llength [all_registers -fall_clock $clock -edge_triggered]]} { error "$name has falling-edge registers, which this report does not measure" }
        set registers [clock_registers $clock]
        set sinks [dict merge $sinks $registers]
        set groups [list registers [dict values $registers]]
        lappend groups "port registers" [lmap {cell pin} $registers { expr {[dict exists $ports $cell] ? $pin : [continue]} }]
        dict for {master pins} $macro_pins { lappend groups $master $pins }
        # a spare flop in use is shown against the mean, with no bound, as it is no port register
        set in_use [lmap {cell pin} $registers { expr {$cell in $used ? $pin : [continue]} }]
        if {[llength $in_use]} { lappend groups "spare flops in use" $in_use }

        foreach corner [dict keys $corners] {
            set mean ""
            foreach {group pins} $groups {
                set times {}
                foreach pin $pins {
                    set time [arrival $pin $clock $corner]
                    if {$time ne ""} {
                        lappend times $pin $time
                    } elseif {$group ni $::macro_masters} {
                        lappend unread "[get_full_name $pin] ($name, $corner)"
                    }
                }
                if {![llength $times]} {
                    if {$group ni $::macro_masters} { error "no $group of $name have an arrival at $corner" }
                    continue
                }
                lassign [statistics [dict values $times]] low average high
                if {$group eq "registers"} {
                    set mean $average
                    report_line [format "%-9s %-8s %-18s %5d %8.1f %8.1f %8.1f %8.1f" $name $corner $group [dict size $times] $low $average $high [expr {$high - $low}]]
                    continue
                }
                set bounded [expr {$group ne "spare flops in use"}]
                set worst 0.0
                dict for {pin time} $times {
                    set offset [expr {$time - $mean}]
                    if {abs($offset) > abs($worst)} { set worst $offset }
                    if {$bounded && abs($offset) > $bound} { lappend far [format "%s (%s, %s, %+.1f ps)" [get_full_name $pin] $name $corner $offset] }
                    if {$group in $::macro_masters} { dict set measured [list [get_full_name $pin] $corner] 1 }
                }
                report_line [format "%-9s %-8s %-18s %5d %8.1f %8.1f %8.1f %8.1f %+8.1f %7s" $name $corner $group [dict size $times] $low $average $high [expr {$high - $low}] $worst [expr {$bounded ? [format %.1f $bound] : "-"}]]
            }
        }
    }

    # every macro clock pin must be reached by some clock at every corner
    set lost {}
    dict for {master pins} $macro_pins {
        foreach pin $pins {
            foreach corner [dict keys $corners] {
                if {![dict exists $measured [list [get_full_name $pin] $corner]]} { lappend lost "[get_full_name $pin] ($corner)" }
            }
        }
    }

    report_line ""
    set failures 0
    set unclocked [lmap name $used { expr {[dict exists $sinks $name] ? [continue] : $name} }]
    if {[llength $unclocked]} {
        incr failures
        report_line "FAIL spare flops in use that are registers of no clock: [lrange $unclocked 0 2]"
    }
    if {[llength $unread]} {
        incr failures
        report_line "FAIL [llength $unread] register clock pins without a rising arrival, such as [lrange $unread 0 2]"
    }
    if {[llength $lost]} {
        incr failures
        report_line "FAIL [llength $lost] macro clock arrivals missing, such as [lrange $lost 0 2]"
    }
    if {[llength $far]} {
        incr failures
        report_line "FAIL [llength $far] port register or macro clock arrivals beyond the bound, such as:"
        foreach line [lrange $far 0 9] { report_line "  $line" }
    }
    if {!$failures} {
        report_line "PASS every port register and macro clock pin within the bound at [join [dict keys $corners] ", "]"
    }
    return [expr {$failures == 0}]
}

if {[catch measure passed]} {
    puts "FAIL clock report: $passed"
    if {[info exists out]} { puts $out "FAIL clock report: $passed" }
    set passed 0
}
if {[info exists out]} { close $out }
exit [expr {$passed ? 0 : 1}]
