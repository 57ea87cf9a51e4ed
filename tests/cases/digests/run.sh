#!/bin/bash
# [OUT=folder] tests/cases/digests/run.sh
# the digest check must pass on the rebuilt releases and fail on a changed or missing DEF
set -u
cd "$(dirname "$0")/../../.."
out=${OUT:-build/iq64_checks/digests}
release10=build/flow/results/asap7/torun_iq/eco/6_final.def
release11=build/flow/results/asap7/torun_iq/eco1/6_final.def
release20=build/iq64/flow/results/asap7/torun_iq64/eco/6_final.def
rm -rf "$out"
mkdir -p "$out"

if ! scripts/check_digests.sh > "$out/base.log" 2>&1; then
  echo "FAIL base: the check does not pass on the rebuilt releases, so no fault shows anything"
  cat "$out/base.log"
  exit 1
fi
echo "PASS base: $(grep -c '^PASS' "$out/base.log") DEFs match their digests"

# one byte of release 1.0's DEF changed, the others as built
changed=$out/changed
mkdir -p "$changed/$(dirname $release10)" "$changed/$(dirname $release11)" "$changed/$(dirname $release20)"
cp $release10 "$changed/$release10"
ln -s "$(realpath $release11)" "$changed/$release11"
ln -s "$(realpath $release20)" "$changed/$release20"
python3 - "$changed/$release10" <<'PY' || { echo "FAIL changed: the changed copy was not made"; exit 1; }
import sys
with open(sys.argv[1], "r+b") as file:
    file.seek(0, 2)
    middle = file.tell() // 2
    file.seek(middle)
    old = file.read(1)
    file.seek(middle)
    file.write(b"0" if old != b"0" else b"1")
print(f"byte {middle} changed from {old!r}")
PY

# release 1.0's DEF missing
missing=$out/missing
mkdir -p "$missing/$(dirname $release11)" "$missing/$(dirname $release20)"
ln -s "$(realpath $release11)" "$missing/$release11"
ln -s "$(realpath $release20)" "$missing/$release20"

failed=0
for name in changed missing; do
  scripts/check_digests.sh "$out/$name" > "$out/$name.log" 2>&1
  status=$?
  if [ $status -eq 0 ] || ! grep -q "^FAIL release 1.0" "$out/$name.log" || ! grep -q "^PASS release 1.1" "$out/$name.log" \
      || ! grep -q "^PASS release 2.0" "$out/$name.log"; then
    echo "FAIL $name: release 1.0 was not caught alone (exit $status)"
    cat "$out/$name.log"
    failed=1
  else
    echo "PASS $name: $(grep '^FAIL' "$out/$name.log")"
  fi
done
rm -f "$changed/$release10"
exit $failed
