#!/bin/bash
# release 2.1: the sign-off command's whole run on torun_iq64_eco1 and the project's own checks on
# its layout. scripts/signoff_all.sh starts it once scripts/signoff_iq64.sh has built the layout.
set -u
cd "$(dirname "$0")/.."

log_dir=build/iq64_checks/spare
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

final=build/iq64/flow/results/asap7/torun_iq64/spare

# the layout, built already: make only confirms that its inputs are unchanged
step layout make iq64-spare-gds

# the sign-off command over every check, at four jobs beside the releases' run, recorded
step signoff signoff run signoff/torun_iq64_eco1.toml -j 4 --record
grep -E "^(PASS|FAIL|ERROR|OPEN|N/A) |^SIGNOFF" "$log_dir/signoff.log"
step signoff_verdict grep -q "^SIGNOFF PASS torun_iq64_eco1:" "$log_dir/signoff.log"

# own checks of the layout with release 2.0's targets; the scan and clock checks leave out the
# spare_ cells and say so
own="env DESIGN=torun_iq64"
step floorplan $own DEF=$final/6_final.def openroad -exit -no_init -threads 4 scripts/check_floorplan.tcl
step clock_report $own RESULTS=$final REPORT=$log_dir/6_clock_report.rpt \
  openroad -exit -no_init -threads 4 scripts/clock_report.tcl
step vt_mix_final $own DEF=$final/6_final.def openroad -exit -no_init -threads 4 scripts/check_vt_mix.tcl
step scan_shift $own scripts/scan_shift.sh $final/6_final.v build/iq64_checks/shift_spare 2.1
step reset_sim $own scripts/reset_sim.sh $final/6_final.v build/iq64_checks/reset_spare

# the spare distance check, and its cases that must fail
step spares python3 scripts/check_spares.py $final/6_final.def
step spares_faults bash tests/cases/spares/run.sh

# hand-off views of release 2.1, read back, and its timing models against the port budgets
step views make iq64-spare-views
step check_views make iq64-spare-check-views
step liberty_budget python3 scripts/liberty_budget.py build/iq64/views_spare --design torun_iq64

echo "verdict: $(grep -E "^SIGNOFF " "$log_dir/signoff.log" | tail -1)"
if [ -n "$failed_steps" ]; then
  echo "failed:$failed_steps"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
