#!/bin/bash
# [DESIGN=torun_iq64] [DEF=placed.def] [FLOORPLAN_DEF=floorplan.def] [OUT=folder] tests/cases/floorplan/run.sh
# each item must pass on the layout and fail on a copy that carries its fault.
set -u
design=${DESIGN:-torun_iq}
if [ "$design" = torun_iq64 ]; then
    results=build/iq64/flow/results/asap7/torun_iq64/base
    default_out=build/iq64_checks/floorplan_cases
elif [ "$design" = torun_iq ]; then
    results=build/flow/results/asap7/torun_iq/base
    default_out=build/checks/cases
else
    echo "FAIL design: no design $design"
    exit 1
fi
def=${DEF:-$results/3_place.def}
floorplan=${FLOORPLAN_DEF:-$results/2_floorplan.def}
out=${OUT:-$default_out}
rm -rf $out
mkdir -p $out

cases=(
    "macro_r180|payload orientation|check_floorplan"
    "macro_north|payload south band|check_floorplan"
    "sensor_east|sensor place|check_floorplan"
    "halo_cell|sensor halo|check_floorplan"
    "sensor_open_m2|sensor keep-out|check_floorplan"
    "pin_south|pins north|check_floorplan"
    "pin_unplanned|pins assigned|check_floorplan"
    "outline_square|outline|check_floorplan"
    "utilization_high|utilization|check_floorplan"
    "top_layer_m8|routing layers|check_floorplan"
    "chain_cut|chain coverage|check_floorplan"
    "chain_mixed|chain 0|check_floorplan"
    "register_gated|register clocks|check_floorplan"
    "slvt_heavy|vt mix|check_vt_mix"
)

# the derivative's own targets, the sensor at release 1.0's place among them
if [ "$design" = torun_iq64 ]; then
    cases=(
        "sensor_release|sensor place|check_floorplan"
        "group_shifted|payload bumps|check_floorplan"
        "issue_pin_gap|south regions|check_floorplan"
        "ring_chain_mixed|chain 11|check_floorplan"
    )
fi

# a layout with spares: the spare flop stitched as release 2.2 stitches it passes, and fails
# out of its chain, on a gated clock, or clocked but not in the list of used spares
if grep -q -m1 "^ *- spare_c" $def; then
    cases+=(
        "spare_stitched|chain coverage|check_floorplan|pass"
        "spare_stitched|register clocks|check_floorplan|pass"
        "spare_unstitched|chain coverage|check_floorplan"
        "spare_gated|register clocks|check_floorplan"
        "spare_unlisted|register clocks|check_floorplan"
    )
fi

run() {
    openroad -threads 4 -exit -no_init scripts/$1.tcl > $2 2>&1
}

failed=0
scripts_used=$(printf '%s\n' "${cases[@]}" | cut -d'|' -f3 | sort -u)
for script in $scripts_used; do
    DEF=$def FLOORPLAN_DEF=$floorplan run $script $out/base_$script.log
done
for entry in "${cases[@]}"; do
    IFS='|' read -r name item script expected <<< "$entry"
    if [ ! -f $out/$name.def ] && ! DEF=$def CASE=$name OUT=$out openroad -threads 4 -exit -no_init tests/cases/floorplan/make_case.tcl > $out/$name.make.log 2>&1; then
        echo "FAIL $name: the faulty copy was not made, see $out/$name.make.log"
        failed=1
        continue
    fi
    settings=(DEF=$out/$name.def FLOORPLAN_DEF=$floorplan)
    [ $name = utilization_high ] && settings+=(FLOORPLAN_DEF=$out/$name.def)
    [ -f $out/$name.lef ] && settings+=(SENSOR_LEF=$out/$name.lef)
    [ -f $out/$name.mk ] && settings+=(CONFIG=$out/$name.mk)
    [ -f $out/$name.used ] && settings+=(USED_SPARES=$out/$name.used)
    # a copy that serves two items is checked once
    if [ ! -f $out/$name.status ]; then
        env "${settings[@]}" openroad -threads 4 -exit -no_init scripts/$script.tcl > $out/$name.log 2>&1
        echo $? > $out/$name.status
    fi
    status=$(cat $out/$name.status)
    if ! grep -q "^PASS $item " $out/base_$script.log; then
        echo "FAIL $name: '$item' does not pass on $def, so the fault shows nothing"
        failed=1
    elif [ "$expected" = pass ]; then
        if [ $status -eq 0 ] && grep -q "^PASS $item " $out/$name.log; then
            echo "PASS $name: $(grep "^PASS $item " $out/$name.log)"
        else
            echo "FAIL $name: '$item' or another item fails on a copy that should pass"
            grep "^FAIL " $out/$name.log | head -3
            failed=1
        fi
    elif [ $status -eq 0 ] || ! grep -q "^FAIL $item " $out/$name.log; then
        echo "FAIL $name: '$item' was not caught (exit $status)"
        failed=1
    else
        echo "PASS $name: $(grep "^FAIL $item " $out/$name.log | head -1)"
    fi
done
exit $failed
