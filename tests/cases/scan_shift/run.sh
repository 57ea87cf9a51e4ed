#!/bin/bash
# [DESIGN=torun_iq64] [OUT=folder] tests/cases/scan_shift/run.sh [NETLIST of release 1.0 or of torun_iq64]
# the scan shift check must pass on the netlist and fail on each faulty copy of it or of the notes
set -u
cd "$(dirname "$0")/../../.."
notes=doc/integration.rst

# failing trace items of a check's log, joined by commas
trace_failures() {
  grep -E "^FAIL " "$1" | grep -v "^FAIL scan shift" \
    | sed -E 's/^FAIL (notes|chain coverage|chain [0-9]+ (trace|length|polarity|clock|limit)) .*/\1/' | paste -sd, -
}

# the derivative: a chain of 690 flops that the notes state, and an inverting chain
if [ "${DESIGN:-torun_iq}" = torun_iq64 ]; then
  netlist=${1:-build/iq64/flow/results/asap7/torun_iq64/base/3_place.v}
  out=${OUT:-build/iq64_checks/scan_cases}
  mkdir -p "$out"
  if ! scripts/scan_shift.sh "$netlist" "$out/base" > "$out/base.log" 2>&1; then
    echo "FAIL base: the check does not pass on $netlist as torun_iq64, so no fault shows anything"
    tail -3 "$out/base.log"
    exit 1
  fi
  echo "PASS base: $(tail -1 "$out/base.log")"

  failed=0
  for entry in "chain_690|notes_690|chain 0 limit" "chain_inverted||chain 3 polarity,chain 3 limit"; do
    IFS='|' read -r name notes_case item <<< "$entry"
    settings=()
    made=0
    python3 tests/cases/scan_shift/make_case.py "$name" "$netlist" "$out/$name.v" > "$out/$name.make.log" 2>&1 || made=1
    if [ -n "$notes_case" ]; then
      python3 tests/cases/scan_shift/make_case.py "$notes_case" "$notes" "$out/$notes_case.rst" >> "$out/$name.make.log" 2>&1 || made=1
      settings+=("SCAN_NOTES=$out/$notes_case.rst")
    fi
    if [ $made -ne 0 ]; then
      echo "FAIL $name: the faulty copy was not made, see $out/$name.make.log"
      failed=1
      continue
    fi
    env "${settings[@]}" scripts/scan_shift.sh "$out/$name.v" "$out/$name" > "$out/$name.log" 2>&1
    status=$?
    items=$(trace_failures "$out/$name.log")
    if [ $status -eq 0 ] || ! grep -q "^FAIL scan shift" "$out/$name.log"; then
      echo "FAIL $name: the fault was not caught (exit $status)"
      failed=1
    elif [ "$items" != "$item" ]; then
      echo "FAIL $name: expected the trace to fail $item alone, it failed ${items:-nothing}"
      failed=1
    else
      echo "PASS $name (torun_iq64): $(grep -E "^FAIL" "$out/$name.log" | head -3 | tr '\n' ' ')"
    fi
  done
  exit $failed
fi

netlist=${1:-build/flow/results/asap7/torun_iq/base/3_place.v}
out=${OUT:-build/scan/cases}
mkdir -p "$out"

failed=0
if ! scripts/scan_shift.sh "$netlist" "$out/base" 1.0 > "$out/base.log" 2>&1; then
  echo "FAIL base: the check does not pass on $netlist as release 1.0, so no fault shows anything"
  tail -3 "$out/base.log"
  exit 1
fi
echo "PASS base: $(tail -1 "$out/base.log")"

# case, faulty source, the one trace item that must fail ("-" where the simulation alone fails)
cases=(
  "si_cut|netlist|"
  "si_swap|netlist|"
  "se_low|netlist|-"
  "chain_ring_clock|netlist|chain 3 clock"
  "chain_inverted|netlist|chain 3 polarity"
  "chain_long|netlist|chain 3 length"
  "notes_wrong|notes|chain 8 length"
  "notes_unparsed|notes|notes"
)
for entry in "${cases[@]}"; do
  IFS='|' read -r name source item <<< "$entry"
  settings=()
  target=$netlist
  if [ "$source" = notes ]; then
    made=$out/$name.rst
    settings+=("SCAN_NOTES=$made")
    python3 tests/cases/scan_shift/make_case.py "$name" "$notes" "$made" > "$out/$name.make.log" 2>&1
  else
    made=$out/$name.v
    target=$made
    python3 tests/cases/scan_shift/make_case.py "$name" "$netlist" "$made" > "$out/$name.make.log" 2>&1
  fi
  if [ $? -ne 0 ]; then
    echo "FAIL $name: the faulty copy was not made, see $out/$name.make.log"
    failed=1
    continue
  fi
  env "${settings[@]}" scripts/scan_shift.sh "$target" "$out/$name" 1.0 > "$out/$name.log" 2>&1
  status=$?
  items=$(trace_failures "$out/$name.log")
  if [ $status -eq 0 ] || ! grep -q "^FAIL scan shift" "$out/$name.log"; then
    echo "FAIL $name: the fault was not caught (exit $status)"
    failed=1
  elif [ "$item" = - ] && [ -n "$items" ]; then
    echo "FAIL $name: expected the simulation alone to fail, the trace failed $items"
    failed=1
  elif [ -n "$item" ] && [ "$item" != - ] && [ "$items" != "$item" ]; then
    echo "FAIL $name: expected the trace to fail $item alone, it failed ${items:-nothing}"
    failed=1
  else
    echo "PASS $name (1.0): $(grep -E "^FAIL|error" "$out/$name.log" | head -3 | tr '\n' ' ')"
  fi
done

# the chain lengthened as release 1.1 lengthens it is what the notes state for that release
if [ -f "$out/chain_long.v" ]; then
  if scripts/scan_shift.sh "$out/chain_long.v" "$out/chain_long_1.1" 1.1 > "$out/chain_long_1.1.log" 2>&1; then
    echo "PASS chain_long (1.1): $(tail -1 "$out/chain_long_1.1.log")"
  else
    echo "FAIL chain_long (1.1): the check does not pass a chain 3 of 683 flops as release 1.1"
    grep "^FAIL" "$out/chain_long_1.1.log" | head -3
    failed=1
  fi
fi
exit $failed
