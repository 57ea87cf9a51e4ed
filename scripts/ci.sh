#!/bin/bash
set -u
cd "$(dirname "$0")/.."

log_dir=build/ci
mkdir -p "$log_dir/torun_iq64"
begin=$(date +%s)

# each step's log in the group's folder, its result in the group's list
step() {
  name=$1
  shift
  start=$(date +%s)
  if "$@" > "$group_dir/$name.log" 2>&1; then
    result=PASS
  else
    result=FAIL
    tail -25 "$group_dir/$name.log"
  fi
  echo "$result $name ($(( $(date +%s) - start )) s)"
  echo "$result $name" >> "$group_dir/results"
}

release_steps() {
  group_dir=$log_dir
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
}

# the derivative, with its own targets
derivative_steps() {
  group_dir=$log_dir/torun_iq64
  placed_def=build/iq64/flow/results/asap7/torun_iq64/base/3_place.def
  own="env DESIGN=torun_iq64"

  step iq64_source make iq64-source
  step iq64_signoff_function signoff run signoff/torun_iq64.toml --only lock,design,bench,coverage,mutants -j 4
  step iq64_flow make iq64-place
  step iq64_equivalence make iq64-equiv
  step iq64_signoff_early signoff run signoff/torun_iq64.toml --early "$placed_def" -j 4
  step iq64_floorplan $own openroad -exit -no_init -threads 4 scripts/check_floorplan.tcl
  step iq64_vt_mix $own openroad -exit -no_init -threads 4 scripts/check_vt_mix.tcl
  step iq64_floorplan_faults $own bash tests/cases/floorplan/run.sh
  step iq64_scan_shift $own scripts/scan_shift.sh
  step iq64_scan_shift_faults $own bash tests/cases/scan_shift/run.sh
  step iq64_reset_sim $own scripts/reset_sim.sh
  # release 2.1's configuration, read and checked against the lock and the design
  step iq64_eco1_function signoff run signoff/torun_iq64_eco1.toml --only lock,design -j 4
  # release 2.2's patched copy, its configuration and its bench
  step iq64_eco2_source make iq64-eco2-source
  step iq64_eco2_function signoff run signoff/torun_iq64_eco2.toml --only lock,design,bench -j 4
  step iq64_eco2_mutants make iq64-eco2-mutants
}

# both groups side by side, each with its own log; a step that never reported fails
rm -f "$log_dir/results" "$log_dir/torun_iq64/results"
release_steps > "$log_dir/release.log" 2>&1 &
release_job=$!
derivative_steps > "$log_dir/torun_iq64.log" 2>&1 &
derivative_job=$!
wait $release_job $derivative_job

for group in release torun_iq64; do
  echo "$group:"
  cat "$log_dir/$group.log"
done
passed=0
failed=0
failed_steps=""
while read -r result name; do
  if [ "$result" = PASS ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    failed_steps="$failed_steps $name"
  fi
done < <(cat "$log_dir/results" "$log_dir/torun_iq64/results" 2>/dev/null)
expected=$(declare -f release_steps derivative_steps | grep -c '^ *step ')
if [ $((passed + failed)) -ne "$expected" ]; then
  echo "FAIL $((passed + failed)) of $expected steps reported"
  failed=$((failed + 1))
  failed_steps="$failed_steps unreported"
fi

if [ -n "$failed_steps" ]; then
  echo "failed:$failed_steps"
fi
echo "$passed passed, $failed failed in $(( $(date +%s) - begin )) s"
[ "$failed" -eq 0 ]
