#!/bin/bash
# [DESIGN=torun_iq64] [OUT=folder] tests/cases/scan_shift/run.sh [NETLIST of release 1.0 or of torun_iq64 [RELEASE of torun_iq64]]
# the scan shift check must pass on the netlist and fail on each faulty copy of it or of the notes
set -u
cd "$(dirname "$0")/../../.."
notes=doc/integration.rst

# failing trace items of a check's log, joined by commas
trace_failures() {
  grep -E "^FAIL " "$1" | grep -v "^FAIL scan shift" \
    | sed -E 's/^FAIL (notes|chain coverage|chain [0-9]+ (trace|length|polarity|clock|limit)) .*/\1/' | paste -sd, -
}

# the check on a faulty copy, which must fail on exactly the trace items given
expect_failure() {
  local name=$1 target=$2 release=$3 item=$4
  shift 4
  env "$@" scripts/scan_shift.sh "$target" "$out/$name" "$release" > "$out/$name.log" 2>&1
  local status=$?
  local items
  items=$(trace_failures "$out/$name.log")
  if [ $status -eq 0 ] || ! grep -q "^FAIL scan shift" "$out/$name.log"; then
    echo "FAIL $name: the fault was not caught (exit $status)"
    return 1
  elif [ "$items" != "$item" ]; then
    echo "FAIL $name: expected the trace to fail $item alone, it failed ${items:-nothing}"
    return 1
  fi
  echo "PASS $name (torun_iq64 $release): $(grep -E "^FAIL" "$out/$name.log" | head -3 | tr '\n' ' ')"
}

# the derivative: a chain of 690 flops that the notes state, an inverting chain, and on the
# layouts with spares the spare flop in use left out of its chain and the wrong release
if [ "${DESIGN:-torun_iq}" = torun_iq64 ]; then
  netlist=${1:-build/iq64/flow/results/asap7/torun_iq64/base/3_place.v}
  release=${2:-2.0}
  out=${OUT:-build/iq64_checks/scan_cases}
  mkdir -p "$out"
  if ! scripts/scan_shift.sh "$netlist" "$out/base" "$release" > "$out/base.log" 2>&1; then
    echo "FAIL base: the check does not pass on $netlist as torun_iq64 release $release, so no fault shows anything"
    tail -3 "$out/base.log"
    exit 1
  fi
  echo "PASS base: $(tail -1 "$out/base.log")"

  failed=0
  make_copy() {
    python3 tests/cases/scan_shift/make_case.py "$1" "$2" "$3" >> "$out/$4.make.log" 2>&1 && return 0
    echo "FAIL $4: the faulty copy was not made, see $out/$4.make.log"
    return 1
  }
  if make_copy chain_690 "$netlist" "$out/chain_690.v" chain_690 && make_copy notes_690 "$notes" "$out/notes_690.rst" chain_690; then
    expect_failure chain_690 "$out/chain_690.v" "$release" "chain 0 limit" SCAN_NOTES="$out/notes_690.rst" || failed=1
  else
    failed=1
  fi
  if make_copy chain_inverted "$netlist" "$out/chain_inverted.v" chain_inverted; then
    expect_failure chain_inverted "$out/chain_inverted.v" "$release" "chain 3 polarity,chain 3 limit" || failed=1
  else
    failed=1
  fi

  # release 2.1 wired as release 2.2 wires its spare flop passes as 2.2 and fails as 2.1
  stitched=$netlist
  case $release in
    2.1)
      expect_failure wrong_release "$netlist" 2.2 "chain 4 length" || failed=1
      stitched=$out/spare_stitched.v
      if make_copy spare_stitched "$netlist" "$stitched" spare_stitched; then
        if scripts/scan_shift.sh "$stitched" "$out/spare_stitched" 2.2 > "$out/spare_stitched.log" 2>&1; then
          echo "PASS spare_stitched (torun_iq64 2.2): $(tail -1 "$out/spare_stitched.log")"
        else
          echo "FAIL spare_stitched: the check does not pass release 2.1 with its spare flop stitched as release 2.2"
          grep "^FAIL" "$out/spare_stitched.log" | head -3
          failed=1
        fi
        expect_failure spare_stitched_as_2.1 "$stitched" 2.1 "chain 4 length" || failed=1
      else
        failed=1
        stitched=""
      fi
      ;;
    2.2)
      expect_failure wrong_release "$netlist" 2.1 "chain 4 length" || failed=1
      ;;
    *)
      stitched=""
      ;;
  esac
  if [ -n "$stitched" ]; then
    if make_copy spare_unstitched "$stitched" "$out/spare_unstitched.v" spare_unstitched; then
      expect_failure spare_unstitched "$out/spare_unstitched.v" 2.2 "chain 4 length,chain coverage" || failed=1
    else
      failed=1
    fi
  fi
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
