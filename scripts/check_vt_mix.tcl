# [DESIGN=torun_iq64] [DEF=placed.def] openroad -exit -no_init scripts/check_vt_mix.tcl

set root [file dirname [file dirname [file normalize [info script]]]]
set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/asap7"}]
set sensor_lef [expr {[info exists ::env(SENSOR_LEF)] ? $::env(SENSOR_LEF) : "$root/views/droop_sensor.lef"}]
set design [expr {[info exists ::env(DESIGN)] ? $::env(DESIGN) : "torun_iq"}]
set placed_of {
    torun_iq build/flow/results/asap7/torun_iq/base/3_place.def
    torun_iq64 build/iq64/flow/results/asap7/torun_iq64/base/3_place.def
}
if {![dict exists $placed_of $design]} {
    puts [format "%-4s %-22s %s" FAIL "vt mix" "no design $design, only [join [dict keys $placed_of] " and "]"]
    exit 1
}
set def [expr {[info exists ::env(DEF)] ? $::env(DEF) : [dict get $placed_of $design]}]
set slvt_limit 28.0

proc check {} {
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
    if {![file readable $::def]} { error "cannot read $::def" }
    set chip [odb::read_def [$db getTech] $::def]
    if {$chip eq "NULL"} { error "cannot read $::def" }

    # taps, fill and decap cells are left out, as are macros
    set counts {R 0 L 0 SL 0}
    set other {}
    foreach inst [[$chip getBlock] getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL}} continue
        if {[string match DECAP* $name] || [string match FILLER* $name] || [string match TAPCELL* $name]} continue
        if {![regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavour]} {
            lappend other $name
            continue
        }
        dict incr counts $flavour
    }
    set total [tcl::mathop::+ {*}[dict values $counts]]
    if {[llength $other]} { error "cells of no known flavour: [lrange [lsort -unique $other] 0 4]" }
    if {!$total} { error "no standard cells in $::def" }
    set share [expr {100.0 * [dict get $counts SL] / $total}]
    puts [format "%-4s %-22s %.1f%% of %d cells are SLVT, at most %.0f%% (LVT %d, RVT %d)" [expr {$share <= $::slvt_limit ? "PASS" : "FAIL"}] "vt mix" $share $total $::slvt_limit [dict get $counts L] [dict get $counts R]]
    return [expr {$share <= $::slvt_limit}]
}

if {[catch check passed]} {
    puts [format "%-4s %-22s %s" FAIL "vt mix" $passed]
    set passed 0
}
exit [expr {$passed ? 0 : 1}]
