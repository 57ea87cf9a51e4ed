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
status_file=build/signoff_all/derivative_layouts.status
rm -f "$status_file"
mkdir -p "$(dirname "$status_file")"

# the derivative from a clean build to GDS, and the flow's own static drop at its placement
step layout make iq64-gds
step ir_place make iq64-ir-place

# releases 2.1 and 2.2, each on a copy of the release before, and release 2.2's reference netlist.
# The releases' run starts release 2.1's sign-off once the status file says that all three are built.
step spare_layout make iq64-spare-gds
step eco2_layout make iq64-eco2-gds
echo "$failed" > "$status_file"

# release 2.2's whole run, then the derivative's with release 2.2's own checks beside it. Each
# sign-off run takes four jobs, since two derivative runs and the releases' run share the
# machine's memory.
step eco2 scripts/signoff_iq64_eco2.sh signoff
grep -E "^(PASS|FAIL) |^SIGNOFF|^[0-9]+ passed" "$log_dir/eco2.log"
scripts/signoff_iq64_eco2.sh checks > "$log_dir/eco2_checks.log" 2>&1 &
eco2_checks=$!

# the sign-off command over every check, recorded
step signoff signoff run signoff/torun_iq64.toml -j 4 --record
grep -E "^(PASS|FAIL|ERROR|OPEN|N/A) |^SIGNOFF" "$log_dir/signoff.log"
step signoff_verdict grep -q "^SIGNOFF PASS torun_iq64:" "$log_dir/signoff.log"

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

wait $eco2_checks
status=$?
grep -E "^(PASS|FAIL) |^verdict|^[0-9]+ passed" "$log_dir/eco2_checks.log"
step eco2_checks test "$status" -eq 0

echo "verdict: $(grep -E "^SIGNOFF " "$log_dir/signoff.log" | tail -1)"
if [ -n "$failed_steps" ]; then
  echo "failed:$failed_steps"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
