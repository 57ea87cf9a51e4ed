#!/bin/bash
# scripts/stage_inputs.sh MANIFEST SETTINGS [INPUT...]
# writes a stage's settings and the sha256 of each input to MANIFEST, and leaves the file and
# its date as they are while that content stays the same. Each run writes a file of its own
# first, so that two makes that check the same stage side by side cannot meet.
set -euo pipefail
manifest=$1
settings=$2
shift 2
mkdir -p "$(dirname "$manifest")"
new="$manifest.new.$$"
trap 'rm -f "$new"' EXIT

{
  printf 'settings  %s\n' "$settings"
  if [ $# -gt 0 ]; then
    sha256sum -- "$@"
  fi
} > "$new"

if cmp -s "$new" "$manifest"; then
  exit 0
fi

# name the inputs that changed, or say that the stage has no manifest yet
if [ -f "$manifest" ]; then
  names=$(awk 'FNR == 1 { file++ }
    { key = $1 == "settings" ? "settings" : substr($0, 67) }
    file == 1 { old[key] = $0; next }
    { seen[key] = 1 }
    old[key] != $0 { print key }
    END { for (key in old) if (!(key in seen)) print key }' "$manifest" "$new")
  count=$(echo "$names" | wc -l)
  shown=$(echo "$names" | head -5 | paste -sd' ' -)
  [ "$count" -gt 5 ] && shown="$shown and $((count - 5)) more"
  echo "changed inputs of $manifest: $shown"
else
  echo "new manifest $manifest"
fi
mv "$new" "$manifest"
