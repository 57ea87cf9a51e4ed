#!/bin/bash
# scripts/check_digests.sh [--write] [ROOT]
set -u
cd "$(dirname "$0")/.."
digests=${DIGESTS:-runs/release_defs.sha256}
write=0
if [ "${1:-}" = --write ]; then
  write=1
  shift
fi
root=${1:-.}

if [ ! -r "$digests" ]; then
  echo "FAIL digests: cannot read $digests"
  exit 1
fi

# lines of release, sha256 and path below ROOT
failed=0
checked=0
new=$(mktemp)
trap 'rm -f "$new"' EXIT
while IFS= read -r line; do
  if [[ "$line" =~ ^# ]] || [ -z "$line" ]; then
    echo "$line" >> "$new"
    continue
  fi
  if ! [[ "$line" =~ ^([0-9.]+)\ +([0-9a-f]{64})\ +([^ ]+)$ ]]; then
    echo "FAIL digests: unparsed line in $digests: $line"
    failed=1
    continue
  fi
  release=${BASH_REMATCH[1]}
  expected=${BASH_REMATCH[2]}
  path=${BASH_REMATCH[3]}
  shown=$path
  [ "$root" != . ] && shown=$root/$path
  checked=$((checked + 1))
  if [ ! -f "$root/$path" ]; then
    echo "FAIL release $release: no $shown"
    failed=1
    continue
  fi
  found=$(sha256sum "$root/$path" | cut -d' ' -f1)
  echo "$release $found $path" >> "$new"
  if [ "$write" -eq 1 ]; then
    echo "WROTE release $release: $found $path"
  elif [ "$found" = "$expected" ]; then
    echo "PASS release $release: $shown is $expected"
  else
    echo "FAIL release $release: $shown is $found, the committed digest is $expected"
    failed=1
  fi
done < "$digests"

if [ "$checked" -eq 0 ]; then
  echo "FAIL digests: no digest in $digests"
  exit 1
fi
if [ "$write" -eq 1 ] && [ "$failed" -eq 0 ]; then
  cp "$new" "$digests"
fi
exit $failed
