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

# memory in use on the whole machine, every 30 s, for the schedule's record
( while true; do echo "$(date +%s) $(free -m | awk '/^Mem:/ {print $3}')"; sleep 30; done ) > "$log_dir/memory.log" &
sampler=$!
begin=$(date +%s)

# the derivative's layouts and the sign-off of releases 2.2 and 2.0 beside the releases' run, in a
# log of its own. Release 2.1's sign-off follows the releases' own in this script, so that no
# more than two sign-off runs share the machine's memory.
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

# release 2.1's whole run and own checks, once the derivative's layouts are built, beside the
# releases' own checks
waited=0
while [ ! -s "$log_dir/derivative_layouts.status" ] && kill -0 $derivative 2>/dev/null; do
  sleep 30
  waited=$((waited + 30))
done
echo "derivative layouts: status $(cat "$log_dir/derivative_layouts.status" 2>/dev/null || echo missing) after $waited s more"
if [ "$(cat "$log_dir/derivative_layouts.status" 2>/dev/null)" = 0 ]; then
  scripts/signoff_iq64_eco1.sh > "$log_dir/spare.log" 2>&1 &
  spare=$!
else
  spare=""
fi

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

# the derivative's runs and release 2.1's, then each release's figures against the one before in a
# before-and-after table, that comparison failing on a changed figure, and the final DEFs of all
# five against their committed digests
start=$(date +%s)
wait $derivative
status=$?
echo "DONE derivative, exit $status ($(( $(date +%s) - start )) s more)"
grep -E "^(PASS|FAIL|DONE) |^SIGNOFF|^sign-off checks|^[0-9]+ passed" "$log_dir/iq64.log"
step derivative test "$status" -eq 0
if [ -n "$spare" ]; then
  start=$(date +%s)
  wait $spare
  status=$?
  echo "DONE release 2.1, exit $status ($(( $(date +%s) - start )) s more)"
else
  status=1
  echo "DONE release 2.1 not started: the derivative's layouts failed"
fi
grep -E "^(PASS|FAIL) |^SIGNOFF|^verdict|^[0-9]+ passed" "$log_dir/spare.log"
step spare test "$status" -eq 0

iq64_results=build/iq64/flow/results/asap7/torun_iq64
step compare python3 scripts/compare_releases.py build/signoff/torun_iq64 $iq64_results/eco/6_final.def \
  build/signoff/torun_iq64_eco1 $iq64_results/spare/6_final.def --names 2.0 2.1
cat "$log_dir/compare.log"
step compare_faults bash tests/cases/compare/run.sh build/signoff/torun_iq64 $iq64_results/eco/6_final.def \
  build/signoff/torun_iq64_eco1 $iq64_results/spare/6_final.def
used=$iq64_results/eco2/used_spares.txt
step compare_eco2 python3 scripts/compare_releases.py build/signoff/torun_iq64_eco1 $iq64_results/spare/6_final.def \
  build/signoff/torun_iq64_eco2 $iq64_results/eco2/6_final.def --names 2.1 2.2 --used $used
cat "$log_dir/compare_eco2.log"
step compare_eco2_faults env OUT=build/iq64_checks/compare_eco2 bash tests/cases/compare/run.sh \
  build/signoff/torun_iq64_eco1 $iq64_results/spare/6_final.def build/signoff/torun_iq64_eco2 \
  $iq64_results/eco2/6_final.def $used
step digests scripts/check_digests.sh
step digests_faults bash tests/cases/digests/run.sh

kill $sampler
echo "peak memory in use $(sort -k2 -n "$log_dir/memory.log" | tail -1 | cut -d' ' -f2) MB of $(free -m | awk '/^Mem:/ {print $2}') MB, in $(( $(date +%s) - begin )) s"
if [ -n "$failed_steps" ]; then
  echo "failed:$failed_steps"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
