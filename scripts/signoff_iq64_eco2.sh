#!/bin/bash
# release 2.2: the sign-off command's whole run on torun_iq64_eco2 and the project's own checks on
# its layout, or only one of the two (signoff, checks). scripts/signoff_iq64.sh runs the sign-off
# once the layout is built, then the checks beside its next run.
set -u
cd "$(dirname "$0")/.."

log_dir=build/iq64_checks/eco2
mkdir -p "$log_dir"
phase=${1:-all}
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

final=build/iq64/flow/results/asap7/torun_iq64/eco2
used=$final/used_spares.txt
jobs=${SIGNOFF_JOBS:-4}

if [ "$phase" != checks ]; then
  # the layout and its reference netlist, built already: make only confirms that their inputs are unchanged
  step layout make iq64-eco2-gds

  # the sign-off command over every check, recorded
  step signoff signoff run signoff/torun_iq64_eco2.toml -j "$jobs" --record
  grep -E "^(PASS|FAIL|ERROR|OPEN|N/A) |^SIGNOFF" "$log_dir/signoff.log"
  step signoff_verdict grep -q "^SIGNOFF PASS torun_iq64_eco2:" "$log_dir/signoff.log"
fi
if [ "$phase" = signoff ]; then
  echo "$passed passed, $failed failed"
  [ "$failed" -eq 0 ]
  exit
fi

# own checks of the layout; the scan, clock and floorplan checks count the used spare flop
own="env DESIGN=torun_iq64 USED_SPARES=$used"
step floorplan $own DEF=$final/6_final.def openroad -exit -no_init -threads 4 scripts/check_floorplan.tcl
step clock_report $own RESULTS=$final REPORT=$log_dir/6_clock_report.rpt \
  openroad -exit -no_init -threads 4 scripts/clock_report.tcl
step vt_mix_final $own DEF=$final/6_final.def openroad -exit -no_init -threads 4 scripts/check_vt_mix.tcl
step scan_shift $own scripts/scan_shift.sh $final/6_final.v build/iq64_checks/shift_eco2 2.2

# the scan check failing with the used flop out of its chain and with the wrong release, and the
# floorplan check failing on release 2.1's layout with its spare flop wired as here but left out
# of the chain, on a gated clock or missing from the list
step scan_shift_faults env DESIGN=torun_iq64 OUT=build/iq64_checks/scan_cases_eco2 \
  bash tests/cases/scan_shift/run.sh $final/6_final.v 2.2
step floorplan_faults env DESIGN=torun_iq64 DEF=build/iq64/flow/results/asap7/torun_iq64/spare/6_final.def \
  OUT=build/iq64_checks/floorplan_cases_eco2 bash tests/cases/floorplan/run.sh
step reset_sim $own scripts/reset_sim.sh $final/6_final.v build/iq64_checks/reset_eco2

# the spares that remain, with the used ones off their ties; release 2.1's script runs the
# check's cases
step spares python3 scripts/check_spares.py $final/6_final.def --used $used

# hand-off views of release 2.2, read back, and its timing models against the port budgets
step views make iq64-eco2-views
step check_views make iq64-eco2-check-views
step liberty_budget python3 scripts/liberty_budget.py build/iq64/views_eco2 --design torun_iq64

if [ "$phase" = all ]; then
  echo "verdict: $(grep -E "^SIGNOFF " "$log_dir/signoff.log" | tail -1)"
fi
if [ -n "$failed_steps" ]; then
  echo "failed:$failed_steps"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
