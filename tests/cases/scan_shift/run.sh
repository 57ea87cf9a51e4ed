#!/bin/bash
# tests/cases/scan_shift/run.sh [NETLIST]
# the scan shift check must pass on the netlist and fail on each faulty copy
set -u
cd "$(dirname "$0")/../../.."
netlist=${1:-build/flow/results/asap7/torun_iq/base/3_place.v}
out=build/scan/cases
mkdir -p $out

failed=0
if ! scripts/scan_shift.sh "$netlist" $out/base > $out/base.log 2>&1; then
  echo "FAIL base: the check does not pass on $netlist, so no fault shows anything"
  tail -3 $out/base.log
  exit 1
fi
echo "PASS base: $(tail -1 $out/base.log)"

for name in si_cut si_swap se_low; do
  if ! python3 tests/cases/scan_shift/make_case.py $name "$netlist" $out/$name.v > $out/$name.make.log 2>&1; then
    echo "FAIL $name: the faulty copy was not made, see $out/$name.make.log"
    failed=1
    continue
  fi
  scripts/scan_shift.sh $out/$name.v $out/$name > $out/$name.log 2>&1
  status=$?
  if [ $status -eq 0 ] || ! grep -q "^FAIL scan shift" $out/$name.log; then
    echo "FAIL $name: the fault was not caught (exit $status)"
    failed=1
  else
    echo "PASS $name: $(grep -E "FAIL|error" $out/$name.log | head -3 | tr '\n' ' ')"
  fi
done
exit $failed
