#!/bin/bash
# [DESIGN=torun_iq64] tests/cases/reset_sim/run.sh [NETLIST]
# the reset simulation must pass on the netlist and fail on a copy with an output register unreset
set -u
cd "$(dirname "$0")/../../.."
if [ "${DESIGN:-torun_iq}" = torun_iq64 ]; then
  netlist=${1:-build/iq64/flow/results/asap7/torun_iq64/base/3_place.v}
  out=build/iq64_checks/reset_cases
else
  netlist=${1:-build/flow/results/asap7/torun_iq/base/3_place.v}
  out=build/scan/cases
fi
mkdir -p $out

if ! scripts/reset_sim.sh "$netlist" $out/reset_base > $out/reset_base.log 2>&1; then
  echo "FAIL base: the check does not pass on $netlist, so no fault shows anything"
  tail -3 $out/reset_base.log
  exit 1
fi
echo "PASS base: $(tail -1 $out/reset_base.log)"

if ! python3 tests/cases/reset_sim/make_case.py "$netlist" $out/issue_valid_hold.v > $out/issue_valid_hold.make.log 2>&1; then
  echo "FAIL issue_valid_hold: the faulty copy was not made, see $out/issue_valid_hold.make.log"
  exit 1
fi
scripts/reset_sim.sh $out/issue_valid_hold.v $out/issue_valid_hold > $out/issue_valid_hold.log 2>&1
status=$?
if [ $status -eq 0 ] || ! grep -q "issue_valid  *FAIL" $out/issue_valid_hold.log; then
  echo "FAIL issue_valid_hold: the unreset register was not caught (exit $status)"
  exit 1
fi
echo "PASS issue_valid_hold: $(grep "issue_valid  *FAIL" $out/issue_valid_hold.log | head -1)"
