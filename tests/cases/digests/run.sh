#!/bin/bash
# [OUT=folder] tests/cases/digests/run.sh
# the digest check must pass on the rebuilt releases and fail on a changed or missing DEF
set -u
cd "$(dirname "$0")/../../.."
out=${OUT:-build/iq64_checks/digests}
# release 1.0 is the one damaged; every other release in the digest file stays as built
release10=build/flow/results/asap7/torun_iq/eco/6_final.def
others=$(awk '!/^#/ && NF == 3 && $1 != "1.0" {print $1 ":" $3}' runs/release_defs.sha256)
if [ -z "$others" ]; then
  echo "FAIL base: runs/release_defs.sha256 holds no release besides 1.0"
  exit 1
fi
rm -rf "$out"
mkdir -p "$out"

if ! scripts/check_digests.sh > "$out/base.log" 2>&1; then
  echo "FAIL base: the check does not pass on the rebuilt releases, so no fault shows anything"
  cat "$out/base.log"
  exit 1
fi
echo "PASS base: $(grep -c '^PASS' "$out/base.log") DEFs match their digests"

# a copy of each release but 1.0 in a case folder, as a link to the built DEF
link_others() {
  for entry in $others; do
    path=${entry#*:}
    mkdir -p "$1/$(dirname "$path")"
    ln -s "$(realpath "$path")" "$1/$path"
  done
}

# one byte of release 1.0's DEF changed, the others as built
changed=$out/changed
mkdir -p "$changed/$(dirname $release10)"
cp $release10 "$changed/$release10"
link_others "$changed"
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
mkdir -p "$missing"
link_others "$missing"

failed=0
for name in changed missing; do
  scripts/check_digests.sh "$out/$name" > "$out/$name.log" 2>&1
  status=$?
  others_passed=1
  for entry in $others; do
    grep -q "^PASS release ${entry%%:*}:" "$out/$name.log" || others_passed=0
  done
  if [ $status -eq 0 ] || ! grep -q "^FAIL release 1.0" "$out/$name.log" || [ $others_passed -eq 0 ]; then
    echo "FAIL $name: release 1.0 was not caught alone (exit $status)"
    cat "$out/$name.log"
    failed=1
  else
    echo "PASS $name: $(grep '^FAIL' "$out/$name.log")"
  fi
done
rm -f "$changed/$release10"
exit $failed
