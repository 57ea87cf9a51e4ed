#!/bin/bash
set -u
cd "$(dirname "$0")/.."

log_dir=build/signoff_all
mkdir -p "$log_dir"
passed=0
failed=0
failed_steps=""

step() {
  name=$1
  shift
  start=$(date +%s)
  if "$@" > "$log_dir/$name.log" 2>&1; then
    result=PASS
    passed=$((passed + 1))
  else
    result=FAIL
    failed=$((failed + 1))
    failed_steps="$failed_steps $name"
  fi
  echo "$result $name ($(( $(date +%s) - start )) s)"
}

final_results=build/flow/results/asap7/torun_iq/eco
final_netlist=$final_results/6_final.v

# layout from a clean build, then the sign-off command and the project's own checks
step layout make gds
step signoff signoff run signoff/torun_iq.toml -j 8 --record
grep -E "^(PASS|FAIL|ERROR|OPEN|N/A) |^SIGNOFF" "$log_dir/signoff.log"
# the command exits 0 while items stay open in signoff/pending: only its verdict signs off
step signoff_verdict grep -q "^SIGNOFF PASS" "$log_dir/signoff.log"
step sensor_views python3 scripts/check_sensor_views.py
step floorplan openroad -exit -no_init scripts/check_floorplan.tcl
step clock_report openroad -exit -no_init -threads 4 scripts/clock_report.tcl
step vt_mix openroad -exit -no_init scripts/check_vt_mix.tcl
step vt_mix_final env DEF=$final_results/6_final.def openroad -exit -no_init scripts/check_vt_mix.tcl
step scan_shift make scan-shift SIM_NETLIST="$final_netlist"
step reset_sim make reset-sim SIM_NETLIST="$final_netlist"
step bench_sizes make bench-sizes
step views make views
step check_views make check-views
step liberty_budget python3 scripts/liberty_budget.py

if [ -n "$failed_steps" ]; then
  echo "failed:$failed_steps"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
