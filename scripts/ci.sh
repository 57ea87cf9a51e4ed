#!/bin/bash
set -u
cd "$(dirname "$0")/.."

log_dir=build/ci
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
    tail -25 "$log_dir/$name.log"
  fi
  echo "$result $name ($(( $(date +%s) - start )) s)"
}

placed_def=build/flow/results/asap7/torun_iq/base/3_place.def

step signoff_function signoff run signoff/torun_iq.toml --only lock,design,bench,coverage,mutants
step eco1_source make eco1-source
step signoff_eco1_function signoff run signoff/torun_iq_eco1.toml --only lock,design,bench
step sensor_views python3 scripts/check_sensor_views.py
step sensor_views_faults sh tests/cases/sensor_views/run.sh
step flow make ci-flow
step equivalence make equiv
step signoff_early signoff run signoff/torun_iq.toml --early "$placed_def"
step floorplan openroad -exit -no_init scripts/check_floorplan.tcl
step vt_mix openroad -exit -no_init scripts/check_vt_mix.tcl
step floorplan_faults bash tests/cases/floorplan/run.sh
step scan_shift make scan-shift
step scan_shift_faults bash tests/cases/scan_shift/run.sh
step reset_sim make reset-sim
step reset_sim_faults bash tests/cases/reset_sim/run.sh

if [ -n "$failed_steps" ]; then
  echo "failed:$failed_steps"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
