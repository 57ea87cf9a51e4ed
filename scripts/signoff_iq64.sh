#!/bin/bash
set -u
cd "$(dirname "$0")/.."

log_dir=build/iq64_checks/signoff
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

final=build/iq64/flow/results/asap7/torun_iq64/eco

# the derivative from a clean build to GDS, and the flow's own static drop at its placement
step layout make iq64-gds
step ir_place make iq64-ir-place

# release 2.1 on a copy of the derivative's final database
step spare_layout make iq64-spare-gds

# the sign-off command over every check, at four jobs since a whole run of this size takes
# most of the memory at eight. Its figures are recorded for the release run, which compares
# with them and so runs apart, after this one.
step signoff signoff run signoff/torun_iq64.toml -j 4 --record
grep -E "^(PASS|FAIL|ERROR|OPEN|N/A) |^SIGNOFF" "$log_dir/signoff.log"
step signoff_verdict grep -q "^SIGNOFF PASS torun_iq64:" "$log_dir/signoff.log"

# release 2.1's whole run and own checks, beside the rest of this script, in a log of its own.
# It starts once the derivative's run has ended, so that no more than two sign-off runs share the
# machine's memory with the releases' run.
scripts/signoff_iq64_eco1.sh > "$log_dir/spare.log" 2>&1 &
spare=$!

# own checks of the derivative's layout, with its own targets
own="env DESIGN=torun_iq64"
step floorplan $own DEF=$final/6_final.def openroad -exit -no_init -threads 4 scripts/check_floorplan.tcl
step clock_report $own openroad -exit -no_init -threads 4 scripts/clock_report.tcl
step vt_mix $own openroad -exit -no_init -threads 4 scripts/check_vt_mix.tcl
step vt_mix_final $own DEF=$final/6_final.def openroad -exit -no_init -threads 4 scripts/check_vt_mix.tcl
step scan_shift $own scripts/scan_shift.sh $final/6_final.v build/iq64_checks/shift_final
step reset_sim $own scripts/reset_sim.sh $final/6_final.v build/iq64_checks/reset_final
step mutant_proofs make iq64-mutants

# hand-off views of the derivative, read back, and its timing models against the port budgets
step views make iq64-views
step check_views make iq64-check-views
step liberty_budget python3 scripts/liberty_budget.py --design torun_iq64

# release 2.1's run, then its figures against the derivative's in a before-and-after table, and
# that comparison failing on a changed figure
start=$(date +%s)
wait $spare
status=$?
echo "DONE release 2.1, exit $status ($(( $(date +%s) - start )) s more)"
grep -E "^(PASS|FAIL) |^SIGNOFF|^verdict|^[0-9]+ passed" "$log_dir/spare.log"
step spare test "$status" -eq 0
before_def=$final/6_final.def
after_def=build/iq64/flow/results/asap7/torun_iq64/spare/6_final.def
step compare python3 scripts/compare_releases.py build/signoff/torun_iq64 $before_def \
  build/signoff/torun_iq64_eco1 $after_def --names 2.0 2.1
cat "$log_dir/compare.log"
step compare_faults bash tests/cases/compare/run.sh build/signoff/torun_iq64 $before_def \
  build/signoff/torun_iq64_eco1 $after_def

echo "verdict: $(grep -E "^SIGNOFF " "$log_dir/signoff.log" | tail -1)"
if [ -n "$failed_steps" ]; then
  echo "failed:$failed_steps"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
