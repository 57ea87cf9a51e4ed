#!/bin/sh
set -u
cd "$(dirname "$0")/../../.."
status=0

# copy the views, damage one file with a sed expression, expect one named check to fail
expect_failure() {
    case_name=$1
    view=$2
    expression=$3
    check_name=$4
    folder=build/sensor/$case_name
    rm -rf "$folder"
    mkdir -p "$folder"
    cp views/droop_sensor.lef views/droop_sensor_ss.lib views/droop_sensor_tt.lib views/droop_sensor_ff.lib "$folder/"
    sed -i "$expression" "$folder/$view"
    if cmp -s "views/$view" "$folder/$view"; then
        echo "ERROR $case_name: $view is not damaged"
        status=1
        return
    fi
    if python3 scripts/check_sensor_views.py "$folder" > "$folder/check.log" 2>&1; then
        echo "ERROR $case_name: the check passed"
        status=1
    elif grep -q "^FAIL $check_name:" "$folder/check.log"; then
        echo "PASS $case_name: $(grep "^FAIL $check_name:" "$folder/check.log")"
    else
        echo "ERROR $case_name: '$check_name' did not fail"
        cat "$folder/check.log"
        status=1
    fi
}

expect_failure alarm_direction droop_sensor.lef '/PIN alarm/,/END alarm/s/DIRECTION OUTPUT/DIRECTION INPUT/' "pins lef"
expect_failure width_off_grid droop_sensor.lef 's/SIZE 9.990 BY 8.100/SIZE 10.000 BY 8.100/' "lef size"
expect_failure slow_arc droop_sensor_ss.lib 's/values ("250");/values ("200");/' "arcs ss"

exit $status
