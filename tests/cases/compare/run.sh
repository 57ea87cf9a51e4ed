#!/bin/bash
# [OUT=folder] tests/cases/compare/run.sh BEFORE_OUT BEFORE_DEF AFTER_OUT AFTER_DEF
# the before-and-after comparison must pass on the two sign-off runs and fail on an after run
# whose setup slack is 5 ps lower, and on one whose report lacks the leakage figure
set -u
cd "$(dirname "$0")/../../.."
out=${OUT:-build/iq64_checks/compare}
before_out=$1
before_def=$2
after_out=$3
after_def=$4
rm -rf "$out"
mkdir -p "$out"

if ! python3 scripts/compare_releases.py "$before_out" "$before_def" "$after_out" "$after_def" > "$out/base.log" 2>&1; then
  echo "FAIL base: the comparison does not pass on the two runs, so no case shows anything"
  tail -3 "$out/base.log"
  exit 1
fi
echo "PASS base: $(grep '^PASS' "$out/base.log")"

# a copy of the after run's report with one figure changed, beside its drop files
make_case() {
  mkdir -p "$out/$1"
  ln -s "$(realpath "$after_out/ir")" "$out/$1/ir"
  python3 - "$after_out/report.json" "$out/$1/report.json" "$1" <<'PY'
import json, sys
report = json.load(open(sys.argv[1]))
if sys.argv[3] == "setup_lower":
    report["figures"]["setup_slack_func_SS_ns"] -= 0.005
else:
    del report["figures"]["leakage_power_mw"]
json.dump(report, open(sys.argv[2], "w"))
PY
}

failed=0
for entry in "setup_lower:setup func SS" "leakage_missing:has no leakage_power_mw"; do
  name=${entry%%:*}
  says=${entry#*:}
  make_case "$name" || { echo "FAIL $name: the case was not made"; failed=1; continue; }
  python3 scripts/compare_releases.py "$before_out" "$before_def" "$out/$name" "$after_def" > "$out/$name.log" 2>&1
  status=$?
  if [ $status -eq 0 ] || ! grep -q "^FAIL compare: .*$says" "$out/$name.log"; then
    echo "FAIL $name: the comparison did not fail with '$says' (exit $status)"
    tail -3 "$out/$name.log"
    failed=1
  else
    echo "PASS $name: $(grep '^FAIL compare' "$out/$name.log")"
  fi
done
exit $failed
