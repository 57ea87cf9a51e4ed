#!/bin/bash
# [OUT=folder] [DEF=final DEF] tests/cases/spares/run.sh
# the spare distance check must pass on release 2.1's final layout and fail on each damaged copy
set -u
cd "$(dirname "$0")/../../.."
out=${OUT:-build/iq64_checks/spares}
def=${DEF:-build/iq64/flow/results/asap7/torun_iq64/spare/6_final.def}
rm -rf "$out"
mkdir -p "$out"

if ! python3 scripts/check_spares.py "$def" > "$out/base.log" 2>&1; then
  echo "FAIL base: the check does not pass on $def, so no case shows anything"
  cat "$out/base.log"
  exit 1
fi
echo "PASS base: $(grep '^PASS' "$out/base.log")"

# each case and the failure that it must print
failed=0
for entry in "removed_cell:cluster c04_r03 is incomplete" "clusters_removed:cells beyond 25 um" \
    "far_cell:1 cell beyond 25 um" "tie_open:not tied as its cell list states" "in_halo:stands in the halo"; do
  name=${entry%%:*}
  says=${entry#*:}
  if ! python3 tests/cases/spares/make_case.py "$name" "$def" "$out/$name.def" > "$out/$name.make.log" 2>&1; then
    echo "FAIL $name: the case was not made"
    cat "$out/$name.make.log"
    failed=1
    continue
  fi
  python3 scripts/check_spares.py "$out/$name.def" > "$out/$name.log" 2>&1
  status=$?
  if [ $status -eq 0 ] || ! grep -q "^FAIL spares: .*$says" "$out/$name.log"; then
    echo "FAIL $name: the check did not fail with '$says' (exit $status)"
    tail -3 "$out/$name.log"
    failed=1
  else
    echo "PASS $name: $(grep -m1 '^FAIL spares' "$out/$name.log" | cut -c1-160)"
  fi
  rm -f "$out/$name.def"
done
exit $failed
