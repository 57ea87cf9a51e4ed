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

release10=build/flow/results/asap7/torun_iq/eco
release11=build/flow/results/asap7/torun_iq/eco1
reports11=build/flow/reports/asap7/torun_iq/eco1

# the derivative's whole run beside the releases', in a log of its own. Its sign-off takes
# four cores and the releases' eight, which fits the memory of one machine.
scripts/signoff_iq64.sh > "$log_dir/iq64.log" 2>&1 &
derivative=$!

# release 1.0 from a clean build, then the functional ECO of release 1.1 on its database
step layout make gds
step layout_eco1 make eco1-gds

# the sign-off command on both configurations. It exits 0 while items stay open in the
# pending list, so only its verdict signs off.
step signoff signoff run signoff/torun_iq.toml -j 8 --record
grep -E "^(PASS|FAIL|ERROR|OPEN|N/A) |^SIGNOFF" "$log_dir/signoff.log"
step signoff_verdict grep -q "^SIGNOFF PASS torun_iq:" "$log_dir/signoff.log"
step signoff_eco1 signoff run signoff/torun_iq_eco1.toml -j 8 --record
grep -E "^(PASS|FAIL|ERROR|OPEN|N/A) |^SIGNOFF" "$log_dir/signoff_eco1.log"
step signoff_eco1_verdict grep -q "^SIGNOFF PASS torun_iq_eco1:" "$log_dir/signoff_eco1.log"

# own checks of release 1.0
step sensor_views python3 scripts/check_sensor_views.py
step floorplan env DEF=$release10/6_final.def RELEASE=1.0 openroad -exit -no_init scripts/check_floorplan.tcl
step clock_report openroad -exit -no_init -threads 4 scripts/clock_report.tcl
step vt_mix openroad -exit -no_init scripts/check_vt_mix.tcl
step vt_mix_final env DEF=$release10/6_final.def openroad -exit -no_init scripts/check_vt_mix.tcl
step scan_shift make scan-shift SIM_NETLIST=$release10/6_final.v SCAN_RELEASE=1.0
step reset_sim make reset-sim SIM_NETLIST=$release10/6_final.v
step bench_sizes make bench-sizes

# own checks of release 1.1
step floorplan_eco1 env DEF=$release11/6_final.def RELEASE=1.1 openroad -exit -no_init scripts/check_floorplan.tcl
step clock_report_eco1 env DB=$release11/6_final.def SDC=$release11/6_final.sdc SPEF=$release11/6_final.spef \
  REPORT=$reports11/6_clock_report.rpt openroad -exit -no_init -threads 4 scripts/clock_report.tcl
step vt_mix_eco1 env DEF=$release11/6_final.def openroad -exit -no_init scripts/check_vt_mix.tcl
step scan_shift_eco1 make scan-shift SIM_NETLIST=$release11/6_final.v SCAN_RELEASE=1.1 SCAN_WORK=build/scan/shift_eco1
step reset_sim_eco1 make reset-sim SIM_NETLIST=$release11/6_final.v RESET_WORK=build/scan/reset_eco1
step eco1_faults bash tests/cases/eco1/run.sh

# hand-off views of release 1.1
step views make views
step check_views make check-views
step liberty_budget python3 scripts/liberty_budget.py

# the derivative's run, then the final DEFs of all three against their committed digests,
# and the comparison failing on a changed one
start=$(date +%s)
wait $derivative
status=$?
echo "DONE derivative, exit $status ($(( $(date +%s) - start )) s more)"
grep -E "^(PASS|FAIL|DONE) |^SIGNOFF|^sign-off checks|^[0-9]+ passed" "$log_dir/iq64.log"
step derivative test "$status" -eq 0
step digests scripts/check_digests.sh
step digests_faults bash tests/cases/digests/run.sh

if [ -n "$failed_steps" ]; then
  echo "failed:$failed_steps"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
