#!/bin/bash
# [DESIGN=torun_iq64] [VIEWS_DIR=build/iq64/views] tests/cases/views/run.sh
# the views check must pass on the views and fail on each copy with one damaged file
set -u
cd "$(dirname "$0")/../../.."
design=${DESIGN:-torun_iq}
case $design in
  torun_iq) default_views=build/views ;;
  torun_iq64) default_views=build/iq64/views ;;
  *) echo "FAIL level: no views folder for $design"; exit 1 ;;
esac
views=$(realpath -m "${VIEWS_DIR:-$default_views}")
out=${OUT:-$views/cases}
platform=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}
mkdir -p "$out"

check() {
  DESIGN=$design VIEWS_DIR=$(realpath "$1") PLATFORM_DIR=$platform \
    openroad -threads 4 -exit -no_init scripts/check_views.tcl > "$2" 2>&1
}

if ! check "$views" "$out/base.log"; then
  echo "FAIL base: the check does not pass on $views, so no fault shows anything"
  grep "^FAIL\|^Error" "$out/base.log"
  exit 1
fi
echo "PASS base: $(tail -1 "$out/base.log")"

# name, damaged file, sed expression or 'remove', item that must fail
cases=(
  "lef_pin_renamed|$design.lef|s/credit_count\[0\]/credit_count_0/|pins lef"
  "lef_direction|$design.lef|/PIN issue_valid\[2\]/,/END issue_valid\[2\]/s/DIRECTION OUTPUT/DIRECTION INPUT/|pins lef"
  "lef_supply_m8|$design.lef|/PIN VDD/,/END VDD/s/LAYER M9/LAYER M8/|lef supply"
  "lef_outline|$design.lef|s/^  SIZE \([0-9.]*\) BY [0-9.]* ;/  SIZE \1 BY 100.000 ;/|lef outline"
  "liberty_direction|${design}_ff.lib|/pin(\"ring_in_frame\")/,/direction/s/direction : input/direction : output/|pins liberty ff"
  "liberty_unparsed|${design}_tt.lib|s/^  delay_model : table_lookup;/  delay_model table_lookup/|pins liberty tt"
  "netlist_extra_port|$design.v|s/^module $design (clk,$/module $design (disp_spare,\n    clk,/;s/^ input clk;$/ input disp_spare;\n input clk;/|netlist"
  "netlist_scan_width|$design.v|s/^ input \[[0-9]*:0\] scan_in;$/ input [15:0] scan_in;/|scan ports"
  "sdc_missing_port|${design}_func.sdc|\$a set_input_delay 100 -clock clk [get_ports {disp_spare}]|sdc func"
  "sdc_unparsed|${design}_shift.sdc|\$a set_input_skew 5 [get_ports {clk}]|sdc shift"
  "spef_unknown_net|$design.spef|s/^\*1 _000001_$/*1 _900001_/|spef"
  "stub_missing|droop_sensor.sv|remove|files"
)

failed=0
for entry in "${cases[@]}"; do
  IFS='|' read -r name view expression item <<< "$entry"
  folder=$out/$name
  rm -rf "$folder"
  mkdir -p "$folder"
  for file in "$views"/*; do
    [ -f "$file" ] && ln -s "$file" "$folder/$(basename "$file")"
  done
  rm "$folder/$view"
  if [ "$expression" != remove ]; then
    sed -e "$expression" "$views/$view" > "$folder/$view"
    if cmp -s "$views/$view" "$folder/$view"; then
      echo "FAIL $name: $view is not damaged"
      failed=1
      continue
    fi
  fi
  check "$folder" "$out/$name.log"
  status=$?
  if ! grep -q "^PASS $item:" "$out/base.log"; then
    echo "FAIL $name: '$item' does not pass on $views"
    failed=1
  elif [ $status -eq 0 ] || ! grep -q "^FAIL $item:" "$out/$name.log"; then
    echo "FAIL $name: '$item' was not caught (exit $status)"
    failed=1
  else
    echo "PASS $name: $(grep "^FAIL $item:" "$out/$name.log" | head -1)"
  fi
done
exit $failed
