#!/bin/bash
# [OUT=folder] [DEF=final DEF] tests/cases/spares/run.sh
# the spare check must pass on release 2.1's final layout and fail on each damaged copy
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

# with the list of spares in use: the spares wired as release 2.2 wires them pass, and a used
# spare still on its ties, one with its clock tied, or an unused spare off its ties fail
printf '# spare role\nspare_c00_r03_flop THROTTLE_FORCE\nspare_c00_r03_inv_a chain 4 polarity\n' > "$out/used.txt"
printf 'spare_c00_r03_nor2 write enable\n' > "$out/used_tied.txt"
for entry in "spares_wired:used.txt:" "base:used_tied.txt:spare_c00_r03_nor2 is in use but still on its ties" \
    "clock_tied:used.txt:spare_c00_r03_flop is in use with its clock still tied" \
    "unused_untied:used.txt:not tied as its cell list states"; do
  IFS=: read -r name list says <<< "$entry"
  source=$def
  if [ "$name" != base ]; then
    source=$out/$name.def
    if ! python3 tests/cases/spares/make_case.py "$name" "$def" "$source" > "$out/$name.make.log" 2>&1; then
      echo "FAIL $name: the case was not made"
      cat "$out/$name.make.log"
      failed=1
      continue
    fi
  fi
  log=$out/${name}_${list%.txt}.log
  python3 scripts/check_spares.py "$source" --used "$out/$list" > "$log" 2>&1
  status=$?
  if [ -z "$says" ]; then
    if [ $status -ne 0 ]; then
      echo "FAIL $name: the check does not pass the spares in use of $list (exit $status)"
      grep '^FAIL' "$log" | head -3
      failed=1
    else
      echo "PASS $name: $(grep '^PASS' "$log" | cut -c1-160)"
    fi
  elif [ $status -eq 0 ] || ! grep -q "^FAIL spares: .*$says" "$log"; then
    echo "FAIL $name with $list: the check did not fail with '$says' (exit $status)"
    tail -3 "$log"
    failed=1
  else
    echo "PASS $name with $list: $(grep -m1 '^FAIL spares' "$log" | cut -c1-160)"
  fi
  [ "$name" != base ] && rm -f "$source"
done
exit $failed
