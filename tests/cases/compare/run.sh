#!/bin/bash
# [OUT=folder] tests/cases/compare/run.sh BEFORE_OUT BEFORE_DEF AFTER_OUT AFTER_DEF [USED_SPARES]
# the before-and-after comparison must pass on the two sign-off runs and fail on an after run
# whose setup slack is 5 ps lower, and on one whose report lacks the leakage figure. Given the
# list of used spares of a metal-only change, it must also pass a path of the change 20 ps lower
# and fail a path outside it 5 ps lower.
set -u
cd "$(dirname "$0")/../../.."
out=${OUT:-build/iq64_checks/compare}
before_out=$1
before_def=$2
after_out=$3
after_def=$4
used=${5:-}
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
[ -z "$used" ] && exit $failed

# a metal-only change: the worst endpoint of the change, or of the rest, at func SS moved
if ! python3 scripts/compare_releases.py "$before_out" "$before_def" "$after_out" "$after_def" --used "$used" > "$out/used_base.log" 2>&1; then
  echo "FAIL used_base: the comparison with $used does not pass on the two runs, so no case shows anything"
  tail -3 "$out/used_base.log"
  exit 1
fi
echo "PASS used_base: $(grep '^PASS' "$out/used_base.log")"
for entry in "change_lower:20:" "rest_lower:5:setup func SS"; do
  IFS=: read -r name lower says <<< "$entry"
  mkdir -p "$out/$name/timing/func"
  ln -s "$(realpath "$after_out/ir")" "$out/$name/ir"
  ln -s "$(realpath "$after_out/timing/shift")" "$out/$name/timing/shift"
  for corner in TT FF; do
    ln -s "$(realpath "$after_out/timing/func/$corner")" "$out/$name/timing/func/$corner"
  done
  mkdir -p "$out/$name/timing/func/SS"
  python3 - "$after_out" "$out/$name" "$lower" "$name" "$(grep -m1 '^setup func SS, used spares' "$out/used_base.log" | sed 's/.* to //')" <<'PY'
import json, sys
source, target, lower, case, change_endpoint = sys.argv[1:6]
rows = [line.rstrip("\n").split("\t") for line in open(f"{source}/timing/func/SS/sta.tsv")]
setups = [row for row in rows if row[0] == "slack" and row[2].endswith("setup")]
if case == "change_lower":
    endpoint = change_endpoint
else:
    endpoint = min((row for row in setups if row[5] != change_endpoint), key=lambda row: float(row[4]))[5]
for row in setups:
    if row[5] == endpoint:
        row[4] = f"{float(row[4]) - float(lower) / 1000:.6f}"
open(f"{target}/timing/func/SS/sta.tsv", "w").write("".join("\t".join(row) + "\n" for row in rows))
report = json.load(open(f"{source}/report.json"))
figures = report["figures"]
figures["setup_slack_func_SS_ns"] = min(float(row[4]) for row in setups)
json.dump(report, open(f"{target}/report.json", "w"))
PY
  python3 scripts/compare_releases.py "$before_out" "$before_def" "$out/$name" "$after_def" --used "$used" > "$out/$name.log" 2>&1
  status=$?
  if [ -z "$says" ]; then
    if [ $status -ne 0 ]; then
      echo "FAIL $name: a path of the change $lower ps lower is bounded (exit $status)"
      grep '^FAIL' "$out/$name.log"
      failed=1
    else
      echo "PASS $name: $(grep -m1 '^setup func SS, used spares' "$out/$name.log" | cut -c1-90)"
    fi
  elif [ $status -eq 0 ] || ! grep -q "^FAIL compare: .*$says" "$out/$name.log"; then
    echo "FAIL $name: the comparison did not fail with '$says' (exit $status)"
    tail -3 "$out/$name.log"
    failed=1
  else
    echo "PASS $name: $(grep "^$says (ps) .*: worst at" "$out/$name.log" | cut -c1-160)"
  fi
done
exit $failed
